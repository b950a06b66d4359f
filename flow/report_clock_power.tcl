# CLOCK NETWORK POWER OF A STAGE
# Power at the typical corner in the workload window, with the switching activity that a sign-off
# run recorded from the bench (ACTIVITY), on wires estimated from the placement. This is an estimate
# for comparing clock trees before routing; sign-off's power on the final layout is the figure of
# record.
source flow/views.tcl
read_view_libraries typ
read_view_lefs
read_def $::env(STAGE_DEF)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

namespace eval ::so {}
source $::env(ACTIVITY)
report_power > $::env(REPORT)

# Power of each clock network cell, for the census of report_clock_structure.tcl.
if {[info exists ::env(CELL_REPORT)]} {
  set table [open $::env(CELL_REPORT) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {![string match {sg13g2_buf_*} $cell] && ![string match {sg13g2_inv_*} $cell] && ![string match {sg13g2_slgcp_*} $cell]} { continue }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] "\t"]
  }
  close $table
}
