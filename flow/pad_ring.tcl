# PAD ORDER
# Each side is listed in placement order: south and north from west to east, east and west from
# south to north. A port name stands for the pad wired to that port. vdd, vss, iovdd and iovss take
# the next supply pad of that kind whose instance name holds the side.
set pad_order {
  south {scan_in[0] vdd vss scan_in[1] vdd vss rst_n clk test_mode scan_en iovss iovdd
         scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
  east  {iovss iovdd bist_start bist_done vdd vss bist_fail irq iovdd iovss vdd vss
         spi_miso spi_mosi spi_cs_n spi_sclk}
  north {scan_out[0] vdd vss scan_out[1] vdd vss scan_out[2] iovdd iovss scan_out[3] iovdd iovss
         scan_out[4] iovdd iovss scan_out[5]}
  west  {smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5] smp_chan[0] smp_clk
         smp_chan[1] smp_valid smp_data[6] smp_data[7] smp_data[8] smp_data[9] smp_data[10] smp_data[11]}
}
set supply_masters {
  vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss
}

# SUPPLY CONNECTIONS OF THE RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
# The platform's pad LEF carries no sites, so the rows get sites of the pads' 1 um step and depth.
# Bond pad (70 um) and seal ring offset (70 um) lie between the die edge and the pad rows.
make_fake_io_site -name pad_site -width 1 -height 180
make_fake_io_site -name pad_corner_site -width 180 -height 180
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset 140

# PADS BY SIDE
set block [ord::get_db_block]
set taken {}
foreach {side entries} $pad_order {
  set pads {}
  foreach entry $entries {
    if {[dict exists $supply_masters $entry]} {
      set master [dict get $supply_masters $entry]
      set found ""
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [string match "*_${side}_*" $name] && $name ni $taken} {
          set found $name
          break
        }
      }
    } else {
      set found ""
      set port [$block findBTerm $entry]
      if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
          if {[[$iterm getInst] isPad]} { set found [[$iterm getInst] getName] }
        }
      }
    }
    if {$found eq ""} {
      utl::error FLW 910 "no pad for $entry on the $side side"
    }
    lappend taken $found
    lappend pads $found
  }
  place_pads -row IO_[string toupper $side] {*}$pads
}

set pad_count 0
foreach inst [$block getInsts] {
  if {[$inst isPad]} { incr pad_count }
}
if {$pad_count != [llength $taken]} {
  utl::error FLW 911 "[llength $taken] pads placed of $pad_count in the netlist"
}

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $taken
remove_io_rows
