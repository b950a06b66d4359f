# CLOCK ARRIVALS
# Insertion delay and skew of each functional clock at its registers and at the SRAM clock pins, at
# the slow and fast corners, and each SRAM's clock against its read-data registers. A time is the
# midpoint of early and late arrival, as the port budgets take it. The sign-off figures count
# registers only, so the SRAM lines are the check that no macro is clocked after its read flops.
source flow/views.tcl
define_corners slow fast
read_view_libraries slow slow
read_view_libraries fast fast
# The routed stages are read from DEF by OpenROAD, whose extraction, like the sign-off one, leaves
# the pad pins' metal to their Liberty capacitance. The router's own extraction counts it again as
# 1.6 pF of wire on every port net.
if {[info exists ::env(STAGE_DEF)]} {
  read_view_lefs
  read_def $::env(STAGE_DEF)
} else {
  read_db $::env(STAGE_DB)
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Routed wires are extracted, anything earlier is estimated from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  if {![info exists ::env(STAGE_DEF)]} {
    utl::error FLW 992 "a routed stage is timed from its DEF"
  }
  # Named after the DEF, since the finish stage leaves the router's extraction in 6_final.spef.
  set spef [file rootname $::env(STAGE_DEF)]_extracted.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(STAGE_DEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# Midpoint of the early and late arrival of a clock's rising edge at a pin, in ns.
proc clock_arrival {pin clock corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 5 $pin
  set text [utl::redirectStringEnd]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# A register clocked on the falling edge sees the clock's falling edge rise at its pin.
proc falling_edge_register {pin} {
  utl::redirectStringBegin
  report_arrival -scene slow $pin
  set text [utl::redirectStringEnd]
  return [regexp {\(clk_[a-z]+ v\) r -?[0-9]} $text]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set report [open $::env(REPORT) w]
set stage [expr {[info exists ::env(STAGE_DEF)] ? $::env(STAGE_DEF) : $::env(STAGE_DB)}]
puts $report "Clock arrivals on [file tail $stage], $wires wires, midpoint of early and late (ns)"
puts $report ""

# REGISTERS
# Rising-edge flops only: macros and clock gates are left out, as the sign-off figures leave them.
# The search behind a test clock mux also finds the other clock's registers, so a register belongs
# to the clock that arrives at it, and one that no clock reaches is an error.
puts $report [format "%-9s %-5s %6s %8s %8s %8s %8s" clock corner flops min mean max spread]
set register_pins {}
set unclocked 0
foreach clock {clk_core clk_smp clk_spi} {
  dict set register_pins $clock {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} { continue }
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $out is_clock]} { set gate 1 }
  }
  if {$gate} { continue }
  set owner ""
  foreach clock {clk_core clk_smp clk_spi} {
    if {[clock_arrival $pin $clock slow] ne ""} { set owner $clock; break }
  }
  if {$owner eq ""} {
    if {[falling_edge_register $pin]} { continue }
    incr unclocked
    utl::warn FLW 985 "no rising clock edge arrives at [get_full_name $pin]"
    continue
  }
  dict lappend register_pins $owner $pin
}
if {$unclocked > 0} {
  utl::error FLW 984 "$unclocked registers have no clock arrival"
}
set arrival [dict create]
foreach clock {clk_core clk_smp clk_spi} {
  set pins [dict get $register_pins $clock]
  foreach corner {slow fast} {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin $clock $corner]
      if {$time ne ""} {
        lappend times $time
        dict set arrival $clock $corner [get_full_name $pin] $time
      }
    }
    if {[llength $times] == 0 || [llength $times] != [llength $pins]} {
      utl::error FLW 981 "$clock arrives at [llength $times] of [llength $pins] registers at $corner"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $times] \
      $low [mean $times] $high [expr {$high - $low}]]
  }
}
puts $report ""

