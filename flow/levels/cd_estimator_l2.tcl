# OUTLINE
# 52% starting utilization at 1.4:1 of 4,100 um2 of cells after scan and
# 19,663 um2 of macros gives a core of 253.8 x 180.09 um.
set die_width 258.12
set die_height 184.41

# MACRO COLUMNS
# As in the four-lane block, but for the lane channel, which holds TW0 and TW1
# back to back at mid-height.
set region_nominal {capture 20 lane 60 east 16}
set centred_macros {TW0 TW1}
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
# Two stacked macros leave 11 um of the core's height. The study compared
# narrow corridors at both ends (ends), one channel at the midline with the
# clock pins beside it (midline), and the same channel with the read data
# beside it (data).
set floorplan_study {
  ends        {macro_stack centred south_corridor 4.0 north_corridor 4.0 sram_data_side ends}
  midline     {macro_stack split south_corridor 0.0 north_corridor 0.0 sram_data_side ends}
  data        {macro_stack split south_corridor 0.0 north_corridor 0.0 sram_data_side midline}
  data_wide   {macro_stack split south_corridor 0.0 north_corridor 0.0 sram_data_side midline store_channel_width 12.0}
  data_island {macro_stack split south_corridor 0.0 north_corridor 0.0 sram_data_side midline island_side south}
  data_both   {macro_stack split south_corridor 0.0 north_corridor 0.0 sram_data_side midline store_channel_width 12.0 island_side south}
}
set island_side midline
set floorplan_variant ends
if {[info exists ::env(LAYOUT_FLOORPLAN)]} {
  set floorplan_variant $::env(LAYOUT_FLOORPLAN)
}
dict for {name value} [dict get $floorplan_study $floorplan_variant] {
  set $name $value
}

# SPARE GRID
set spare_pitch_x 20.0
set spare_pitch_y 18.0
set spare_offset_x 15.0
set spare_offset_y 9.0
