# Walks every clock tree of a stage's database from its root and writes one line per tree cell and
# per clock sink: the tree it belongs to (the root's clock or the clock gate above it), its level in
# buffers from the root, and the fanout of the net that it drives.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# ROOTS
# The same three roots as the clock tree hook: the clk pad's core-side net and the outputs of the
# two test clock muxes.
set roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getInst] isPad]} { lappend roots [list [[[$iterm getInst] findITerm p2c] getNet] clk_core] }
}
foreach {mux clock} {u_core.u_clock_reset.u_smp_clock_mux.u_mux clk_smp u_core.u_clock_reset.u_spi_clock_mux.u_mux clk_spi} {
  lappend roots [list [[[$block findInst $mux] findITerm X] getNet] $clock]
}
if {[llength $roots] != 3} {
  utl::error FLW 960 "[llength $roots] clock roots found, not the clk pad and two test clock muxes"
}

# WALK
set out [open $::env(REPORT) w]
puts $out [join {kind instance master clock tree level fanout x_um y_um sink_master} "\t"]
set seen [dict create]
foreach root $roots {
  lassign $root net clock
  set queue [list [list $net $clock 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net tree level
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} { continue }
      dict set seen $name 1
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      set x [format %.1f [expr {$x / 1000.0}]]
      set y [format %.1f [expr {$y / 1000.0}]]
      if {[string match {sg13g2_[bi][un][fv]_*} $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        set next [$output getNet]
        set fanout [llength [lmap i [$next getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }]]
        set first [lindex [lmap i [$next getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }] 0]
        set sink_master [expr {$first eq "" ? "-" : [[[$first getInst] getMaster] getName]}]
        puts $out [join [list buffer $name $master $clock $tree [expr {$level + 1}] $fanout $x $y $sink_master] "\t"]
        lappend queue [list $next $tree [expr {$level + 1}]]
      } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
        set fanout [llength [lmap i [$next getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }]]
        puts $out [join [list gate $name $master $clock $tree $level $fanout $x $y -] "\t"]
        lappend queue [list $next $name $level]
      } elseif {[string match {*_clock_mux.u_mux} $name]} {
        continue
      } else {
        puts $out [join [list sink $name $master $clock $tree $level 0 $x $y [[$iterm getMTerm] getName]] "\t"]
      }
    }
  }
}
close $out
