# MACRO ROWS
# Six rows of SRAMs, south to north, with a logic band above R1, R3 and R5. Every macro keeps its
# pins on one long edge, facing its band: MX turns them up, R0 leaves them down. Macros are never
# rotated, since their supply pins run upright on Metal4 under horizontal Metal5 straps. West
# macros sit on the core's west edge and east ones on its east edge; the spine lies between.
set macro_rows {
  R1 MX {u_sample_bank0 u_sample_bank1}
  R2 R0 {u_sample_bank2 u_sample_bank3}
  R3 MX {u_bin_bank0 u_bin_bank1}
  R4 R0 {u_bin_bank2 u_bin_bank3}
  R5 MX {u_bin_bank4 u_bin_bank5}
  R6 R0 {u_prior_mem u_result_mem}
}
set halo 10.0

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# The east column is as wide as its widest macro, so the shorter result buffer ends at the spine.
set column_width 0.0
foreach inst $macros {
  set column_width [expr {max($column_width, double([[$inst getMaster] getWidth]) / $micron)}]
}

# ROW HEIGHTS
# The three bands share what the six rows leave of the core's height, in the shares of
# MACRO_BAND_SHARES (south to north), which follow the logic that each band holds. R2 and R3, and
# R4 and R5, stand back to back with a gap, because the macros' own NWell and Metal2 reach their
# edges and would break the kit's spacing rules (NW.b1 1.8 um, M2.b) where two macros abut.
set row_height 191.34
set row_gap 2.0
set free_height [expr {$core_y1 - $core_y0 - 6 * $row_height - 2 * $row_gap}]
set shares $::env(MACRO_BAND_SHARES)
if {[llength $shares] != 3} {
  utl::error FLW 923 "MACRO_BAND_SHARES needs three shares, not '$shares'"
}
set share_sum [tcl::mathop::+ {*}$shares]
lassign [lmap share $shares { expr {$free_height * $share / $share_sum} }] band_a band_b band_c
set row_y [dict create \
  R1 $core_y0 \
  R2 [expr {$core_y0 + $row_height + $band_a}] \
  R3 [expr {$core_y0 + 2 * $row_height + $band_a + $row_gap}] \
  R4 [expr {$core_y0 + 3 * $row_height + $band_a + $band_b + $row_gap}] \
  R5 [expr {$core_y0 + 4 * $row_height + $band_a + $band_b + 2 * $row_gap}] \
  R6 [expr {$core_y1 - $row_height}]]
utl::info FLW 920 [format "bands A, B and C of %.1f, %.1f and %.1f um between the macro rows" $band_a $band_b $band_c]

# PLACEMENT
set placed {}
foreach {row orient names} $macro_rows {
  foreach name $names column {west east} {
    set found {}
    foreach inst $macros {
      if {[regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
      utl::error FLW 921 "[llength $found] macros match $name"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $micron}]
    set x [expr {$column eq "west" ? $core_x0 : $core_x1 - $column_width}]
    set y [dict get $row_y $row]
    # The result buffer is shorter than its row and sits on the north edge with its pins down.
    if {$row eq "R6"} { set y [expr {$core_y1 - $height}] }
    # Positions go on the 5 nm grid as they are, since snapping to tracks would push the east
    # macros past the core edge and no track grid fits all their pins.
    set x [expr {round($x * 200.0) / 200.0}]
    set y [expr {round($y * 200.0) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }
}
if {[llength $placed] != [llength $macros]} {
  utl::error FLW 922 "[llength $placed] macros placed of [llength $macros]"
}

# HALOS
# A 10 um keep-out on every side leaves room for pin escape on the pin edge and for the spine's
# channels at the macro ends. Read flops then sit right behind it.
foreach inst $placed {
  set box [$inst getBBox]
  set grow [expr {round($halo * $micron)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $grow, [$core xMin])}] [expr {max([$box yMin] - $grow, [$core yMin])}] \
    [expr {min([$box xMax] + $grow, [$core xMax])}] [expr {min([$box yMax] + $grow, [$core yMax])}]
}

# SPINE MOUTHS
# Where the spine opens into a band beside a macro's pin edge, the band's traffic to and from the
# spine turns past the macro's corner and its pin escapes, and a TopMetal1 strap's via stack may
# stand there too. Global placement keeps cells out of a box at each such corner, so that the
# turns find tracks; in run 038 three vertical edges at bin bank 5's spine corner overflowed.
set mouth [expr {round($::env(SPINE_MOUTH) * $micron)}]
foreach inst $placed {
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] in {MX FS}}]
  set edge_y [expr {$pins_up ? [$box yMax] + round($halo * $micron) : [$box yMin] - round($halo * $micron)}]
  set spine_x [expr {[$box xMin] == [$core xMin] ? [$box xMax] : [$box xMin]}]
  set x0 [expr {max($spine_x - $mouth, [$core xMin])}]
  set x1 [expr {min($spine_x + $mouth, [$core xMax])}]
  set y0 [expr {$pins_up ? $edge_y : $edge_y - $mouth}]
  set y1 [expr {$pins_up ? $edge_y + $mouth : $edge_y}]
  if {$y0 < [$core yMin] || $y1 > [$core yMax]} { continue }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

