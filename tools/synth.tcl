lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The views of flow/views.mk at the slow corner, whose first file sets the units. Macros come last.
foreach lib $::env(VIEW_LIBS_SLOW) {
  read_liberty $lib
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}

# CELLS THE NETLIST MUST NOT CHOOSE
# Pads are placed by hand only, or input pads get used as buffers. Scan flops come from the scan swap
# after the floorplan, which expects every flop to be a plain one. Clock gates and latches come only
# from the wrappers. The rest are the platform's own exclusions.
set_dont_use {
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlh* sg13g2_dll* sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# SOURCES
read_rtl -top lauderdale_chip {*}$rtl_files

# REGISTERS AND HIERARCHY
# Every register of the RTL keeps its own flop with the RTL's polarity, so that equivalence and the
# sign-off register check pair them by name. Unit modules stay apart for the cell count only; the
# netlist for layout is written flat.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set units {
  lauderdale_core clock_reset smp_frontend smp_fifo window_engine packet_finder packet_decoder
  smp_writer oscillator fft_engine complex_multiplier log_magnitude sync_tracker
  bin_store_manager bin_store demapper block_decoder packet_checker decode_control
  spi_slave register_file result_buffer bist_sequencer sram_512x64 sram_256x16
}
set defined {}
foreach file $rtl_files {
  set channel [open $file]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]] { lappend defined $name }
  close $channel
}
set_keep_hierarchy [lmap unit $units { expr {$unit in $defined ? $unit : [continue]} }]

# CONSTRAINTS
# The constraints source their neighbours by paths from the repository root, which is the working folder.
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells_by_module.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_self_check > $out_dir/synth_self_check.txt

# NETLIST AND REFERENCE
write_netlist -flat -paths $out_dir/lauderdale_chip.v
write_register_record -flat $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings -three_state $out_dir/reference.v
