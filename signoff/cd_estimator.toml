include = "signoff/cd_estimator.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LEVEL = "cd_estimator" }                # the row of designs/levels.tsv that the SDC reads

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Two survivors of the mutant draw that the locked bench cannot see: each adds
# SRAM reads that change no result, and the enable counts of the gating check
# must catch it on a short run of its own.
[[fault]]
name = "ws4_extra_read"
patch = "tests/cases/faults/ws4_read.patch"
command = "make gating-accesses LEVEL=cd_estimator"
says = "enable counts: WS4 chip enable high in"

[[fault]]
name = "cap4_enabled_in_search"
patch = "tests/cases/faults/cap4_search.patch"
command = "make gating-accesses LEVEL=cd_estimator"
says = "enable counts: CAP4 chip enable high in"
