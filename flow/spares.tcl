# SPARE CLUSTERS
# Boxes in microns {lx ly ux uy} that a cluster must stay clear of: both
# corridors, every blockage, hard or soft, and a room beside the pin edge of
# each working store. The pin edge is the side of the store that its pins are on.
proc spare_keepouts {} {
  global macro_halo spare_pin_edge_room south_corridor
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}

  # Both corridors span the core's width, while their soft blockages cover
  # only the stretch from the capture column to the lanes.
  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ux [expr {[$core xMax] / double($dbu)}]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_uy [expr {[$core yMax] / double($dbu)}]
  foreach {low high} [corridor_bands] {
    lappend boxes [list $core_lx $low $core_ux $high]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^WS[0-9]+\.} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set pins_x {}
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        lassign [$term getAvgXY] found x
        if {$found} {
          lappend pins_x $x
        }
      }
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set ly [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set uy [expr {[$box yMax] / double($dbu) + $macro_halo}]
    if {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x]) > $middle} {
      set edge [expr {[$box xMax] / double($dbu) + $macro_halo}]
      lappend boxes [list $edge $ly [expr {$edge + $spare_pin_edge_room}] $uy]
    } else {
      set edge [expr {[$box xMin] / double($dbu) - $macro_halo}]
      lappend boxes [list [expr {$edge - $spare_pin_edge_room}] $ly $edge $uy]
    }
  }
  return $boxes
}

# Whether a cluster of the given size centred at {x y} keeps its clearance
# from the core's edge and from every keep-out
proc spare_room {x y width height core keepouts} {
  global spare_clearance
  set lx [expr {$x - $width / 2.0 - $spare_clearance}]
  set ux [expr {$x + $width / 2.0 + $spare_clearance}]
  set ly [expr {$y - $height / 2.0 - $spare_clearance}]
  set uy [expr {$y + $height / 2.0 + $spare_clearance}]
  lassign $core core_lx core_ly core_ux core_uy
  if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
    return 0
  }
  foreach box $keepouts {
    lassign $box box_lx box_ly box_ux box_uy
    if {$lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy} {
      return 0
    }
  }
  return 1
}

# Cluster centres in microns, one for each grid point that has room
proc spare_grid {width height} {
  global spare_pitch_x spare_pitch_y spare_offset_x spare_offset_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {expr {$value / double($dbu)}}]
  lassign $core core_lx core_ly core_ux core_uy
  set keepouts [spare_keepouts]

  # A point in a keep-out moves to the nearest spot with room inside its own
  # grid cell, searched in steps of a row height. A cell with no such spot is
  # all macro, corridor or pin-edge room, and the points around it cover the
  # cells in its channels, so its point is dropped. The decision rests on the
  # floorplan alone, so that the count repeats from run to run.
  set step 0.27
  set reach_x [expr {int(floor($spare_pitch_x / 2.0 / $step))}]
  set reach_y [expr {int(floor($spare_pitch_y / 2.0 / $step))}]
  set centres {}
  set moved 0
  set dropped 0
  for {set x [expr {$core_lx + $spare_offset_x}]} {$x < $core_ux} {set x [expr {$x + $spare_pitch_x}]} {
    for {set y [expr {$core_ly + $spare_offset_y}]} {$y < $core_uy} {set y [expr {$y + $spare_pitch_y}]} {
      set found {}
      for {set ring 0} {$ring <= $reach_x + $reach_y && $found eq ""} {incr ring} {
        for {set i [expr {-$ring}]} {$i <= $ring && $found eq ""} {incr i} {
          if {abs($i) > $reach_x} {
            continue
          }
          set rest [expr {$ring - abs($i)}]
          if {$rest > $reach_y} {
            continue
          }
          foreach j [lsort -unique -integer [list [expr {-$rest}] $rest]] {
            set spot_x [expr {$x + $i * $step}]
            set spot_y [expr {$y + $j * $step}]
            if {[spare_room $spot_x $spot_y $width $height $core $keepouts]} {
              set found [list $spot_x $spot_y]
              break
            }
          }
        }
      }
      if {$found eq ""} {
        incr dropped
      } else {
        lappend centres $found
        if {$found ne [list $x $y]} {
          incr moved
        }
      }
    }
  }
  puts "spares: [llength $centres] grid points with room, $moved of them moved, $dropped dropped"
  return $centres
}

