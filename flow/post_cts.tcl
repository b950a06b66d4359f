# SRAM LATENCY
# The tree now holds the SRAMs' lead, so their clock pins are timed through it again.
unset_clock_latency [get_pins {*.u_macro/A_CLK *.u_macro/A_BIST_CLK}]
unset_clock_latency [get_pins $::gate_clock_pins]
unset_dont_use $::env(CTS_DONT_USE)

# TEST CLOCK MUXES
# In shift mode the sample and SPI registers take clk through their test clock mux, which the core
# tree drives as one of its sinks, so they clock later than the core registers by the mux and their
# own tree (0.3 to 0.5 ns at the fast corner). The tester ports and the chains' lockup latches then
# meet two arrivals. Each mux's test input is moved up the core tree to the tree net that leads the
# core registers' mean arrival by that delay, the nearest such net where several come within 20 ps,
# among the nets with a load to spare.

# Early arrival of clk_scan's rising edge at a pin, at the fast corner; empty where the edge
# arrives inverted or through another clock's tree. Only the early arrival counts, as hold does,
# because with test_mode free the flow's constraints also time slower clk_scan paths into the
# sample domain.
proc shift_arrival {pin} {
  utl::redirectStringBegin
  report_arrival -scene fast -digits 5 $pin
  set text [utl::redirectStringEnd]
  if {[regexp {clk_smp|clk_spi} $text]} { return "" }
  if {[regexp {\(clk_scan \^\) r (-?[0-9.]+):} $text -> early]} {
    return $early
  }
  return ""
}

proc mean_shift_arrival {clock} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} { continue }
    utl::redirectStringBegin
    report_arrival -scene fast -digits 5 $pin
    set text [utl::redirectStringEnd]
    if {[regexp {\(clk_scan \^\) r (-?[0-9.]+):} $text -> early]} {
      lappend times $early
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set block [ord::get_db_block]
set core_mean [mean_shift_arrival clk_core]

# A net behind a clock gate carries clk_scan in shift only while scan_en opens the gate, so it must
# never feed a test clock mux: the domain would be clocked through another bank's gate in capture.
# In run 040 the sample mux was fed from a bin store gate's tree. The walk goes up through buffers
# and inverters to the first cell that is neither.
proc behind_gate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} { return 1 }
    if {![string match {sg13g2_[bi][un][fv]_*} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

set tree_nets {}
foreach net [$block getNets] {
  # A net that already drives eight pins would break the fanout limit of 8 with the mux added, and
  # a net into an SRAM's clock gate would lose the SRAM part of its lead to the mux's wire.
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} { continue }
  if {[behind_gate $net]} { continue }
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[lsearch -glob $masters sg13g2_slgcp_*] >= 0} { continue }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] || ![string match {sg13g2_[bi][un][fv]_*} $master]} { continue }
    set time [shift_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$time ne ""} { lappend tree_nets [list $net $iterm $time] }
  }
}

# Each mux is fed through a buffer of its own, placed at the driver of the chosen net. The wire to
# the mux runs several hundred um, and hung on the tree net it delayed that net's registers by up to
# 0.23 ns at the slow corner. A second pass corrects for the buffer and its wire, which the first
# cannot know.
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach {mux clock} {u_core.u_clock_reset.u_smp_clock_mux.u_mux clk_smp u_core.u_clock_reset.u_spi_clock_mux.u_mux clk_spi} {
  set test_input [[$block findInst $mux] findITerm A1]
  set target [expr {$core_mean - [mean_shift_arrival $clock] + [shift_arrival [get_pins $mux/A1]]}]
  # The buffer and its net are named apart, because the SPEF reader takes a node of a net that shares
  # an instance's name for a pin of that instance and drops the net's parasitics.
  set tap [odb::dbInst_create $block $tap_master ${clock}_test_buffer]
  set tap_net [odb::dbNet_create $block ${clock}_test_tap]
  $tap_net setSigType CLOCK
  $test_input disconnect
  $test_input connect $tap_net
  [$tap findITerm X] connect $tap_net
  for {set pass 0} {$pass < 2} {incr pass} {
    set best ""
    foreach entry $tree_nets {
      set miss [expr {abs([lindex $entry 2] - $target)}]
      if {$best eq "" || $miss < $best} { set best $miss }
    }
    lassign [$test_input getAvgXY] found mux_x mux_y
    set chosen ""
    foreach entry $tree_nets {
      lassign $entry net driver time
      if {abs($time - $target) > $best + 0.02} { continue }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
      if {$chosen eq "" || $distance < [lindex $chosen 1]} { set chosen [list $net $distance $time $driver] }
    }
    lassign $chosen net distance time driver
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation {*}[[$driver getInst] getLocation]
    $tap setPlacementStatus PLACED
    set target [expr {$target - ([mean_shift_arrival $clock] - $core_mean)}]
  }
  utl::info FLW 993 [format "%s test input fed from %s through %s, %.0f um away; its registers clock %.3f ns after the core registers' mean" \
    $mux [$net getName] [$tap getName] [expr {$distance / 1000.0}] [expr {[mean_shift_arrival $clock] - $core_mean}]]
}

# CONSTRAINTS AGAINST THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
delete_clock [all_clocks]
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
if {[catch {check_placement -verbose} faults] || ($faults ne "" && $faults > 0)} {
  utl::error FLW 991 "placement after the clock tree is not legal: $faults"
}
