# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set results [expr {[info exists ::env(LAYOUT_RESULTS)] ? $::env(LAYOUT_RESULTS) : "build/flow"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "$results/1_synth.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "$results/1_synth.sdc"}]
# The level's row of the table of levels, selected by LEVEL
source constraints/level.tcl
set top [expr {[info exists ::env(LAYOUT_TOP)] ? $::env(LAYOUT_TOP) : $level_row(top)}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
set vt_flavors {L R SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx*DC*}

# FLOORPLAN
# Each level's outline, macro columns and spare grid are in its own file
# under levels/, sourced below. Utilization and aspect are checked, not used
# to size the die.
set core_margin 2.16
set utilization 0.52
set aspect 1.4
set site asap7sc7p5t
set macro_halo 1.0
set macro_pair_gap 1.08
set channel_width 8.0
set pin_edge_room 3.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30

# PINS
set pin_hor_layer M4
set pin_ver_layer M5

# ROUTING
# Signal wires start on M2, as in the platform's own flow. Router jogs on M1
# over a cell's pin widened the M1 around its V0 and broke V0.M1.AUX.3 in the
# kit's deck.
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 16
set scan_balance 0.10


# SPARE CELLS
set spare_prefix spare_
set spare_cluster {
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  and2  AND2x2_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_R   1
  oa21  OA21x2_ASAP7_75t_R   1
  xor2  XOR2x2_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_reach 40.0
set spare_rows 3
# space kept from blockages, keep-outs and the core's edge
set spare_clearance 1.0

# LEVEL
source $level_row(settings)
# the channel between the two columns of a working store
if {![info exists store_channel_width]} {
  set store_channel_width $channel_width
}
# reach at placement that a cell or pin is given, short of spare_reach for the
# cells that repair and hold fixing add later, unless the level sets another
if {![info exists spare_fill_reach]} {
  set spare_fill_reach 33.0
}
# Setup slack in ps at each corner below which hold repair adds no cell. A
# path that meets setup at FF or TT by less is one of those that set the
# period at SS. These are the 941 ps levels' guards; a level with another
# period sets its own.
if {![info exists hold_setup_guard]} {
  set hold_setup_guard {ff 320 tt 260 ss 0}
}
# Global placement's target density, unless the level sets its own
if {![info exists place_density]} {
  set place_density 0.62
}

# HELPERS
proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc read_libraries {} {
  global platform vt_flavors tech_lef macro_masters
  read_lef $tech_lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# An SDC line that matches nothing is only a warning in the timer, so the
# output is captured and any warning ends the run.
proc read_constraints {} {
  global sdc_file
  tee -variable sdc_log -quiet [list read_sdc $sdc_file]
  puts $sdc_log
  if {[regexp -nocase {warning|error} $sdc_log]} {
    flow_fail "$sdc_file: a constraint matches nothing or does not run"
  }
}

proc is_spare {inst} {
  global spare_prefix
  string match "${spare_prefix}*" [$inst getName]
}

proc spare_instances {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    set inst
  }
}

proc set_parasitics {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Unstitched SI pins count as unconstrained until the chains exist, so a
# stage may name pins that it allows. A spare flop has its clock and data
# tied low, so it is an unclocked register with an unconstrained D pin, and
# pins that name the spare prefix are allowed at every stage. The counts
# above each list are skipped and the listed pins judged.
proc check_constrained {{allowed {}}} {
  global spare_prefix
  lappend allowed "${spare_prefix}*"
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set misses {}
  foreach line [split $setup_log "\n"] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There (are|is) [0-9]+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $item]} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $item]} {
        set known 1
      }
    }
    if {!$known} {
      lappend misses $item
    }
  }
  if {[llength $misses]} {
    puts [join [lrange $misses 0 40] "\n"]
    flow_fail "check_setup: [llength $misses] unconstrained endpoints, unclocked registers or loops"
  }
}

# Columns of the capture store and both working stores keep their widths, and
# the three free channels share what is left of the core in the nominal ratio.
proc compute_regions {core_lx core_ux} {
  global region region_nominal channel_width store_channel_width macro_masters sram_width
  set master [[ord::get_db] findMaster [lindex $macro_masters 0]]
  set sram_width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set column [expr {$sram_width + $channel_width}]
  set fixed [expr {3 * $column + 2 * (2 * $sram_width + $store_channel_width)}]
  set nominal [expr {[dict get $region_nominal capture] + [dict get $region_nominal lane] + [dict get $region_nominal east]}]
  set scale [expr {($core_ux - $core_lx - $fixed) / double($nominal)}]
  set region(capture_width) [expr {[dict get $region_nominal capture] * $scale}]
  set region(lane_width) [expr {[dict get $region_nominal lane] * $scale}]
  set region(capture_x) [expr {$core_lx + $region(capture_width)}]
  set region(store_x) [expr {$region(capture_x) + 3 * $column}]
  set region(lane_x) [expr {$region(store_x) + 2 * $sram_width + $store_channel_width}]
  set region(store_y_x) [expr {$region(lane_x) + $region(lane_width)}]
  set region(east_x) [expr {$region(store_y_x) + 2 * $sram_width + $store_channel_width}]
  set region(bus_lx) [expr {$region(capture_x) + 2 * $column - $channel_width}]
  set region(bus_ux) [expr {$region(store_x) + $channel_width}]
}

# Bands across the core that macros leave free for routing, as a flat list
# of lower and upper edges in microns: a corridor at each end for centred
# pairs, the channel between the macros of a split column for split ones.
proc corridor_bands {} {
  global macro_stack south_corridor
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_uy [expr {[$core yMax] / double($dbu)}]
  if {$macro_stack ne "split"} {
    return [list $core_ly [expr {$core_ly + $south_corridor}] [expr {$core_uy - $south_corridor}] $core_uy]
  }
  set core_mid [expr {($core_ly + $core_uy) / 2.0}]
  set low $core_ly
  set high $core_uy
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^WS[0-9]+\.} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set box_ly [expr {[$box yMin] / double($dbu)}]
    set box_uy [expr {[$box yMax] / double($dbu)}]
    if {$box_uy <= $core_mid} {
      set low [expr {max($low, $box_uy)}]
    } elseif {$box_ly >= $core_mid} {
      set high [expr {min($high, $box_ly)}]
    }
  }
  return [list $low $high]
}

# With a flat 0.2 the south corridor under WS2 and the gcells along its pin
# edge overflow on the horizontal layers, so M4 and M6 take the detours.
proc global_route_adjustments {} {
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.00
  set_global_routing_layer_adjustment M7 0.20
}

# Decaps up to x10 keep the count of fill instances about ten times below that
# of plain fillers. The filler takes the threshold flavour of its neighbours,
# so all three are offered.
proc fill_masters {} {
  global vt_flavors
  set masters {}
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $vt_flavors {
      lappend masters ${kind}_ASAP7_75t_$vt
    }
  }
  return $masters
}

proc write_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

source [file join [file dirname [info script]] port_buffers.tcl]
