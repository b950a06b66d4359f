# SUPPLY CHECK
# Both core nets must form one connected grid, and each core supply pad must be joined to it.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set block [ord::get_db_block]
set joined 0
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} { continue }
  set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  set pad [$inst getBBox]
  set touched 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMin] <= [$pad xMax] && [$wire xMax] >= [$pad xMin] && [$wire yMin] <= [$pad yMax] && [$wire yMax] >= [$pad yMin]} {
        set touched 1
      }
    }
  }
  if {$touched} {
    incr joined
  } else {
    lappend faults [$inst getName]
  }
}
if {[llength $faults] || $joined != 12} {
  utl::error FLW 960 "core supply pads not joined to the grid: $faults ($joined of 12 joined)"
}
utl::info FLW 961 "all $joined core supply pads joined to the grid"
