source [file dirname [info script]]/config.tcl

# Three broken copies of a stage's database, for the scan_en check to refuse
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
