# CLOCK TREE ROOTS
# The core clock gets its tree from the clk pad, and the sample and SPI clocks get theirs from the
# outputs of their test clock muxes. Without these roots the tree builder stops at the muxes, as
# sinks of the core tree, and leaves the sample and SPI registers on the bare mux outputs.
set block [ord::get_db_block]
set roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getInst] isPad]} { lappend roots [[[$iterm getInst] findITerm p2c] getNet] }
}
foreach inst [$block getInsts] {
  if {[string match {*_clock_mux.u_mux} [$inst getName]]} {
    lappend roots [[$inst findITerm X] getNet]
  }
}
if {[llength $roots] != 3} {
  utl::error FLW 990 "[llength $roots] clock roots found, not the clk pad and two test clock muxes"
}

# GATED REGISTER BANKS
# With a list of roots the tree builder leaves every other clock net as it is, so the clock gates
# of the register banks get their trees first, in a call of their own. Each gate's clock pin then
# gets a negative latency of its own tree's delay, which the main tree builds as skew, so that the
# registers behind a gate clock with the others. The SRAM wrappers' gates drive only their macro's
# two clock pins and keep no tree, so that the macro keeps its lead.
set gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { continue }
  if {[string match {*.u_clock_gate.u_gate} [$inst getName]]} { continue }
  lappend gates $inst
}
# The trees take buffers only. The flow's clock stage clones every inverter that drives registers
# before it builds the main tree, one copy per register, and an inverter at a gated tree's leaves
# became 5,324 single-register inverters and left their drivers over the fanout limit (run 027).
# The main tree's build also resizes the cells behind the gates, to the largest buffer that it may
# use, so the largest is kept out until the trees stand (post_cts.tcl). Slew at the registers is
# aimed at the clock pin limit rather than at the library's pace, which halves the buffer sizes.
set_dont_use $::env(CTS_DONT_USE)
# TREE_SLEW_OPTION names the tree builder's own option for that aim.
set slew_args [expr {[info exists ::env(TREE_SLEW_OPTION)] ? [list $::env(TREE_SLEW_OPTION) $::env(CTS_MAX_SLEW)] : {}}]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list $::env(CTS_BUF_LIST) -repair_clock_nets {*}$slew_args \
  -clk_nets [lmap inst $gates { [[$inst findITerm GCLK] getNet] getName }]

# Late arrival of a functional clock's rising edge at a pin at the slow corner, with the trees
# built so far, as a list of the clock and the time; the clock is the first found unless named.
proc gate_arrival {pin {clock {clk_core|clk_smp|clk_spi}}} {
  utl::redirectStringBegin
  report_arrival -scene slow -digits 5 $pin
  set text [utl::redirectStringEnd]
  if {[regexp "\\(($clock) \\^\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> found late]} {
    return [list $found $late]
  }
  return ""
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set gate_clock_pins {}
foreach inst $gates {
  lassign [gate_arrival [get_pins [$inst getName]/CLK]] clock start
  set delays {}
  foreach net [list [[$inst findITerm GCLK] getNet]] {
    # Walk the gate's tree down to its registers.
    set queue [list $net]
    while {[llength $queue] > 0 && [llength $delays] < 16} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[string match {sg13g2_[bi][un][fv]_*} $master]} {
          lappend queue [[$sink findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          set arrival [lindex [gate_arrival [get_pins [$sink getName]/CLK] $clock] 1]
          if {$arrival ne ""} { lappend delays [expr {$arrival - $start}] }
        }
      }
    }
  }
  if {$clock eq "" || [llength $delays] == 0} {
    utl::error FLW 991 "no clock arrival through the gate [$inst getName]"
  }
  set delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set pin [get_pins [$inst getName]/CLK]
  set_clock_latency [expr {-$delay}] $pin
  lappend gate_clock_pins [$inst getName]/CLK
}
unset_propagated_clock [all_clocks]
set ::gate_clock_pins $gate_clock_pins
utl::info FLW 992 "[llength $gates] gated register banks with their own trees"

# SRAMS AHEAD OF THEIR READ REGISTERS
# Every SRAM clock pin gets a negative latency that the tree builds as skew. The macro then clocks
# before its read registers, which adds the lead to its 6.5 ns read path and to the hold margin at
# its inputs, whose hold times reach about 1 ns. The SRAM inputs give the lead up from their setup
# slack, which is 2.2 ns or more.
set sram_clock_pins [get_pins {*.u_macro/A_CLK *.u_macro/A_BIST_CLK}]
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_clock_pins

# TREE
# TREE_SKEW_ARGS carries the tree builder's own option for building pin latencies as skew.
set skew_args [expr {[info exists ::env(TREE_SKEW_ARGS)] ? $::env(TREE_SKEW_ARGS) : {}}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list $::env(CTS_BUF_LIST) -repair_clock_nets {*}$slew_args {*}$skew_args \
  -clk_nets [lmap net $roots { $net getName }]]
