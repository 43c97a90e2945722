source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/../tools/layout_hooks.tcl
set_thread_count $threads

# ONE CORNER
# As after the tree, each corner is mended in a session of its own, so that
# the divided bus clock keeps this corner's latency. The port pass comes
# first, at SS, and pads the clock pins of early registers on port paths.
set port_pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "ports"}]
set corner [string tolower $::env(ECO_CORNER)]
if {$corner ni {ss tt ff}} {
  flow_fail "ECO_CORNER is $corner, not ss, tt or ff"
}
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_corner_libraries [list $corner [string toupper $corner]]
read_db $results/$input.odb
set_parasitics
read_spef $results/$input.spef
set ::clock_tree_built 1
read_constraints
free_test_inputs
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set report $results/reports/5_eco_$corner.rpt
close [open $report w]
hold_groups "$corner routed, before the ECO" $report

# PORT REGISTERS
# Sign-off holds the clk registers on port paths to 5% of the period from
# their mean arrival at SS. A level may set a tighter window, and a register
# that arrives earlier than it gets a pad buffer in front of its clock pin,
# or two where one would not do. Port paths are found as functional mode
# times them, with scan_en and test_mode at 0. The tree's own estimate of
# these arrivals was up to 18 ps off the extracted ones, so the pads go in
# here, on the routed layout.
set block [ord::get_db_block]
set port_pads {}
if {$port_pass && [info exists port_register_window]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set port_registers {}
  foreach port [all_inputs -no_clocks] {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      lappend port_registers [get_full_name $cell]
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      lappend port_registers [get_full_name $cell]
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set port_arrivals {}
  foreach name [lsort -unique $port_registers] {
    set inst [$block findInst $name]
    # clock gates have a CLK pin too, but no register behind it
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [set term [$inst findITerm CLK]] eq "NULL"} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [sta_pin $term]}
    if {[regexp -line {^\(clk \^\) r -?[0-9]} $text]} {
      dict set port_arrivals $term [clock_arrival [sta_pin $term] $corner]
    }
  }
  if {![dict size $port_arrivals]} {
    flow_fail "no register of clk on a port path"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / double([dict size $port_arrivals])}]
  set earliest [tcl::mathfunc::min {*}[dict values $port_arrivals]]
  set latest [tcl::mathfunc::max {*}[dict values $port_arrivals]]
  dict for {term arrival} $port_arrivals {
    set short [expr {$mean - $port_register_window - $arrival}]
    if {$short > 0} {
      dict set port_pads $term [expr {$short > $port_pad_delay ? 2 : 1}]
    }
  }
  puts [format "eco: %d registers of clk on port paths at %s, mean %.1f ps, %.1f to %+.1f ps from it, %d under the %.1f ps window" \
    [dict size $port_arrivals] $corner $mean [expr {$earliest - $mean}] [expr {$latest - $mean}] \
    [dict size $port_pads] $port_register_window]
}
if {$port_pass && ![dict size $port_pads]} {
  puts "eco: no register on a port path needs a pad, no change"
  file copy -force $results/$input.odb $results/$output.odb
  file copy -force $results/$input.def $results/$output.def
  file copy -force $results/$input.spef $results/$output.spef
  exit
}

