# FUNCTIONAL ECO ON THE ROUTED DATABASE
# Adds the cells of the patch file (registers, their clock gate and the enable logic that the
# frozen netlist lacks), moves the read multiplexer's inputs for PASS_CYCLES_HI from the counter to
# the holding register, hangs the gate on the clock net of the register file's read gate, splices
# the new flops into the register file's scan chain, and routes the changed nets incrementally.
# Every other cell stays where it is.
source flow/views.tcl
read_view_libraries slow
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout 8

proc fail {message} {
  utl::error FLW 940 $message
}

proc micron_location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}

# PATCH
set cells {}
set pins {}
set channel [open $::env(ECO_PATCH) r]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell { lappend cells [lrange $fields 1 3] }
    pin { lappend pins [lrange $fields 1 end] }
    default { fail "unreadable patch line: $line" }
  }
}
close $channel
if {[llength $cells] == 0} { fail "the patch $::env(ECO_PATCH) adds no cell" }

set registers [lmap cell $cells { expr {[lindex $cell 2] eq "register" ? [lindex $cell 0] : [continue]} }]
set gates [lmap cell $cells { expr {[lindex $cell 2] eq "gate" ? [lindex $cell 0] : [continue]} }]
if {[llength $gates] != 1} { fail "the patch must add one clock gate, not [llength $gates]" }
set gate_name [lindex $gates 0]

# TARGET OBJECTS
# The read gate's clock and scan enable nets, and each multiplexer pin that takes a counter bit of
# the upper half, found through any buffers on the counter's output.
set read_gate [find_inst $::env(ECO_CLOCK_PEER)]
set clock_net [[$read_gate findITerm CLK] getNet]
set scan_enable_net [[$read_gate findITerm SCE] getNet]

proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set moves {}
foreach register $registers {
  if {![regexp {\\?\[(\d+)\\?\]} $register -> bit]} { fail "no bit index in $register" }
  set source_bit [expr {$bit + $::env(ECO_SOURCE_OFFSET)}]
  set counter [find_inst [string map [list %d $source_bit] $::env(ECO_SOURCE_REGISTER)]]
  set taken {}
  foreach iterm [loads_through_buffers [[$counter findITerm Q] getNet]] {
    if {[string match $::env(ECO_MUX_SCOPE) [[$iterm getInst] getName]]
        && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      lappend taken $iterm
    }
  }
  if {[llength $taken] != 1} {
    fail "counter bit $source_bit reaches [llength $taken] multiplexer pins, not one"
  }
  dict set moves $register [lindex $taken 0]
}
utl::info FLW 941 "[dict size $moves] multiplexer pins move from the counter to the holding register"

# CELLS
# Flops become their scan twins, as in the scan swap. Logic cells and nets of the patch take an
# eco_ prefix where the synthesized name is a bare number, so that they never meet a frozen name.
proc patch_name {name} {
  if {[regexp {^(.*\.)?_(\d+)_$} $name -> scope number]} { return "${scope}eco_$number" }
  return $name
}

remove_fillers
set frozen_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen_insts $inst
  }
}
global_route -start_incremental

set created {}
foreach cell $cells {
  lassign $cell name master role
  set master_name [expr {$role eq "register" ? [regsub {^sg13g2_} $master sg13g2_s] : $master}]
  set lib_master [$db findMaster $master_name]
  if {$lib_master eq "NULL"} { fail "no master $master_name" }
  set inst_name [patch_name $name]
  if {[$block findInst $inst_name] ne "NULL"} { fail "$inst_name is already in the database" }
  dict set created $name [odb::dbInst_create $block $lib_master $inst_name]
}

# PLACES ASKED FOR
# Each holding flop stands by the multiplexer gate that it feeds, the enable logic by the read gate,
# and the clock gate at the centre of its buffers (below). Legalization moves only these cells.
proc place_near {inst location} {
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

foreach register $registers {
  place_near [dict get $created $register] [micron_location [[dict get $moves $register] getInst]]
}
dict for {name inst} $created {
  if {$name ni $registers} { place_near $inst [micron_location $read_gate] }
}

# CLOCK BUFFERS
# As under the read gate, the gate drives buffers of the read gate's own master, and each buffer
# at most eight flops: the flops are split by place, and each buffer stands at its group's centre.
set peer_buffers [lmap iterm [[[$read_gate findITerm GCLK] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $peer_buffers] == 0} { fail "the read gate drives no clock buffer" }
set buffer_master [[lindex $peer_buffers 0] getMaster]
set ordered [lsort -real -index 1 [lmap register $registers {
  list $register {*}[micron_location [dict get $created $register]]
}]]
set groups {}
for {set start 0} {$start < [llength $ordered]} {incr start $max_fanout} {
  lappend groups [lrange $ordered $start [expr {$start + $max_fanout - 1}]]
}
set gate_clock_net [odb::dbNet_create $block "[patch_name $gate_name]_clock"]
set clock_buffers {}
set index 0
foreach group $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group]}]
  set buffer [odb::dbInst_create $block $buffer_master "[patch_name $gate_name]_buffer_$index"]
  place_near $buffer [list $x $y]
  [$buffer findITerm A] connect $gate_clock_net
  set leaf [odb::dbNet_create $block "[patch_name $gate_name]_leaf_$index"]
  [$buffer findITerm X] connect $leaf
  foreach entry $group { dict set clock_leaf [lindex $entry 0] $leaf }
  lappend clock_buffers $buffer
  incr index
}

