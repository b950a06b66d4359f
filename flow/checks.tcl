# Runs a body with its messages captured and stops the step if any of them is a warning, since
# OpenROAD only warns of a constraint that matches nothing and of gaps that check_setup finds.
# allowed lists message codes that the caller accepts, each with its reason there.
proc stop_on_warnings {what allowed body} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $body} result]
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  if {$failed} {
    error $result
  }
  set warnings 0
  foreach line [split $report "\n"] {
    if {![regexp -nocase {\mwarning\M} $line]} { continue }
    if {[regexp {\m([A-Z]+-\d+)\M} $line -> code] && $code in $allowed} { continue }
    incr warnings
  }
  if {$warnings} {
    utl::error FLW 940 "$what: $warnings warnings above must be mended"
  }
}
