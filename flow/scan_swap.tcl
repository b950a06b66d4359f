# SCAN FLOP SWAP
# Every flop becomes its scan twin, with SCE on the scan enable from the scan_en pad. Until the
# chains are stitched after global placement, SCD reads the flop's own Q. The twins have two more
# pins, so each flop is rebuilt under its own name rather than swapped in place.
set block [ord::get_db_block]
set db [ord::get_db]

set port [$block findBTerm scan_en]
set scan_enable ""
foreach iterm [[$port getNet] getITerms] {
  set pad [$iterm getInst]
  if {[$pad isPad]} { set scan_enable [[$pad findITerm p2c] getNet] }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  utl::error FLW 930 "no net from the scan_en pad"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_df* $name]} { continue }
  if {![regexp {^sg13g2_(dfrbpq?_\d)$} $name -> flop]} {
    utl::error FLW 931 "[$inst getName]: no scan twin for $name"
  }
  set twin [$db findMaster sg13g2_s$flop]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  if {![dict exists $nets Q]} {
    [$scan_flop findITerm Q] connect [odb::dbNet_create $block ${inst_name}_scan_q]
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
  incr swapped
}
utl::info FLW 932 "$swapped flops swapped to their scan twins"
