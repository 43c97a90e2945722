kind = "block"
kit = "asap7"
cells = 100000                       # twice the planned 50,000 at four lanes

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer = "M7"                     # M8 and M9 carry the supply mesh

[power]
macro_mw = { fakeram_256x128 = 6.38, fakeram_256x64 = 3.72 } # estimates for an active macro, 6.0 and 3.5 mW at 941 ps scaled to 885 ps

# Functional clocks: the 34 GBd grade runs the core 34/32 faster, 1.1289 GHz, signed off at 885 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.885
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.770                    # clk divided by two
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets keep each neighbour's share of the shorter period, rounded up to the next picosecond

# Sample input, west edge: 380 of 941 ps
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.358]
output_ns = [0.0, 0.358]             # ready gets the snapshot buffer's share too
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Estimate output, east edge: 470 of 941 ps
[[timing.port]]
name = "estimate_*"
modes = ["func"]
output_ns = [0.0, 0.443]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Bus, north edge, against the 1,770 ps bus clock: 850 of 1,882 ps
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Other functional ports: clock, reset, bus phase, test
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.443]
output_ns = [0.0, 0.443]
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

# Throughput: at most 12,600 cycles for one hypothesis on one block with four lanes
[[goal]]
figure = "bench_hypothesis_cycles"
max = 12600

# The bench reads the lane count from the identification register
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# A drop-in for the four-lane block: its outline, die 275.02 x 196.56 um (1.4:1) at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 54000
max = 54100
