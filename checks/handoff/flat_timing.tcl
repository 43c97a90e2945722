source [file dirname [info script]]/../../flow/config.tcl
sta::set_thread_count $threads
# The cell libraries' "timing group from output port" warnings are the
# kit's own, and would drown the SDC's.
sta::suppress_msg 1212

proc flat_fail {message} {
  puts "FLAT-FAIL: $message"
  exit 1
}

set corner [string toupper $::env(FLAT_CORNER)]
# Functional mode has a bus clock for each block, shift mode clk alone.
set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} {
  flat_fail "FLAT_MODE is $mode, neither func nor shift"
}
set wrapper $::env(FLAT_WRAPPER)
set work $::env(FLAT_WORK)
set hold_floor $::env(FLAT_HOLD_FLOOR)
set started [clock milliseconds]
file mkdir $work

# LIBRARIES
# One corner a session, because a divided clock's latency mixes corners
# when several are loaded. The sequential group is the run-time copy whose
# clock gates' output arcs have no condition (gate_conditions.py): with the
# kit's own, shift mode, which holds SE at 1, leaves every register behind a
# gate unclocked.
set gate_libraries $::env(FLAT_GATE_LIBS)
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set folder [expr {$group eq "SEQ" ? $gate_libraries : "$platform/lib/NLDM"}]
    set files [lsort [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      flat_fail "no $group ${vt}VT library at $corner in $folder"
    }
    read_liberty [lindex $files 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# NETLISTS
read_verilog $::env(FLAT_NETLIST)
if {$wrapper eq ""} {
  link_design $top
  set design $top
  set lines [dict create block ""]
} else {
  read_verilog $wrapper
  set design [file rootname [file tail $wrapper]]
  link_design $design
  set lines {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ne $top} {
      flat_fail "[get_full_name $inst] is a [get_property $inst ref_name], not a $top"
    }
    dict set lines [get_full_name $inst] [get_full_name $inst]/
  }
  if {[dict size $lines] != 2} {
    flat_fail "[dict size $lines] instances in the wrapper, not two"
  }
}

# PARASITICS
# The wrapper's own nets have no layout. Each gets a wire of no capacitance
# from its port to the block pins, without which the timer can't stitch a
# port to the parasitics inside a block and leaves those pins unannotated.
# It must be read before the blocks' SPEFs: read after them, it stitches
# nothing.
if {$wrapper ne ""} {
  set stitch $work/wrapper_wires.spef
  set file [open $stitch w]
  puts $file "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $file "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $file "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
    set pins [lsearch -all -inline -glob [lmap pin [get_pins -of_objects [get_nets $name]] {get_full_name $pin}] */*]
    puts $file "*D_NET $name 0\n*CONN\n*P $name $direction"
    foreach pin $pins {
      puts $file "*I [string map {/ :} $pin] $direction"
    }
    puts $file "*RES"
    set index 0
    foreach pin $pins {
      puts $file "[incr index] $name [string map {/ :} $pin] 0.001"
    }
    puts $file "*END\n"
  }
  close $file
  with_output_to_variable spef_log [list read_spef $stitch]
  if {[string trim $spef_log] ne ""} {
    puts $spef_log
    flat_fail "the wrapper's wires don't read cleanly"
  }
}

foreach item $::env(FLAT_SPEFS) {
  lassign [split $item =] inst spef
  set command [expr {$inst eq "" ? [list read_spef $spef] : [list read_spef -path $inst $spef]}]
  with_output_to_variable spef_log $command
  if {[string trim $spef_log] ne ""} {
    puts $spef_log
    flat_fail "$spef does not read cleanly into [expr {$inst eq "" ? $design : $inst}]"
  }
}

# Every driver with loads must carry parasitics. Spare outputs, which drive
# no pin, are listed as unannotated too, and are let through.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set bare {}
set spare 0
foreach text [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $text -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $text -> driver]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $driver]]
  set loads {}
  if {$net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {$section eq "unannotated" && ![llength $loads]} {
    incr spare
  } else {
    lappend bare "$driver ($section)"
  }
}
if {$section eq ""} {
  puts $annotation
  flat_fail "the parasitic annotation report can't be read"
}
if {[llength $bare]} {
  flat_fail "[llength $bare] drivers without parasitics, such as [lrange $bare 0 4]"
}
set driven [llength [get_nets -hierarchical *]]

# CONSTRAINTS
# The timer drops errors inside a captured body, so each body is a ready
# list, and the clocks are counted as well.
set ::clock_tree_built 1
with_output_to_variable sdc_log [list read_sdc $::env(FLAT_SDC)]
if {[regexp -nocase {warning|error} $sdc_log]} {
  puts $sdc_log
  flat_fail "$::env(FLAT_SDC): a constraint matches nothing or does not run"
}
set clocks [expr {$mode eq "func" ? [dict size $lines] + 1 : 1}]
if {[llength [all_clocks]] != $clocks} {
  flat_fail "[llength [all_clocks]] clocks after the SDC, not $clocks"
}

# A spare flop has its clock and data tied low, so its pins are listed as
# unclocked or unconstrained, and only those are allowed. The prefix is the
# layout's own setting.
set settings [open flow/config.tcl]
set found [regexp -line {^set spare_prefix (\S+)$} [read $settings] -> spare_prefix]
close $settings
if {!$found} {
  flat_fail "flow/config.tcl: no spare_prefix"
}
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
# In shift mode test_mode holds every chip enable low, so each SRAM's clock
# gate stays shut and the macro's pins are unclocked. Only SRAM pins are
# allowed so, and only in that mode.
proc sram_pin {name} {
  set cell [get_cells -quiet [join [lrange [split $name /] 0 end-1] /]]
  expr {[llength $cell] && [string match fakeram_* [get_property $cell ref_name]]}
}
set misses {}
set spare_pins 0
set sram_pins 0
foreach line [split $setup_log "\n"] {
  set item [string trim $line]
  if {$item eq "" || [regexp {^Warning: There (are|is) [0-9]+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $item]} {
    continue
  }
  if {[string match "${spare_prefix}*" [lindex [split $item /] end-1]]} {
    incr spare_pins
  } elseif {$mode eq "shift" && [sram_pin $item]} {
    incr sram_pins
  } else {
    lappend misses $item
  }
}
# check_setup names a register whose clock pin is held constant only through
# the endpoints that this leaves unconstrained, and not always by its own
# pins, so every register whose clock pin is constant, or that no clock
# reaches, is named as well.
set clocked [dict create]
foreach cell [all_registers -cells -clock [all_clocks]] {
  dict set clocked [get_full_name $cell] 1
}
set spare_registers 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set value [sta::pin_sim_logic_value $pin]
  if {[dict exists $clocked $name] && $value ni {0 1}} {
    continue
  }
  if {[string match "${spare_prefix}*" [lindex [split $name /] end]]} {
    incr spare_registers
  } elseif {$mode eq "shift" && $value eq "0" && [sram_pin [get_full_name $pin]]} {
    incr sram_pins
  } else {
    lappend misses "unclocked register [get_full_name $pin] (held at [expr {$value in {0 1} ? $value : {no clock}}])"
  }
}
if {[llength $misses]} {
  puts [join [lrange $misses 0 40] "\n"]
  if {[llength $misses] > 41} {
    puts "... and [expr {[llength $misses] - 41}] more"
  }
  flat_fail "unconstrained endpoints, unclocked registers or loops"
}
puts "flat: $spare_pins pins of spare cells listed by check_setup, $spare_registers spare registers unclocked, $sram_pins SRAM pins unclocked behind shut gates"

# SLACK BY LINE
# Paths inside a block start at its own registers and SRAMs and end inside
# it. Port paths start at a wrapper input or end at a wrapper output.
group_path -name from_ports -from [all_inputs]
group_path -name to_ports -to [all_outputs]

# Worst path of a report_checks call as {slack_ps start end}, or nothing
proc worst_path {arguments} {
  with_output_to_variable text [concat report_checks $arguments -group_path_count 1 -endpoint_path_count 1 -digits 4]
  set worst {}
  foreach chunk [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {^\s*(\S+)} $chunk -> start]
        || ![regexp {Endpoint: (\S+)} $chunk -> end]
        || ![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $chunk -> slack]} {
      flat_fail "a path of report_checks $arguments can't be read"
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  return $worst
}

set report [open $::env(FLAT_REPORT) w]
puts $report [join {corner line kind check slack_ps startpoint endpoint} "\t"]
set misses {}
dict for {line prefix} $lines {
  set starts [lsearch -all -inline -glob [lmap pin [all_registers -clock_pins] {get_full_name $pin}] $prefix*]
  set block_inputs [get_pins -quiet $prefix* -filter "direction == input"]
  foreach delay {max min} {
    set kinds [dict create \
      inside [list -from [get_pins $starts] -path_delay $delay] \
      to_ports [list -from [get_pins $starts] -to [all_outputs] -path_delay $delay]]
    if {$prefix eq ""} {
      dict set kinds from_ports [list -from [all_inputs] -path_delay $delay]
    } else {
      dict set kinds from_ports [list -from [all_inputs] -through $block_inputs -path_delay $delay]
    }
    dict for {kind arguments} $kinds {
      if {$kind eq "inside"} {
        # Every group but the two port groups
        set worst {}
        foreach group [lmap clock [all_clocks] {get_full_name $clock}] {
          set path [worst_path [concat $arguments -path_group $group]]
          if {[llength $path] && (![llength $worst] || [lindex $path 0] < [lindex $worst 0])} {
            set worst $path
          }
        }
      } else {
        set worst [worst_path $arguments]
      }
      if {![llength $worst]} {
        flat_fail "no $delay path $kind for $line"
      }
      lassign $worst slack start end
      puts $report [join [list $corner $line $kind [expr {$delay eq "max" ? "setup" : "hold"}] \
        [format %.1f $slack] $start $end] "\t"]
      puts [format "flat: %s %-8s %-10s %-5s %7.1f ps  %s to %s" $corner $line $kind \
        [expr {$delay eq "max" ? "setup" : "hold"}] $slack $start $end]
      if {$kind eq "inside" && $delay eq "max" && $slack < 0} {
        lappend misses "setup inside $line [format %.1f $slack] ps"
      }
      if {$kind eq "inside" && $delay eq "min" && $slack < $hold_floor} {
        lappend misses "hold inside $line [format %.1f $slack] ps, under $hold_floor"
      }
    }
  }
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $report "# seconds [format %.0f $seconds]"
close $report
puts [format "flat: %s %s %s, %d cells, %d nets, %d spare outputs unannotated, every endpoint constrained, %.0f s" \
  $mode $corner $design [llength [get_cells -hierarchical *]] $driven $spare $seconds]
if {[llength $misses]} {
  flat_fail [join $misses "; "]
}
