source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../tools/layout_hooks.tcl
set_thread_count $threads

# REVISIONS
foreach name {REVISION REVISION_START REVISION_PINS} {
  if {![info exists ::env($name)]} {
    flow_fail "$name is not set"
  }
}
set target $::env(REVISION)
set start_revision [expr {[info exists ::env(REVISION_FROM)] ? $::env(REVISION_FROM) : 0}]
foreach {name value} [list REVISION $target REVISION_FROM $start_revision] {
  if {![string is integer -strict $value] || $value < 0 || $value > 255} {
    flow_fail "$name is '$value', not a revision from 0 to 255"
  }
}

read_libraries
read_db $::env(REVISION_START)
set_parasitics
set block [ord::get_db_block]
set started [clock milliseconds]
file mkdir $results/reports
set report $results/reports/revision.rpt
close [open $report w]
proc note {line} {
  global report
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

# Master, place, orientation and status of every instance
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set before [cell_places $block]

# TIE PAIRS
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_register_file\.u_metal_revision\.u_(high|low)_([0-9]+)$} [$inst getName] -> level bit]} {
    dict set pairs $bit $level $inst
  }
}
set found [lsort -integer [dict keys $pairs]]
if {$found ne {0 1 2 3 4 5 6 7}} {
  flow_fail "tie cells found for bits {$found}, not for bits 0 to 7"
}

# The net on a tie cell's output
proc tie_net {inst} {
  set pin [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]
  [$inst findITerm $pin] getNet
}

set masters {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}
dict for {bit pair} $pairs {
  if {[dict size $pair] != 2} {
    flow_fail "bit $bit has only its [dict keys $pair] cell"
  }
  dict for {level inst} $pair {
    if {[[$inst getMaster] getName] ne [dict get $masters $level]} {
      flow_fail "[$inst getName] is a [[$inst getMaster] getName], not a [dict get $masters $level]"
    }
    if {[tie_net $inst] eq "NULL"} {
      flow_fail "the output of [$inst getName] is not connected"
    }
  }
}

# LOADS
# Placement's repair splits a tie net with tie cells of its own where a cell
# takes two pins of it, so a bit's loads are the pins that its pair drives
# in the layout's input netlist, with any that its pair drives now.
set loads {}
set handle [open $::env(REVISION_PINS)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line bit name pin
  set inst [$block findInst $name]
  if {![dict exists $pairs $bit] || $inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    flow_fail "$::env(REVISION_PINS): no pin $name/$pin of bit $bit in the layout"
  }
  dict set loads $bit [$inst findITerm $pin] 1
}
close $handle
dict for {bit pair} $pairs {
  dict for {level inst} $pair {
    foreach term [[tie_net $inst] getITerms] {
      if {[$term getInst] ne $inst} {
        dict set loads $bit $term 1
      }
    }
  }
}

# The tie cell that drives a pin
proc tie_driver {term} {
  set net [$term getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$other getInst] getMaster] getName]]} {
        return [$other getInst]
      }
    }
  }
  flow_fail "[[$term getInst] getName]/[[$term getMTerm] getName] is not driven by a tie cell"
}

# The revision that the loads' drivers give
proc tie_revision {loads} {
  set revision 0
  dict for {bit terms} $loads {
    set levels [lsort -unique [lmap term [dict keys $terms] {
      string match TIEHI* [[[tie_driver $term] getMaster] getName]
    }]]
    if {[llength $levels] != 1} {
      flow_fail "bit $bit has loads on both tie-high and tie-low cells"
    }
    set revision [expr {$revision | ($levels << $bit)}]
  }
  return $revision
}

set revision [tie_revision $loads]
if {$revision != $start_revision} {
  flow_fail "the start database's tie nets give revision $revision, not $start_revision"
}
note "revision: $::env(REVISION_START) reads revision $revision, target $target"
dict for {bit terms} $loads {
  foreach term [dict keys $terms] {
    set driver [tie_driver $term]
    if {$driver ni [dict values [dict get $pairs $bit]]} {
      note [format "bit %d: %s/%s is driven by %s, a tie cell that the layout added" $bit \
        [[$term getInst] getName] [[$term getMTerm] getName] [$driver getName]]
    }
  }
}

# EDIT
# Every load of a bit that changes moves to the net of the pair's other
# cell, and only the nets that it leaves and joins are routed again. Cells
# stay as they are, fill and the layout's own tie cells too.
set changed {}
foreach bit [dict keys $pairs] {
  if {(($revision ^ $target) >> $bit) & 1} {
    lappend changed $bit
  }
}
set nets {}
set pins 0
if {[llength $changed]} {
  global_route_adjustments
  global_route -start_incremental
  foreach bit $changed {
    set level [expr {(($target >> $bit) & 1) ? "high" : "low"}]
    set to_net [tie_net [dict get $pairs $bit $level]]
    dict set nets [$to_net getName] $to_net
    foreach term [dict keys [dict get $loads $bit]] {
      set from_net [$term getNet]
      # The placement keeps the revision's nets out of repair by dont-touch,
      # which also refuses a pin change, so it is lifted for the edit.
      set kept [list [$from_net isDoNotTouch] [$to_net isDoNotTouch]]
      $from_net setDoNotTouch 0
      $to_net setDoNotTouch 0
      $term disconnect
      $term connect $to_net
      $from_net setDoNotTouch [lindex $kept 0]
      $to_net setDoNotTouch [lindex $kept 1]
      note [string map {\\ {}} [format "reconnected %s/%s: %s -> %s" [[$term getInst] getName] \
        [[$term getMTerm] getName] [$from_net getName] [$to_net getName]]]
      dict set nets [$from_net getName] $from_net
      incr pins
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # ROUTE
  detailed_route -output_drc $results/reports/revision_drc.rpt -verbose 1
  set markers [route_mend_markers]
  if {$markers > 0} {
    flow_fail "the revision's detailed route leaves $markers markers"
  }
  set faults [route_wiring_faults]
  if {$faults > 0} {
    flow_fail "$faults opens or dead ends in the wiring after the revision"
  }
}

# CHECKS
# The revision is a change of metal alone: every cell keeps its master,
# place and orientation.
set after [cell_places $block]
set moved {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set was [expr {[dict exists $before $name] ? [dict get $before $name] : "absent"}]
  set now [expr {[dict exists $after $name] ? [dict get $after $name] : "absent"}]
  if {$was ne $now} {
    lappend moved "$name ($was -> $now)"
  }
}
if {[llength $moved]} {
  puts [join [lrange $moved 0 19] "\n"]
  flow_fail "[llength $moved] cells added, removed, resized or moved by the revision: [lindex $moved 0]"
}
tee -variable legal_log -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|overlap} $legal_log]} {
  puts $legal_log
  flow_fail "check_placement finds illegal cells after the revision"
}
set revision [tie_revision $loads]
if {$revision != $target} {
  flow_fail "the tie nets give revision $revision after the edit, not $target"
}
dict for {name net} $nets {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    flow_fail "$name has loads and no wire"
  }
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  note [string map {\\ {}} [format "routed %s: %d pins, %.1f um" $name [llength [$net getITerms]] $length]]
}

# The finish stage reads the routed database under this name.
write_stage 5_eco
note [format "revision: %d bits changed, %d pins moved, %d nets routed again, %d cells kept, %.1f s" \
  [llength $changed] $pins [dict size $nets] [dict size $after] [expr {([clock milliseconds] - $started) / 1000.0}]]
note "revision: routed database written as $results/5_eco.odb"
