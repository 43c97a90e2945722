source [file dirname [info script]]/config.tcl

# Four broken copies of a stage's database, for the scan_en check to refuse
set output $::env(SCAN_ENABLE_FAULTS)
read_libraries
read_db $::env(SCAN_ENABLE_DB)
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    lappend flops $inst
  }
}

# ONE SE PIN CUT OFF
set cut ""
foreach inst $flops {
  if {![$inst isDoNotTouch]} {
    set cut [$inst findITerm SE]
    break
  }
}
set cut_net [$cut getNet]
$cut disconnect
write_db $output/unreached.odb
$cut connect $cut_net

# SRAM GATE ON SCAN_EN
# One SRAM clock gate's SE pin is moved from its tie cell onto the port, so
# that shift would clock the macro.
set sram_gate ""
foreach inst $flops {
  set gate_output [$inst findITerm GCLK]
  if {$gate_output eq "NULL" || [$gate_output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$gate_output getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set sram_gate $inst
    }
  }
}
if {$sram_gate eq ""} {
  flow_fail "no SRAM clock gate"
}
set tie_net [[$sram_gate findITerm SE] getNet]
$sram_gate setDoNotTouch 0
[$sram_gate findITerm SE] disconnect
[$sram_gate findITerm SE] connect [$port getNet]
write_db $output/sram_open.odb
[$sram_gate findITerm SE] disconnect
[$sram_gate findITerm SE] connect $tie_net

# NO TREE
# Every SE pin hangs on the port buffer, as the layout would be if no repair
# had seen scan_en switch.
set port_buffer ""
foreach term [[$port getNet] getITerms] {
  if {[$term isInputSignal]} {
    set port_buffer [$term getInst]
  }
}
if {$port_buffer eq ""} {
  flow_fail "scan_en has no port buffer"
}
set root [[$port_buffer findITerm Y] getNet]
# The clock gates are kept as the tree left them, so they are freed first.
foreach inst $flops {
  $inst setDoNotTouch 0
  set term [$inst findITerm SE]
  $term disconnect
  $term connect $root
}
puts "[llength $flops] SE pins moved onto [$root getName]"
write_db $output/no_tree.odb

# NO PORT
odb::dbBTerm_destroy $port
write_db $output/no_port.odb
