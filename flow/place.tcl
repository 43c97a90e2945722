source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/spares.tcl
set_thread_count $threads

read_libraries
read_db $results/3_pdn.odb
read_constraints
set_parasitics
set_dont_use $dont_use
file mkdir $results/reports

# GLOBAL PLACEMENT
# A level may have the placer swell cells until routes need less than their
# capacity, where its first global route is left with a few full edges.
set routability_options {}
if {[info exists place_routing_target]} {
  lappend routability_options -routability_target_rc_metric $place_routing_target
}
# A level may also cap the density of a band beside the pin edges of the
# working stores that face the lanes (WS2 and WS3 east, WS4 and WS5 west),
# where timing-driven placement packs the lanes against the read data. The
# caps serve global placement alone and are taken away after it, because
# legalization refuses cells under a partial blockage.
set edge_bands {}
if {[info exists store_edge_band]} {
  lassign $store_edge_band band_width band_density
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^WS([2-5])\.} [$inst getName] -> store]} {
      continue
    }
    set box [$inst getBBox]
    set ly [expr {[$box yMin] / double($dbu)}]
    set uy [expr {[$box yMax] / double($dbu)}]
    if {$store <= 3} {
      set inner [expr {[$box xMax] / double($dbu) + $macro_halo + $pin_edge_room}]
      set outer [expr {$inner + $band_width}]
    } else {
      set inner [expr {[$box xMin] / double($dbu) - $macro_halo - $pin_edge_room}]
      set outer [expr {$inner - $band_width}]
    }
    lappend edge_bands [create_blockage -region [list [expr {min($inner, $outer)}] $ly \
      [expr {max($inner, $outer)}] $uy] -max_density $band_density]
  }
  puts "placement: [llength $edge_bands] bands of $band_width um at $band_density% beside the stores' pin edges"
}
# The registers behind an idle-stop gate hang on the gate's own clock during
# global placement and go back behind the gate after it. A gate's net of
# several hundred registers otherwise draws its unit into a heap, where the
# first global route overflows.
set idle_moves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *u_idle_gate.u_icg [$inst getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach term [$gated getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect [[$inst findITerm CLK] getNet]
      lappend idle_moves [list $term $gated]
    }
  }
}
puts "placement: [llength $idle_moves] registers of the idle-stop gates placed on their gates' clock"
# A level may start its registers where its released layout placed them, so
# that a changed netlist keeps the released placement's shape. Placement then
# goes on from there, and places the other cells among them.
set incremental {}
if {[info exists placement_seed]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set seeded 0
  set missing 0
  set file [open $placement_seed]
  foreach line [split [string trim [read $file]] \n] {
    if {[string match #* $line] || [string match register\t* $line]} {
      continue
    }
    if {[llength [set fields [split $line \t]]] != 4} {
      flow_fail "$placement_seed: cannot read '$line'"
    }
    lassign $fields name x y orient
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr seeded
  }
  close $file
  puts "placement: $seeded registers start where $placement_seed places them, $missing of its names are not in the netlist"
  set incremental -incremental
}
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
  {*}$routability_options {*}$incremental
foreach move $idle_moves {
  lassign $move term gated
  $term disconnect
  $term connect $gated
}
foreach band $edge_bands {
  odb::dbBlockage_destroy $band
}

# METAL REVISION
# Repair would give a revision bit tie cells of its own near its loads, which
# a pin change on the pair then misses, so each pair and its nets are kept as
# synthesis built them. The tie-high cell is placed beside its tie-low
# partner, so that raising a bit is a short wire.
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach level {low high} {
    set inst [$block findInst u_register_file.u_metal_revision.u_${level}_$bit]
    if {$inst eq "NULL"} {
      flow_fail "metal revision bit $bit: no tie-$level cell"
    }
    lappend pair $inst
  }
  lassign $pair low high
  lassign [$low getLocation] x y
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  $high setPlacementStatus PLACED
  foreach inst $pair {
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap term [$inst getITerms] {$term isOutputSignal}] 1]] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
    $inst setDoNotTouch 1
  }
}

# PINS AND SCAN CHAINS
source [file dirname [info script]]/pins.tcl
scan_stitch $scan_chains $results/scan_chains.txt

# PORT BUFFERS
# Each switching port drives or is driven by one buffer of its own. The
# functional case analysis hides test_mode and scan_en from buffer_ports, so
# they get theirs by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  set port_net [get_nets -of_objects [get_ports $port]]
  set port_buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port_net \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
  # Repair takes a buffer on a net held constant for a spare one
  set_dont_touch $port_buffer
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
check_port_buffers "placement repair"

# SPARE CELLS
# After repair, so that the clusters added to the grid see the port and
# repair buffers where they stand
insert_spares
detailed_placement
fix_spares
improve_placement
tee -variable legal_log -quiet {check_placement -verbose -report_file_name $results/reports/4_place_legal.rpt}
puts $legal_log
if {[regexp -nocase {violation|error|overlap} $legal_log]} {
  flow_fail "check_placement finds illegal cells"
}

# TIMING AT SS
estimate_parasitics -placement
check_constrained
set timing_report $results/reports/4_place_timing.rpt
close [open $timing_report w]
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 2 -digits 1}
} {
  tee -file $timing_report -append $command
}

report_spares $results/reports/4_place_spares.rpt

write_stage 4_place
write_verilog -remove_cells [list $tap_master] $results/4_place.v