# Clusters are added where the grid leaves a placed cell or a pin further than
# spare_fill_reach from every cluster. These are mostly the corridors'
# stretches under the working stores, whose port buffers no grid point with
# room can reach. Each goes to the spot with room nearest the farthest such
# point, so the count follows the placement, which repeats at a fixed thread
# count.
proc spare_fill {centres width height} {
  global spare_fill_reach spare_prefix
  set spare_fill_gain 2.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {expr {$value / double($dbu)}}]
  set keepouts [spare_keepouts]

  # placed standard cells and pins
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match "${spare_prefix}*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set nearest {}
  foreach point $points {
    lassign $point px py
    set best Inf
    foreach centre $centres {
      lassign $centre cx cy
      set best [expr {min($best, abs($px - $cx) + abs($py - $cy))}]
    }
    lappend nearest $best
  }

  # A point whose nearest spot with room is not at least 2 um nearer than its
  # cluster now is settled as it is, and the report gives its distance.
  set step 0.27
  set added 0
  set settled {}
  while 1 {
    set farthest 0.0
    set index -1
    set position 0
    foreach distance $nearest {
      if {$distance > $farthest && $distance > $spare_fill_reach && ![dict exists $settled $position]} {
        set farthest $distance
        set index $position
      }
      incr position
    }
    if {$index < 0} {
      break
    }
    lassign [lindex $points $index] px py
    set found {}
    set limit [expr {int(floor(($farthest - $spare_fill_gain) / $step))}]
    for {set ring 0} {$ring <= $limit && $found eq ""} {incr ring} {
      for {set i [expr {-$ring}]} {$i <= $ring && $found eq ""} {incr i} {
        set rest [expr {$ring - abs($i)}]
        foreach j [lsort -unique -integer [list [expr {-$rest}] $rest]] {
          if {[spare_room [expr {$px + $i * $step}] [expr {$py + $j * $step}] $width $height $core $keepouts]} {
            set found [list [expr {$px + $i * $step}] [expr {$py + $j * $step}]]
            break
          }
        }
      }
    }
    if {$found eq ""} {
      dict set settled $index $farthest
      puts [format "spares: (%.1f, %.1f) stays %.1f um from a cluster, with no room nearer" $px $py $farthest]
      continue
    }
    lappend centres $found
    incr added
    lassign $found cx cy
    set position 0
    foreach point $points {
      lassign $point qx qy
      lset nearest $position [expr {min([lindex $nearest $position], abs($qx - $cx) + abs($qy - $cy))}]
      incr position
    }
  }
  puts [format "spares: %d clusters added where the grid left a cell or pin over %.1f um away" $added $spare_fill_reach]
  return $centres
}

