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
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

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
