# STAGE TIMING BEHIND THE TREE
# Setup and hold over the slow and fast corners, in one mode, with propagated clocks. Routed wires
# are extracted; a placed or globally routed stage is timed on wires estimated from the placement.
source flow/views.tcl
define_corners slow fast
read_view_libraries slow slow
read_view_libraries fast fast
# The routed stages are read from DEF by OpenROAD, whose extraction, like the sign-off one, leaves
# the pad pins' metal to their Liberty capacitance. The router's own extraction counts it again as
# 1.6 pF of wire on every port net.
if {[info exists ::env(STAGE_DEF)]} {
  read_view_lefs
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
  source flow/extract_routed.tcl
  read_spef -corner slow ${stem}_slow.spef
  read_spef -corner fast ${stem}_fast.spef
} else {
  estimate_parasitics -placement
}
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
