source [file dirname [info script]]/config.tcl
set_thread_count $threads

read_libraries
read_db $::env(CONSTRAINED_INPUT)

# UNCLOCKED COPY
# With CONSTRAINED_OUTPUT set, the first functional flop has its clock pin
# moved to a tie cell of its own, and the copy is written unchecked.
if {[info exists ::env(CONSTRAINED_OUTPUT)]} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![is_spare $inst]
        && ![string match ICG* [[$inst getMaster] getName]]} {
      set flop $inst
      break
    }
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] unclocked_tie]
  set net [odb::dbNet_create $block unclocked_zero]
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect $net
  puts "constrained: [$flop getName]/CLK tied low"
  write_db $::env(CONSTRAINED_OUTPUT)
  exit
}

read_constraints
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
set spare_pins [regexp -all -line "^\\s*${spare_prefix}\\S+\\s*\$" $setup_log]
puts "constrained: $spare_pins pins of spare cells listed by check_setup"
check_constrained
puts "constrained: $::env(CONSTRAINED_INPUT) passes"
