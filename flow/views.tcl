source [file dirname [info script]]/config.tcl
set_thread_count $threads

set view [string tolower $::env(VIEW)]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$results/views"}]
set work [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : $views}]
set spef $results/views/$top.spef
file mkdir $views $work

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

  # Every layer in use is blocked over the whole die, M9 too. There the
  # blockage keeps the DSP's own straps off the supply pins, and the DSP's
  # grid still lands its vias on them from Pad.
  set source [open $views/$top.lef]
  set abstract [read $source]
  close $source
  regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $abstract -> blockages
  set blocked [lmap {match layer} [regexp -all -inline {LAYER (\S+) ;} $blockages] {set layer}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} {
      flow_fail "the abstract does not block $layer"
    }
  }

  # SUPPLY PINS
  set supply_layers [regexp -all -inline {USE (?:POWER|GROUND) ;\s+PORT\s+LAYER (\S+)} $abstract]
  if {[llength $supply_layers] != 4 || [lsort -unique [lmap {match layer} $supply_layers {set layer}]] ne "M9"} {
    flow_fail "the abstract's supply pins are not both on M9"
  }
  puts "views: $views/$top.lef blocks [join $blocked { }]"
  exit
}

# MODE CONSTRAINTS
# The mode's SDC sets its port delays from the mean arrival of the routed
# tree, so it is read on the extracted layout and written out with the
# reference pins resolved, which makes it stand alone.
if {$view in {func shift}} {
  read_libraries
  read_db $results/6_final.odb
  report_checks -format end > /dev/null
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $views/${top}_$view.sdc
  puts "views: $views/${top}_$view.sdc from $sdc_file"
  exit
}

# LIBERTY VIEW
# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner [string toupper $view]
if {$corner ni {SS TT FF}} {
  flow_fail "VIEW is $view, not ss, tt, ff, lef, func or shift"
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
set sdc_file $work/${top}_no_driver_$view.sdc
set copy [open $sdc_file w]
puts $copy [join $kept "\n"]
close $copy

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${top}_[string tolower $corner] $views/${top}_[string tolower $corner].lib
