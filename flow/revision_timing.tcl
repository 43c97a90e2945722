source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
set_thread_count $threads

# ONE CORNER
# Each corner in a session of its own, so that the bus clock keeps this
# corner's latency, on the layout's own extraction
set corner [string tolower $::env(TIMING_CORNER)]
if {$corner ni {ss ff}} {
  flow_fail "TIMING_CORNER is $corner, not ss or ff"
}
read_corner_libraries [list $corner [string toupper $corner]]
read_db $::env(TIMING_DB)
set_parasitics
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# WORST SLACK
set setup [corner_slack $corner max]
set hold [corner_slack $corner min]
set handle [open $::env(TIMING_REPORT) w]
puts $handle [format "%s\tsetup\t%.1f\thold\t%.1f" $corner $setup $hold]
close $handle
puts [format "timing: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]
