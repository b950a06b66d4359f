# NESTED GRID VIAS
# Where a core strap meets an SRAM's Metal5 strap, the core grid's via stack from a Metal1 rail puts a
# one-cut TopVia1 inside the SRAM grid's own via array, off its cut pitch. The smaller via of such a
# pair is removed, because the larger one joins the same two metals over the whole spot.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set bins {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { continue }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      set bin [list [[$via getBottomLayer] getName] [expr {[$wire xMin] / 20000}] [expr {[$wire yMin] / 20000}]]
      dict lappend bins $bin $wire
    }
  }
  set doomed {}
  dict for {bin wires} $bins {
    lassign $bin layer column row
    set neighbours {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list $layer [expr {$column + $dx}] [expr {$row + $dy}]]
        if {[dict exists $bins $key]} { lappend neighbours {*}[dict get $bins $key] }
      }
    }
    foreach wire $wires {
      set area [expr {([$wire xMax] - [$wire xMin]) * ([$wire yMax] - [$wire yMin])}]
      foreach other $neighbours {
        if {$other eq $wire} { continue }
        if {[$other xMin] > [$wire xMin] || [$other xMax] < [$wire xMax] ||
            [$other yMin] > [$wire yMin] || [$other yMax] < [$wire yMax]} { continue }
        set other_area [expr {([$other xMax] - [$other xMin]) * ([$other yMax] - [$other yMin])}]
        if {$other_area > $area} {
          dict set doomed $wire 1
          break
        }
      }
    }
  }
  foreach wire [dict keys $doomed] {
    odb::dbSBox_destroy $wire
    incr removed
  }
}
utl::info FLW 966 "$removed grid vias inside larger vias of their own net removed"

source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] check_supply.tcl]