# The last pass, at SS, also mends setup that the hold cells of the other
# corners took. Those passes guard setup at their own corner, where a path
# that is critical at SS can still look long enough for a hold cell.
set target [dict get {ff 14 tt 14 ss 14} $corner]
set setup_target 10.0
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_slack [corner_slack $corner max]
unset_case_analysis [get_ports {scan_en test_mode}]
set setup_pass [expr {$corner eq "ss" && !$port_pass && $setup_slack < $setup_target}]
set worst [corner_slack $corner min]
# SLEW AT SS
# A level that sets eco_slew_margin has the drivers over the slew limit at
# SS mended in the last pass: the hold passes see only their own corner's
# delays, and a driver that the FF pass sized down can pass FF and fail at
# SS on a long net.
set slew_violators 0
if {$corner eq "ss" && !$port_pass && [info exists eco_slew_margin]} {
  with_output_to_variable slew_text {report_check_types -max_slew -violators -digits 1}
  set slew_violators [regexp -all {VIOLATED} $slew_text]
  puts "eco: $slew_violators pins over the slew limit at ss"
}
set slew_pass [expr {$slew_violators > 0}]
if {!$port_pass && !$setup_pass && !$slew_pass && $worst >= $target} {
  puts [format "eco: %s worst hold slack %.1f ps meets %d ps, no change" $corner $worst $target]
  file copy -force $results/$input.odb $results/$output.odb
  file copy -force $results/$input.def $results/$output.def
  file copy -force $results/$input.spef $results/$output.spef
  exit
}

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
global_route_adjustments
global_route -start_incremental
dict for {term count} $port_pads {
  set name [regsub -all {[^A-Za-z0-9_]} [[$term getInst] getName] _]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell $port_pad_cell -load_pins [sta_pin $term] \
      -buffer_name port_pad_${name}_$pad -net_name port_pad_net_${name}_$pad
  }
}
# A pass run for slew alone leaves hold as it is: the repair pads narrow
# endpoints even where none fails.
if {!$port_pass && !($slew_pass && !$setup_pass && $worst >= $target)} {
  set guard [dict get $hold_setup_guard $corner]
  repair_timing -hold -skip_pin_swap -hold_margin [expr {$target + 4}] -setup_margin $guard
}
# Setup is mended by sizing and buffering alone. No buffer is taken out, so
# the hold cells of the fast corners stay.
if {$setup_pass} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    -setup_margin $setup_target
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts [format "eco: ss setup mended from %.1f ps" $setup_slack]
}

if {$slew_pass} {
  repair_design -slew_margin $eco_slew_margin
  with_output_to_variable slew_text {report_check_types -max_slew -violators -digits 1}
  puts "eco: [regexp -all {VIOLATED} $slew_text] pins over the slew limit at ss after repair"
}

# SCAN INPUTS LEFT UNDER THE TARGET
# Repair leaves some scan inputs short (RSZ-0064), where a hold buffer at
# the driver would slow the flop's functional loads. The SI pin alone is on
# the shift path, which has the 10 ns shift period, so each gets a buffer of
# its own on that pin.
set scan_buffers 0
foreach pin [expr {$port_pass ? {} : [all_registers -data_pins]}] {
  set name [get_full_name $pin]
  if {[lindex [split $name /] end] ne "SI" || [get_property $pin slack_min] >= $target + 4} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
    -buffer_name scan_hold_${corner}_$scan_buffers -net_name scan_hold_${corner}_net_$scan_buffers
  incr scan_buffers
}
puts "eco: $scan_buffers scan inputs under [expr {$target + 4}] ps took a buffer of their own"
check_port_buffers "hold ECO at $corner"

# Cells that the repair left as they were are locked, so that only new and
# resized ones move.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
set nets {}
foreach inst $touched {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] cells new or resized, [dict size $nets] nets to route again"
global_route -end_incremental

# ROUTE
filler_placement [fill_masters]
global_connect
detailed_route -output_drc $results/reports/5_eco_${corner}_drc.rpt -verbose 1
set markers [route_mend_markers]
if {$markers > 0} {
  flow_fail "the ECO's detailed route leaves $markers markers"
}
set faults [route_wiring_faults]
if {$faults > 0} {
  flow_fail "the wiring check finds $faults opens or dead ends after the ECO"
}
tee -variable legal_log -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|overlap} $legal_log]} {
  puts $legal_log
  flow_fail "check_placement finds illegal cells after the ECO"
}

# The database is written before extraction, which drops the router's patches.
write_stage $output
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $results/$output.spef
read_spef $results/$output.spef
hold_groups "$corner routed, after the ECO" $report
# Setup in functional mode, as the layout stages repair it
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_slack [corner_slack $corner max]
unset_case_analysis [get_ports {scan_en test_mode}]
set line [format "eco: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  $setup_slack [corner_slack $corner min]]
puts $line
set handle [open $report a]
puts $handle $line
close $handle
