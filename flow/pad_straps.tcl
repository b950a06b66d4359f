# CORE SUPPLY PAD STRAPS
# Each of the twelve core supply pads gets one strap across the gap to its own ring. The VDD ring is
# the outer one. A Vdd pad is reached on TopMetal2, where it has a landing on its vdd rail behind the
# vss rail. A Vss pad is reached on its vss rail, the rail nearest the core: on TopMetal1 across the
# south and north rings, which are TopMetal2, and on TopMetal2 with vias down at both ends across
# the east and west rings, which are TopMetal1. A strap keeps 3 um from the other net's wires.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set gap [expr {round(3.0 * $micron)}]
# A strap is at most 28 um wide: above 30 um the kit asks for slits in TopMetal1 and TopMetal2
# (rules Slt.c.TM1 and Slt.c.TM2), and neither the ring nor a pad's landing is as wide.
set widest [expr {round(28.0 * $micron)}]

# TopVia2 arrays that fill a box, added to a special wire. The box is split around the vias that the
# grid already has on TopVia2, with a cut spacing to spare, because a pad strap lies across the end
# of a core strap on the same ring and two arrays on one spot overlap their cuts.
proc add_via_array {block swire name x0 y0 x1 y1 vertical top_vias} {
  set tech [[ord::get_db] getTech]
  set cut 900
  set spacing 1060
  set enclosure 500
  set free [expr {$vertical ? [list [list $y0 $y1]] : [list [list $x0 $x1]]}]
  foreach box $top_vias {
    lassign $box bx0 by0 bx1 by1
    if {$vertical} {
      if {$bx1 <= $x0 - $spacing || $bx0 >= $x1 + $spacing} { continue }
      set c [expr {$by0 - $spacing}]
      set d [expr {$by1 + $spacing}]
    } else {
      if {$by1 <= $y0 - $spacing || $by0 >= $y1 + $spacing} { continue }
      set c [expr {$bx0 - $spacing}]
      set d [expr {$bx1 + $spacing}]
    }
    set pieces {}
    foreach piece $free {
      lassign $piece a b
      if {$d <= $a || $c >= $b} { lappend pieces $piece; continue }
      if {$c > $a} { lappend pieces [list $a $c] }
      if {$d < $b} { lappend pieces [list $d $b] }
    }
    set free $pieces
  }

  set index 0
  foreach piece $free {
    lassign $piece a b
    if {$b - $a < $cut + 2 * $enclosure} { continue }
    if {$vertical} {
      set y0 $a
      set y1 $b
    } else {
      set x0 $a
      set x1 $b
    }
    set columns [expr {max(1, ($x1 - $x0 - 2 * $enclosure + $spacing) / ($cut + $spacing))}]
    set rows [expr {max(1, ($y1 - $y0 - 2 * $enclosure + $spacing) / ($cut + $spacing))}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} { $params set$side $enclosure }
    set via [odb::dbVia_create $block ${name}_$index]
    $via setViaParams $params
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    incr index
  }
}

# Boxes of a net's wires on one layer.
proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

# Vias of the grid on TopVia2, both nets, taken before any pad strap is added.
set grid_top_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { continue }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
        lappend grid_top_vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

