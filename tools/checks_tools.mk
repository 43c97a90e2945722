# SIMULATION FOR THE PROJECT'S CHECKS
# The checks fill in {files} (a list of sources), {top}, {defines} (the
# bench's defines, each as CHECK_SIM_DEFINE spells it) and {plusargs}. The
# RTL runs with the benches' probes of internal state, and the main bench
# also without them, as sign-off builds it. Netlists run from X with the
# kit's cell models, their timing blocks off.
CHECK_THREADS ?= 2
CHECK_SIMULATOR ?= poppy
CHECK_SIM_OPTIONS = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1
CHECK_SIM_RTL = $(CHECK_SIMULATOR) sim $(CHECK_SIM_OPTIONS) -DRESET_PROBES {defines} -f {files} --top {top} {plusargs}
CHECK_SIM_BENCH = $(CHECK_SIMULATOR) sim $(CHECK_SIM_OPTIONS) {defines} -f {files} --top {top} {plusargs}
CHECK_SIM_NETLIST = $(CHECK_SIMULATOR) sim $(CHECK_SIM_OPTIONS) {defines} -nospecify -f {files} --top {top} {plusargs}
# $(1) one define, NAME=VALUE
CHECK_SIM_DEFINE = -D$(1)
