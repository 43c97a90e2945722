# ASAP7 has no scan_replace that works, and swapMaster refuses masters with
# more pins (ODB-0045), so each flop is rebuilt under its own name.
# Spare flops stay plain flops, kept out of the swap and of the chains by
# their prefix.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      continue
    }
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
      continue
    }
    set twin [$db findMaster SDFH${drive}_$flavor]
    if {$twin eq "NULL"} {
      flow_fail "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  # every remaining register must be a scan flop
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      flow_fail "register [$inst getName] ($master) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains are cut from a west-to-east order in strips of equal count. Each
# strip is walked up and down in an even number of columns, so every chain
# starts and ends near its pins on the south edge.
proc scan_stitch {chains report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set placed {}
  foreach flop [scan_flops] {
    lappend placed [list $flop {*}[inst_center $flop]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  if {$total < $chains} {
    flow_fail "scan: $total flops for $chains chains"
  }

  set file [open $report w]
  puts $file "# scan chains, written by the layout's scan script; every SDFH stage inverts"
  puts $file "# chain length first_flop last_flop"
  set start 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set strip [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length
    lappend lengths $length

    # columns of the strip
    set x_span [expr {([lindex $strip end 1] - [lindex $strip 0 1]) / double($dbu)}]
    set columns [expr {max(2, 2 * int(round($x_span / 12.0)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * $length / $columns}]
      set last [expr {($column + 1) * $length / $columns - 1}]
      set cells [lsort -integer -index 2 [lrange $strip $first $last]]
      if {$column % 2} {
        set cells [lreverse $cells]
      }
      lappend order {*}$cells
    }

    # scan_in to the first flop, QN to the next SI
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$flop getName]"]
        $output connect $net
      }
    }

    # the port's tie cell goes, and the last QN drives scan_out
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
    $port connect $net
    odb::dbNet_destroy $old
    puts $file "$chain $length [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
  }
  close $file

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan: $total flops in $chains chains of $shortest to $longest"
}
