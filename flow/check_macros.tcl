# MACRO CHECK
# Every macro must be fixed inside the core, unrotated, clear of the others, with its pin edge
# facing free core area, and ringed by its placement halo.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {$orient ni {R0 MX}} {
    lappend faults "$name has orientation $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }

  # The pin edge is the bottom in R0 and the top in MX; a strip 10 um deep in front of it must be
  # inside the core and outside every macro.
  set depth [expr {round(10.0 * $micron)}]
  if {$orient eq "MX"} {
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  } else {
    set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fy0 < [$core yMin] || $fy1 > [$core yMax]} {
    lappend faults "$name faces the core edge with its pins"
  }

  foreach other $macros {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      lappend faults "$name overlaps [$other getName]"
    }
    if {[$obox xMin] < $fx1 && [$obox xMax] > $fx0 && [$obox yMin] < $fy1 && [$obox yMax] > $fy0} {
      lappend faults "$name faces [$other getName] with its pins"
    }
  }

  set ringed 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] <= [$box xMin] && [$bbox yMin] <= [$box yMin] && [$bbox xMax] >= [$box xMax] && [$bbox yMax] >= [$box yMax]} {
      set ringed 1
    }
  }
  if {!$ringed} {
    lappend faults "$name has no halo"
  }
}

foreach fault $faults { puts "Macro fault: $fault" }
if {[llength $faults]} {
  utl::error FLW 950 "[llength $faults] macro faults"
}
utl::info FLW 951 "[llength $macros] macros placed legally"
