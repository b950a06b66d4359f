# STAGE TIMING BEHIND THE TREE
# Setup and hold over the slow and fast corners, in one mode, with propagated clocks and port
# budgets against the tree. Routed wires are extracted; a placed or globally routed stage is timed
# on wires estimated from the placement.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach {corner stdcell io sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$io.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram.lib
}
# The routed stages are read from DEF by OpenROAD, whose extraction, like the sign-off one, leaves
# the pad pins' metal to their Liberty capacitance. The router's own extraction counts it again as
# 1.6 pF of wire on every port net.
if {[info exists ::env(STAGE_DEF)]} {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
  read_def $::env(STAGE_DEF)
} else {
  read_db $::env(STAGE_DB)
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc constraints/$::env(MODE).sdc

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  if {![info exists ::env(STAGE_DEF)]} {
    utl::error FLW 992 "a routed stage is timed from its DEF"
  }
  # A name of our own: the finish stage leaves the router's extraction in 6_final.spef.
  set spef [file rootname $::env(STAGE_DEF)]_extracted.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(STAGE_DEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The constraints are read again against the tree, so that the port budgets take their reference
# register from the wires as they now stand.
set ::clock_tree_built 1
delete_clock [all_clocks]
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set report [open $::env(REPORT) a]
puts $report [format "setup %-5s wns %.3f tns %.3f" $::env(MODE) [expr {min(0.0, $setup * 1e9)}] [expr {$tns * 1e9}]]
puts $report [format "hold  %-5s worst %.3f" $::env(MODE) [expr {$hold * 1e9}]]
close $report
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORT).$::env(MODE).setup
report_checks -path_delay max -group_path_count 3 >> $::env(REPORT).$::env(MODE).setup
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORT).$::env(MODE).hold
report_checks -path_delay min -group_path_count 3 >> $::env(REPORT).$::env(MODE).hold
