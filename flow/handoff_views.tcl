set out $::env(HANDOFF_DIR)

# The simulation netlist leaves out the same cells as the final netlist of the flow, which the
# netlist simulations and the equivalence check read: every master of a physical-only LEF class.
proc physical_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach class {COVER* RING PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH ENDCAP*} {
        if {[string match $class [$master getType]]} { lappend masters [$master getName] }
      }
    }
  }
  return [lsort -unique $masters]
}

# ABSTRACT AND NETLISTS
# A session without CORNER writes the views that need no timing, from the final database.
if {![info exists ::env(CORNER)]} {
  read_db $::env(STAGE_DB)
  write_abstract_lef -bloat_occupied_layers $out/lauderdale_chip.lef
  write_verilog -remove_cells [physical_masters] $out/lauderdale_chip.v
  write_verilog -include_pwr_gnd $out/lauderdale_chip_pg.v
  exit
}

# VIEWS
# Each corner is written in a session of its own. With several corners loaded, the fast model takes
# the slow corner's clock-to-output and hides hold misses.
source flow/views.tcl
set corner $::env(CORNER)
set views [dict get {
  slow_1p08V_125C {views slow capacitance 1.12}
  typ_1p20V_25C   {views typ  capacitance 1.0}
  fast_1p32V_m40C {views fast capacitance 0.88}
} $corner]
read_view_libraries [dict get $views views]
read_view_lefs
read_def $::env(STAGE_DEF)

# The parasitics must name no pin that the simulation netlist lacks, so the cells that it leaves out
# are taken off their signal nets before extraction. Their wires stay in the extraction, and only
# the input capacitance of the antenna diodes is lost.
set physical [physical_masters]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $physical} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { $iterm disconnect }
  }
}

# PARASITICS
# The kit's extraction rules are nominal only. The slow and fast corners scale every capacitance by
# 1.12 and 0.88, the spread that sign-off applies to the same rules, so the views and sign-off read
# the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -cc_factor [dict get $views capacitance] -gndc_factor [dict get $views capacitance]
write_spef $out/lauderdale_chip_$corner.spef
read_spef $out/lauderdale_chip_$corner.spef

# TIMING MODEL
# The model is written from the functional constraints without set_driving_cell, since the model
# would count the driving cell of the clock ports into every arc.
set constraints [open constraints/func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $constraints] \n] {set_driving_cell *}]
close $constraints
set channel [file tempfile model_sdc handoff_func.sdc]
puts $channel [join $lines \n]
close $channel
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]
set written $::env(MODEL_DIR)/lauderdale_chip_$corner.written.lib
write_timing_model -library_name lauderdale_chip_$corner -cell_name lauderdale_chip $written

# THREE-STATE OUTPUT
# The written model times spi_miso through the pad's data input only, with plain combinational arcs
# from spi_cs_n and rst_n. Every arc into spi_miso is timed again here on the flat layout, at each
# load of the written table, and the model script turns those from the inputs into three-state
# enable and disable arcs. As in the written model, the port delays, loads and derates are set aside
# and each input starts at time 0.
foreach clock [all_clocks] {
  foreach edge {{} -clock_fall} {
    unset_input_delay -clock $clock {*}$edge [all_inputs]
    unset_output_delay -clock $clock {*}$edge [all_outputs]
  }
}
unset_timing_derate
sta::set_use_default_arrival_clock 1

set channel [open $written]
set model [read $channel]
close $channel
if {![regexp {pin\("spi_miso"\).*?index_1\("([^"]*)"\)} $model -> axis]} {
  utl::error FLW 1000 "the written model has no load table for spi_miso"
}
set loads [lmap load [split $axis ,] { string trim $load }]

# The kit's three-state pads take their enable on c2p_en.
set pad_pin [get_pins -of_objects [get_nets spi_miso] -filter "direction == tristate"]
if {[llength $pad_pin] != 1} {
  utl::error FLW 1001 "spi_miso is not driven by exactly one three-state pad pin"
}
set enable [get_pins [get_full_name [get_cells -of_objects $pad_pin]]/c2p_en]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set arcs [open $::env(MODEL_DIR)/spi_miso_$corner.tsv w]
puts $arcs "axis\t[join $loads \t]"
foreach load $loads {
  set_load $load [get_ports spi_miso]

  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} { continue }
    foreach from {rise fall} {
      foreach through {rise fall} {
        set kind [expr {$through eq "rise" ? "enable" : "disable"}]
        foreach to {rise fall} {
          set path [find_timing_paths -unconstrained -path_delay max -${from}_from $port \
            -${through}_through $enable -${to}_to [get_ports spi_miso]]
          if {$path eq ""} { continue }
          puts $arcs "$kind\t[get_full_name $port]\t$from\t$to\t$load\t[expr {[$path data_arrival_time] * 1e9}]"
        }
      }
    }
  }

  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set time [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
      foreach to {rise fall} {
        set path [find_timing_paths -unconstrained -path_delay max -${edge}_from $clock \
          -${to}_to [get_ports spi_miso]]
        if {$path eq ""} { continue }
        foreach source [get_property $clock sources] {
          puts $arcs "clocked\t[get_full_name $source]\t$edge\t$to\t$load\t[expr {([$path data_arrival_time] - $time) * 1e9}]"
        }
      }
    }
  }
}
puts $arcs "end"
close $arcs

# FUNCTIONAL CONSTRAINTS AS TIMED
# The port budgets of the functional constraints take their reference register from the tree, so
# the timer writes them out once for each sign-off level, at the slow corner and with the level's
# core period, with those registers named. HANDOFF_LEVEL_PERIODS pairs each level with its period.
# Deleting the clocks also drops the port delays, and the file read again restores the loads and
# derates.
if {$corner eq "slow_1p08V_125C"} {
  set ::clock_tree_built 1
  foreach {level period} $::env(HANDOFF_LEVEL_PERIODS) {
    set ::env(CORE_PERIOD) $period
    delete_clock [all_clocks]
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/lauderdale_chip_func_$level.sdc
  }
}
