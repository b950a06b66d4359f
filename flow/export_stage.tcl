# A stage's database as DEF and Verilog, for the open tools and the sign-off checks.
read_db $::env(STAGE_DB)
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(STAGE_OUT).v
