source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/scan.tcl
set_thread_count $threads

read_libraries
read_verilog $netlist
link_design $top
read_constraints
set_dont_use $dont_use

# AREA AFTER SCAN
# Flops are counted at the size of their scan twins, which replace them below.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFH${drive}_$flavor]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
foreach lib [$db getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    flow_fail "core size $size um is not a whole number of $step um steps"
  }
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: cells %.1f um2 after scan, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set core_mid [expr {($core_ly + $core_uy) / 2.0}]
compute_regions $core_lx $core_ux
set column [expr {$sram_width + $channel_width}]
set island [expr {$region(lane_x) + $region(lane_width) / 2.0}]

set columns {}
foreach {x_expression facing lower upper} $macro_columns {
  lappend columns [list [expr $x_expression] $facing $lower $upper]
}

proc snap {value origin step mode} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$mode eq "floor" ? floor($steps + 1e-6) : $mode eq "ceil" ? ceil($steps - 1e-6) : round($steps)}]
  format %.3f [expr {$origin + $steps * $step}]
}

# Macro pins on M4 must sit on its 48 nm tracks as well as the rows: upright
# macros go on an 8-row step (2.16 um) and mirrored ones 4 rows off it.
set macro_y_step [expr {8 * $row_height}]

# A centred pair stands on the midline with a corridor at each end. A split
# pair stands on the core's edges, which leaves a channel at the midline. A
# single macro named in centred_macros stands on the midline by itself.
if {![info exists centred_macros]} {
  set centred_macros {}
  set island_side midline
}
if {![info exists island_lift]} {
  set island_lift 0.0
}
foreach entry $columns {
  lassign $entry x facing lower upper
  set x [snap $x $core_lx $site_width round]
  foreach wrapper [list $lower $upper] position {lower upper} {
    if {$wrapper eq ""} {
      continue
    }
    set found [get_cells -hierarchical *${wrapper}*u_ram*]
    if {[llength $found] != 1} {
      flow_fail "$wrapper: [llength $found] macros match *${wrapper}*u_ram*"
    }
    set name [get_full_name $found]
    set master [[$block findInst $name] getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$wrapper in $centred_macros} {
      if {$island_side eq "south"} {
        set y [snap [expr {$core_ly + $south_corridor + $island_lift}] $core_ly $macro_y_step ceil]
      } else {
        set y [snap [expr {$core_mid - $height / 2}] $core_ly $macro_y_step round]
      }
      set orient [expr {$facing eq "west" ? "R0" : "MY"}]
    } elseif {$macro_stack eq "split"} {
      if {$position eq "lower"} {
        set y [snap [expr {$core_ly + $south_corridor}] $core_ly $macro_y_step ceil]
        set orient [expr {$facing eq "west" ? "R0" : "MY"}]
      } else {
        set y [snap [expr {$core_uy - $north_corridor - $height}] [expr {$core_ly + $macro_y_step / 2}] $macro_y_step floor]
        set orient [expr {$facing eq "west" ? "MX" : "R180"}]
      }
      # Read data toward the midline channel turns each macro over, which
      # puts its clock pin at the core's edge.
      if {$sram_data_side eq "midline"} {
        set orient [dict get {R0 MX MY R180 MX R0 R180 MY} $orient]
        if {$position eq "lower"} {
          set y [snap [expr {$core_ly + $south_corridor}] [expr {$core_ly + $macro_y_step / 2}] $macro_y_step ceil]
        } else {
          set y [snap [expr {$core_uy - $north_corridor - $height}] $core_ly $macro_y_step floor]
        }
      }
    } elseif {$position eq "lower"} {
      set y [snap [expr {$core_mid - $macro_pair_gap / 2 - $height}] $core_ly $macro_y_step floor]
      set orient [expr {$facing eq "west" ? "R0" : "MY"}]
      set pair_top [expr {$y + $height}]
      if {$y < $core_ly + $south_corridor} {
        flow_fail "$wrapper at y $y leaves less than the south corridor"
      }
    } else {
      set y [snap [expr {$pair_top + $macro_pair_gap}] [expr {$core_ly + $macro_y_step / 2}] $macro_y_step ceil]
      set orient [expr {$facing eq "west" ? "MX" : "R180"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    lappend macros $name
  }
}

# MACRO LEGALITY
set boxes {}
foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  if {$lx < round($core_lx * $dbu) || $ly < round($core_ly * $dbu) || $ux > round($core_ux * $dbu) || $uy > round($core_uy * $dbu)} {
    flow_fail "$name lies outside the core"
  }
  if {($lx - round($core_lx * $dbu)) % round($site_width * $dbu) || ($ly - round($core_ly * $dbu)) % round($row_height * $dbu)} {
    flow_fail "$name is off the placement grid"
  }
  foreach other $boxes {
    lassign $other other_name olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
      flow_fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $lx $ly $ux $uy]
  puts [format "macro %-12s %-5s %8.3f %8.3f" $name [$inst getOrient] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
}

# KEEP-OUTS
foreach entry $boxes {
  lassign $entry name lx ly ux uy
  create_blockage -region [list [expr {$lx / double($dbu) - $macro_halo}] [expr {$ly / double($dbu) - $macro_halo}] \
    [expr {$ux / double($dbu) + $macro_halo}] [expr {$uy / double($dbu) + $macro_halo}]]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows in narrow channels beside macros get no taps from tapcell, so each
# such row gets one at its start.
set tap [$db findMaster $tap_master]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centers {}
  foreach center [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}] {
    if {$center > [$box xMin] && $center < [$box xMax]} {
      lappend centers $center
    }
  }
  if {[llength $centers] == 0} {
    set inst [odb::dbInst_create $block $tap "TAP_channel_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIXED
    lappend centers [expr {[$box xMin] + [$tap getWidth] / 2}]
    incr added
  }
  set centers [lsort -integer $centers]
  set reach [expr {max([lindex $centers 0] - [$box xMin], [$box xMax] - [lindex $centers end])}]
  foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  if {$reach > ($tap_reach - 1.0) * $dbu} {
    flow_fail "row [$row getName] has a cell [expr {$reach / double($dbu)}] um from its nearest tap"
  }
}
puts "taps: $added added in short rows"

# ROUTING ROOM
# The working stores' read data leaves the half of their pin edges next to
# the corridors and crosses the corridor and the next store to reach the
# lanes, and over a macro only M6 runs across. Soft blockages keep cells off
# the stores' pin edges and out of both corridors from the capture column to
# the lanes, so that pin access and the wires past them find tracks. They are
# made after the taps, since row cutting would take them as keep-outs, and
# are soft, since the legality check refuses cells under a partial blockage.
foreach entry $boxes {
  lassign $entry name lx ly ux uy
  if {![regexp {^WS[0-3]\.} $name]} {
    continue
  }
  set edge_x [expr {$ux / double($dbu) + $macro_halo}]
  create_blockage -region [list $edge_x [expr {$ly / double($dbu)}] \
    [expr {$edge_x + $pin_edge_room}] [expr {$uy / double($dbu)}]] -soft
}
foreach {low high} [corridor_bands] {
  create_blockage -region [list [expr {$region(store_x) - $channel_width}] $low \
    [expr {$region(lane_x) + $pin_edge_room + $macro_halo}] $high] -soft
}

# SCAN FLOPS
scan_swap

# PINS
source [file dirname [info script]]/pins.tcl

check_constrained {*/SI}
write_stage 2_floorplan
