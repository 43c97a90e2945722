source [file dirname [info script]]/config.tcl
set_thread_count $threads

read_libraries
read_db $results/2_floorplan.odb
read_constraints
set_parasitics

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps are the block's supply pins. M7 stays sparse because it carries
# signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the kit's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps cross each SRAM to join its M4 supply stripes.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
  tee -variable grid_log -quiet [list check_power_grid -net $net -error_file $results/reports/3_pdn_$net.rpt]
  puts $grid_log
  if {[regexp -nocase {warning|error|unconnected|not connected} $grid_log]} {
    flow_fail "$net: the grid leaves supply pins or shapes unconnected"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      flow_fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

check_constrained {*/SI}
write_stage 3_pdn
