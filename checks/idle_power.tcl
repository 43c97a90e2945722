source [file dirname [info script]]/../flow/config.tcl
sta::suppress_msg 1212

proc idle_fail {message} {
  puts "IDLE-FAIL: $message"
  exit 1
}

foreach name {IDLE_NETLIST IDLE_SPEF IDLE_VCD IDLE_SCOPE IDLE_TABLE} {
  if {![info exists ::env($name)]} {
    idle_fail "$name is not set"
  }
}

# LIBRARIES
# Typical corner, all three flavors, and the SRAMs' own views
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]]
    if {![llength $files]} {
      idle_fail "no $group ${vt}VT library at TT in $platform/lib/NLDM"
    }
    read_liberty [lindex $files 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
read_verilog $::env(IDLE_NETLIST)
link_design $top
read_spef $::env(IDLE_SPEF)
read_sdc constraints/func.sdc
# The bus clock's period is known only once the clocks are propagated, and
# the VCD reader compares it with the simulated one.
report_clock_properties
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
report_activity_annotation

# BUS DOMAIN
# The bus registers and the logic cells that feed only them or the bus
# outputs. A cell that also feeds a core register, an SRAM or a core output
# is left with the rest. The clock cells behind the divider's gate are the
# bus clock's branch.
set bus_registers [all_registers -clock axi_clk -cells]
if {![llength $bus_registers]} {
  idle_fail "no register is clocked by axi_clk"
}
set bus_outputs [get_ports s_axi_* -filter "direction == output"]
set bus_cone [get_fanin -flat -only_cells -to [concat [all_registers -clock axi_clk -data_pins] $bus_outputs]]
set core_ends [concat [all_registers -clock clk -data_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "direction == input"] \
  [get_ports * -filter "direction == output && name !~ s_axi_*"]]
set core_cone [get_fanin -flat -only_cells -to $core_ends]
set in_bus [dict create]
foreach inst $bus_cone {
  dict set in_bus [get_full_name $inst] 1
}
foreach inst $core_cone {
  dict unset in_bus [get_full_name $inst]
}
foreach inst $bus_registers {
  dict set in_bus [get_full_name $inst] 1
}
set bus_branch [dict create]
foreach inst [get_fanout -flat -only_cells -from [get_property [get_clocks axi_clk] sources]] {
  dict set bus_branch [get_full_name $inst] 1
}

# POWER BY INSTANCE
# A cell that drives a clock network is a clock cell (buffers, inverters and
# gates of the tree), as in the timer's own clock group.
set table [open $::env(IDLE_TABLE) w]
puts $table "instance\tcell\tclass\tbus\tinternal_w\tswitching_w\tleakage_w"
set scene [sta::cmd_scene]
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set counted 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set liberty [$inst liberty_cell]
  if {$liberty eq "NULL"} {
    idle_fail "[get_full_name $inst] is a $cell, which no library describes"
  }
  set name [get_full_name $inst]
  if {[string match fakeram_* $cell]} {
    set class sram
  } else {
    set class [expr {[dict exists $registers $name] ? "register" : "logic"}]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set class clock
      }
    }
  }
  set bus [dict exists [expr {$class eq "clock" ? $bus_branch : $in_bus}] $name]
  puts $table [join [list [string map {\\ {}} $name] $cell $class $bus {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
  incr counted
}
close $table
report_power
puts "IDLE-INSTANCES $counted"
puts "IDLE-DONE"
