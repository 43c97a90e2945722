source [file dirname [info script]]/../../flow/config.tcl
set views $::env(PAIR_VIEWS)
set block_name $::env(PAIR_TOP)

# The block's abstract over the kit's technology, and the cells' LEF for the
# site of the rows
read_lef $tech_lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/$block_name.lef

# The timing part is the same as in the timing tool, and links the wrapper.
source [file dirname [info script]]/pair_timing.tcl

# FLOORPLAN
# Both blocks stand in one row, the second mirrored so that their sample
# ports face each other.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  pair_fail "the LEF gives no block $block_name"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
set margin 20.0
set gap 40.0
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {2 * $width + $gap + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 5 5 [expr {2 * $width + $gap + 2 * $margin - 5}] [expr {$height + 2 * $margin - 5}]]
make_tracks
set places [dict create \
  u_line0 [list $margin $margin R0] \
  u_line1 [list [expr {$margin + $width + $gap}] $margin MY]]
dict for {name place} $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# PIN EDGES
# The clock enters at the south edge, at the west end upright and at the east
# end mirrored; the sample port lies on the west and the east edge.
set expected [dict create \
  u_line0 {clk south west sample_valid west {}} \
  u_line1 {clk south east sample_valid east {}}]
dict for {name rules} $expected {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    pair_fail "$name is not placed"
  }
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach {pin edge half} $rules {
    set shape [[$inst findITerm $pin] getBBox]
    set found {}
    if {[$shape yMin] == [$box yMin]} { lappend found south }
    if {[$shape yMax] == [$box yMax]} { lappend found north }
    if {[$shape xMin] == [$box xMin]} { lappend found west }
    if {[$shape xMax] == [$box xMax]} { lappend found east }
    if {$found ne $edge} {
      pair_fail "$name/$pin lies on the [join $found { and }] edge, not $edge"
    }
    if {$half ne "" && ([$shape xMin] < $middle_x ? "west" : "east") ne $half} {
      pair_fail "$name/$pin is not at the $half end"
    }
  }
}
set first [[$block findInst u_line0] getBBox]
set second [[$block findInst u_line1] getBBox]
if {[$first xMax] > [$second xMin]} {
  pair_fail "the two blocks overlap"
}
puts "pair: u_line0 R0 and u_line1 MY placed, [llength [$master getMTerms]] pins in the abstract"

# SUPPLY
# A grid of the DSP's own, with M9 straps off the blocks' pitch and Pad straps
# across, must land vias on every supply pin of both blocks and keep its M9
# off them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins Pad
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 7.0
add_pdn_stripe -grid top -layer Pad -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid top -layers {M9 Pad}
define_pdn_grid -name blocks -macro -instances {u_line0 u_line1} -voltage_domains CORE
add_pdn_connect -grid blocks -layers {M9 Pad}
pdngen

foreach net {VDD VSS} {
  tee -variable grid_log -quiet [list check_power_grid -net $net]
  if {[regexp -nocase {warning|error|unconnected|not connected} $grid_log]} {
    puts $grid_log
    pair_fail "$net: the DSP's grid leaves shapes or pins unconnected"
  }
}
set landed 0
foreach name {u_line0 u_line1} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] >= [$box xMax] || [$shape xMax] <= [$box xMin]
            || [$shape yMin] >= [$box yMax] || [$shape yMax] <= [$box yMin]} {
          continue
        }
        if {[$shape isVia]} {
          lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } elseif {[[$shape getTechLayer] getName] eq "M9"} {
          pair_fail "the DSP's M9 strap of $net crosses $name"
        }
      }
    }
    foreach geometry [[$inst findITerm $net] getGeometries] {
      lassign $geometry layer strap
      set hits 0
      foreach via $vias {
        lassign $via lx ly ux uy
        if {$lx < [$strap xMax] && $ux > [$strap xMin] && $ly < [$strap yMax] && $uy > [$strap yMin]} {
          incr hits
        }
      }
      if {!$hits} {
        pair_fail "$name/$net: no via of the DSP's grid on the strap at x [expr {[$strap xMin] / $dbu}] um"
      }
      incr landed
    }
  }
}
puts "pair: the DSP's grid lands on all $landed M9 supply straps of both blocks from Pad"
