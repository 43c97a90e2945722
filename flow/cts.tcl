source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/../tools/layout_hooks.tcl
set_thread_count $threads

read_corner_libraries {ss SS ff FF}
read_db $results/4_place.odb

set ::clock_tree_built 0
read_constraints
free_test_inputs
set_parasitics
set_dont_use $dont_use
file mkdir $results/reports

# Clock wires go on M5 and M6, far below the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_mid [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set row_height 0.27
set spine_y [expr {$core_mid - 2 * $row_height}]

# SRAM CLOCK GATES
# Each SRAM's clock pin hangs behind a gate of its own. The gates are taken
# off the clock before the tree is built and hung on the register tree after
# it, because the builder gives macros a tree of their own.
set clock_root [[$block findBTerm clk] getNet]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach term [[[$inst findITerm clk] getNet] getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $clock_root} {
    flow_fail "[$inst getName]: clock pin not behind a gate on clk"
  }
  [$gate findITerm CLK] disconnect
  lappend sram_gates [list $gate [$inst findITerm clk]]
}
puts "clock: [llength $sram_gates] SRAM clock gates taken off clk"

# TRUNK
# From the port north in the capture channel to the midline, then east
# along it on M6, with its buffers in the channels between macro columns.
set trunk_cell BUFx16f_ASAP7_75t_SL
set channels [macro_channels 4.0]
set trunk_x [expr {[lindex $channels 0 1] - 2.0}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [microns [$port_box yMax]]
set north_points [list \
  [list $trunk_x [expr {$port_y + 4 * $row_height}]] \
  [list $trunk_x $spine_y]]

create_ndr -name clock_trunk -width *2 -spacing *2
set input $clock_root
set trunk_nets {}
set trunk_buffers {}
proc trunk_buffer {x y} {
  global trunk_cell trunk_nets trunk_buffers input
  set index [llength $trunk_nets]
  set output [clock_net clock_trunk_$index]
  lappend trunk_buffers [clock_buffer clock_trunk_buf_$index $trunk_cell $x $y $input $output]
  lappend trunk_nets $output
  set input $output
}
foreach point $north_points {
  trunk_buffer {*}$point
}

# A spine buffer stands in a channel only where the last one is at least
# spine_step away; other channels tap the spine net that passes them.
set spine_step 40.0
set taps [list [list $trunk_x $input]]
set last_x $trunk_x
foreach channel [lrange $channels 1 end] {
  set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  if {$x - $last_x >= $spine_step} {
    trunk_buffer $x $spine_y
    set last_x $x
  }
  lappend taps [list $x $input]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
route_net_layers M5-M6 [lmap net $trunk_nets {$net getName}]

proc nearest_tap {x} {
  global taps
  set best ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $tap
    }
  }
  return $found
}

# BRANCHES
# Each tap drives one branch for its free registers and one for each clock
# gate near it, so that branches can be evened out at their roots.
set branch_cell BUFx8_ASAP7_75t_SL
# Large clock gates are copied next to their registers, so that gated
# registers hang at the same depth as free ones.
set gate_copy_above 120
# A copy serves the registers of one square of this side, unless the level
# sets a smaller one.
if {![info exists gate_cell_size]} {
  set gate_cell_size 24.0
}
set gate_copy_cell ICGx4_ASAP7_75t_SL
set branches {}
set build_nets {}
foreach term [$clock_root getITerms] {
  set inst [$term getInst]
  if {[lsearch -exact $trunk_buffers $inst] >= 0} {
    continue
  }
  lassign [inst_xy $inst] x y
  lassign [nearest_tap $x] tap_x tap_net
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set key gate_[llength $branches]
    set branch_net [clock_net clock_branch_$key]
    set root [clock_buffer clock_branch_buf_$key $branch_cell $tap_x [expr {$spine_y + $row_height}] $tap_net $branch_net]
    $term disconnect
    $term connect $branch_net
    set copies [list $inst]
    if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $gate_copy_above} {
      set copies [clone_clock_gate $inst $gate_cell_size 8 $gate_copy_cell]
      lappend build_nets [$branch_net getName]
    }
    # The copies of an idle-stop gate take their clock from the tap nearest
    # each of them, as the free registers that they now gate did. From one
    # tap, the copies of a unit spread over several channels came late.
    set groups [dict create $tap_x [list $root $copies]]
    if {[string match *u_idle_gate* [$inst getName]] && [llength $copies] > 1} {
      set groups [dict create $tap_x [list $root {}]]
      foreach copy $copies {
        lassign [nearest_tap [lindex [inst_xy $copy] 0]] copy_tap_x copy_tap_net
        if {![dict exists $groups $copy_tap_x]} {
          set group_key gate_[llength $branches]_tap[lsearch -exact $taps [list $copy_tap_x $copy_tap_net]]
          set group_net [clock_net clock_branch_$group_key]
          set group_root [clock_buffer clock_branch_buf_$group_key $branch_cell $copy_tap_x \
            [expr {$spine_y + $row_height}] $copy_tap_net $group_net]
          lappend build_nets [$group_net getName]
          dict set groups $copy_tap_x [list $group_root {}]
        }
        lassign [dict get $groups $copy_tap_x] group_root members
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect [[$group_root findITerm Y] getNet]
        dict set groups $copy_tap_x [list $group_root [concat $members [list $copy]]]
      }
    }
    foreach copy $copies {
      lappend build_nets [[[$copy findITerm GCLK] getNet] getName]
    }
    dict for {group_x group} $groups {
      lassign $group group_root members
      if {![llength $members]} {
        set empty_net [[$group_root findITerm Y] getNet]
        set build_nets [lsearch -all -inline -not -exact $build_nets [$empty_net getName]]
        odb::dbInst_destroy $group_root
        odb::dbNet_destroy $empty_net
        continue
      }
      set group_key [string range [$group_root getName] [string length clock_branch_buf_] end]
      dict set branches $group_key [list root $group_root kind gate name "[$inst getName] ([llength $members])"]
    }
  } else {
    set key tap_[lsearch -exact $taps [list $tap_x $tap_net]]
    if {![dict exists $branches $key]} {
      set branch_net [clock_net clock_branch_$key]
      set root [clock_buffer clock_branch_buf_$key $branch_cell $tap_x [expr {$spine_y - $row_height}] $tap_net $branch_net]
      lappend build_nets [$branch_net getName]
      dict set branches $key [list root $root kind registers name $key]
    }
    set root [dict get $branches $key root]
    $term disconnect
    $term connect [[$root findITerm Y] getNet]
  }
}
puts "clock: [llength $taps] taps, [dict size $branches] branches"

