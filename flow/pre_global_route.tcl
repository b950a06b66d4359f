# ROUTING TRACKS
# The platform's tracks miss the cells' pin grid: Metal2 steps 0.42 um across, where the sites step
# 0.48 um, and Metal5 3.48 um. Every signal layer gets tracks at the site pitch across and at the
# 0.42 um pin pitch upward, counted from the die's corner, on which the core corner and the 3.78 um
# rows also lie. The old grids are removed first, since make_tracks adds to a layer's grid.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} { odb::dbTrackGrid_destroy $grid }
  make_tracks $name -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# ROUTING CAPACITY
# Most capacity is held back on the two lowest signal layers, which the pins and their access
# crowd, so that the global routes leave the detailed router room there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
