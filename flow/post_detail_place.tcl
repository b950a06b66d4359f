# PLACEMENT CHECK
if {[catch {check_placement -verbose} faults] || ($faults ne "" && $faults > 0)} {
  utl::error FLW 980 "placement is not legal: $faults"
}
