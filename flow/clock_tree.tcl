# LIBRARIES BY CORNER
# The SRAMs have a typical view only, which serves every corner.
proc read_corner_libraries {corners} {
  global platform vt_flavors tech_lef macro_masters
  define_corners {*}[dict keys $corners]
  read_lef $tech_lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  dict for {corner process} $corners {
    foreach vt $vt_flavors {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}

# PLACES AND NETS
proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc clock_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSigType CLOCK
  return $net
}

# A buffer of the tree at {x y} in microns, from net input to net output
proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    return [inst_xy [$term getInst]]
  }
  list [microns $x] [microns $y]
}

# Free x ranges across the macro columns, west to east, in microns
proc macro_channels {least_width} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]]
    }
  }
  set channels {}
  set free [microns [$core xMin]]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span lx ux
    if {$lx - $free >= $least_width} {
      lappend channels [list $free $lx]
    }
    set free [expr {max($free, $ux)}]
  }
  if {[microns [$core xMax]] - $free >= $least_width} {
    lappend channels [list $free [microns [$core xMax]]]
  }
  return $channels
}

# ARRIVALS
# Clock arrival at a pin in one corner, midway between early and late, or
# an empty string where the clock does not reach it.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc clock_slew {pin corner} {
  with_output_to_variable text {report_slews -scene $corner -digits 3 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    return ""
  }
  expr {max($rise, $fall)}
}

# Register clock pins below a net of the tree, through buffers, inverters
# and clock gates
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend found $term
          continue
        }
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend outputs [$other getNet]
          }
        }
        if {[string match ICG* [$master getName]] && [$term getMTerm] ne [$master findMTerm CLK]} {
          continue
        }
        if {[regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
          lappend next {*}$outputs
        } elseif {[$master isSequential]} {
          lappend found $term
        }
      }
    }
    set nets $next
  }
  return $found
}

proc sta_pin {term} {
  get_pins [$term getName]
}

