source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
set_thread_count $threads

# LIMITS
# The kit's Liberty sets no fanout limit, so the tree keeps the project's:
# 64 SE pins of about 1 fF and their wire stay well inside the 184 fF that a
# BUFx4 may drive at SS. Slew and capacitance limits are the Liberty's
# (320 ps and each driver's own).
set fanout_limit 64

# SESSION AT SS
# scan_en is left free, as repair_design sees it, so that its nets carry
# slews. A routed database brings its extracted parasitics.
set database [expr {[info exists ::env(SCAN_ENABLE_DB)] ? $::env(SCAN_ENABLE_DB) : "$results/5_cts.odb"}]
set stage [file rootname [file tail $database]]
set report [expr {[info exists ::env(SCAN_ENABLE_REPORT)] ? $::env(SCAN_ENABLE_REPORT) : "$results/reports/${stage}_scan_enable.rpt"}]
read_corner_libraries {ss SS}
read_db $database
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  flow_fail "$stage: no scan_en port or no net on it"
}
set_parasitics
set_wire_rc -clock -layer M5
if {[info exists ::env(SCAN_ENABLE_SPEF)] && $::env(SCAN_ENABLE_SPEF) ne ""} {
  read_spef $::env(SCAN_ENABLE_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints
free_test_inputs
set_propagated_clock [all_clocks]

# WALK FROM THE PORT
set rows {}
set reached {}
set other_loads {}
set buffer_count 0
set level 0
set nets [list [list [$port getNet] scan_en port]]
while {[llength $nets]} {
  set next {}
  foreach item $nets {
    lassign $item net driver driver_cell
    set fanout 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} {
          flow_fail "$stage: scan_en buffer [$inst getName] drives no net"
        }
        lappend next [list [$output getNet] [$inst getName]/Y [$master getName]]
        incr buffer_count
      } elseif {[[$term getMTerm] getName] eq "SE"} {
        dict set reached [$term getName] 1
      } else {
        lappend other_loads [$term getName]
      }
    }
    lappend rows [list $level [$net getName] $driver $driver_cell $fanout]
  }
  set nets $next
  incr level
}

# EVERY SE PIN
# An SRAM's clock gate is the exception: its SE pin is tied low, so that the
# macro sees no clock in test mode.
set missing {}
set sram_gates_open {}
set sram_gates 0
set se_count 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL"} {
    continue
  }
  set sram_gate 0
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set sram_gate 1
      }
    }
  }
  if {$sram_gate} {
    set tied 0
    if {[$se getNet] ne "NULL"} {
      foreach driver [[$se getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied && ![dict exists $reached [$se getName]]} {
      incr sram_gates
    } else {
      lappend sram_gates_open [$se getName]
    }
    continue
  }
  incr se_count
  if {![dict exists $reached [$se getName]]} {
    lappend missing [$se getName]
  }
}

# LIMITS BY NET
# The timer's own check gives each net's tightest pin with its limit; a net
# that it does not report cannot pass.
set failures {}
set lines {}
lappend lines [format "%-5s %-34s %-40s %-22s %6s %8s %8s %8s %8s" \
  level net driver cell fanout slew limit cap limit]
set worst_fanout 0
set worst_slew 0.0
set worst_load 0.0
foreach row $rows {
  lassign $row level name driver cell fanout
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -net $name -verbose -digits 2}
  if {![regexp {max slew\s+([-0-9.]+)\s*\nslew\s+([-0-9.]+)} $text -> slew_limit slew]
      || ![regexp {max capacitance\s+([-0-9.]+)\s*\ncapacitance\s+([-0-9.]+)} $text -> cap_limit cap]} {
    puts $text
    flow_fail "$stage: the timer reports no slew or capacitance check on $name"
  }
  lappend lines [format "%-5d %-34s %-40s %-22s %6d %8.1f %8.1f %8.2f %8.2f" \
    $level $name $driver $cell $fanout $slew $slew_limit $cap $cap_limit]
  if {$fanout > $fanout_limit} {
    lappend failures "$name drives $fanout pins, over the limit of $fanout_limit"
  }
  if {$slew > $slew_limit} {
    lappend failures "$name has $slew ps of slew, over its limit of $slew_limit ps"
  }
  if {$cap > $cap_limit} {
    lappend failures "$name loads $driver with $cap fF, over its capacitance limit of $cap_limit fF"
  }
  set worst_fanout [expr {max($worst_fanout, $fanout)}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  set worst_load [expr {max($worst_load, $cap / $cap_limit)}]
}

# DELAY TO THE LATEST SE PIN
set port_arrival [get_property [get_ports scan_en] arrival_max]
set latest 0.0
dict for {name _} $reached {
  set arrival [get_property [get_pins $name] arrival_max]
  if {$arrival ne "" && abs($arrival) < 1e29} {
    set latest [expr {max($latest, $arrival - $port_arrival)}]
  }
}

# SUMMARY
set summary [list \
  [format "%s: %d nets, %d buffers, %d levels, %d of %d SE pins reached, %d other loads" \
    $stage [llength $rows] $buffer_count $level [dict size $reached] $se_count [llength $other_loads]] \
  [format "largest fanout %d (limit %d), worst slew %.1f ps, worst load %.0f%% of its driver's limit" \
    $worst_fanout $fanout_limit $worst_slew [expr {100 * $worst_load}]] \
  [format "latest SE pin %.1f ps after the port at SS" $latest]]
foreach load [lrange $other_loads 0 19] {
  lappend summary "other load: $load"
}
if {[llength $missing]} {
  lappend failures "[llength $missing] SE pins not reached from scan_en, first [lindex $missing 0]"
}
lappend summary "$sram_gates SRAM clock gates with SE tied low"
if {[llength $sram_gates_open]} {
  lappend failures "[llength $sram_gates_open] SRAM clock gates whose SE is not tied low alone, first [lindex $sram_gates_open 0]"
}
foreach failure $failures {
  lappend summary "fails: $failure"
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join [concat $lines [list ""] $summary] "\n"]
close $handle
puts [join $summary "\n"]
if {[llength $failures]} {
  flow_fail "$stage: [llength $failures] faults in the scan_en network, first: [lindex $failures 0] ($report)"
}
puts "scan_en network of $stage within its limits ($report)"
