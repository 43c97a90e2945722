source [file dirname [info script]]/config.tcl
set_thread_count $threads

set view [string tolower $::env(VIEW)]
set views $results/views
file mkdir $views

# LEF ABSTRACT
if {$view eq "lef"} {
  read_lef $tech_lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

# LIBERTY VIEW
# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner [string toupper $view]
if {$corner ni {SS TT FF}} {
  flow_fail "VIEW is $view, not ss, tt, ff or lef"
}
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $results/6_final.odb
report_checks -format end > /dev/null

# The model would count the driving cell of the clock port into every arc,
# so the views are written from a copy of the SDC without set_driving_cell.
set source [open $sdc_file]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
  flow_fail "$sdc_file has no set_driving_cell line to leave out"
}
set sdc_file $views/${top}_no_driver.sdc
set copy [open $sdc_file w]
puts $copy [join $kept "\n"]
close $copy

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $views/$top.spef
write_timing_model -library_name ${top}_[string tolower $corner] $views/${top}_[string tolower $corner].lib