# TALKING REGISTERS
# The spread above is an upper bound on the skew that timing sees, which lies only between a
# register and the registers whose data reach it. For each register of a clock, every register of
# the same clock in the fan-in of its D pin launches into it, and the pair's skew is the capture
# register's arrival less the launch register's: the least (the launch clocked later, which takes
# from setup) and the greatest (the capture clocked later, which takes from hold) are given with
# their pair. The scan input, SRAMs, clock gates and falling-edge registers are no part of it, and
# the SRAM lead has its own table below.
puts $report [format "%-9s %-5s %7s %8s %8s  %s" clock corner pairs least greatest "pairs of the least and the greatest (launch > capture)"]
foreach clock {clk_core clk_smp clk_spi} {
  set fanin {}
  foreach pin [dict get $register_pins $clock] {
    set data [get_pins -quiet [get_full_name [$pin instance]]/D]
    if {$data eq ""} {
      utl::error FLW 980 "register [get_full_name [$pin instance]] has no D pin"
    }
    lappend fanin [get_full_name $pin] [lmap start [get_fanin -to $data -startpoints_only -flat] { get_full_name $start }]
  }
  foreach corner {slow fast} {
    set times [dict get $arrival $clock $corner]
    set pairs 0
    set least ""
    set greatest ""
    foreach {capture launches} $fanin {
      foreach launch $launches {
        # Only this clock's registers are in the table of its arrivals.
        if {![dict exists $times $launch]} { continue }
        set skew [expr {[dict get $times $capture] - [dict get $times $launch]}]
        incr pairs
        if {$least eq "" || $skew < [lindex $least 0]} { set least [list $skew $launch $capture] }
        if {$greatest eq "" || $skew > [lindex $greatest 0]} { set greatest [list $skew $launch $capture] }
      }
    }
    if {$pairs == 0} {
      utl::error FLW 979 "no register of $clock launches into another at $corner"
    }
    puts $report [format "%-9s %-5s %7d %8.3f %8.3f  %s > %s; %s > %s" $clock $corner $pairs \
      [lindex $least 0] [lindex $greatest 0] [lindex $least 1] [lindex $least 2] [lindex $greatest 1] [lindex $greatest 2]]
  }
}
puts $report ""

# SRAM CLOCKS
# Each macro's A_CLK against the flops that capture its A_DOUT (the wrapper's rdata register). The
# lead is the earliest read flop's arrival less the macro's, and must not be negative.
puts $report [format "%-26s %-5s %8s %8s %8s %8s" sram corner macro "read min" "read max" lead]
set least_lead ""
foreach macro_pin [lsort [lmap pin [get_pins *.u_macro/A_CLK] { get_full_name $pin }]] {
  set wrapper [string range $macro_pin 0 [expr {[string first .u_macro/ $macro_pin] - 1}]]
  set read_pins {}
  foreach pin [dict get $register_pins clk_core] {
    if {[string first "$wrapper.rdata\[" [get_full_name [$pin instance]]] == 0} { lappend read_pins $pin }
  }
  foreach corner {slow fast} {
    set macro_time [clock_arrival [get_pins $macro_pin] clk_core $corner]
    set times [lmap pin $read_pins { clock_arrival $pin clk_core $corner }]
    if {$macro_time eq "" || [llength $read_pins] == 0 || "" in $times} {
      utl::error FLW 982 "no clock arrival at $macro_pin or its read registers at $corner"
    }
    set low [tcl::mathfunc::min {*}$times]
    set lead [expr {$low - $macro_time}]
    if {$least_lead eq "" || $lead < $least_lead} { set least_lead $lead }
    puts $report [format "%-26s %-5s %8.3f %8.3f %8.3f %8.3f" [string range $wrapper 7 end] $corner \
      $macro_time $low [tcl::mathfunc::max {*}$times] $lead]
  }
}
puts $report ""
puts $report [format "least SRAM lead %.3f ns" $least_lead]
close $report

# An SRAM clocked after its read registers would shorten the read path by the difference.
if {$least_lead eq "" || $least_lead < 0} {
  utl::error FLW 983 "an SRAM is clocked after its read registers (least lead $least_lead ns)"
}
