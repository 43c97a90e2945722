# PORT BUFFERS
proc is_buffer_cell {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return 0
  }
  expr {[$cell is_buffer] || [$cell is_inverter]}
}

proc has_signal_inputs {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc describe_pins {terms} {
  set names [lmap term [lrange $terms 0 2] {
    format "%s/%s (%s)" [[$term getInst] getName] [[$term getMTerm] getName] [[[$term getInst] getMaster] getName]
  }]
  if {[llength $terms] > 3} {
    lappend names "and [expr {[llength $terms] - 3}] more"
  }
  join $names ", "
}

# Placement gives every switching port a buffer of its own. An input port
# then drives one pin, the input of a buffer or inverter, and an output port
# is driven by a buffer or inverter that drives nothing else. Hold buffers
# added later on the port's side keep that form. Clock ports get the tree's
# buffers instead, and an input without loads or an output on a tie cell
# never switches, so these are counted and skipped.
proc port_buffer_misses {} {
  set block [ord::get_db_block]
  # Clocks come from the constraints. A session that has not read them
  # judges the clock port as data, so that it fails instead of passing.
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set clock_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $data_inputs} {
      lappend clock_ports [get_full_name $port]
    }
  }
  set misses {}
  set counts [dict create input 0 output 0 clock 0 unloaded 0 constant 0]
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    set terms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    switch [$port getIoType] {
      INPUT {
        if {$name in $clock_ports} {
          dict incr counts clock
          continue
        }
        if {![llength $terms]} {
          dict incr counts unloaded
          continue
        }
        dict incr counts input
        if {[llength $terms] > 1} {
          lappend misses "input $name drives [llength $terms] pins: [describe_pins $terms]"
        } elseif {![is_buffer_cell [[lindex $terms 0] getInst]]} {
          lappend misses "input $name drives [describe_pins $terms], no buffer or inverter"
        }
      }
      OUTPUT {
        set drivers {}
        set loads {}
        foreach term $terms {
          if {[$term isOutputSignal]} {
            lappend drivers $term
          } else {
            lappend loads $term
          }
        }
        if {[llength $drivers] == 1 && ![has_signal_inputs [[lindex $drivers 0] getInst]]} {
          dict incr counts constant
          continue
        }
        dict incr counts output
        if {[llength $drivers] != 1} {
          lappend misses "output $name has [llength $drivers] drivers"
        } elseif {![is_buffer_cell [[lindex $drivers 0] getInst]]} {
          lappend misses "output $name is driven by [describe_pins $drivers], no buffer or inverter"
        } elseif {[llength $loads]} {
          lappend misses "output $name shares its driver [describe_pins $drivers] with [describe_pins $loads]"
        }
      }
    }
  }
  list $misses $counts
}

# An input whose buffer a repair took away gets a new one, which the stage's
# legalization then places. Repair at 885 ps took sample_valid's. Outputs and
# the finished layout are only checked.
proc restore_input_buffers {stage} {
  set block [ord::get_db_block]
  set restored {}
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $name ni $data_inputs || $net eq "NULL"} {
      continue
    }
    set terms [$net getITerms]
    if {![llength $terms] || ([llength $terms] == 1 && [is_buffer_cell [[lindex $terms 0] getInst]])} {
      continue
    }
    set base [regsub -all {[][]} $name _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name ${base}_port_buffer_again -net_name ${base}_buffered_again
    lappend restored $name
  }
  if {[llength $restored]} {
    puts "port buffers, $stage: restored the buffer of [join $restored { }]"
  }
}

# Ends the session when a repair or resize has taken a port buffer away that
# could not be restored
proc check_port_buffers {stage {restore 1}} {
  if {$restore} {
    restore_input_buffers $stage
  }
  lassign [port_buffer_misses] misses counts
  if {[llength $misses]} {
    puts [join [lrange $misses 0 19] "\n"]
    flow_fail "$stage: [llength $misses] switching ports without a buffer of their own"
  }
  puts [format "port buffers, %s: %d inputs and %d outputs each have a buffer of their own\
    (skipped %d clock, %d unloaded and %d constant ports)" $stage [dict get $counts input] \
    [dict get $counts output] [dict get $counts clock] [dict get $counts unloaded] [dict get $counts constant]]
}
