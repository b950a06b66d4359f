# SRAM INPUT HOLD ECO
# Each SRAM input of the round's list gets a delay cell in front of it on the routed database. Only
# the new cells move in legalization, and only the nets that they split are routed again. An input
# that got a cell in an earlier round gets another one, between that cell and the pin.
source flow/views.tcl
read_view_libraries slow
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set delay_cell $::env(ECO_HOLD_CELL)

set channel [open $::env(ECO_BUFFER) r]
set chosen [split [string trim [read $channel]] \n]
close $channel
if {[llength $chosen] == 0} {
  utl::error FLW 962 "no SRAM input is named in $::env(ECO_BUFFER)"
}
puts "FLW-0960 [llength $chosen] SRAM inputs under a hold slack of $::env(ECO_HOLD_MARGIN) ns get a delay cell"

# EDITS
# The buffer stands in the logic band facing the pin, beyond the macro's halo.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

set added {}
foreach pin $chosen {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 964 "no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set halo [$inst getHalo]
  set offset [expr {($halo eq "NULL" ? 0.0 : [ord::dbu_to_microns [$halo yMin]]) + 4.0}]
  set net [$iterm getNet]
  set macro [$inst getBBox]
  set shape [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  if {[$shape yMin] - [$macro yMin] < [$macro yMax] - [$shape yMax]} {
    set y [expr {[ord::dbu_to_microns [$macro yMin]] - $offset}]
  } else {
    set y [expr {[ord::dbu_to_microns [$macro yMax]] + $offset}]
  }
  set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name eco_hold -net_name eco_hold_net]
  set cell [$block findInst [get_full_name $buffer]]
  lappend added [list $cell $pin [$cell getLocation]]
  # The old wire still reaches the SRAM pin, which now lies on the new net.
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def

# CELLS ADDED
# Each new cell with its input, its place and how far legalization moved it, in microns.
set channel [open $::env(ECO_OUT).cells w]
foreach entry $added {
  lassign $entry cell pin asked
  lassign [$cell getLocation] x y
  set moved [ord::dbu_to_microns [expr {abs($x - [lindex $asked 0]) + abs($y - [lindex $asked 1])}]]
  puts $channel [join [list [$cell getName] $pin [format %.2f [ord::dbu_to_microns $x]] \
    [format %.2f [ord::dbu_to_microns $y]] [format %.2f $moved]] \t]
}
close $channel