# TREES BELOW THE BRANCHES
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $build_nets -buf_list $clock_cells -root_buf BUFx12f_ASAP7_75t_SL \
  -max_slew 50 -no_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# SRAM CLOCK GATES ON THE REGISTER TREE
# Each gate stands 3 um from its SRAM's clock pin and is fed from the
# nearest tap, in the place of the buffer that each SRAM had before, so the
# pin stays one cell below its tap. Its pads then sit clear of the mouth of
# the channel between WS2 and WS3, whose first global route overflowed with
# the gate at 1 um.
set sram_gate_cell ICGx4_ASAP7_75t_SL
foreach pair $sram_gates {
  lassign $pair gate term
  lassign [term_xy $term] x y
  lassign [nearest_tap $x] tap_x tap_net
  set side [expr {$x < $tap_x ? 1.0 : -1.0}]
  set key sram_[lindex [split [[$term getInst] getName] .] 0]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  $gate setLocation [dbu [expr {$x + 3 * $side}]] [dbu $y]
  $gate setPlacementStatus PLACED
  # A level may give each gate a buffer of its own at the tap, so that the
  # wire up to the SRAM loads that buffer rather than the spine.
  if {[info exists sram_gate_root]} {
    set feed [clock_net clock_sram_feed_$key]
    clock_buffer clock_sram_root_$key $sram_gate_root $tap_x [expr {$spine_y + 2 * $row_height}] $tap_net $feed
    set tap_net $feed
  }
  [$gate findITerm CLK] connect $tap_net
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  # The tie cell of the gate's test input was placed beside the gate's old
  # place and follows it, or its wire crosses a macro column.
  foreach other [[[$gate findITerm SE] getNet] getITerms] {
    set tie [$other getInst]
    if {$tie ne $gate && [string match TIE* [[$tie getMaster] getName]]} {
      $tie setLocation [dbu [expr {$x + 5 * $side}]] [dbu $y]
      $tie setPlacementStatus PLACED
    }
  }
  dict set branches $key [list root $gate kind sram name [[$term getInst] getName]]
}
estimate_parasitics -placement

# BALANCE
# Early branches are padded at their roots until every branch's middle
# meets the latest. SRAMs lead their registers, so that hold at their inputs
# starts with slack.
set pad_cell BUFx2_ASAP7_75t_L
# A level may set a shorter lead, where the SRAM branches' coarse pads leave
# the earliest SRAM far enough ahead to break the skew limit.
if {![info exists sram_lead]} {
  set sram_lead 40.0
}
# A level may balance each copy of a large clock gate on its own, where the
# copies of one gate spread too far for one pad count at their common root.
if {[info exists balance_gate_copies] && $balance_gate_copies} {
  if {![info exists copy_aim_below]} {
    set copy_aim_below 0.0
  }
  set branches [balance_copies $branches ss $pad_cell 20.0 $sram_lead 3 $copy_aim_below]
} else {
  balance_branches $branches ss $pad_cell 20.0 $sram_lead 3
}
report_branches $branches ss

# The tree is kept as built by the repairs below
set clock_cells_used [clock_network $clock_root]
foreach inst $clock_cells_used {
  set_dont_touch [$inst getName]
}
puts "clock: [llength $clock_cells_used] cells in the clock network"
detailed_placement

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that it stands.
set ::clock_tree_built 1
read_constraints
free_test_inputs
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
# Setup is repaired in functional mode, with scan_en and test_mode at 0 as
# func.sdc holds them, then freed again for hold. Left free, they put the
# scan-enable tree and the SRAM enables on the core period, which no mode
# times, and the repair buys that with SLVT. Their trees stay as built.
hold_test_inputs
repair_timing -setup -skip_pin_swap
release_test_inputs
check_port_buffers "repair after the tree"

# LEGALIZATION
detailed_placement
tee -variable legal_log -quiet {check_placement -verbose}
puts $legal_log
if {[regexp -nocase {violation|error|overlap} $legal_log]} {
  flow_fail "check_placement finds illegal cells"
}

# REPORTS
estimate_parasitics -placement
check_constrained
set timing_report $results/reports/5_cts_timing.rpt
close [open $timing_report w]
# Setup is reported in functional mode, hold with the test inputs free.
foreach corner {ss ff} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup_slack [corner_slack $corner max]
  tee -file $timing_report -append "report_checks -path_delay max -scene $corner -group_path_count 3 -digits 1"
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts [format "clock: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    $setup_slack [corner_slack $corner min]]
  tee -file $timing_report -append "report_checks -path_delay min -scene $corner -group_path_count 3 -digits 1"
}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_stage 5_1_tree
