# The placed netlist for the equivalence check, with the scan logic that layout added held off, as
# the RTL has it: every swapped flop's SCE and every scan_out pad's input on one tie-low net, and no
# scan_out ports. The pads are boxes to the checker, so a constant on the scan_en port would not
# reach the flops behind its pad. The scan shift simulation covers the chains themselves.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] equivalence_scan_off]
set scan_off [odb::dbNet_create $block equivalence_scan_off]
[$tie findITerm L_LO] connect $scan_off
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $scan_off
  }
}
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} { continue }
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if {[$pad isPad]} {
      set input [$pad findITerm c2p]
      $input disconnect
      $input connect $scan_off
    }
  }
  odb::dbBTerm_destroy $port
}
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(NETLIST)
