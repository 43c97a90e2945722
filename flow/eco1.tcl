source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/../tools/layout_hooks.tcl
set_thread_count $threads

read_libraries
read_db $::env(ECO_START)
set_parasitics
set block [ord::get_db_block]
file mkdir $results/reports
set report $results/reports/5_eco1.rpt
close [open $report w]
proc note {line} {
  global report
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

# THE HOLD FLOP
set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_reset_control.bus_hold*}]
if {[llength $flops] != 1} {
  flow_fail "[llength $flops] instances match u_reset_control.bus_hold*, not one"
}
set flop [$block findInst [lindex $flops 0]]
set clock_pin [$flop findITerm CLK]
set core_net [$clock_pin getNet]
lassign [term_xy $clock_pin] flop_x flop_y
note [format "eco1: %s at (%.2f, %.2f) um on %s" [$flop getName] $flop_x $flop_y [$core_net getName]]

# BUS CLOCK LEAF NETS
# Every net of the bus tree below the divider's gate that clocks a register,
# with its nearest register clock pin to the flop
set gate [$block findInst u_clock_divider.u_gate.u_icg]
if {$gate eq "NULL"} {
  flow_fail "no divider gate u_clock_divider.u_gate.u_icg"
}
set nets [list [[$gate findITerm GCLK] getNet]]
set leaves {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set nearest ""
    set sinks 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr sinks
        lassign [term_xy $term] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [$inst getName]]
        }
      }
    }
    if {$nearest ne ""} {
      lappend leaves [list {*}$nearest $net $sinks]
    }
  }
  set nets $next
}
if {![llength $leaves]} {
  flow_fail "no register below the bus clock gate"
}
set leaves [lsort -real -index 0 $leaves]
foreach leaf $leaves {
  lassign $leaf distance sink net sinks
  note [format "eco1: bus leaf %-28s %3d registers, nearest %6.1f um (%s)" [$net getName] \
    $sinks $distance $sink]
}

# The tap must stay a short leaf wire, or the flop's clock arrives late and
# the paths into it lose hold that no cell is allowed to restore.
lassign [lindex $leaves 0] tap_length tap_sink bus_net
set tap_limit 25
if {$tap_length > $tap_limit} {
  flow_fail [format "the nearest bus leaf is %.1f um away, over %d um" $tap_length $tap_limit]
}
note [format "eco1: %s/CLK moves from %s to %s, %.1f um from %s" [$flop getName] \
  [$core_net getName] [$bus_net getName] $tap_length $tap_sink]

# EDIT
# Only the clock pin changes: every cell keeps its master and place, fill
# too, and only the two leaf nets are routed again.
global_route_adjustments
global_route -start_incremental
$clock_pin disconnect
$clock_pin connect $bus_net
foreach net [list $core_net $bus_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ROUTE
detailed_route -output_drc $results/reports/5_eco1_drc.rpt -verbose 1
set markers [route_mend_markers]
if {$markers > 0} {
  flow_fail "the ECO's detailed route leaves $markers markers"
}
set faults [route_wiring_faults]
if {$faults > 0} {
  flow_fail "$faults opens or dead ends in the wiring after the ECO"
}
tee -variable legal_log -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|overlap} $legal_log]} {
  puts $legal_log
  flow_fail "check_placement finds illegal cells after the ECO"
}

# The finish stage reads the routed database under this name.
write_stage 5_eco
note "eco1: routed database written as $results/5_eco.odb"
