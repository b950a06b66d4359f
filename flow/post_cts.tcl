# SRAM LATENCY
# The tree now holds the SRAMs' lead, so their clock pins are timed through it again.
unset_clock_latency [get_pins {*.u_macro/A_CLK *.u_macro/A_BIST_CLK}]
unset_clock_latency [get_pins $::gate_clock_pins]
unset_dont_use $::env(CTS_DONT_USE)

# TEST CLOCK MUXES
# In shift mode the sample and SPI registers take clk through their test clock mux, which the core
# tree drives as one of its sinks, so they clock later than the core registers by the mux and their
# own tree. The tester ports and the chains' lockup latches then meet two arrivals. Each mux's test
# input is moved up the core tree to the tree net that leads the core registers' mean arrival by
# that delay, among the nets with a load to spare. A net's miss of the aim and its distance from the
# mux are weighed at 0.25 ns a millimetre. A tap's wire crosses the spine: in trials of run 042 the
# net nearest to the aim at the slow corner lay 1,103 um from the SPI mux, and its wire overflowed
# the global route by a track beside bin bank 5, at 0.1 ns a millimetre too. A miss of 0.3 ns
# leaves the port skew in shift well under release 1.1's 0.667 ns.
#
# The SPI registers are aimed 0.25 ns ahead of the core mean. spi_miso is launched on the falling
# edge and has half the shift period, less its 10 ns output delay and a pad of 4.7 ns, so its slack
# in shift follows the SPI clock's arrival, which repair cannot move: aimed at the mean, run 045 left
# it at 0.000 ns under the platform's cell views and -0.044 ns under the kit's later ones, where
# release 1.3's taps, 0.223 ns ahead, left it 0.11 ns.
#
# The arrivals are taken as sign-off takes them in shift: under the shift constraints, in which clk
# reaches every domain through the test clock muxes alone, as the midpoint of early and late at the
# slow corner, where the port skew binds. Runs 040 and 041 read them under the flow's constraints,
# in which test_mode is free and clk_scan also reaches the sample registers along other paths (a
# late arrival of 12 ns at one of them), at the fast corner: the hook saw the sample registers 0.124
# ns after the core mean where the routed layout had them 0.437 ns after at fast and 1.086 ns after
# at slow, which set the port skew in shift of run 041 (1.117 ns).

# Midpoint of the early and late arrival of clk_scan's rising edge at a pin, at the slow corner;
# empty where the edge does not arrive rising.
proc shift_arrival {pin} {
  utl::redirectStringBegin
  report_arrival -scene slow -digits 5 $pin
  set text [utl::redirectStringEnd]
  if {[regexp {\(clk_scan \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_shift_arrival {clock} {
  set times {}
  foreach pin [dict get $::domain_registers $clock] {
    set time [shift_arrival $pin]
    if {$time eq ""} { utl::error FLW 994 "clk_scan reaches [get_full_name $pin] in shift with no rising edge" }
    lappend times $time
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Each domain's registers, while the flow's constraints give each domain its clock.
set ::domain_registers [dict create]
foreach clock {clk_core clk_smp clk_spi} {
  dict set ::domain_registers $clock [lsearch -all -inline -not -glob \
    [lmap pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? "SRAM" : $pin}
    }] SRAM]
}

# The shift constraints' case analysis outlives their clocks, so it is taken off again before the
# flow's constraints are read back below.
delete_clock [all_clocks]
read_sdc [file dirname $::env(LAYOUT_SDC_FILE)]/shift.sdc
set_propagated_clock [all_clocks]

# The layout tool's own estimate prices clock wires on the layers that they are to be routed on.
# TAP_ESTIMATE names the command that chooses OpenROAD's estimate, as sign-off's extraction
# follows OpenROAD, and LAYOUT_ESTIMATE the one that returns to the tool's own for the repair.
if {[info exists ::env(TAP_ESTIMATE)]} { eval $::env(TAP_ESTIMATE) }
estimate_parasitics -placement

set block [ord::get_db_block]
set core_mean [mean_shift_arrival clk_core]

# A tap must lie on the core tree between the clk pad and the registers: not behind a clock gate,
# since a gated net carries clk_scan in shift only while scan_en opens the gate (in run 040 the
# sample mux was fed from a bin store gate's tree), and not in a domain's tree behind its own test
# clock mux, which carries clk_scan too in shift. The walk goes up through buffers and inverters to
# the first cell that is neither, which must be the clk pad.
proc on_core_tree {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match {sg13g2_[bi][un][fv]_*} $master]} {
      return [expr {[[$driver getInst] getName] eq "u_pad_clk"}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

set tree_nets {}
foreach net [$block getNets] {
  # A net that already drives eight pins would break the fanout limit of 8 with the mux added, and
  # a net into an SRAM's clock gate would lose the SRAM part of its lead to the mux's wire.
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} { continue }
  if {![on_core_tree $net]} { continue }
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
# 0.23 ns at the slow corner. Later passes correct for the buffer and its wire, which the first
# cannot know.
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::tap_cost_per_mm 0.25
foreach {mux clock lead} {u_core.u_clock_reset.u_smp_clock_mux.u_mux clk_smp 0.0 u_core.u_clock_reset.u_spi_clock_mux.u_mux clk_spi 0.25} {
  set test_input [[$block findInst $mux] findITerm A1]
  set target [expr {$core_mean - $lead - [mean_shift_arrival $clock] + [shift_arrival [get_pins $mux/A1]]}]
  # The buffer and its net are named apart, because the SPEF reader takes a node of a net that shares
  # an instance's name for a pin of that instance and drops the net's parasitics.
  set tap [odb::dbInst_create $block $tap_master ${clock}_test_buffer]
  set tap_net [odb::dbNet_create $block ${clock}_test_tap]
  $tap_net setSigType CLOCK
  $test_input disconnect
  $test_input connect $tap_net
  [$tap findITerm X] connect $tap_net
  # Each pass aims again by what the last one missed. A pass's own buffer and wire move the result,
  # so the passes need not converge, and the choice of least cost is kept, its miss weighed with
  # its distance as above.
  set kept ""
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign [$test_input getAvgXY] found mux_x mux_y
    set chosen ""
    foreach entry $tree_nets {
      lassign $entry net driver time
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
      set cost [expr {abs($time - $target) + $::tap_cost_per_mm * $distance / 1.0e6}]
      if {$chosen eq "" || $cost < [lindex $chosen 4]} { set chosen [list $net $distance $time $driver $cost] }
    }
    lassign $chosen net distance time driver
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation {*}[[$driver getInst] getLocation]
    $tap setPlacementStatus PLACED
    estimate_parasitics -placement
    set offset [expr {[mean_shift_arrival $clock] - $core_mean + $lead}]
    set cost [expr {abs($offset) + $::tap_cost_per_mm * $distance / 1.0e6}]
    if {$kept eq "" || $cost < [lindex $kept 4]} { set kept [list $offset $net $distance $driver $cost] }
    set target [expr {$target - $offset}]
  }
  lassign $kept offset net distance driver
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  $tap setLocation {*}[[$driver getInst] getLocation]
  estimate_parasitics -placement
  utl::info FLW 993 [format "%s test input fed from %s through %s, %.0f um away; its registers clock %.3f ns after the core registers' mean" \
    $mux [$net getName] [$tap getName] [expr {$distance / 1000.0}] [expr {[mean_shift_arrival $clock] - $core_mean}]]
}

if {[info exists ::env(LAYOUT_ESTIMATE)]} { eval $::env(LAYOUT_ESTIMATE) }
unset_case_analysis [get_ports {test_mode smp_clk spi_sclk}]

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
