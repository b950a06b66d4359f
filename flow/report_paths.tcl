# PATHS UNDER A MARGIN
# The worst path to every endpoint of one mode at one corner with less slack than MARGIN (ns), with
# its clock paths, in the timer's JSON report for scripts/timing_by_unit.py. CHECK is max for setup
# and min for hold.
source flow/views.tcl
set corner $::env(CORNER)
read_view_libraries $corner
read_view_lefs
read_def $::env(STAGE_DEF)

set spef [file rootname $::env(STAGE_DEF)]_extracted_$corner.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(STAGE_DEF)]} {
  utl::error FLW 961 "no $corner extraction of [file tail $::env(STAGE_DEF)]: run its stage report first"
}
read_spef $spef
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

report_checks -path_delay $::env(CHECK) -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(MARGIN) -format json > $::env(REPORT)