# The gate stands between its buffers, so that its own output wire stays short, and the read gate's
# clock net runs on to it: on the first build, with the gate by the read gate, 150 um from its
# flops, the flops were clocked 0.10 ns after the latest register of the release.
set buffer_places [lmap buffer $clock_buffers { micron_location $buffer }]
place_near [dict get $created $gate_name] [list \
  [expr {[tcl::mathop::+ {*}[lmap place $buffer_places { lindex $place 0 }]] / [llength $buffer_places]}] \
  [expr {[tcl::mathop::+ {*}[lmap place $buffer_places { lindex $place 1 }]] / [llength $buffer_places]}]]

detailed_placement
foreach inst $frozen_insts { $inst setPlacementStatus PLACED }
check_placement -verbose

# CONNECTIONS
# A pin on a frozen signal takes, of the nets that carry it, the nearest one with a free load
# under the fanout limit. The gate's clock and scan enable come from the read gate's own nets.
set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc nearest_free {candidates location} {
  global max_fanout
  set ranked {}
  foreach name $candidates {
    set net [find_net $name]
    set driver [driver_of $net]
    if {$driver eq ""} { continue }
    if {[load_count $net] >= $max_fanout} { continue }
    lappend ranked [list [distance [micron_location [$driver getInst]] $location] $net]
  }
  if {[llength $ranked] == 0} { return "" }
  return [lindex [lsort -real -index 0 $ranked] 0 1]
}

set patch_nets {}
foreach pin $pins {
  set candidates [lassign $pin name pin_name kind]
  set inst [dict get $created $name]
  if {$name in $registers && $pin_name eq "CLK"} {
    set net [dict get $clock_leaf $name]
  } elseif {$name eq $gate_name && $pin_name eq "GCLK"} {
    set net $gate_clock_net
  } elseif {$kind eq "patch"} {
    set net_name [patch_name [lindex $candidates 0]]
    if {![dict exists $patch_nets $net_name]} {
      dict set patch_nets $net_name [odb::dbNet_create $block $net_name]
    }
    set net [dict get $patch_nets $net_name]
  } elseif {$name eq $gate_name && $pin_name eq "CLK"} {
    if {[$clock_net getName] ni $candidates} { fail "the read gate's clock [$clock_net getName] is not the patch's clock" }
    set net $clock_net
  } else {
    if {$name eq $gate_name && $pin_name eq "SCE"} { set scan_candidates $candidates }
    set net [nearest_free $candidates [micron_location $inst]]
    if {$net eq ""} { fail "$name/$pin_name: every net that carries its signal has $max_fanout loads" }
  }
  [$inst findITerm $pin_name] connect $net
  touch $net
}
if {[load_count $clock_net] > $max_fanout} { fail "the read gate's clock net now has [load_count $clock_net] loads" }

# Scan flops shift on the scan enable that the gate's test enable takes.
foreach register $registers {
  set inst [dict get $created $register]
  set net [nearest_free $scan_candidates [micron_location $inst]]
  if {$net eq ""} { fail "no scan enable net with a free load near $register" }
  [$inst findITerm SCE] connect $net
  touch $net
}

# MULTIPLEXER PINS
set swept {}
dict for {register iterm} $moves {
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  lappend swept $old
  set net [[[dict get $created $register] findITerm Q] getNet]
  $iterm connect $net
  touch $net
}

