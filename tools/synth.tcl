set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views, in ns and
# pF, come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Every flop must be a DFFHQN, which the layout swaps for an SDFH scan flop.
# DFFHQx4 and the set/reset, falling-edge and latch cells have no such twin,
# and the platform bars its weakest sizes (x1p, xp) from layout.
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n s_axi_aresetn}

# Units are kept for the count by module and written flat. Small modules
# (clock gates, the divider, the reset control, SRAM wrappers) are flattened
# into their parents, so the cells that the constraints name keep their flat
# names.
set_keep_hierarchy -all -across -min_size 50

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)

# CONSTRAINTS
# The SDC reads the level's row from the table of levels, outside the folders
# that synthesis lets an SDC read by default.
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) -read_dir $::env(SYNTH_LEVEL_DIR) $::env(SYNTH_SDC)

# Clock gates that the RTL places stay, even where an enable is constant
set gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
if {![llength $gates]} {
    error "no clock gate (u_icg) found in the design"
}
set_dont_touch $gates

# SYNTHESIS
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells_by_module.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 5 > $reports/synth_checks.txt
report_estimate > $reports/synth_estimate.txt
report_self_check > $reports/synth_self_check.txt
write_register_record -flat $reports/synth_registers.tsv

write_netlist -flat $::env(SYNTH_NETLIST)
