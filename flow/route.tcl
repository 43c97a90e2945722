source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/../tools/layout_hooks.tcl
set_thread_count $threads

# CORNERS
# Setup is repaired at SS. Hold was repaired one corner a session after the
# tree, and the ECO after routing mends what the wires took.
read_corner_libraries {ss SS ff FF}
read_db $results/5_cts.odb

# The kit's FF library of RVT simple cells lacks some XOR and XNOR arcs, and
# the timer warns of that when it first links the corners. That happens here,
# so that the check of the SDC sees the SDC's own messages alone.
report_checks -format end > /dev/null

# Port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use
check_constrained
# As at the tree, scan_en and test_mode stay free, so that shift paths get
# hold repair too. Sign-off holds them in each mode.
free_test_inputs
file mkdir $results/reports

global_route_adjustments

# GLOBAL ROUTE
# The router accepts an edge over its adjusted capacity where tracks are
# free, so the overflow it reports is read from its log, and any overflow
# ends the stage. The first route prices the wires for repair.
proc global_route_checked {title args} {
  tee -variable route_log -quiet [list global_route -verbose -allow_congestion {*}$args]
  puts $route_log
  set edges 0
  regexp {GRT-9010\] ([0-9]+) gcell edges} $route_log -> edges
  set tightest "no tightest area reported"
  regexp {GRT-9011\] Tightest area ([^\n]*)} $route_log -> tightest
  puts "global route, $title: overflow on $edges gcell edges, tightest area $tightest"
  return $edges
}
set congestion_report $results/reports/5_route_congestion.rpt
# A seed study keeps the first draw's guides too, for its congestion map.
set first_guides {}
if {[info exists ::env(ROUTE_SEEDS)]} {
  set first_guides [list -guide_file $results/reports/5_route_first.guide]
}
if {[set edges [global_route_checked "first draw" -congestion_iterations 100 -congestion_report_file $congestion_report {*}$first_guides]]} {
  flow_fail "the first global route leaves overflow on $edges gcell edges ($congestion_report)"
}

# REPAIR AT GLOBAL ROUTE
# Setup is timed in functional mode, with scan_en and test_mode at 0, and
# hold with them free.
proc report_corners {file title} {
  tee -file $file -append [list puts "== $title"]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach corner {ss ff} {
    tee -file $file -append [list puts "$corner max"]
    tee -file $file -append [list report_checks -path_delay max -corner $corner -format slack_only -digits 1]
  }
  tee -file $file -append {report_tns -digits 1}
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach corner {ss ff} {
    tee -file $file -append [list puts "$corner min"]
    tee -file $file -append [list report_checks -path_delay min -corner $corner -format slack_only -digits 1]
  }
}

set timing_report $results/reports/5_route_timing.rpt
close [open $timing_report w]
estimate_parasitics -global_routing
report_corners $timing_report "global route, before repair"

repair_design
# As after the tree, setup is repaired with scan_en and test_mode at 0, and
# they are freed again for hold.
hold_test_inputs
repair_timing -setup -skip_pin_swap
release_test_inputs
check_port_buffers "repair at global route"
detailed_placement

# ROUTE FOR DETAILED ROUTING
if {[set edges [global_route_checked "after repair" -congestion_iterations 100 -congestion_report_file $congestion_report \
    -guide_file $results/reports/5_route.guide]]} {
  flow_fail "global route after repair leaves overflow on $edges gcell edges ($congestion_report)"
}

# SEED STUDY
# With ROUTE_SEEDS set, the route is drawn again under each seed, to show
# that no overflow hangs on the draw, and the stage ends there.
if {[info exists ::env(ROUTE_SEEDS)]} {
  set study $results/reports/5_route_seeds.rpt
  set handle [open $study w]
  puts $handle "seed 0 (the flow's): $edges overflowing gcell edges"
  foreach seed $::env(ROUTE_SEEDS) {
    set_global_routing_random -seed $seed
    set edges [global_route_checked "seed $seed" -congestion_iterations 100]
    puts $handle "seed $seed: $edges overflowing gcell edges"
  }
  close $handle
  exit
}
estimate_parasitics -global_routing
report_corners $timing_report "global route, after repair"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check counts nothing.
set antenna_count [check_antennas -report_file $results/reports/5_route_antenna.rpt]
puts "antenna violations at global route: $antenna_count"

# FILLERS
# The rows are filled ahead of detailed routing, so that the router works
# around the M1 obstructions of the decap cells.
filler_placement [fill_masters]
global_connect

# DETAILED ROUTE
detailed_route -output_drc $results/reports/5_route_drc.rpt -verbose 1
set markers [route_mend_markers]
if {$markers > 0} {
  flow_fail "detailed route leaves $markers markers ($results/reports/5_route_drc.rpt)"
}
set faults [route_wiring_faults]
if {$faults > 0} {
  flow_fail "the wiring check finds $faults opens or dead ends"
}

# The database is written before extraction, which drops the router's patches.
write_stage 5_route

# TIMING AFTER ROUTE
# The parasitics go to the hold ECO, which must not extract again before it
# writes its database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $results/5_route.spef
report_corners $timing_report "detailed route, extracted"
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_case_analysis 0 [get_ports {scan_en test_mode}]
tee -file $timing_report -append {report_checks -path_delay max -corner ss -group_path_count 3 -digits 1}
unset_case_analysis [get_ports {scan_en test_mode}]
tee -file $timing_report -append {report_checks -path_delay min -corner ff -group_path_count 3 -digits 1}
