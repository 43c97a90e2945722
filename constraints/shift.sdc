# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The tester holds test mode, which keeps every SRAM disabled during shift
set_case_analysis 1 [get_ports test_mode]
# Shift enable selects the scan inputs and opens every clock gate, the
# divider's too, so the bus registers shift on clk and no bus clock exists.
set_case_analysis 1 [get_ports scan_en]
# Reset stays released while the chains shift
set_case_analysis 1 [get_ports rst_n]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so their delays get twice the
# derate of the cells.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