set joined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} { continue }
  set power [expr {$master eq "sg13g2_IOPadVdd"}]
  set net [$block findNet [expr {$power ? "VDD" : "VSS"}]]
  set other [$block findNet [expr {$power ? "VSS" : "VDD"}]]
  set pad [$inst getBBox]

  # Side of the pad, and the axis across the gap (y for south and north, x for east and west).
  if {[$pad yMax] <= [$core yMin]} {
    set side south
  } elseif {[$pad yMin] >= [$core yMax]} {
    set side north
  } elseif {[$pad xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  set across_y [expr {$side in {south north}}]
  set ring_layer [expr {$across_y ? $tm2 : $tm1}]
  set strap_layer [expr {$power || !$across_y ? $tm2 : $tm1}]

  # The ring of the net on this side: the ring wire that lies between the pad and the core.
  set ring {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [$wire getTechLayer] ne $ring_layer} { continue }
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      lassign $box x0 y0 x1 y1
      if {($side eq "south" && $y1 <= [$core yMin]) || ($side eq "north" && $y0 >= [$core yMax]) ||
          ($side eq "west" && $x1 <= [$core xMin]) || ($side eq "east" && $x0 >= [$core xMax])} {
        set ring $box
      }
    }
  }
  if {$ring eq ""} {
    utl::error FLW 962 "[$inst getName]: no [$net getName] ring on the $side side"
  }

  # The landing: the pad's pin shape of the net on the landing layer that faces the core.
  set landing_layer [expr {$power ? $tm2 : $tm1}]
  set landing {}
  foreach mpin [[[$inst getMaster] findMTerm [expr {$power ? "vdd" : "vss"}]] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $landing_layer} { continue }
      set transform [$inst getTransform]
      set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $box
      set candidate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      # The shape nearest the core is the landing; the one at the outer edge serves the bond pad.
      set distance [expr {$side eq "south" ? -[$box yMax] : $side eq "north" ? [$box yMin] :
                          $side eq "west" ? -[$box xMax] : [$box xMin]}]
      if {$landing eq "" || $distance < [lindex $landing 0]} {
        set landing [list $distance {*}$candidate]
      }
    }
  }
  if {$landing eq ""} {
    utl::error FLW 963 "[$inst getName]: no landing on [$landing_layer getName]"
  }
  set landing [lrange $landing 1 end]

  # Span across the gap, from the far side of the landing to the far side of the ring.
  lassign $landing lx0 ly0 lx1 ly1
  lassign $ring rx0 ry0 rx1 ry1
  if {$across_y} {
    set low [expr {min($ly0, $ry0)}]
    set high [expr {max($ly1, $ry1)}]
    set along [list [expr {max($lx0, [$pad xMin])}] [expr {min($lx1, [$pad xMax])}]]
  } else {
    set low [expr {min($lx0, $rx0)}]
    set high [expr {max($lx1, $rx1)}]
    set along [list [expr {max($ly0, [$pad yMin])}] [expr {min($ly1, [$pad yMax])}]]
  }

  # Free stretch along the side: the landing's extent less the other net's wires that the strap
  # would cross on its layer, each with its spacing.
  set free [list $along]
  foreach box [net_boxes $other $strap_layer] {
    lassign $box bx0 by0 bx1 by1
    if {$across_y} {
      if {$by1 <= $low - $gap || $by0 >= $high + $gap} { continue }
      set cut [list [expr {$bx0 - $gap}] [expr {$bx1 + $gap}]]
    } else {
      if {$bx1 <= $low - $gap || $bx0 >= $high + $gap} { continue }
      set cut [list [expr {$by0 - $gap}] [expr {$by1 + $gap}]]
    }
    set pieces {}
    foreach piece $free {
      lassign $piece a b
      lassign $cut c d
      if {$d <= $a || $c >= $b} { lappend pieces $piece; continue }
      if {$c > $a} { lappend pieces [list $a $c] }
      if {$d < $b} { lappend pieces [list $d $b] }
    }
    set free $pieces
  }
  set best {}
  foreach piece $free {
    if {$best eq "" || [lindex $piece 1] - [lindex $piece 0] > [lindex $best 1] - [lindex $best 0]} { set best $piece }
  }
  if {$best eq "" || [lindex $best 1] - [lindex $best 0] < round(10.0 * $micron)} {
    utl::error FLW 964 "[$inst getName]: no free stretch of 10 um for its strap"
  }
  lassign $best a b
  set middle [expr {($a + $b) / 2}]
  set half [expr {min($b - $a, $widest) / 2}]
  set a [expr {$middle - $half}]
  set b [expr {$middle + $half}]

  # Strap and vias.
  set swire [odb::dbSWire_create $net ROUTED]
  set name [$inst getName]
  if {$across_y} {
    odb::dbSBox_create $swire $strap_layer $a $low $b $high STRIPE
    set ring_overlap [list $a $ry0 $b $ry1]
    set landing_overlap [list $a $ly0 $b $ly1]
  } else {
    odb::dbSBox_create $swire $strap_layer $low $a $high $b STRIPE
    set ring_overlap [list $rx0 $a $rx1 $b]
    set landing_overlap [list $lx0 $a $lx1 $b]
  }
  if {$strap_layer ne $ring_layer} {
    add_via_array $block $swire ${name}_ring_via {*}$ring_overlap [expr {!$across_y}] $grid_top_vias
  }
  if {$strap_layer ne $landing_layer} {
    add_via_array $block $swire ${name}_pad_via {*}$landing_overlap [expr {!$across_y}] $grid_top_vias
  }
  incr joined
}
utl::info FLW 965 "$joined core supply pads strapped to the ring"