# UNLOADED GATES
# A buffer or gate whose output now drives nothing is removed, and its inputs are looked at in turn.
set removed {}
while {[llength $swept] > 0} {
  set net [lindex $swept 0]
  set swept [lrange $swept 1 end]
  if {[load_count $net] > 0} { continue }
  set driver [driver_of $net]
  if {$driver eq ""} { continue }
  set inst [$driver getInst]
  if {[$inst isBlock] || [$inst isPad] || [string match sg13g2_s*df* [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend swept [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict unset touched [$net getName]
}
utl::info FLW 942 "[llength $removed] cells left without a load removed: $removed"

# SCAN CHAIN
# Chains are walked from each scan input. The new flops join the chain that holds most of the
# register file's flops, in placement order, between two neighbours on the same clock tree, where
# the added wire is least. No lockup latch is needed there.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD")
        || ([string match sg13g2_dl* $master] && [[$iterm getMTerm] getName] eq "D")} {
      return $inst
    }
  }
  # Hold buffers, delay cells and the repair's inverter pairs on a shift path are walked through.
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
      set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
      set found [chain_next [[[$iterm getInst] findITerm $output] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [$net getName] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[$cell isPad]} { return [$cell getName] }
    if {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
  }
}

set chains {}
for {set k 0} {$k < 6} {incr k} {
  set pad_net ""
  foreach iterm [[[$block findBTerm "scan_in\[$k\]"] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} { set pad_net [[[$iterm getInst] findITerm p2c] getNet] }
  }
  if {$pad_net eq "" || $pad_net eq "NULL"} { fail "no scan input net for chain $k" }
  set chain {}
  set net $pad_net
  while {[set next [chain_next $net]] ne ""} {
    lappend chain $next
    set net [[$next findITerm Q] getNet]
  }
  lappend chains $chain
}
set best_chain -1
set best_count -1
for {set k 0} {$k < 6} {incr k} {
  set count [llength [lsearch -all -glob [lmap inst [lindex $chains $k] { $inst getName }] $::env(ECO_MUX_SCOPE)]]
  if {$count > $best_count} { lassign [list $k $count] best_chain best_count }
}
set chain [lindex $chains $best_chain]
set chain_length [llength $chain]

# Placement order: rows from south to north, each walked the other way from the one before.
set rows {}
foreach register $registers {
  set inst [dict get $created $register]
  lassign [micron_location $inst] x y
  dict lappend rows [format %.2f $y] [list $inst $x]
}
set order {}
set flip 0
foreach y [lsort -real [dict keys $rows]] {
  set row [lsort -real -index 1 [dict get $rows $y]]
  if {$flip} { set row [lreverse $row] }
  lappend order {*}[lmap entry $row { lindex $entry 0 }]
  set flip [expr {!$flip}]
}
set new_root [clock_root [lindex $order 0]]

set best ""
for {set i 0} {$i < $chain_length - 1} {incr i} {
  set before [lindex $chain $i]
  set after [lindex $chain [expr {$i + 1}]]
  if {![string match sg13g2_sdf* [[$before getMaster] getName]] || ![string match sg13g2_sdf* [[$after getMaster] getName]]} { continue }
  if {[string match {*_sync.meta*} [$before getName]]} { continue }
  if {[clock_root $before] ne $new_root || [clock_root $after] ne $new_root} { continue }
  foreach sequence [list $order [lreverse $order]] {
    set added [expr {[distance [micron_location $before] [micron_location [lindex $sequence 0]]]
      + [distance [micron_location [lindex $sequence end]] [micron_location $after]]
      - [distance [micron_location $before] [micron_location $after]]}]
    if {$best eq "" || $added < [lindex $best 0]} { set best [list $added $before $after $sequence] }
  }
}
if {$best eq ""} { fail "no place on chain $best_chain between two flops of clock root $new_root" }
lassign $best added before after sequence
# The first new flop takes the shift input of the flop after it, with any hold buffers before it.
set after_input [$after findITerm SCD]
set previous [$after_input getNet]
$after_input disconnect
foreach inst $sequence {
  [$inst findITerm SCD] connect $previous
  touch $previous
  set previous [[$inst findITerm Q] getNet]
}
$after_input connect $previous
touch $previous
utl::info FLW 943 "chain $best_chain: $chain_length elements, [llength $sequence] flops added between\
  [$before getName] and [$after getName] ([format %.1f $added] um more wire)"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)_edit.odb

# ROUTING
# The changed nets lose their old wires and are routed again, with the layer adjustments that the
# database was globally routed with.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def

# RECORD
set channel [open $::env(ECO_OUT).cells w]
foreach inst [concat [dict values $created] $clock_buffers] {
  lassign [micron_location $inst] x y
  puts $channel [join [list added [$inst getName] [[$inst getMaster] getName] [format %.2f $x] [format %.2f $y]] \t]
}
foreach name $removed { puts $channel [join [list removed $name] \t] }
dict for {name net} $touched { puts $channel [join [list rerouted $name] \t] }
close $channel
