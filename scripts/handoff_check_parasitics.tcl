source flow/views.tcl
set corner $::env(CORNER)
read_view_libraries [lindex [split $corner _] 0]
read_view_lefs
read_verilog $::env(HANDOFF_DIR)/lauderdale_chip.v
link_design lauderdale_chip
read_spef $::env(HANDOFF_DIR)/lauderdale_chip_$corner.spef

# UNANNOTATED DRIVERS
# The report names drivers, not nets. The check finds each driver's net in the netlist and holds it
# to the routed nets of the final DEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set facts [open $::env(FACTS) w]
set kind ""
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (partially unannotated|unannotated) drivers} $line -> count what]} {
    set kind [expr {$what eq "unannotated" ? "unannotated" : "partial"}]
    puts $facts "count\t$kind\t$count"
  } elseif {[string trim $line] ne ""} {
    if {$kind eq ""} { utl::error FLW 1002 "cannot read report_parasitic_annotation: $line" }
    puts $facts "$kind\t[string trim $line]"
  }
}
puts $facts "nets\t[llength [get_nets *]]"
puts $facts "end"
close $facts