# Creates every cluster with its tie cells and nets, inputs tied and outputs
# open, each cell placed near its cluster's centre for the legalizer
proc insert_spares {} {
  global spare_prefix spare_cluster spare_tie spare_tie_fanout spare_rows spare_clusters spare_corridor_clusters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }

  # cells of one cluster, then their rows, widest first
  set cells {}
  set inputs 0
  foreach {kind name count} $spare_cluster {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      flow_fail "spare master $name is not in the libraries"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $master]
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "INPUT"} {
          incr inputs
        }
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set tie_master [$db findMaster $spare_tie]
  for {set index 0} {$index < $ties} {incr index} {
    lappend cells [list tie_$index $tie_master]
  }
  set widths [lrepeat $spare_rows 0.0]
  set rows {}
  foreach cell [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $cells] {
    set row 0
    for {set index 1} {$index < $spare_rows} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $row]} {
        set row $index
      }
    }
    set width [expr {[[lindex $cell 1] getWidth] / double($dbu)}]
    dict lappend rows $row [list {*}$cell [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  set cluster_width [tcl::mathfunc::max {*}$widths]
  set cluster_height [expr {$spare_rows * $row_height}]

  # clusters
  set number 0
  set core_lx [expr {[$core_box xMin] / double($dbu)}]
  set core_ly [expr {[$core_box yMin] / double($dbu)}]
  # A level may add clusters inside a corridor, where cells that only the
  # corridor holds are otherwise out of reach.
  set centres [spare_grid $cluster_width $cluster_height]
  if {[info exists spare_corridor_clusters]} {
    lappend centres {*}$spare_corridor_clusters
  }
  foreach centre [spare_fill $centres $cluster_width $cluster_height] {
    lassign $centre x y
    set first_row [expr {int(round(($y - $cluster_height / 2.0 - $core_ly) / $row_height))}]
    set nets {}
    for {set index 0} {$index < $ties} {incr index} {
      lappend nets [odb::dbNet_create $block ${spare_prefix}${number}_zero_$index]
    }
    set tied 0
    dict for {row members} $rows {
      set row_y [expr {$core_ly + ($first_row + $row) * $row_height}]
      set row_lx [expr {$x - [lindex $widths $row] / 2.0}]
      foreach member $members {
        lassign $member suffix master offset
        set inst [odb::dbInst_create $block $master ${spare_prefix}${number}_$suffix]
        set cell_x [expr {$core_lx + round(($row_lx + $offset - $core_lx) / $site_width) * $site_width}]
        $inst setOrient [dict get $row_orient [expr {round($row_y * $dbu)}]]
        $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus PLACED
        foreach term [$inst getITerms] {
          if {[string match tie_* $suffix] && [$term isOutputSignal]} {
            $term connect [lindex $nets [string range $suffix 4 end]]
          } elseif {![string match tie_* $suffix] && [$term isInputSignal]} {
            $term connect [lindex $nets [expr {$tied % $ties}]]
            incr tied
          }
        }
      }
    }
    incr number
  }

  # Supplies are connected before dont_touch, which refuses any change to a
  # cell's pins. Spare flops stay free: the tree builder stops on a dont_touch
  # flop (ODB-0370).
  global_connect
  foreach inst [spare_instances] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: $number clusters of [llength $cells] cells, $inputs inputs on $ties tie cells each"
  # A level whose floorplan is still being chosen has no count yet. The
  # spare check fails without one, so no such layout can be signed off.
  if {![info exists spare_clusters]} {
    puts "spares: $number clusters placed, the level's settings give no count yet"
  } elseif {$number != $spare_clusters} {
    flow_fail "spares: $number clusters placed, the settings give $spare_clusters"
  }
}

# Spare cells keep their legal places through every later stage. The
# database names FIXED LOCKED, as the taps have it, and the DEF writes FIXED.
proc fix_spares {} {
  foreach inst [spare_instances] {
    $inst setPlacementStatus LOCKED
  }
}

# Count, area and share of the standard-cell area, and the farthest standard
# cell from a complete cluster. Any cluster lost or rewired since insertion
# ends the stage.
proc report_spares {file} {
  global spare_prefix spare_cluster spare_tie spare_reach spare_clusters
  set block [ord::get_db_block]

  # ties and open outputs
  set faults {}
  foreach inst [spare_instances] {
    regexp "^${spare_prefix}(\[0-9\]+)_" [$inst getName] -> number
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isInputSignal] && ($net eq "NULL" || ![string match "${spare_prefix}${number}_zero_*" [$net getName]])} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName] is not on a tie net of its cluster"
      } elseif {[$term isOutputSignal] && [string match "${spare_prefix}*_tie_*" [$inst getName]]} {
        if {$net eq "NULL" || [$net getName] ne "${spare_prefix}${number}_zero_[lindex [split [$inst getName] _] end]"} {
          lappend faults "[$inst getName] does not drive its tie net"
        }
      } elseif {[$term isOutputSignal] && $net ne "NULL"} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName] drives [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 20] "\n"]
    flow_fail "spares: [llength $faults] spare pins are rewired"
  }

  set dbu [$block getDbUnitsPerMicron]
  set clusters {}
  set spare_area 0.0
  set spare_count 0
  set cell_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp "^${spare_prefix}(\[0-9\]+)_(\[a-z0-9\]+)_(\[0-9\]+)\$" [$inst getName] -> number kind index]} {
      dict lappend clusters $number [list $kind [$master getName] $x $y]
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    } elseif {[is_spare $inst]} {
      flow_fail "spares: [$inst getName] does not follow the spare naming"
    } else {
      lappend cells [list [$inst getName] $x $y]
    }
  }

  # complete clusters and their centres
  set centres {}
  set incomplete {}
  dict for {number members} $clusters {
    set counts {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member kind master x y
      dict incr counts "$kind $master"
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set complete [expr {[dict exists $counts "tie $spare_tie"]}]
    foreach {kind master count} $spare_cluster {
      if {![dict exists $counts "$kind $master"] || [dict get $counts "$kind $master"] != $count} {
        set complete 0
      }
    }
    if {$complete} {
      lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    } else {
      lappend incomplete $number
    }
  }

  set farthest 0.0
  set farthest_cell ""
  foreach cell $cells {
    lassign $cell name x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $farthest} {
      set farthest $nearest
      set farthest_cell $name
    }
  }

  set lines [list \
    "spare clusters         [dict size $clusters] ([llength $centres] complete)" \
    "spare cells            $spare_count" \
    [format "spare area             %.2f um2" $spare_area] \
    [format "standard-cell area     %.2f um2, spares included" $cell_area] \
    [format "spare share            %.2f%%" [expr {100.0 * $spare_area / $cell_area}]] \
    [format "farthest cell          %s at %.1f um from a complete cluster (reach %.1f um)" $farthest_cell $farthest $spare_reach]]
  if {[llength $incomplete]} {
    lappend lines "incomplete clusters    $incomplete"
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  if {[llength $incomplete] || ([info exists spare_clusters] && [llength $centres] != $spare_clusters)} {
    flow_fail "spares: [llength $centres] complete clusters, [llength $incomplete] incomplete, the settings give [expr {[info exists spare_clusters] ? $spare_clusters : "no count"}]"
  }
}
