include = "signoff/cd_estimator.limits.toml"
name = "cd_estimator_eco1"
design = "build/eco1/source/design.json"
patience = 3

[files]
synth = "build/eco1/synth/1_synth.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco1/source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/source/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by placement, after synthesis"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte-address bits below the 32-bit register word, which the interface ignores"

# RELEASE 1.0 KEPT
# The ECO starts from release 1.0's finished database and only reconnects the
# hold flop's clock pin, so every cell keeps its master and place, fill too.
# The flop's own clock and its place in the tree are what the ECO changes.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "logic", "clock_tree"]
except = ["u_reset_control.bus_hold*"]
reason = "the reset hold flop moves from a clk leaf net to a bus clock leaf net, which is the ECO"

# ECO TARGETS
# Set before the first run: a metal-only change, with the two clock leaf nets
# and whatever neighbours the router rips up on the way.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
