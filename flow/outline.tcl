# DIE AND CORE OUTLINE
# The core is square and sized so that cells and macros fill CORE_UTILIZATION_TARGET percent of it.
# Flops are counted at the area of their scan twins, which replace them right after the floorplan.
# The die adds the pad ring on each side: 140 um of seal ring and bond pad, 180 um of pad and a
# gap of about 40 um for the core ring. The gaps of 359.52 um across and 362.88 um upward put the
# core corner on the 0.48 um site grid and on the 3.78 um row grid.
# A frozen outline in DIE_AREA and CORE_AREA is kept as given.
if {![env_var_exists_and_non_empty DIE_AREA]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} { continue }
    set name [$master getName]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> flop]} {
      set master [$db findMaster sg13g2_s$flop]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # The macro rows need two 784.48 um macros and a 300 um spine across, and
  # six 191.34 um rows and three bands of at least 200 um upward.
  set side [expr {sqrt(($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0))}]
  set least_side [expr {max(2 * 784.48 + 300.0, 6 * 191.34 + 3 * 200.0)}]
  if {$side < $least_side} {
    utl::warn FLW 900 [format "core side %.1f um is below the %.1f um that the macro rows need; using the latter" $side $least_side]
    set side $least_side
  }
  set margin_x 359.52
  set margin_y 362.88
  set die [expr {ceil(($side + 2 * $margin_y) / 2.0) * 2.0}]

  # The ring needs two 180 um corners and sixteen 80 um pads a side, with a 1 um filler between
  # neighbours, inside the 140 um of bond pad and seal ring.
  set ring_side [expr {2 * 140.0 + 2 * 180.0 + 16 * 80.0 + 15 * 1.0}]
  if {$die < $ring_side} {
    utl::error FLW 902 [format "die of %.0f um is below the %.0f um that the pad ring needs" $die $ring_side]
  }
  set ::env(DIE_AREA) [list 0 0 $die $die]
  set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die - $margin_x}] [expr {$die - $margin_y}]]
  utl::info FLW 901 [format "cells %.0f um2, macros %.0f um2, core %.1f um square, die %.0f um" \
    $cell_area $macro_area [expr {$die - 2 * $margin_y}] $die]
}
