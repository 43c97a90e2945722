# LEVEL
# The clocks' periods and the port budgets are the level's.
source constraints/level.tcl

# CORE CLOCK
# The DSP's core clock enters at the wrapper's port and reaches both blocks
# through their own trees, which the routed netlists carry.
create_clock -name clk -period $level_row(clk_ps) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# BUS CLOCKS
# Each block divides clk by two in its own divider, whose ICG passes every
# other clk pulse, so each instance gets its own axi_clk, defined on its
# gate's output as in the block's functional SDC.
foreach line {line0 line1} {
  create_generated_clock -name axi_clk_$line -source [get_ports clk] -edges {1 2 5} \
      [get_pins u_$line/u_clock_divider.u_gate.u_icg/GCLK]
  set_clock_uncertainty -setup 30 [get_clocks axi_clk_$line]
  set_clock_uncertainty -hold 8 [get_clocks axi_clk_$line]
}

set_propagated_clock [all_clocks]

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
# The wrapper's ports stand for the DSP's cells, as the block's ports do in
# its own SDC. The ports that both blocks share (clk, rst_n, axi_phase,
# s_axi_aresetn and the test pins) drive two block pins from one buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The block's own budgets, counted from the mean clock arrival at the
# registers of both blocks, which the DSP balances its tree to. Each bus
# port counts from its own block's axi_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Sample port, west edge
set sample_inputs [get_ports {sample_valid[*] sample_data[*]}]
set_input_delay {*}$core -max $level_row(sample_ps) $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max $level_row(sample_ps) [get_ports {sample_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {sample_ready[*]}]

# Estimate, east edge
set estimate_outputs [get_ports {estimate_data[*] estimate_valid[*] estimate_irq[*]}]
set_output_delay {*}$core -max $level_row(output_ps) $estimate_outputs
set_output_delay {*}$core -min 0 $estimate_outputs

# Bus, north edge
# s_axi_aresetn reaches both slaves, so it takes both bus clocks
foreach line {line0 line1} {
  set bus [at_mean_arrival axi_clk_$line]
  set bus_inputs [get_ports -of_objects [get_nets -of_objects [get_pins u_$line/s_axi_* -filter "direction == input"]]]
  set bus_outputs [get_ports -of_objects [get_nets -of_objects [get_pins u_$line/s_axi_* -filter "direction == output"]]]
  set_input_delay {*}$bus -max $level_row(bus_ps) -add_delay $bus_inputs
  set_input_delay {*}$bus -min 0 -add_delay $bus_inputs
  set_output_delay {*}$bus -max $level_row(bus_ps) $bus_outputs
  set_output_delay {*}$bus -min 0 $bus_outputs
}

# Reset, bus phase and test
set other_inputs [get_ports {rst_n axi_phase test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $level_row(output_ps) $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max $level_row(output_ps) [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
