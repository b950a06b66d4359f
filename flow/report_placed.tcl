# PLACED TIMING
# Setup at the slow corner and hold at the fast one, with estimated wires, in one mode: the flow's
# own constraints or one of the sign-off modes.
source flow/views.tcl
define_corners slow fast
read_view_libraries slow slow
read_view_libraries fast fast
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

read_sdc constraints/$::env(MODE).sdc
estimate_parasitics -placement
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
