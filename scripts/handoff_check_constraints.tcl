source flow/views.tcl
set corner $::env(CORNER)
read_view_libraries [lindex [split $corner _] 0]
read_view_lefs
read_verilog $::env(HANDOFF_DIR)/lauderdale_chip.v
link_design lauderdale_chip
read_spef $::env(HANDOFF_DIR)/lauderdale_chip_$corner.spef

# CONSTRAINTS
# The hand-off constraints are read in the hand-off folder, where bist.sdc finds the func.sdc that it
# sources.
cd $::env(HANDOFF_DIR)
read_sdc $::env(SDC)

# TIMING AS SIGNED OFF
# The mode constraints leave the clocks ideal, since the tree builder reads them too. Sign-off times
# them propagated, with on-chip variation and the recovery, removal and clock gating checks.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set facts [open $::env(FACTS) w]
puts $facts "setup\t[expr {[sta::worst_slack_cmd max] * 1e9}]"
puts $facts "hold\t[expr {[sta::worst_slack_cmd min] * 1e9}]"
puts $facts "end"
close $facts
