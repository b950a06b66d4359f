# A picture of the global routing congestion of a stage's DEF. OpenROAD cannot read the router's
# own routes back (GRT-0263 on pins that they leave uncovered), so the picture routes the DEF again
# with the same tracks, layers and adjustments. Any error ends the session, which the GUI would
# otherwise keep open.
if {[catch {
  source flow/views.tcl
  read_view_lefs
  read_def $::env(DEF)
  source flow/pre_global_route.tcl
  set_thread_count 4
  global_route -allow_congestion -congestion_report_file $::env(IMAGE).rpt

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::dump_heatmap Routing $::env(IMAGE).csv
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
  save_image -area $area -width 1600 $::env(IMAGE)
} message]} {
  puts "congestion picture failed: $message"
  exit 1
}
exit
