# SRAM INPUT HOLD
# Hold and setup slack at every SRAM input in one sign-off mode at one corner, on a routed DEF and
# its scaled extraction. One corner is loaded per session, as sign-off times them.
source flow/views.tcl
set corner $::env(CORNER)
read_view_libraries $corner
read_view_lefs
read_def $::env(STAGE_DEF)

set spef [file rootname $::env(STAGE_DEF)]_extracted_$corner.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(STAGE_DEF)]} {
  utl::error FLW 971 "no extraction of [file tail $::env(STAGE_DEF)] at the $corner corner: extract it first"
}
read_spef $spef

# Data, address and control inputs of the macros; their clock pins have no hold check.
set inputs {}
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} { continue }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} { continue }
    lappend inputs $pin
  }
}
if {[llength $inputs] == 0} {
  utl::error FLW 972 "no SRAM inputs found"
}

read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set out [open $::env(PINS_OUT) w]
set timed 0
foreach pin $inputs {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  # An input held constant in this mode has no path.
  if {$hold eq "" || abs($hold) > 1e20} { continue }
  puts $out [join [list [get_full_name $pin] $corner $::env(MODE) $hold $setup] \t]
  incr timed
}
close $out
puts "FLW-0970 $timed of [llength $inputs] SRAM inputs timed in $::env(MODE) mode at the $corner corner"
