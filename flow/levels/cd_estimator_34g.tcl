# OUTLINE
# The four-lane block's, which the DSP reserves: the grade is a drop-in, so
# its outline, macro columns and pins must stay those of release 1.2. The
# drop-in check compares the two LEFs.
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
# PINS
# Release 1.2's pin positions, which the DSP's floorplan reserves, from its
# finished DEF. Placed by connectivity, the grade's netlist moved 274 of them.
set pin_table flow/levels/cd_estimator_34g_pins.tsv

# CLOCK GATE COPIES
# Each copy of a large clock gate serves the registers of a 16 um square
# (24 um at 941 ps). With 24 um squares the lane gates' branches spread over
# up to 76 ps and the finished tree's skew was 83.5 ps at SS; with 16 um it
# was 66.7 ps, and insertion 323.7 ps.
set gate_cell_size 16.0

# CLOCK BALANCE
# The copies of a lane gate stand up to 165 um apart below one branch root,
# so one pad count at that root left release 1.5's copies of lane 2 between
# 253.5 and 317.6 ps at SS and those of the sequencer's gate up to 333.0 ps.
# Each copy is balanced on its own, and the copies aim 10 ps below the
# latest one without a pad, because the routed tree gives those long
# unpadded branches about 12 ps less than placement's estimate and the pad
# chains a few ps more. The SRAMs lead by 30 ps, since the registers no
# longer spread around the aim. Each SRAM gate has a buffer of its own at
# its tap, which drives the wire up to the gate.
set balance_gate_copies 1
set copy_aim_below 10.0
set sram_lead 30.0
set sram_gate_root BUFx4_ASAP7_75t_SL

# PORT REGISTERS
# Sign-off allows the registers on port paths 5% of the period from their
# mean arrival, 44.25 ps at 885 ps. With the gate copies above, the last
# flops of some scan chains sat on early gate branches, 45.2 ps ahead. The
# ECO's port pass pads the clock pin of any that arrives over 30 ps early at
# SS on the routed layout, with a buffer of about 19 ps.
set port_register_window 30.0
set port_pad_cell BUFx2_ASAP7_75t_L
set port_pad_delay 19.0

# HOLD REPAIR
# The four-lane block's guards, 320 ps at FF and 260 ps at TT, protect the
# paths whose FF delay is over 621 ps and whose TT delay is over 681 ps. At
# 885 ps the same paths have 56 ps less slack at every corner.
set hold_setup_guard {ff 264 tt 204 ss 0}
# registers start where the released layout placed them
set placement_seed flow/levels/cd_estimator_34g_seeds.tsv
# placement swells cells until routes need 95% of their capacity
set place_routing_target 0.95
# Cells stay under 75% density in a band of 6 um beside the pin edges of the
# working stores that face the lanes, where the gated netlist's routes under
# the second seed overflowed on two gcell edges.
set store_edge_band {6.0 75}
# Cells and pins start within 31 um of a spare cluster, not 33: with the band
# above, a scan output's buffer in the south corridor ended 41.1 um from the
# nearest cluster.
set spare_fill_reach 31.0
# Clusters inside the corridors, under WS2 and WS6 in the south one and under
# WS3 in the north one. Only the corridor holds the port buffers there, and
# release 1.5's output5155 ended 39.9 um from the nearest cluster above it.
set spare_corridor_clusters {{127.5 7.0} {231.0 7.0} {124.0 189.5}}

# SLEW AT SS
# The FF hold pass sized three capture write-data drivers (rebuffer933, 940
# and 941, each driving one bit to all five capture SRAMs) from BUFx5 down
# to BUFx2, which left 382 to 394 ps at SS against the 320 ps limit in the
# first record run of release 1.6. The last pass mends any driver over the
# limit at SS, with 10% of margin for sign-off's own extraction.
set eco_slew_margin 10

# CLOSURE STUDY
# The attempts that the grade's closure compared, and the two layouts of
# release 1.6 that show the tree's margin under a changed placement
# (routes_93, routes_97), which LAYOUT_CLOSURE puts over the settings above.
# Their spare count is left open, so none of them can be signed off.
set closure_study {
  density_60  {place_density 0.60 spare_count_open 1}
  pin_room_45 {pin_edge_room 4.5 spare_count_open 1}
  pin_room_60 {pin_edge_room 6.0 spare_count_open 1}
  open        {spare_count_open 1}
  routes_95   {place_routing_target 0.95 spare_count_open 1}
  routes_90   {place_routing_target 0.90 spare_count_open 1}
  band_10_60  {store_edge_band {10.0 60} spare_count_open 1}
  band_20_70  {store_edge_band {20.0 70} spare_count_open 1}
  gates_24    {gate_cell_size 24.0 spare_count_open 1}
  gates_12    {gate_cell_size 12.0 spare_count_open 1}
  routes_93   {place_routing_target 0.93 spare_count_open 1}
  routes_97   {place_routing_target 0.97 spare_count_open 1}
}
if {[info exists ::env(LAYOUT_CLOSURE)]} {
  dict for {name value} [dict get $closure_study $::env(LAYOUT_CLOSURE)] {
    set $name $value
  }
}
if {![info exists spare_count_open]} {
  set spare_clusters 109
}