# {min max mean count} of the arrivals in one corner at the register clock
# pins below a net
proc arrival_spread {net corner} {
  set times {}
  foreach term [clock_sinks $net] {
    set time [clock_arrival [sta_pin $term] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

# A branch root's input and output, for a buffer or a clock gate
proc root_input {root} {
  if {[string match ICG* [[$root getMaster] getName]]} {
    return [$root findITerm CLK]
  }
  $root findITerm A
}

proc root_output {root} {
  if {[string match ICG* [[$root getMaster] getName]]} {
    return [$root findITerm GCLK]
  }
  $root findITerm Y
}

# Puts count buffers between a branch root and the tap that drives it
proc pad_branch {key root count cell} {
  set term [root_input $root]
  set tap [$term getNet]
  lassign [inst_xy $root] x y
  set input $tap
  set block [ord::get_db_block]
  set first 0
  while {[$block findInst clock_pad_${key}_$first] ne "NULL"} {
    incr first
  }
  for {set index $first} {$index < $first + $count} {incr index} {
    set output [clock_net clock_pad_net_${key}_$index]
    clock_buffer clock_pad_${key}_$index $cell $x [expr {$y + 0.27 * ($index % 4 - 2)}] $input $output
    set input $output
  }
  $term disconnect
  $term connect $input
}

# {early late} arrivals at a branch's sinks in one corner
proc branch_window {branch corner} {
  set net [[root_output [dict get $branch root]] getNet]
  set times {}
  foreach term [clock_sinks $net] {
    set time [clock_arrival [sta_pin $term] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    flow_fail "clock branch [dict get $branch name] reaches no register"
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Pads every branch until the middles of their windows meet that of the
# latest, SRAMs lead ahead of it. A pad's delay is guessed first and then
# taken from what the last round's pads gave.
proc balance_branches {branches corner pad_cell unit lead rounds {target ""} {floor_registers 0}} {
  set added {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set middles {}
    dict for {key branch} $branches {
      lassign [branch_window $branch $corner] early late
      dict set middles $key [expr {($early + $late) / 2}]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values [dict filter $middles script {key value} {
        expr {[dict get $branches $key kind] ne "sram"}
      }]]]
    }
    set moved 0
    dict for {key middle} $middles {
      set branch [dict get $branches $key]
      set aim [expr {[dict get $branch kind] eq "sram" ? $target - $lead : $target}]
      set unit_here $unit
      if {[dict exists $added $key]} {
        set gained [expr {$middle - [dict get $added $key before]}]
        set unit_here [expr {max(4.0, $gained / [dict get $added $key count])}]
      }
      # Copies balanced on their own stop short of the aim rather than pass
      # it, since the SRAMs lead them anyway.
      set half [expr {$floor_registers && [dict get $branch kind] ne "sram" ? -0.3 : 0.5}]
      set count [expr {int(floor(($aim - $middle) / $unit_here + $half))}]
      if {$count > 0} {
        pad_branch $key [dict get $branch root] $count $pad_cell
        dict set added $key [list before $middle count $count]
        incr moved $count
      }
    }
    puts [format "clock: balance round %d aims at %.1f ps, %d pads" $round $target $moved]
    if {!$moved} {
      break
    }
  }
}

# The clock gates below a branch root, through buffers and inverters
proc branch_copies {branch} {
  set copies {}
  set nets [list [[root_output [dict get $branch root]] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![$term isInputSignal]} {
          continue
        }
        if {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
          lappend copies $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $copies
}

# Takes every pad of the balance out of the tree again
proc strip_pads {} {
  set block [ord::get_db_block]
  set pads [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clock_pad_*]
  foreach name $pads {
    set pad [$block findInst $name]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] ne $pad} {
        $term disconnect
        $term connect $input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  return [llength $pads]
}

# Balances each copy of a clock gate as a branch of its own. Pads go in
# twice: the first pass shows where the copies stand once their pads load
# the tree, and the second aims below the latest copy that took no pad of
# its own in the first by the given margin.
proc balance_copies {branches corner pad_cell unit lead rounds below} {
  set split [balance_copies_at $branches $corner $pad_cell $unit $lead $rounds ""]
  estimate_parasitics -placement
  set natural {}
  set block [ord::get_db_block]
  dict for {key branch} $split {
    if {[dict get $branch kind] eq "sram" || [$block findInst clock_pad_${key}_0] ne "NULL"} {
      continue
    }
    lassign [branch_window $branch $corner] early late
    lappend natural [expr {($early + $late) / 2}]
  }
  set latest [tcl::mathfunc::max {*}$natural]
  puts [format "clock: %d pads taken out, the latest copy without a pad stands at %.1f ps" [strip_pads] $latest]
  balance_copies_at $branches $corner $pad_cell $unit $lead $rounds [expr {$latest - $below}]
}

# The pads that all copies below one root need go in at that root first, as
# many as its latest copy needs to reach the aim, so that the copies share
# them, and each copy then takes the rest at its own clock pin.
proc balance_copies_at {branches corner pad_cell unit lead rounds target} {
  set split {}
  set parents {}
  dict for {key branch} $branches {
    set copies [expr {[dict get $branch kind] eq "gate" ? [branch_copies $branch] : {}}]
    if {[llength $copies] < 2} {
      dict set split $key $branch
      continue
    }
    set index 0
    foreach copy $copies {
      dict set split ${key}_copy$index [list root $copy kind gate name [$copy getName]]
      dict lappend parents $key ${key}_copy$index
      incr index
    }
  }
  estimate_parasitics -placement
  set middles {}
  dict for {key branch} $split {
    lassign [branch_window $branch $corner] early late
    dict set middles $key [expr {($early + $late) / 2}]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values [dict filter $middles script {key value} {
      expr {[dict get $split $key kind] ne "sram"}
    }]]]
  }
  set shared 0
  set parents_added {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved 0
    dict for {key members} $parents {
      set latest [tcl::mathfunc::max {*}[lmap member $members {dict get $middles $member}]]
      set unit_here $unit
      if {[dict exists $parents_added $key]} {
        lassign [dict get $parents_added $key] before count
        set unit_here [expr {max(4.0, ($latest - $before) / $count)}]
      }
      set count [expr {int(floor(($target - $latest) / $unit_here))}]
      if {$count > 0} {
        pad_branch $key [dict get $branches $key root] $count $pad_cell
        if {![dict exists $parents_added $key]} {
          dict set parents_added $key [list $latest $count]
        } else {
          lassign [dict get $parents_added $key] before total
          dict set parents_added $key [list $before [expr {$total + $count}]]
        }
        incr moved $count
      }
    }
    incr shared $moved
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
    dict for {key members} $parents {
      foreach member $members {
        lassign [branch_window [dict get $split $member] $corner] early late
        dict set middles $member [expr {($early + $late) / 2}]
      }
    }
  }
  puts [format "clock: %d pads shared at the roots of gate copies, aiming at %.1f ps" $shared $target]
  balance_branches $split $corner $pad_cell $unit $lead $rounds $target 1
  return $split
}

# Instances of the clock network below a net, clock gates included
proc clock_network {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          continue
        }
        if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend found $inst
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Worst slack of one corner over all path groups, max for setup or min for
# hold
proc corner_slack {corner delay} {
  with_output_to_variable text {report_checks -path_delay $delay -scene $corner -digits 2}
  set slacks [lmap {line slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {set slack}]
  if {![llength $slacks]} {
    flow_fail "no $delay path at corner $corner"
  }
  tcl::mathfunc::min {*}$slacks
}

# The functional constraints hold scan_en and test_mode at 0. The flow times
# them free, so that shift paths get hold repair too; sign-off holds them by
# mode.
proc free_test_inputs {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Setup repair holds the test inputs at 0, and would then strip the buffers of
# their trees as those of constant nets. The trees are kept as repair_design
# built them while the inputs are held.
proc hold_test_inputs {} {
  global held_test_buffers
  set block [ord::get_db_block]
  set held_test_buffers {}
  set nets [lmap port {scan_en test_mode} {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend next [[$inst findITerm Y] getNet]
        if {![$inst isDoNotTouch]} {
          lappend held_test_buffers [$inst getName]
        }
      }
    }
    set nets $next
  }
  foreach name $held_test_buffers {
    set_dont_touch $name
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc release_test_inputs {} {
  global held_test_buffers
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach name $held_test_buffers {
    unset_dont_touch $name
  }
  set held_test_buffers {}
}

proc report_branches {branches corner} {
  puts [format "%-12s %-44s %8s %8s %6s" branch root early late sinks]
  dict for {key branch} $branches {
    set net [[root_output [dict get $branch root]] getNet]
    lassign [branch_window $branch $corner] early late
    puts [format "%-12s %-44s %8.1f %8.1f %6d" $key [dict get $branch name] $early $late [llength [clock_sinks $net]]]
  }
}

# CLOCK GATE COPIES
# Splits the registers of a clock gate into square cells of the given size
# and gives each cell a copy of the gate at the middle of its registers; the
# gate itself serves the first. Cells of few registers join the nearest.
proc clone_clock_gate {gate cell_size least master} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set cells {}
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    lassign [inst_xy [$term getInst]] x y
    dict lappend cells "[expr {int($x / $cell_size)}],[expr {int($y / $cell_size)}]" [list $term $x $y]
  }
  set middles {}
  dict for {key members} $cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    dict set middles $key [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  foreach key [dict keys $cells] {
    set members [dict get $cells $key]
    if {[llength $members] >= $least || [dict size $cells] == 1} {
      continue
    }
    lassign [dict get $middles $key] x y
    set best ""
    dict for {other middle} $middles {
      if {$other eq $key || [llength [dict get $cells $other]] < $least} {
        continue
      }
      set distance [expr {abs([lindex $middle 0] - $x) + abs([lindex $middle 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set into $other
      }
    }
    if {$best ne ""} {
      dict lappend cells $into {*}$members
      dict unset cells $key
      dict unset middles $key
    }
  }
  set copies {}
  set index 0
  set swap_master [[ord::get_db] findMaster $master]
  $gate swapMaster $swap_master
  dict for {key members} $cells {
    lassign [dict get $middles $key] x y
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block $swap_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [clock_net "[$output getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        set term [lindex $member 0]
        $term disconnect
        $term connect $net
      }
    }
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    lappend copies $copy
    incr index
  }
  return $copies
}

# HOLD BY ENDPOINT GROUP
# Worst hold slack of SRAM inputs, lane registers, bus registers, other
# registers, scan inputs and outputs at the loaded corner, one line a group
proc hold_groups {title {file ""}} {
  global macro_masters
  set groups {sram {} lane {} bus {} register {} scan {} output {}}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] in $macro_masters} {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
          dict lappend groups sram $pin
        }
      }
    }
  }
  set bus_registers [all_registers -clock axi_clk -cells]
  set bus_names {}
  foreach cell $bus_registers {
    dict set bus_names [get_full_name $cell] 1
  }
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    set cell [join [lrange [split $name /] 0 end-1] /]
    if {$port eq "SI"} {
      dict lappend groups scan $pin
    } elseif {$port ne "D"} {
      continue
    } elseif {[dict exists $bus_names $cell]} {
      dict lappend groups bus $pin
    } elseif {[string match u_transform.g_lane* $cell]} {
      dict lappend groups lane $pin
    } else {
      dict lappend groups register $pin
    }
  }
  dict set groups output [all_outputs]
  set lines [list "== $title"]
  dict for {group pins} $groups {
    set worst ""
    set worst_pin ""
    set count 0
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || abs($slack) > 1e29} {
        continue
      }
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst eq ""} {
      flow_fail "hold group $group has no timed endpoint"
    }
    lappend lines [format "%-9s %6d endpoints  worst %7.1f ps  %s" $group $count $worst $worst_pin]
  }
  puts [join $lines "\n"]
  if {$file ne ""} {
    set handle [open $file a]
    puts $handle [join $lines "\n"]
    close $handle
  }
}
