# GLOBAL ROUTE SUMMARY
# Timing on the global routes after the flow's repairs, and wire length by layer.
utl::redirectStringBegin
report_wire_length -summary -global_route
set wires [utl::redirectStringEnd]
set summary [open $::env(REPORTS_DIR)/5_1_grt_summary.rpt w]
puts $summary [format "setup wns %.3f tns %.3f" [expr {min(0.0, [sta::worst_slack_cmd max] * 1e9)}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold  worst %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary $wires
close $summary
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_1_grt_timing.setup
report_checks -path_delay max -group_path_count 3 >> $::env(REPORTS_DIR)/5_1_grt_timing.setup
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_1_grt_timing.hold
report_checks -path_delay min -group_path_count 3 >> $::env(REPORTS_DIR)/5_1_grt_timing.hold

# CONGESTION OF RECORD
# The router writes a congestion report only where some gcell edge is over capacity. The stage's
# routes are closed here by one more incremental route with its report named, and a route that
# leaves no report is recorded as a report without markers.
set congestion $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
file delete -force $congestion
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion
if {![file exists $congestion]} {
  set report [open $congestion w]
  puts $report "# no gcell edge over capacity after the stage's last incremental route"
  close $report
}
