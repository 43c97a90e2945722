# OUTLINE
# Fixed at RTL freeze, where 52% starting utilization at 1.4:1 gave it. The
# DSP reserves it.
set die_width 275.022
set die_height 196.560

# MACRO COLUMNS
# Each pair is centred on the midline with a corridor at both ends. A column
# is an x position (an expression of the regions), the side its pins face,
# and its lower and upper wrapper.
set macro_stack centred
set south_corridor 10.0
set region_nominal {capture 24 lane 76 east 20}
set macro_columns {
  {$region(capture_x)} east CAP0 CAP1
  {$region(capture_x) + $column} east CAP2 CAP3
  {$region(capture_x) + 2 * $column} east CAP4 {}
  {$region(store_x)} east WS0 WS1
  {$region(store_x) + $column} east WS2 WS3
  {$island - $sram_width - $macro_pair_gap / 2} west TW0 TW1
  {$island + $macro_pair_gap / 2} east TW2 TW3
  {$region(store_y_x)} west WS4 WS5
  {$region(store_y_x) + $column} west WS6 WS7
}

# SPARE GRID
# The grid is finer than the reach, because the working stores, their pin
# edges and the corridors keep clusters out of a band 58 um wide from CAP4 to
# the lanes, and the cells in the channel between WS1 and WS2 are reached
# only from its two sides.
set spare_pitch_x 20.0
set spare_pitch_y 18.0
# first grid point from the core's lower left corner
set spare_offset_x 15.0
set spare_offset_y 9.0
# room beyond the halo of each working store's pin edge
set spare_pin_edge_room 6.0
set spare_clusters 96
# registers start where the released layout placed them
set placement_seed flow/levels/cd_estimator_seeds.tsv
# clock gate copies of 16 um squares, as the grade has them
set gate_cell_size 16.0
# SRAM clock pins 35 ps ahead of the registers' mean
set sram_lead 35.0
# PINS
# Release 1.2's pin positions, which the DSP's floorplan reserves, from its
# finished DEF. Placed by connectivity, the gated netlist moved 254 of them.
set pin_table flow/levels/cd_estimator_pins.tsv
