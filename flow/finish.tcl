source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/spares.tcl
set_thread_count $threads

read_libraries
read_db $results/5_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
file mkdir $results/reports $results/views

# PLACEMENT CHECK
tee -variable legal_log -quiet {check_placement -verbose}
puts $legal_log
if {[regexp -nocase {violation|error|overlap} $legal_log]} {
  flow_fail "check_placement finds illegal cells"
}

# ROW GAPS
# Fill went in ahead of detailed routing. A row's sites must be covered by
# cells, fill and taps, except under a macro or a placement blockage, or an
# n-well piece can lose its tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$row getName] [$box xMin] [$box xMax] [$box yMax]]
}
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts $box
  } else {
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
foreach keepout $keepouts {
  dict for {y row} $rows {
    if {[$keepout yMin] < [lindex $row 3] && [$keepout yMax] > $y} {
      dict lappend spans $y [list [$keepout xMin] [$keepout xMax]]
    }
  }
}
set gaps 0
dict for {y row} $rows {
  lassign $row name row_lx row_ux
  set reach $row_lx
  set covered [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span lx ux
    if {$lx > $reach && $reach < $row_ux} {
      incr gaps
      puts "gap in $name from x [expr {$reach / double($dbu)}] to [expr {min($lx, $row_ux) / double($dbu)}] um"
    }
    set reach [expr {max($reach, $ux)}]
  }
  if {$reach < $row_ux} {
    incr gaps
    puts "gap in $name from x [expr {$reach / double($dbu)}] um to its end"
  }
}
if {$gaps > 0} {
  flow_fail "$gaps gaps are left in the rows after fill"
}

# NAME CLASHES
# A Verilog reader refuses a net that has the name of an instance.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  flow_fail "[llength $clashes] nets share an instance's name: [lrange $clashes 0 9]"
}

# ROUTER CHECK
# The check's count is read from its log, since the command returns none.
tee -variable drc_log -quiet [list detailed_route -check_only -output_drc $results/reports/6_final_drc.rpt]
puts $drc_log
if {![regexp {Number of violations = ([0-9]+)} $drc_log -> markers]} {
  flow_fail "the router's check gave no count"
}
if {$markers > 0} {
  flow_fail "$markers router markers on the routed layout ($results/reports/6_final_drc.rpt)"
}

# SPARE CELLS
report_spares $results/reports/6_final_spares.rpt

check_port_buffers finish 0

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_stage 6_final
set physical_masters [list DECAPx* FILLER* $tap_master]
write_verilog -remove_cells $physical_masters $results/6_final.v

# PARASITICS AND CONSTRAINTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/views/$top.spef
write_sdc $results/views/$top.sdc
write_verilog -remove_cells $physical_masters $results/views/$top.v

# TIMING AT SS
read_spef $results/views/$top.spef
set timing_report $results/reports/6_final_timing.rpt
close [open $timing_report w]
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 3 -digits 1}
} {
  tee -file $timing_report -append $command
}
