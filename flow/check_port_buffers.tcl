source [file dirname [info script]]/config.tcl
set_thread_count $threads

read_libraries
read_db $::env(PORT_BUFFERS_INPUT)

# COPY WITHOUT A PORT BUFFER
# With PORT_BUFFERS_OUTPUT set, the buffer of the port PORT_BUFFERS_REMOVE is
# deleted, the port is joined to the net on the buffer's far side, and the
# copy is written unchecked.
if {[info exists ::env(PORT_BUFFERS_OUTPUT)]} {
  set block [ord::get_db_block]
  set name $::env(PORT_BUFFERS_REMOVE)
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    flow_fail "no port $name"
  }
  set port_net [$port getNet]
  set terms [$port_net getITerms]
  if {[llength $terms] != 1 || ![is_buffer_cell [[lindex $terms 0] getInst]]} {
    flow_fail "$name has no buffer of its own to remove"
  }
  set buffer [[lindex $terms 0] getInst]
  set far_side [expr {[$port getIoType] eq "INPUT" ? "isOutputSignal" : "isInputSignal"}]
  foreach term [$buffer getITerms] {
    if {[$term $far_side]} {
      set far_net [$term getNet]
    }
  }
  set buffer_name [$buffer getName]
  odb::dbInst_destroy $buffer
  foreach term [$far_net getITerms] {
    $term disconnect
    $term connect $port_net
  }
  odb::dbNet_destroy $far_net
  puts "port buffers: removed $buffer_name of $name"
  write_db $::env(PORT_BUFFERS_OUTPUT)
  exit
}

# Only the clocks' sources matter to the check, so ideal clocks serve at
# every stage.
set ::clock_tree_built 0
read_constraints
check_port_buffers $::env(PORT_BUFFERS_INPUT) 0
