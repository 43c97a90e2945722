source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
set_thread_count $threads

# ONE CORNER
set corner [string tolower $::env(LEAKAGE_CORNER)]
if {$corner ni {ss tt ff}} {
  flow_fail "LEAKAGE_CORNER is $corner, not ss, tt or ff"
}
read_corner_libraries [list $corner [string toupper $corner]]
read_db $::env(LEAKAGE_DB)
set_parasitics
read_spef $::env(LEAKAGE_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# STANDARD CELLS AND MACROS
# The SRAMs' leakage comes from their typical view at every corner, so it is
# given apart from the cells'.
with_output_to_variable text {report_power -corner $corner -digits 6}
set leakage {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp "\n$group +(\\S+) +(\\S+) +(\\S+)" $text -> internal switching value]} {
    flow_fail "report_power gives no $group line"
  }
  dict set leakage $group [expr {$value * 1e6}]
}
set cells [expr {[dict get $leakage Total] - [dict get $leakage Macro]}]
set handle [open $::env(LEAKAGE_REPORT) w]
puts $handle [format "%s leakage: standard cells %.1f uW (sequential %.1f, combinational %.1f, clock %.1f), SRAMs %.1f uW" \
  $corner $cells [dict get $leakage Sequential] [dict get $leakage Combinational] [dict get $leakage Clock] [dict get $leakage Macro]]
close $handle
puts [format "%s leakage: standard cells %.1f uW, SRAMs %.1f uW" $corner $cells [dict get $leakage Macro]]
