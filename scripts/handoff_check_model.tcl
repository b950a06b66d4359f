source flow/views.tcl
set corner $::env(CORNER)
read_view_libraries [lindex [split $corner _] 0]
read_view_lefs
read_def $::env(STAGE_DEF)
read_spef $::env(HANDOFF_DIR)/lauderdale_chip_$corner.spef

# FUNCTIONAL CONSTRAINTS
# The model is written without set_driving_cell, and with the port delays, loads and derates set
# aside, each input starting at time 0. The flat timing is taken the same way, at the outputs' load
# of the functional constraints.
set channel [open constraints/func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] {set_driving_cell *}]
close $channel
set loads [lsearch -all -inline -regexp $lines {^set_load\s+[0-9.]+\s+\[all_outputs\]\s*$}]
if {[llength $loads] != 1} {
  utl::error FLW 1003 "constraints/func.sdc has no single set_load on all outputs"
}
set load [lindex $loads 0 1]
set channel [file tempfile flat_sdc handoff_flat.sdc]
puts $channel [join $lines \n]
close $channel
read_sdc $flat_sdc
file delete $flat_sdc
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  foreach edge {{} -clock_fall} {
    unset_input_delay -clock $clock {*}$edge [all_inputs]
    unset_output_delay -clock $clock {*}$edge [all_outputs]
  }
}
unset_timing_derate
sta::set_use_default_arrival_clock 1
set_load $load [all_outputs]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict lappend clock_ports [get_name $clock] [get_full_name $source] }
}
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in [concat {*}[dict values $clock_ports]]} { continue }
  set port
}]
set facts [open $::env(FACTS) w]
puts $facts "load\t$load"

# INPUT CHECKS
# As the model does, the margin is the data arrival less the clock arrival plus the check's own
# time for setup, the reverse for hold, worst over every register the input reaches.
foreach port $inputs {
  foreach from {rise fall} {
    foreach {side check} {max setup min hold} {
      set worst {}
      foreach end [find_timing_paths -${from}_from $port -path_delay $side -group_path_count 10000000 \
          -endpoint_path_count 4] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} { continue }
        set data [$end data_arrival_time]
        set clock [$end target_clk_delay]
        set margin [expr {($side eq "max" ? $data - $clock : $clock - $data) + [$end margin]}]
        set key [list [get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]]
        if {![dict exists $worst $key] || [dict get $worst $key] < $margin} { dict set worst $key $margin }
      }
      dict for {key margin} $worst {
        lassign $key clock edge
        foreach source [dict get $clock_ports $clock] {
          puts $facts "$check\t[get_full_name $port]\t$source\t$edge\t$from\t[expr {$margin * 1e9}]"
        }
      }
    }
  }
}

# CLOCK TO OUTPUT
# Arrivals at each output by launching clock edge, with the edge's own time taken off.
foreach port [all_outputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  sta::report_arrival_wrt_clks [sta::get_port_pin_error pin $name] [sta::cmd_scene] 0 6
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[string trim $line] eq "" || [string match "(input port clock*" $line]} { continue }
    if {![regexp {^\((\S+) ([\^v])\)\s+r\s+\S+:(\S+)\s+f\s+\S+:(\S+)$} [string trim $line] -> clock edge rise fall]} {
      utl::error FLW 1004 "cannot read the arrivals at $name: $line"
    }
    set waveform [[get_clocks $clock] waveform]
    set time [expr {[lindex $waveform [expr {$edge eq "^" ? 0 : 1}]] * 1e9}]
    set edge [expr {$edge eq "^" ? "rise" : "fall"}]
    foreach source [dict get $clock_ports $clock] {
      puts $facts "clocked\t$name\t$source\t$edge\trise\t[expr {$rise - $time}]"
      puts $facts "clocked\t$name\t$source\t$edge\tfall\t[expr {$fall - $time}]"
    }
  }
}

# INPUT TO OUTPUT
# At a three-state pad the paths through the enable pin switch the driver on (enable rising) or
# off, and only those through the data pin are combinational. The kit's three-state pads take their
# enable on c2p_en and their data on c2p.
foreach output [all_outputs] {
  set name [get_full_name $output]
  set pad_pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == tristate"]
  if {[llength $pad_pin] > 1} { utl::error FLW 1005 "$name is driven by more than one three-state pad pin" }
  if {[llength $pad_pin]} {
    set pad [get_full_name [get_cells -of_objects $pad_pin]]
    set ways [list enable -rise_through [get_pins $pad/c2p_en] disable -fall_through [get_pins $pad/c2p_en] \
      combinational -through [get_pins $pad/c2p]]
  } else {
    set ways {combinational {} {}}
  }
  foreach port $inputs {
    foreach {kind through pins} $ways {
      foreach to {rise fall} {
        set path [find_timing_paths -unconstrained -path_delay max -from $port {*}[concat $through $pins] \
          -${to}_to $output]
        if {$path eq ""} { continue }
        puts $facts "$kind\t$name\t[get_full_name $port]\t$to\t[expr {[$path data_arrival_time] * 1e9}]"
      }
    }
  }
}
puts $facts "end"
close $facts

# The model itself must load into the timer.
read_liberty $::env(HANDOFF_DIR)/lauderdale_chip_$corner.lib
