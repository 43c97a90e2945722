source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
set_thread_count $threads

# ONE CORNER
# Each corner in a session of its own, so that the bus clock keeps this
# corner's latency, on the layout's own extraction
set corner [string tolower $::env(PATHS_CORNER)]
if {$corner ni {ss tt ff}} {
  flow_fail "PATHS_CORNER is $corner, not ss, tt or ff"
}
read_corner_libraries [list $corner [string toupper $corner]]
read_db $::env(PATHS_DB)
set_parasitics
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(PATHS_SHIFT)]} {
  set mode shift
} else {
  set mode func
}
set output $::env(PATHS_REPORT)
set handle [open $output w]
puts $handle "# $mode $corner [file tail $::env(PATHS_DB)]"

# CLOCK ARRIVAL
# The hold flop against the flops that it exchanges data with
set flop [get_cells {u_reset_control.bus_hold*}]
set neighbours [get_cells {u_reset_control.request* u_reset_control.core_reset* u_clock_divider.phase*}]
if {[llength $flop] != 1 || [llength $neighbours] != 3} {
  flow_fail "the hold flop or its three neighbours are missing"
}
foreach cell [concat $flop $neighbours] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  set arrival [clock_arrival $pin $corner]
  if {$arrival eq ""} {
    flow_fail "no clock arrival at [get_full_name $pin]"
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  puts $handle [format "arrival\t%s\t%s\t%.1f" [get_full_name $cell] [join $clocks ,] $arrival]
}

# PATHS INTO AND OUT OF THE FLOP
# The worst path from each startpoint, for setup and hold
proc path_rows {handle direction delay ends} {
  set seen {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set key "$start $finish"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    set slack [get_property $end slack]
    puts $handle [format "%s\t%s\t%s\t%s\t%.1f" $direction $delay $start $finish $slack]
  }
}
foreach delay {max min} {
  foreach pin [get_pins -of_objects $flop -filter "direction == input"] {
    if {[get_name $pin] eq "CLK"} {
      continue
    }
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 200 -endpoint_path_count 200 \
      -unique_paths_to_endpoint]
    path_rows $handle into $delay $ends
  }
  set ends [find_timing_paths -from $flop -path_delay $delay -group_path_count 200 -endpoint_path_count 1]
  path_rows $handle out $delay $ends
}
close $handle
puts "eco1 paths: $mode $corner written to $output"
