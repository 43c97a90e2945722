source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
set_thread_count $threads

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "5_cts"}]
set output [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : "$results/reports/${stage}_clock_sinks.tsv"}]
set corners {ss SS tt TT ff FF}

read_corner_libraries $corners
read_db $results/$stage.odb
set_parasitics
# A routed stage is timed on its extracted parasitics where CLOCK_SPEF names
# them. The timer's first pass then comes before the constraints, because it
# warns of cell arcs that another corner's library lacks, and the reading of
# the constraints fails on any warning.
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  report_checks -format end > /dev/null
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints
free_test_inputs
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Length of the tree from the clock port to a sink, pin to pin
proc tree_length {term} {
  set length 0.0
  while 1 {
    set net [$term getNet]
    lassign [term_xy $term] x y
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      set box [[lindex [$port getBPins] 0] getBBox]
      return [expr {$length + abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y)}]
    }
    lassign [term_xy $driver] driver_x driver_y
    set length [expr {$length + abs($driver_x - $x) + abs($driver_y - $y)}]
    set inst [$driver getInst]
    set term [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$term eq "NULL"} {
      flow_fail "clock path through [$inst getName] has no input"
    }
  }
}

# SINK TABLE
set sinks [clock_sinks [[$block findBTerm clk] getNet]]
if {[llength $sinks] < 100} {
  flow_fail "$stage: only [llength $sinks] clock sinks below clk"
}
set file [open $output w]
puts $file [join {pin clock ss_ps tt_ps ff_ps tt_slew_ps length_um} "\t"]
foreach term $sinks {
  set pin [sta_pin $term]
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  set clocks {}
  foreach {-> clock} [regexp -all -inline -line {^\((\S+) \^\) r -?[0-9]} $text] {
    lappend clocks $clock
  }
  # The reports group sinks by clock, so a sink that two clocks reach ends the run.
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 0} {
    flow_fail "[$term getName]: no rising clock arrives"
  }
  if {[llength $clocks] > 1} {
    flow_fail "[$term getName]: reached by [join $clocks {, }]"
  }
  set row [list [$term getName] [lindex $clocks 0]]
  foreach corner {ss tt ff} {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      flow_fail "[$term getName]: no arrival at $corner"
    }
    lappend row [format %.2f $time]
  }
  set slew [clock_slew $pin tt]
  if {$slew eq ""} {
    flow_fail "[$term getName]: no slew at tt"
  }
  lappend row [format %.2f $slew] [format %.2f [tree_length $term]]
  puts $file [join $row "\t"]
}
close $file
puts "clock: [llength $sinks] sinks written to $output"
