set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_mid [expr {($core_ly + $core_uy) / 2.0}]
compute_regions $core_lx $core_ux

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    flow_fail "no port matches $patterns"
  }
  return $names
}

proc edge_range {low high} {
  format "%.3f-%.3f" $low $high
}

# PINS FROM A TABLE
# A level that must keep another layout's pins places each one where its
# table gives it, and none is placed by connectivity.
if {[info exists pin_table]} {
  set table [open $pin_table]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
      continue
    }
    lassign [split $line "\t"] name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      flow_fail "$pin_table: no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr placed
  }
  close $table
  set signal_ports [llength [ports_matching *]]
  if {$placed != $signal_ports} {
    flow_fail "$pin_table places $placed pins, the design has $signal_ports"
  }
  puts "pins: $placed placed from $pin_table"
  return
}

# CLOCK AND RESET, SOUTH EDGE AT THE WEST END
set clock_end [expr {$core_lx + $region(capture_width)}]
set_io_pin_constraint -pin_names [ports_matching {clk rst_n}] \
  -region bottom:[edge_range $core_lx $clock_end]

# SAMPLE PORT, WEST EDGE
set_io_pin_constraint -pin_names [ports_matching {sample_*}] -region left:*

# ESTIMATE, EAST EDGE NEAR THE MIDLINE
set_io_pin_constraint -pin_names [ports_matching {estimate_*}] \
  -region right:[edge_range [expr {$core_mid - 20}] [expr {$core_mid + 20}]]

# BUS, NORTH EDGE ABOVE THE BUS LOGIC
set_io_pin_constraint -pin_names [ports_matching {s_axi_* axi_phase}] \
  -region top:[edge_range $region(bus_lx) $region(bus_ux)]

# TEST, SOUTH EDGE
set_io_pin_constraint -pin_names [ports_matching {test_mode scan_en scan_in* scan_out*}] \
  -region bottom:[edge_range [expr {$clock_end + 2}] [expr {$core_ux - 2}]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

