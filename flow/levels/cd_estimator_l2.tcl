# OUTLINE
# 52% starting utilization at 1.4:1 of 4,122.9 um2 of cells after scan and
# 19,662.7 um2 of macros gives a core of 253.8 x 180.09 um.
set die_width 258.12
set die_height 184.41

# MACRO COLUMNS
# Two stacked macros leave 11 um of the core's height, too little for a
# corridor at each end. Each pair is split to the core's edges instead, and
# each macro is turned so that its read data faces the channel this leaves at
# the midline. The clock pins are then at the core's edges. The columns of a
# working store are 12 um apart, because every word of the outer column
# passes between them. TW0 and TW1 stand back to back at the south end of the
# lane channel, off the midline that the read data crosses.
set macro_stack split
set sram_data_side midline
set south_corridor 0.0
set north_corridor 0.0
set store_channel_width 12.0
set centred_macros {TW0 TW1}
set island_side south
# The island stands 8.64 um off the core's edge, so that a spare cluster
# under it reaches the cells between WS2 and TW0 and between TW1 and WS4.
set island_lift 8.64
set region_nominal {capture 20 lane 60 east 16}
set macro_columns {
  {$region(capture_x)} east CAP0 CAP1
  {$region(capture_x) + $column} east CAP2 CAP3
  {$region(capture_x) + 2 * $column} east CAP4 {}
  {$region(store_x)} east WS0 WS1
  {$region(store_x) + $sram_width + $store_channel_width} east WS2 WS3
  {$island - $sram_width - $macro_pair_gap / 2} west TW0 {}
  {$island + $macro_pair_gap / 2} east TW1 {}
  {$region(store_y_x)} west WS4 WS5
  {$region(store_y_x) + $sram_width + $store_channel_width} west WS6 WS7
}

# FLOORPLAN STUDY
# The floorplans that the study compared at this outline, which
# LAYOUT_FLOORPLAN selects in place of the settings above. Their spare count
# is left open.
set floorplan_study {
  ends        {macro_stack centred south_corridor 4.0 north_corridor 4.0 sram_data_side ends store_channel_width 8.0 island_side midline island_lift 0.0 spare_count_open 1}
  midline     {macro_stack split south_corridor 0.0 north_corridor 0.0 sram_data_side ends store_channel_width 8.0 island_side midline island_lift 0.0 spare_count_open 1}
  data        {macro_stack split south_corridor 0.0 north_corridor 0.0 sram_data_side midline store_channel_width 8.0 island_side midline island_lift 0.0 spare_count_open 1}
  data_wide   {macro_stack split south_corridor 0.0 north_corridor 0.0 sram_data_side midline store_channel_width 12.0 island_side midline island_lift 0.0 spare_count_open 1}
  data_island {macro_stack split south_corridor 0.0 north_corridor 0.0 sram_data_side midline store_channel_width 8.0 island_side south island_lift 0.0 spare_count_open 1}
}
if {[info exists ::env(LAYOUT_FLOORPLAN)]} {
  dict for {name value} [dict get $floorplan_study $::env(LAYOUT_FLOORPLAN)] {
    set $name $value
  }
}

# SPARE GRID
set spare_pitch_x 20.0
set spare_pitch_y 18.0
set spare_offset_x 15.0
set spare_offset_y 9.0
# room beyond the halo of each working store's pin edge
set spare_pin_edge_room 6.0
# A study's floorplan gets as many clusters as its grid gives.
if {![info exists spare_count_open]} {
  set spare_clusters 128
}
# registers start where the released layout placed them
set placement_seed flow/levels/cd_estimator_l2_seeds.tsv
# clock gate copies of 16 um squares, as the grade has them
set gate_cell_size 16.0
# PINS
# Release 1.3's pin positions from its finished DEF. Placed by connectivity,
# the gated netlist moved 262 of them.
set pin_table flow/levels/cd_estimator_l2_pins.tsv
