kind = "block"
kit = "asap7"
cells = 54000                        # twice the 27,000 estimated at two lanes: two lanes of about 4,550 cells fewer, and a cost accumulator of half the width

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer = "M7"                     # M8 and M9 carry the supply mesh

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 3.5 }   # estimates for an active macro

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941                    # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882                    # clk divided by two
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Sample input, west edge
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]             # ready gets the snapshot buffer's share too
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Estimate output, east edge
[[timing.port]]
name = "estimate_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Bus, north edge, against the 1,882 ps bus clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Other functional ports: clock, reset, bus phase, test
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: at most 12,600 cycles for one hypothesis on one block with four lanes, inversely
# with the lane count, so 25,200 with two
[[goal]]
figure = "bench_hypothesis_cycles"
max = 25200

# The bench reads the lane count from the identification register
[[goal]]
figure = "bench_lanes"
min = 2
max = 2

# Outline fixed by the floorplan study: die 258.12 x 184.41 um (1.4:1), core 253.80 x 180.09 um at 52% starting utilization of cells after scan and macros
[[goal]]
figure = "die_area_um2"
min = 47550
max = 47650
