source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
set_thread_count $threads

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "5_cts"}]
set output [expr {[info exists ::env(CLOCK_PATH)] ? $::env(CLOCK_PATH) : "$results/reports/${stage}_clock_path.rpt"}]

read_corner_libraries {ss SS}
read_db $results/$stage.odb
set_parasitics
# As in the sink table, the timer runs once before the constraints are read,
# so that its warnings on the SPEF do not fail their reading.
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
set clock_port [$block findBTerm clk]

proc add_to {name key value} {
  upvar $name sums
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $value}]
}

# Routed length of a net by layer, as a dict in microns. A net without
# wires has an empty dict.
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set layer [[$decoder getLayer] getName]
        set step [microns [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]]
        add_to lengths $layer $step
      }
      set last $point
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set last ""
    }
  }
  return $lengths
}

proc port_xy {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]] - ([net_driver $net] eq "")}
}

# Part of the tree that a cell belongs to, by the names the tree script gives
proc tree_part {name master} {
  foreach {pattern part} {clock_trunk_* trunk clock_pad_* pad clock_branch_buf_* branch clkbuf_* tree} {
    if {[string match $pattern $name]} {
      return $part
    }
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return other
}

# Levels of the tree from the clock port down to a sink: each is a dict of the
# driving cell (the port first), its input and output arrivals and the net it
# drives.
proc clock_levels {sink} {
  global clock_port
  set levels {}
  set term $sink
  while 1 {
    set net [$term getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {[$net getBTerms] eq "" || [lindex [$net getBTerms] 0] ne $clock_port} {
        flow_fail "[$sink getName]: the clock path leaves clk at [$net getName]"
      }
      set arrival [clock_arrival [get_ports clk] ss]
      set levels [linsert $levels 0 [dict create name clk master port part port \
        xy [port_xy $clock_port] net $net input $arrival output $arrival next $term]]
      return $levels
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      flow_fail "clock path through [$inst getName] has no input"
    }
    set levels [linsert $levels 0 [dict create name [$inst getName] master $master \
      part [tree_part [$inst getName] $master] xy [inst_xy $inst] net $net \
      input [clock_arrival [sta_pin $input] ss] output [clock_arrival [sta_pin $driver] ss] next $term]]
    set term $input
  }
}

proc path_lines {title sink} {
  set levels [clock_levels $sink]
  set arrival [clock_arrival [sta_pin $sink] ss]
  lassign [term_xy $sink] sink_x sink_y
  set lines [list [format "%s: %s at %.1f ps, (%.1f, %.1f), %d levels" $title [$sink getName] $arrival \
    $sink_x $sink_y [expr {[llength $levels] - 1}]]]
  lappend lines [format "%-5s %-8s %-22s %7s %7s %6s %7s %7s %-23s %7s %6s %6s %6s  %s" \
    level part cell x y fanout net_um reach_um layers input cell wire adds instance]
  set level 0
  set parts {}
  foreach item $levels {
    set next [dict get $item next]
    set next_arrival [clock_arrival [sta_pin $next] ss]
    lassign [dict get $item xy] x y
    lassign [term_xy $next] next_x next_y
    set reach [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set lengths [layer_lengths [dict get $item net]]
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set layers [join [lmap {layer length} [lsort -stride 2 -index 1 -real -decreasing $lengths] {
      if {$length < 1.0} continue
      format %s:%.0f $layer $length
    }] " "]
    set cell [expr {[dict get $item output] - [dict get $item input]}]
    set wire [expr {$next_arrival - [dict get $item output]}]
    set adds [expr {$next_arrival - [dict get $item input]}]
    add_to parts [dict get $item part] $adds
    # An unrouted stage has no wires to measure.
    set net_length [expr {[llength $lengths] ? [format %.1f $total] : "-"}]
    lappend lines [format "%-5d %-8s %-22s %7.1f %7.1f %6d %7s %7.1f %-23s %7.1f %6.1f %6.1f %6.1f  %s" \
      $level [dict get $item part] [dict get $item master] $x $y [sink_count [dict get $item net]] \
      $net_length $reach $layers [dict get $item input] $cell $wire $adds [dict get $item name]]
    incr level
  }
  return [list $lines $parts [expr {[llength $levels] - 1}] $arrival]
}

# SINKS OF THE CORE CLOCK
# Sinks of axi_clk hang below clk through the divider's gate and are left out,
# as in the core insertion figure.
set sinks {}
foreach term [clock_sinks [$clock_port getNet]] {
  with_output_to_variable text {report_arrival -scene ss -digits 3 [sta_pin $term]}
  if {![regexp -line {^\(clk \^\) r} $text]} {
    continue
  }
  set time [clock_arrival [sta_pin $term] ss]
  if {$time eq ""} {
    flow_fail "[$term getName]: no arrival at ss"
  }
  lappend sinks [list $term $time [[[$term getInst] getMaster] isBlock]]
}
set sinks [lsort -real -index 1 $sinks]
set registers [lmap sink $sinks {
  if {[lindex $sink 2]} continue
  set sink
}]
if {[llength $registers] < 100} {
  flow_fail "$stage: only [llength $registers] register clock pins on clk"
}
set chosen [list \
  latest [lindex $sinks end 0] \
  median [lindex $registers [expr {[llength $registers] / 2}] 0] \
  "earliest register" [lindex $registers 0 0] \
  earliest [lindex $sinks 0 0]]

# PATHS
set lines [list "clock paths at SS on $stage, [llength $sinks] sinks of clk, arrivals midway between early and late, ps" ""]
set summary {}
dict for {title sink} $chosen {
  lassign [path_lines $title $sink] path parts depth arrival
  lappend lines {*}$path ""
  dict set summary $title [list $parts $depth $arrival]
}

# WHERE THE DELAY GOES
set part_names {port trunk pad branch tree gate other}
set header [format "%-18s %7s %6s" path arrival levels]
foreach part $part_names {
  append header [format " %7s" $part]
}
lappend lines "delay by part of the tree, cell and the wire it drives, ps" $header
dict for {title item} $summary {
  lassign $item parts depth arrival
  set line [format "%-18s %7.1f %6d" $title $arrival $depth]
  foreach part $part_names {
    append line [format " %7.1f" [expr {[dict exists $parts $part] ? [dict get $parts $part] : 0.0}]]
  }
  lappend lines $line
}
lappend lines ""

# BRANCHES
# The balance evens out the middles of the branches' windows, so a wide branch
# reaches past the aim by half its spread.
lappend lines "branches below the spine taps, arrivals at their sinks" \
  [format "%-18s %7s %7s %5s %6s %7s %7s %7s %7s" branch root_x root_y pads sinks early middle late spread]
set pad_names [lmap inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} continue
  $inst getName
}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clock_branch_buf_* [$inst getName]]} {
    continue
  }
  set key [string range [$inst getName] [string length clock_branch_buf_] end]
  set pads [llength [lsearch -all -glob $pad_names clock_pad_${key}_*]]
  set spread [arrival_spread [[$inst findITerm Y] getNet] ss]
  if {![llength $spread]} {
    continue
  }
  lassign $spread early late mean count
  lappend lines [format "%-18s %7.1f %7.1f %5d %6d %7.1f %7.1f %7.1f %7.1f" $key {*}[inst_xy $inst] $pads $count $early \
    [expr {($early + $late) / 2}] $late [expr {$late - $early}]]
}

set file [open $output w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "clock: paths written to $output"
