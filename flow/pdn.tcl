# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring lies in the gap of about 40 um between core and pads, VDD outside, and is strapped to
# the twelve core supply pads after the grid is built. Its two 10 um wires run beside each other
# along every side. On TopMetal2 (south and north) they stand 5 um apart, the kit's recommended space
# beside a TopMetal2 line wider than 5 um over a run of more than 50 um (rule TM2.bR). On TopMetal1
# (east and west), which has no such rule, they stay 3 um apart, since the Metal1 rails end on those
# wires and moving the outer one 2 um out changed the placement. Straps cross the core on the two
# thick top metals, and the Metal1 rails reach them through via stacks at each TopMetal1 strap. Those stacks
# take more than half of the Metal2 to Metal5 tracks of every gcell that they cross, so the
# TopMetal1 straps stand CORE_STRAP_PITCH apart, as far as the drop budget allows, and each stack
# is two cuts wide rather than the strap's full width. A rail carries little current into a stack.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2} -starts_with GROUND
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} -core_offsets 5.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $::env(CORE_STRAP_PITCH) -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 67.2 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# Each SRAM brings its supplies up on Metal4 stripes. Horizontal Metal5 straps cross them and are
# tied to the TopMetal1 straps above, leaving most Metal5 tracks over the macros to the read buses.
# The straps are 4 um wide, VSS first and VDD 20 um above it, at a 40 um pitch.
set strap_width 4.0
set strap_pitch 40.0
set strap_offset 12.0
set pin_clearance 9.5

# pdngen counts a macro grid's offset from the bottom of the instance, whatever its orientation, so
# the grid of an unflipped macro lands on a flipped one at the wrong height: its VDD strap at 152 um
# overlaps the short VDD! pins there by 1.485 um. Each SRAM therefore gets a grid of its own, whose
# offset comes from its supply pins as placed. The offset is the one nearest 12 um at which every
# supply pin lies under the full width of a strap of its net, no strap overlaps one of its pins in
# part, and the count of straps stays that of the 12 um grid. A strap also keeps 9.5 um from the
# signal pins on the macro's Metal2 edge, a little under the 9.74 um that the 12 um grid leaves on an
# unflipped macro, so that Metal5 along the pin edge stays free for the buses.
proc sram_strap_offset {inst width pitch offset clearance} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {round($width * $micron)}]
  set step [expr {round($pitch * $micron) / 2}]
  set offset [expr {round($offset * $micron)}]
  set clearance [expr {round($clearance * $micron)}]
  set bottom [[$inst getBBox] yMin]
  set height [expr {[[$inst getBBox] yMax] - $bottom}]
  set transform [$inst getTransform]

  # Placed pins, as heights over the instance
  set supply_pins {}
  set signal_pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        set span [list [expr {[$rect yMin] - $bottom}] [expr {[$rect yMax] - $bottom}]]
        if {$type in {POWER GROUND}} {
          if {[[$box getTechLayer] getName] eq "Metal4"} { dict set supply_pins [list $type {*}$span] 1 }
        } else {
          dict set signal_pins $span 1
        }
      }
    }
  }
  set supply_pins [dict keys $supply_pins]
  set signal_pins [dict keys $signal_pins]

  # Offsets that put a strap edge on a pin end
  set count [expr {($height - $width / 2 - $offset) / $step + 1}]
  set candidates [list $offset]
  foreach pin $supply_pins {
    lassign $pin type low high
    for {set k 0} {$k < $count} {incr k} {
      lappend candidates [expr {$low + $width / 2 - $k * $step}] [expr {$high - $width / 2 - $k * $step}]
    }
  }

  # Nearest offset that fits, ground strap first
  set best {}
  foreach candidate $candidates {
    if {$candidate - $width / 2 < 0} { continue }
    if {($height - $width / 2 - $candidate) / $step + 1 != $count} { continue }
    set fits 1
    foreach pin $supply_pins {
      lassign $pin type low high
      set covered 0
      for {set k 0} {$k < $count} {incr k} {
        if {($k % 2 == 0) != ($type eq "GROUND")} { continue }
        set strap_low [expr {$candidate + $k * $step - $width / 2}]
        set strap_high [expr {$strap_low + $width}]
        if {$strap_low >= $low && $strap_high <= $high} {
          set covered 1
        } elseif {$strap_low < $high && $strap_high > $low} {
          set fits 0
        }
      }
      if {!$covered} { set fits 0 }
    }
    foreach pin $signal_pins {
      lassign $pin low high
      for {set k 0} {$k < $count} {incr k} {
        set strap_low [expr {$candidate + $k * $step - $width / 2}]
        set strap_high [expr {$strap_low + $width}]
        if {$strap_low < $high + $clearance && $strap_high > $low - $clearance} { set fits 0 }
      }
    }
    if {$fits && ($best eq {} || abs($candidate - $offset) < abs($best - $offset))} { set best $candidate }
  }
  if {$best ne {}} { return [expr {double($best) / $micron}] }
  utl::error FLW 968 "no Metal5 strap offset reaches every supply pin of [$inst getName]"
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^RM_IHPSG13_1P_} [[$inst getMaster] getName]]} { lappend srams $inst }
}
foreach inst $srams {
  set name [$inst getName]
  set offset [sram_strap_offset $inst $strap_width $strap_pitch $strap_offset $pin_clearance]
  utl::info FLW 967 [format "%s (%s): Metal5 straps from %.3f um" $name [$inst getOrient] $offset]
  set grid "sram_$name"
  define_pdn_grid -name $grid -macro -instances [list "^[string map {. \\.} $name]\$"] -grid_over_boundary \
    -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
