source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
set_thread_count $threads

# One stage of a layout, timed at SS under the level's constraints in
# functional mode. A routed stage is read with its extracted parasitics.
set stage $::env(GROUPS_STAGE)
set output $::env(GROUPS_REPORT)
read_corner_libraries {ss SS}
read_db $results/$stage.odb
set_parasitics
if {[info exists ::env(GROUPS_SPEF)]} {
  read_spef $::env(GROUPS_SPEF)
  report_checks -format end > /dev/null
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {[info exists ::env(GROUPS_IDEAL)]} {
  read_constraints
} else {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# ENDPOINT GROUPS
# A path belongs to the first group that its ends match: ports and the bus
# clock first, then the SRAMs' pins, then the unit of the endpoint.
proc path_group {start end start_clock end_clock} {
  if {![string match */* $start] || ![string match */* $end]} {
    if {$start_clock eq "axi_clk" || $end_clock eq "axi_clk"} {
      return bus
    }
    return ports
  }
  if {$start_clock eq "axi_clk" || $end_clock eq "axi_clk"} {
    return bus
  }
  if {[regexp {^[A-Z]+[0-9]+\.u_ram/} $end]} {
    return sram_inputs
  }
  if {[regexp {^[A-Z]+[0-9]+\.u_ram/} $start]} {
    return sram_outputs
  }
  foreach {pattern group} {
    u_transform.u_cost_accumulator.* cost_accumulator
    u_transform.g_lane* lanes
    u_transform.* transform
    u_search_sequencer.* sequencer
    u_register_file.* register_file
    u_capture.* capture
  } {
    if {[string match $pattern $end]} {
      return $group
    }
  }
  return other
}

# Every endpoint's worst path, kept when it misses the level's period
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
set handle [open $output w]
puts $handle [join {group slack_ps start end start_clock end_clock} "\t"]
set worst [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  set group [path_group $start $end $start_clock $end_clock]
  puts $handle [join [list $group [format %.1f $slack] $start $end $start_clock $end_clock] "\t"]
  dict incr count $group
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $start $end]
  }
}
close $handle

# SUMMARY
puts [format "%-18s %9s %9s  %s" group endpoints worst_ps "worst path"]
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slack start end
  puts [format "groups: %-18s %9d %9.1f  %s -> %s" $group [dict get $count $group] $slack $start $end]
}
puts "groups: [llength $paths] endpoints miss at SS in $stage"
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slack start end
  report_checks -path_delay max -from $start -to $end -fields {fanout cap slew} -digits 1
}
