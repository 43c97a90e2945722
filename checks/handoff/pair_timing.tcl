set views $::env(PAIR_VIEWS)
set block_name $::env(PAIR_TOP)
set wrapper $::env(PAIR_WRAPPER)
set corners {ss tt ff}

proc pair_fail {message} {
  puts "PAIR-FAIL: $message"
  exit 1
}

# VIEWS AND WRAPPER
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${block_name}_$corner.lib
}
read_verilog $wrapper
link_design [file rootname [file tail $wrapper]]
set instances [get_cells *]
if {[llength $instances] != 2} {
  pair_fail "[llength $instances] instances linked, not two"
}
foreach inst $instances {
  if {[get_property $inst ref_name] ne $block_name} {
    pair_fail "[get_full_name $inst] is linked to [get_property $inst ref_name]"
  }
}

# An SDC line that matches nothing is only a warning, so any warning fails.
# The timing tool runs a captured body in a scope of its own and drops its
# errors, so each body is a ready list and the result is checked as well.
with_output_to_variable sdc_log [list read_sdc $::env(PAIR_SDC)]
if {[string trim $sdc_log] ne "" || [llength [all_clocks]] != 2} {
  puts $sdc_log
  pair_fail "the wrapper's SDC does not read cleanly"
}

# CONSTRAINED ENDPOINTS
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  pair_fail "unconstrained endpoints, unclocked pins or loops"
}

# ANNOTATED PINS
# Every pin of each block needs an arc of the view to or from its clk pin.
# test_mode and scan_en are held at 0 while the views are written, and the
# two byte-address bits of each address are not read.
set without_arcs {test_mode scan_en s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]}
set annotated 0
set bare {}
foreach inst $instances {
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/clk]
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {[llength [get_timing_edges -from $clock_pin -to $pin]]} {
      incr annotated
    } elseif {$port ni $without_arcs} {
      lappend bare [get_full_name $pin]
    }
  }
}
if {[llength $bare]} {
  pair_fail "[llength $bare] block pins have no arc in the view: [lrange $bare 0 9]"
}

# PATHS BY CORNER
# Each corner must time both clocks' paths. The slack is not judged, because
# the wrapper has no tree of the DSP's.
foreach corner $corners {
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format slack_only]
    foreach clock {clk bus_clk} {
      if {![regexp -line "^$clock\\s+-?\[0-9.\]+\\s*\$" $text]} {
        puts $text
        pair_fail "no $delay path of $clock at $corner"
      }
    }
  }
}
puts "pair: 2 instances linked, [llength [get_pins -hierarchical *]] pins, $annotated with arcs, every endpoint constrained"
