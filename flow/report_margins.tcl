# SETUP MARGINS
# Sign-off's worst setup slack is a lockup latch that borrows, which hides the margin of the
# registers. This report gives, at the slow corner on the final extraction, the worst setup slack of
# each capturing clock between edge-triggered registers, from the SRAMs' read clocks to registers,
# and from registers into the SRAMs, in one mode.
source flow/views.tcl
read_view_libraries slow
read_view_lefs
read_def $::env(STAGE_DEF)

set spef [file rootname $::env(STAGE_DEF)]_extracted_slow.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(STAGE_DEF)]} {
  utl::error FLW 951 "no slow extraction of [file tail $::env(STAGE_DEF)]: run its stage report first"
}
read_spef $spef
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

# ENDS
set flop_clocks {}
set flop_data {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![string match sg13g2_* [get_property $cell ref_name]]} { continue }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "CLK"} {
      lappend flop_clocks $pin
    } elseif {$name ni {RESET_B SET_B}} {
      lappend flop_data $pin
    }
  }
}
set sram_clocks {}
set sram_inputs {}
foreach cell [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} { continue }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} {
      lappend sram_clocks $pin
    } else {
      lappend sram_inputs $pin
    }
  }
}
if {[llength $flop_clocks] == 0 || [llength $sram_clocks] == 0} {
  utl::error FLW 952 "no registers or no SRAM clock pins found"
}

# WORST PATH OF EACH CAPTURING CLOCK
set report [open $::env(REPORT) a]
foreach {kind from to} [list register $flop_clocks $flop_data "SRAM read" $sram_clocks $flop_data \
    "SRAM input" $flop_clocks $sram_inputs] {
  set worst {}
  foreach path [sta::find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set clock [$path target_clk]
    if {$clock eq "NULL"} { continue }
    set name [get_name $clock]
    if {[dict exists $worst $name]} { continue }
    dict set worst $name [list [$path slack] [get_full_name [$path pin]]]
  }
  if {[dict size $worst] == 0} {
    utl::error FLW 953 "no $kind path timed in $::env(MODE) mode"
  }
  dict for {name entry} $worst {
    lassign $entry slack pin
    puts $report [format "%-6s %-11s %-9s %8.3f ns  %s" $::env(MODE) $kind $name [expr {$slack * 1e9}] $pin]
  }
}
close $report
