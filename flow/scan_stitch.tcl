# SCAN CHAINS
# Six chains from scan_in[k] to scan_out[k], stitched by location after the first global placement.
# The flops are cut into six stripes of equal count from west to east. Inside a stripe, flops of one
# clock tree stay together and are walked in serpentine strips: trees behind an inverted clock
# first, then the others by their mean height from south to north, each sample or SPI tree followed
# by a stretch of the core tree. A lockup latch on the launching clock sits wherever a chain moves to
# another clock tree. Every synchronizer's first stage is followed on its chain by its own second
# stage, so that its Q feeds nothing else.
set chain_count 6
set strip_height 40.0
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Names the pad of a port and returns the pad instance.
proc port_pad {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    utl::error FLW 970 "no port $port_name"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getInst] isPad]} { return [$iterm getInst] }
  }
  utl::error FLW 971 "no pad on port $port_name"
}

# Walks back from a clock pin through buffers, inverters, clock gates and the functional leg of the
# test clock muxes to the port that feeds it. Returns the port and whether the clock is inverted.
proc clock_source {block iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inverted] }
      utl::error FLW 972 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isPad]} {
      set ports [[[$inst findITerm pad] getNet] getBTerms]
      return [list [[lindex $ports 0] getName] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$inst findITerm A0] getNet]
    } else {
      utl::error FLW 973 "unexpected cell [$inst getName] ($master) on a clock path"
    }
  }
}

# SCAN PORTS
set scan_in_nets {}
set scan_out_pins {}
# A scan input pad drives nothing until now, so its net may have been left out of the netlist.
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in_pin [[port_pad $block "scan_in\[$k\]"] findITerm p2c]
  if {[$scan_in_pin getNet] eq "NULL"} {
    $scan_in_pin connect [odb::dbNet_create $block "scan_in_core_$k"]
  }
  lappend scan_in_nets [$scan_in_pin getNet]
  lappend scan_out_pins [[port_pad $block "scan_out\[$k\]"] findITerm c2p]
}

# FLOPS AND THEIR CLOCK TREES
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lassign [clock_source $block [$inst findITerm CLK]] source inverted
    lappend flops [list $inst [expr {double($x) / $micron}] [expr {double($y) / $micron}] $source $inverted]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 974 "only $flop_count scan flops"
}
set tree_of {}
foreach flop $flops {
  lassign $flop inst x y source inverted
  dict set tree_of [$inst getName] "$source/$inverted"
}

# SYNCHRONIZER PAIRS
# The first stages are found by the synchronizer wrappers' register name, and each second stage as
# the flop that its Q drives. A pair goes on a chain as one step.
set second_of {}
set seconds {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![string match {*_sync.meta*} [$inst getName]]} { continue }
  set found ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 977 "first synchronizer stage [$inst getName] drives [llength $found] flops, not its second stage alone"
  }
  set second [lindex $found 0]
  if {[dict get $tree_of [$second getName]] ne [dict get $tree_of [$inst getName]]} {
    utl::error FLW 978 "synchronizer stages [$inst getName] and [$second getName] sit on different clock trees"
  }
  dict set second_of [$inst getName] $second
  dict set seconds [$second getName] 1
}
set flops [lmap flop $flops { expr {[dict exists $seconds [[lindex $flop 0] getName]] ? [continue] : $flop} }]
utl::info FLW 979 "[dict size $second_of] synchronizer pairs kept together on the chains"

# CHAINS
# Stripes are cut by flop count, a synchronizer pair counting twice.
set by_x [lsort -real -index 1 $flops]
set stripes {}
set stripe {}
set counted 0
foreach flop $by_x {
  lappend stripe $flop
  incr counted [expr {[dict exists $second_of [[lindex $flop 0] getName]] ? 2 : 1}]
  if {$counted >= ([llength $stripes] + 1) * $flop_count / $chain_count && [llength $stripes] < $chain_count - 1} {
    lappend stripes $stripe
    set stripe {}
  }
}
lappend stripes $stripe
set lockups 0
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set stripe [lindex $stripes $k]

  # Trees in chain order.
  set groups {}
  foreach flop $stripe {
    lassign $flop inst x y source inverted
    dict lappend groups "$source/$inverted" $flop
  }
  set ranked {}
  dict for {tree members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    lappend ranked [list $tree [expr {![string match */1 $tree]}] $mean]
  }
  set ranked [lsort -real -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]

  # Serpentine walk inside each tree.
  set walks {}
  foreach entry $ranked {
    set tree [lindex $entry 0]
    set walked {}
    foreach flop [dict get $groups $tree] {
      lassign $flop inst x y
      set strip [expr {int($y / $strip_height)}]
      lappend walked [list $inst [expr {$strip % 2 ? -$x : $x}] $strip $tree]
    }
    set walked [lsort -real -index 1 $walked]
    set walked [lsort -integer -index 2 $walked]
    dict set walks $tree $walked
  }

  # Each tree of the sample or SPI domain is followed by a stretch of the core tree, so that a chain
  # only ever crosses between clk and one port clock, whose crossings the functional constraints bound.
  set core_tree clk/0
  set others [lmap entry $ranked { expr {[lindex $entry 0] eq $core_tree ? [continue] : [lindex $entry 0]} }]
  set order {}
  if {[dict exists $walks $core_tree]} {
    set core_walk [dict get $walks $core_tree]
    set stretch [expr {max(1, [llength $core_walk] / ([llength $others] + 1))}]
    foreach tree $others {
      lappend order {*}[dict get $walks $tree]
      lappend order {*}[lrange $core_walk 0 [expr {$stretch - 1}]]
      set core_walk [lrange $core_walk $stretch end]
    }
    lappend order {*}$core_walk
  } else {
    foreach tree $others { lappend order {*}[dict get $walks $tree] }
  }

  # Each first synchronizer stage takes its second stage right behind it.
  set paired {}
  foreach step $order {
    lappend paired $step
    set name [[lindex $step 0] getName]
    if {[dict exists $second_of $name]} {
      lappend paired [list [dict get $second_of $name] {*}[lrange $step 1 end]]
    }
  }
  set order $paired

  # Stitching.
  set previous_net [lindex $scan_in_nets $k]
  set previous_tree ""
  set previous_inst ""
  foreach step $order {
    lassign $step inst offset strip tree
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      lassign [split $previous_tree /] source inverted
      set latch_master [$db findMaster [expr {$inverted ? "sg13g2_dlhrq_1" : "sg13g2_dllrq_1"}]]
      set gate_pin [expr {$inverted ? "GATE" : "GATE_N"}]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$lockups"]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_${k}_$lockups"]
      set latch_out [odb::dbNet_create $block "scan_lockup_q_${k}_$lockups"]
      set latch_reset [odb::dbNet_create $block "scan_lockup_reset_${k}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm $gate_pin] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $latch_reset
      [$tie findITerm L_HI] connect $latch_reset
      [$latch findITerm Q] connect $latch_out
      foreach added [list $latch $tie] {
        $added setLocation {*}[$previous_inst getLocation]
        $added setPlacementStatus PLACED
      }
      set previous_net $latch_out
      incr lockups
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous_tree $tree
    set previous_inst $inst
  }

  # The chain's last Q replaces the tie that drove scan_out in the netlist.
  set out_pin [lindex $scan_out_pins $k]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous_net
  if {$old_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }
  }
  lappend lengths [llength $order]
}
utl::info FLW 976 "scan chains of $lengths flops, $lockups lockup latches"
