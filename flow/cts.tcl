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
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$skew_args \
  -clk_nets [lmap net $roots { $net getName }]]
