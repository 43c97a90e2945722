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

# Checks of a JSON path report, each as a dict of its data delay from the
# port, the capture clock's latency with its pessimism credit, the register's
# own check (the report's margin, which counts for hold with the opposite
# sign) and the endpoint, in ps. The layout tool has no JSON package, and the
# report is flat enough for patterns.
proc read_checks {text} {
  set checks {}
  foreach chunk [lrange [split [string map {"\"type\": \"check\"" \x01} $text] \x01] 1 end] {
    if {![regexp {"source_path": \[\s*\{[^\}]*"arrival": ([-0-9.e+]+)} $chunk -> launch]
        || ![regexp {"target_clock_path": \[([^\]]*)\]} $chunk -> clock_path]
        || ![regexp {"data_arrival_time": ([-0-9.e+]+)} $chunk -> arrival]
        || ![regexp {"crpr": ([-0-9.e+]+)} $chunk -> credit]
        || ![regexp {"margin": ([-0-9.e+]+)} $chunk -> own]
        || ![regexp {"endpoint": "([^"]+)"} $chunk -> endpoint]} {
      flow_fail "a check of the report can't be read"
    }
    set times [regexp -all -inline {"arrival": ([-0-9.e+]+)} $clock_path]
    if {[llength $times] < 4} {
      flow_fail "the capture clock path to $endpoint is empty"
    }
    lappend checks [dict create \
      data [expr {($arrival - $launch) * 1e12}] \
      latency [expr {([lindex $times end] - [lindex $times 1] + $credit) * 1e12}] \
      own [expr {$own * 1e12}] endpoint $endpoint]
  }
  return $checks
}

set file [open $output w]
puts $file [join {port arc transition value_ps endpoint} "\t"]

# SETUP AND HOLD AT THE INPUTS
# The model's margin is how long before the capture edge at clk the data
# must arrive (setup) or stay (hold), the most over every endpoint.
set checked 0
foreach port [get_ports $inputs] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach {arc delay} {setup max hold min} {
      with_output_to_variable text {
        report_checks -${transition}_from $port -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1 -format json
      }
      set worst ""
      foreach check [read_checks $text] {
        dict with check {
          set margin [expr {$arc eq "setup" ? $data - $latency + $own : $latency - $data - $own}]
        }
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
          set endpoint [dict get $check endpoint]
        }
      }
      if {$worst eq ""} {
        continue
      }
      puts $file [join [list $name $arc $transition [format %.3f $worst] $endpoint] "\t"]
      incr checked
    }
  }
}

# CLOCK TO OUTPUT
foreach port [get_ports [all_outputs]] {
  set name [get_full_name $port]
  with_output_to_variable text {report_arrival -digits 3 $port}
  set times {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      dict lappend times rise_min $rise_early
      dict lappend times rise_max $rise_late
      dict lappend times fall_min $fall_early
      dict lappend times fall_max $fall_late
    }
  }
  if {![dict size $times]} {
    continue
  }
  foreach transition {rise fall} {
    puts $file [join [list $name clock_to_output_max $transition \
      [format %.3f [tcl::mathfunc::max {*}[dict get $times ${transition}_max]]] -] "\t"]
    puts $file [join [list $name clock_to_output_min $transition \
      [format %.3f [tcl::mathfunc::min {*}[dict get $times ${transition}_min]]] -] "\t"]
  }
  incr checked
}
close $file
puts "port timing: $checked arcs at $corner written to $output"
