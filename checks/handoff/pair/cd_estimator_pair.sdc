# LEVEL
# The clocks' periods and the port budgets are the level's.
source constraints/level.tcl

# CORE CLOCK
# The views' arcs hold each block's own tree, which the timer takes out again
# under an ideal clock, so the clock is timed as propagated.
create_clock -name clk -period $level_row(clk_ps) [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# BUS CLOCK
# The DSP's bus clock rises on every other clk edge, the ones that axi_phase
# marks, and never enters the blocks.
create_clock -name bus_clk -period $level_row(axi_ps)
set_clock_uncertainty -setup 30 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# The views time the bus pins against clk, so a bus path to or from the
# blocks would get one core cycle. It has a whole bus cycle, since the blocks
# sample and launch their bus pins on bus edges alone, and hold stays on the
# bus edge that launches it. Only the paths through the blocks' bus pins take
# it: a path of the DSP's own between its two clocks keeps one core cycle.
set bus_pins [get_pins {u_line0/s_axi_* u_line1/s_axi_*}]
set_multicycle_path -setup 2 -end -from [get_clocks bus_clk] -through $bus_pins -to [get_clocks clk]
set_multicycle_path -hold 1 -end -from [get_clocks bus_clk] -through $bus_pins -to [get_clocks clk]
set_multicycle_path -setup 2 -start -from [get_clocks clk] -through $bus_pins -to [get_clocks bus_clk]
set_multicycle_path -hold 1 -start -from [get_clocks clk] -through $bus_pins -to [get_clocks bus_clk]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS
set_load 10 [all_outputs]

# PORT BUDGETS
# The blocks' own budgets stand for the DSP's side, from ideal clocks: the
# DSP's tree is not modelled here, so the slack is not the DSP's.
set sample_inputs [get_ports {sample_valid[*] sample_data[*]}]
set_input_delay -clock clk -max $level_row(sample_ps) $sample_inputs
set_input_delay -clock clk -min 0 $sample_inputs
set_output_delay -clock clk -max $level_row(sample_ps) [get_ports {sample_ready[*]}]
set_output_delay -clock clk -min 0 [get_ports {sample_ready[*]}]

set estimate_outputs [get_ports {estimate_data[*] estimate_valid[*] estimate_irq[*]}]
set_output_delay -clock clk -max $level_row(output_ps) $estimate_outputs
set_output_delay -clock clk -min 0 $estimate_outputs

set bus_inputs [get_ports s_axi_* -filter "direction == input"]
set bus_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay -clock bus_clk -max $level_row(bus_ps) $bus_inputs
set_input_delay -clock bus_clk -min 0 $bus_inputs
set_output_delay -clock bus_clk -max $level_row(bus_ps) $bus_outputs
set_output_delay -clock bus_clk -min 0 $bus_outputs

set other_inputs [get_ports {rst_n axi_phase test_mode scan_en scan_in[*]}]
set_input_delay -clock clk -max $level_row(output_ps) $other_inputs
set_input_delay -clock clk -min 0 $other_inputs
set_output_delay -clock clk -max $level_row(output_ps) [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0 [get_ports {scan_out[*]}]
