source [file dirname [info script]]/../../flow/config.tcl
set_thread_count $threads

set corner [string toupper $::env(CORNER)]
set output $::env(PORT_TIMING)

# ROUTED NETLIST AND PARASITICS
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(PORT_NETLIST)
link_design $top
report_checks -format end > /dev/null
read_spef $::env(PORT_SPEF)

# PORT CONDITIONS
# The view's own SDC without its port delays: the model is measured from the
# ideal edge at clk, with no uncertainty, and the delays below do the same.
set source [open $::env(PORT_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_(input|output)_delay|set_clock_uncertainty)\M}]
set sdc_file $::env(PORT_WORK)/port_conditions_[string tolower $corner].sdc
set copy [open $sdc_file w]
puts $copy [join $kept "\n"]
close $copy
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]

# Checks of a JSON path report, each as a dict of the capture clock, its data
# delay from the port, the capture clock's latency with its pessimism credit,
# the register's own check (the report's margin, which counts for hold with
# the opposite sign) and the endpoint, in ps. The layout tool has no JSON
# package, and the report is flat enough for patterns.
proc read_checks {text} {
  set checks {}
  foreach chunk [lrange [split [string map {"\"type\": \"check\"" \x01} $text] \x01] 1 end] {
    if {![regexp {"source_path": \[\s*\{[^\}]*"arrival": ([-0-9.e+]+)} $chunk -> launch]
        || ![regexp {"target_clock": "([^"]+)"} $chunk -> clock]
        || ![regexp {"data_arrival_time": ([-0-9.e+]+)} $chunk -> arrival]
        || ![regexp {"crpr": ([-0-9.e+]+)} $chunk -> credit]
        || ![regexp {"margin": ([-0-9.e+]+)} $chunk -> own]
        || ![regexp {"endpoint": "([^"]+)"} $chunk -> endpoint]} {
      flow_fail "a check of the report can't be read"
    }
    # The clock path is cut at the key that follows it and not at its closing
    # bracket, because names such as u_transform.g_lane_gate[1] hold brackets.
    set first [string first {"target_clock_path":} $chunk]
    set last [string first {"data_arrival_time":} $chunk]
    if {$first < 0 || $last < $first} {
      flow_fail "the capture clock path to $endpoint can't be read"
    }
    set times [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $chunk $first $last]]
    if {[llength $times] < 4} {
      flow_fail "the capture clock path to $endpoint is empty"
    }
    lappend checks [dict create clock $clock \
      data [expr {($arrival - $launch) * 1e12}] \
      latency [expr {([lindex $times end] - [lindex $times 1] + $credit) * 1e12}] \
      own [expr {$own * 1e12}] endpoint $endpoint]
  }
  return $checks
}

set file [open $output w]
puts $file [join {port arc transition clock value_ps endpoint} "\t"]
set port_clocks [dict create]

# SETUP AND HOLD AT THE INPUTS
# The model's margin is how long before the capture edge at clk the data
# must arrive (setup) or stay (hold), the most over every endpoint of each
# capturing clock. The timer keeps one path for each clock's path group.
set checked 0
foreach port [get_ports $inputs] {
  set name [get_full_name $port]
  set clocks {}
  foreach transition {rise fall} {
    foreach {arc delay} {setup max hold min} {
      with_output_to_variable text {
        report_checks -${transition}_from $port -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1 -format json
      }
      set worst [dict create]
      foreach check [read_checks $text] {
        dict with check {
          set margin [expr {$arc eq "setup" ? $data - $latency + $own : $latency - $data - $own}]
        }
        if {![dict exists $worst $clock] || $margin > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $margin $endpoint]
        }
      }
      dict for {clock found} $worst {
        lassign $found margin endpoint
        puts $file [join [list $name $arc $transition $clock [format %.3f $margin] $endpoint] "\t"]
        lappend clocks $clock
        incr checked
      }
    }
  }
  dict set port_clocks $name [list input [lsort -unique $clocks]]
}

# CLOCK TO OUTPUT
# The view has arcs from the rising edge of clk only, so a launch from a
# falling edge ends the run.
foreach port [get_ports [all_outputs]] {
  set name [get_full_name $port]
  with_output_to_variable text {report_arrival -digits 3 $port}
  set times [dict create]
  foreach line [split $text "\n"] {
    if {![string match (* $line]} {
      continue
    }
    if {![regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      flow_fail "$name: arrival line '$line' is not from a rising clock edge"
    }
    dict lappend times [list $clock rise min] $rise_early
    dict lappend times [list $clock rise max] $rise_late
    dict lappend times [list $clock fall min] $fall_early
    dict lappend times [list $clock fall max] $fall_late
  }
  set clocks [lsort -unique [lmap key [dict keys $times] {lindex $key 0}]]
  foreach clock $clocks {
    foreach transition {rise fall} {
      puts $file [join [list $name clock_to_output_max $transition $clock \
        [format %.3f [tcl::mathfunc::max {*}[dict get $times [list $clock $transition max]]]] -] "\t"]
      puts $file [join [list $name clock_to_output_min $transition $clock \
        [format %.3f [tcl::mathfunc::min {*}[dict get $times [list $clock $transition min]]]] -] "\t"]
    }
    incr checked
  }
  dict set port_clocks $name [list output $clocks]
}
close $file

# CLOCKS BY PORT
set file [open $::env(PORT_CLOCKS) w]
puts $file [join {port direction clocks} "\t"]
set both {}
dict for {name entry} $port_clocks {
  lassign $entry direction clocks
  puts $file [join [list $name $direction [expr {[llength $clocks] ? [join $clocks ,] : "-"}]] "\t"]
  if {[llength $clocks] > 1} {
    lappend both $name
  }
}
close $file
puts "port timing: $checked arcs at $corner written to $output"
puts "port timing: [dict size $port_clocks] ports, [llength $both] reached by more than one clock[expr {[llength $both] ? ": [join $both {, }]" : ""}]"
