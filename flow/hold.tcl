source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
set_thread_count $threads

# ONE CORNER
# Each corner is repaired in a session of its own, so that the divided bus
# clock takes this corner's latency up to its divider and no other's.
set corner [string tolower $::env(HOLD_CORNER)]
if {$corner ni {ss tt ff}} {
  flow_fail "HOLD_CORNER is $corner, not ss, tt or ff"
}
read_corner_libraries [list $corner [string toupper $corner]]
read_db $results/$::env(HOLD_INPUT).odb

set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
free_test_inputs
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set report $results/reports/5_hold_$corner.rpt
close [open $report w]
hold_groups "$corner before hold repair" $report

# HOLD REPAIR
# The margin covers the change from estimated to extracted wires and the few
# ps that flat timing of the DSP's two instances loses. Below the setup guard
# a path takes no hold cell, since a path that meets setup at FF or TT by less
# than that is one of those that set the period at SS.
set hold_margin [dict get {ff 20 tt 20 ss 15} $corner]
set setup_guard [dict get $hold_setup_guard $corner]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin -setup_margin $setup_guard

# SETUP AT SS
# The last session is the slow corner's, which mends any setup that the hold
# cells of the other two took, and then its own hold again. As after the
# tree, setup is judged and repaired with scan_en and test_mode at 0.
if {$corner eq "ss"} {
  hold_test_inputs
  set setup_slack [corner_slack $corner max]
  if {$setup_slack < 0} {
    repair_timing -setup -skip_pin_swap
  }
  release_test_inputs
  if {$setup_slack < 0} {
    repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
  }
}
check_port_buffers "hold repair at $corner"

detailed_placement
tee -variable legal_log -quiet {check_placement -verbose}
puts $legal_log
if {[regexp -nocase {violation|error|overlap} $legal_log]} {
  flow_fail "check_placement finds illegal cells"
}

estimate_parasitics -placement
hold_groups "$corner after hold repair" $report
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_slack [corner_slack $corner max]
unset_case_analysis [get_ports {scan_en test_mode}]
set line [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  $setup_slack [corner_slack $corner min]]
puts $line
set handle [open $report a]
puts $handle $line
close $handle
write_stage $::env(HOLD_OUTPUT)
