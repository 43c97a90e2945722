# LEVEL
# The clocks' periods and the port budgets are the level's.
source constraints/level.tcl

# CORE CLOCK
create_clock -name clk -period $level_row(clk_ps) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# BUS CLOCK
# The divider's ICG passes every other clk pulse, so the bus clock is clk
# divided by two. It is defined on the gate's output, not on the phase flop,
# so that the tree builder sees a gated branch and not a divider register.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# MODE
# Functional mode keeps the SRAM enables free of the test gate
set_case_analysis 0 [get_ports test_mode]
# Functional mode keeps the scan muxes and the clock gates' test enables off
set_case_analysis 0 [get_ports scan_en]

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
set bus [at_mean_arrival axi_clk]

# Sample port, west edge
set sample_inputs [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$core -max $level_row(sample_ps) $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max $level_row(sample_ps) [get_ports sample_ready]
set_output_delay {*}$core -min 0 [get_ports sample_ready]

# Estimate, east edge
set estimate_outputs [get_ports {estimate_data[*] estimate_valid estimate_irq}]
set_output_delay {*}$core -max $level_row(output_ps) $estimate_outputs
set_output_delay {*}$core -min 0 $estimate_outputs

# Bus, north edge
set bus_inputs [get_ports s_axi_* -filter "direction == input"]
set bus_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$bus -max $level_row(bus_ps) $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max $level_row(bus_ps) $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Reset, bus phase and test
set other_inputs [get_ports {rst_n axi_phase test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $level_row(output_ps) $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max $level_row(output_ps) [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
