# TIMING AT ONE CORNER
# Worst setup and hold of one sign-off mode at one corner, on the routed DEF and its extraction, one
# corner a session as sign-off times them. The cell views are those that make exports, so the same
# script times the layout under either standard-cell revision.
source flow/views.tcl
set corner $::env(CORNER)
read_view_libraries $corner
read_view_lefs
read_def $::env(STAGE_DEF)

set spef [file rootname $::env(STAGE_DEF)]_extracted_$corner.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(STAGE_DEF)]} {
  utl::error FLW 981 "no $corner extraction of [file tail $::env(STAGE_DEF)]: run its stage report first"
}
read_spef $spef
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set report [open $::env(REPORT) a]
puts $report [format "%-8s %-5s %-16s %8.3f %8.3f" $::env(REVISION) $::env(MODE) $corner $setup $hold]
close $report
set paths [file rootname $::env(REPORT)]
report_checks -path_delay max > $paths.setup
report_checks -path_delay max -group_path_count 3 >> $paths.setup
report_checks -path_delay min > $paths.hold
report_checks -path_delay min -group_path_count 3 >> $paths.hold
