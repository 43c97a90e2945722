# POWER CHECKS
# The SRAM clock edges of the workload and the idle power, each on a finished
# layout, and the split of sign-off's workload power. The inputs come from the
# level's own build folder unless POWER_BUILD names another one, such as that
# of a released run, whose files are read in place.
POWER_BUILD ?= $(BUILD)
POWER_FLOW ?= $(POWER_BUILD)/flow
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/$(TOP)
POWER_NETLIST ?= $(POWER_FLOW)/6_final.v
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_WORK ?= $(CHECKS_BUILD)/power
POWER_FAILS := $(POWER_WORK)/fails
POWER_CASES := $(POWER_FAILS)/cases
WRITE_POWER_CASES = python3 tests/cases/power/write_cases.py $(POWER_CASES)
CLOCK_PS := $(call LEVEL_FIELD,clk_ps)
CLOCK_NS := $(shell awk 'BEGIN {printf "%.3f", $(CLOCK_PS) / 1000}')
POWER_STA ?= sta -no_splash -no_init -threads 1 -exit

# SRAM CLOCK EDGES
# The released layouts clock their SRAMs on every edge, so their baseline is
# taken with SRAM_EDGES_OPTIONS=--report-only, which still names the miss.
SRAM_EDGES_OPTIONS ?=
SRAM_EDGES = python3 checks/sram_edges.py --srams $(SRAM_COUNT) \
  --sources $(CHECK_CELL_MODELS) $(CHECK_MEMORY_MODELS) --bench $(CHECK_BENCH_FILES) --bench-top $(CHECK_BENCH_TOP) \
  --plusargs '+test=workload +period_ns=$(CLOCK_NS)' --simulator '$(call sim_command,$(CHECK_SIM_NETLIST))'

.PHONY: sram-edges sram-edges-fails
sram-edges: check-models
	$(SRAM_EDGES) --netlist $(POWER_NETLIST) --work $(POWER_WORK)/sram_edges $(SRAM_EDGES_OPTIONS)

# a missing netlist, a netlist that the simulator refuses, a run cut short
# by the time limit, and logs without the workload's end, with a garbled
# monitor line and with an SRAM left out
sram-edges-fails: check-models
	$(WRITE_POWER_CASES)
	$(call expect_failure,$(SRAM_EDGES) --netlist $(POWER_FAILS)/absent.v --work $(POWER_FAILS)/edges_absent,cannot read,$(POWER_FAILS)/edges_absent.txt)
	$(call expect_failure,$(SRAM_EDGES) --netlist $(POWER_CASES)/broken.v --srams 1 --work $(POWER_FAILS)/edges_crash,the simulator ended with exit code,$(POWER_FAILS)/edges_crash.txt)
	$(call expect_failure,$(SRAM_EDGES) --netlist $(POWER_NETLIST) --timeout 5 --work $(POWER_FAILS)/edges_timeout,ran over 5 s,$(POWER_FAILS)/edges_timeout.txt)
	$(call expect_failure,$(SRAM_EDGES) --netlist $(POWER_CASES)/srams.v --srams 17 --log $(POWER_CASES)/edges_no_end.log --work $(POWER_FAILS)/edges_no_end,no end of the workload run,$(POWER_FAILS)/edges_no_end.txt)
	$(call expect_failure,$(SRAM_EDGES) --netlist $(POWER_CASES)/srams.v --srams 17 --log $(POWER_CASES)/edges_garbled.log --work $(POWER_FAILS)/edges_garbled,cannot parse the monitor line,$(POWER_FAILS)/edges_garbled.txt)
	$(call expect_failure,$(SRAM_EDGES) --netlist $(POWER_CASES)/srams.v --srams 17 --log $(POWER_CASES)/edges_missing.log --work $(POWER_FAILS)/edges_missing,missing from the monitor's output: WS3.u_ram,$(POWER_FAILS)/edges_missing.txt)

# IDLE POWER
# The idle bench on the finished netlist, then the timer at TT with the
# layout's parasitics. The failure cases after the VCD and the log reuse
# those of the level's own run.
IDLE_WORK := $(POWER_WORK)/idle
IDLE_POWER = python3 checks/idle_power.py --level $(LEVEL) --period-ps $(CLOCK_PS) \
  --sources $(CHECK_CELL_MODELS) $(CHECK_MEMORY_MODELS) --simulator '$(call sim_command,$(CHECK_SIM_NETLIST))' \
  --timer '$(POWER_STA)'
IDLE_RUN = --vcd $(IDLE_WORK)/idle.vcd --sim-log $(IDLE_WORK)/simulation.log

.PHONY: idle-power idle-power-fails
idle-power: check-models
	@mkdir -p $(IDLE_WORK)
	$(IDLE_POWER) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --work $(IDLE_WORK) | tee $(POWER_WORK)/idle_power.txt

# SEARCH POWER
# The same bench and timer over 10,000 core cycles of the search alone, from
# 500 after the capture's last beat, for the current step when a search
# starts. The failure case asks for a window longer than the search.
SEARCH_WORK := $(POWER_WORK)/search
.PHONY: search-power search-power-fails
search-power: check-models
	@mkdir -p $(SEARCH_WORK)
	$(IDLE_POWER) --search-window 500 --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --work $(SEARCH_WORK) \
	  | tee $(POWER_WORK)/search_power.txt

search-power-fails: check-models
	@mkdir -p $(POWER_FAILS)/search_long
	! $(IDLE_POWER) --search-window 500 --window 30000 --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
	  --work $(POWER_FAILS)/search_long > $(POWER_FAILS)/search_long.log 2>&1
	grep -H 'the estimate came before the search window ended' $(POWER_FAILS)/search_long.log

# missing parasitics, a netlist whose estimate_valid port is left undriven,
# a VCD of four core cycles, parasitics that the timer refuses, a timer cut
# short by the time limit, and a table of power with a garbled row
idle-power-fails: check-models
	@test -s $(IDLE_WORK)/idle.vcd || $(MAKE) --no-print-directory idle-power
	$(WRITE_POWER_CASES)
	$(call expect_failure,$(IDLE_POWER) --netlist $(POWER_NETLIST) --spef $(POWER_FAILS)/absent.spef --work $(POWER_FAILS)/idle_absent,cannot read the parasitics,$(POWER_FAILS)/idle_absent.txt)
	sed 's/\.Y(estimate_valid)/.Y(estimate_valid_cut)/' $(POWER_NETLIST) > $(POWER_FAILS)/no_valid.v
	! cmp -s $(POWER_NETLIST) $(POWER_FAILS)/no_valid.v
	$(call expect_failure,$(IDLE_POWER) --netlist $(POWER_FAILS)/no_valid.v --spef $(POWER_SPEF) --work $(POWER_FAILS)/idle_no_valid,estimate_valid never fell,$(POWER_FAILS)/idle_no_valid.txt)
	$(call expect_failure,$(IDLE_POWER) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --vcd $(POWER_CASES)/idle_short.vcd --sim-log $(IDLE_WORK)/simulation.log --work $(POWER_FAILS)/idle_short,fewer than the window's 10000,$(POWER_FAILS)/idle_short.txt)
	$(call expect_failure,$(IDLE_POWER) --netlist $(POWER_NETLIST) --spef $(POWER_CASES)/broken.spef $(IDLE_RUN) --work $(POWER_FAILS)/idle_crash,the timer failed,$(POWER_FAILS)/idle_crash.txt)
	$(call expect_failure,$(IDLE_POWER) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) $(IDLE_RUN) --timeout 10 --work $(POWER_FAILS)/idle_timeout,the timer ran over 10 s,$(POWER_FAILS)/idle_timeout.txt)
	$(call expect_failure,$(IDLE_POWER) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --table $(POWER_CASES)/idle_garbled.tsv --work $(POWER_FAILS)/idle_garbled,cannot parse,$(POWER_FAILS)/idle_garbled.txt)

# WORKLOAD POWER SPLIT
# Sign-off's power of the workload by group, from its own files
POWER_SPLIT = python3 checks/power_split.py --limits signoff/$(LEVEL).limits.toml
SPLIT_BAD := $(POWER_FAILS)/split

.PHONY: power-split power-split-fails
power-split:
	@mkdir -p $(POWER_WORK)
	$(POWER_SPLIT) --signoff $(POWER_SIGNOFF) | tee $(POWER_WORK)/power_split.txt

# a folder without sign-off's files, and a copy of them with one row of the
# power table garbled
power-split-fails:
	rm -rf $(SPLIT_BAD)
	mkdir -p $(SPLIT_BAD)/power $(SPLIT_BAD)/activity
	cp $(POWER_SIGNOFF)/report.json $(SPLIT_BAD)
	cp $(POWER_SIGNOFF)/power/clocks.log $(POWER_SIGNOFF)/power/macro*.lib $(SPLIT_BAD)/power
	cp $(POWER_SIGNOFF)/activity/activity.tcl $(SPLIT_BAD)/activity
	awk -F'\t' -v OFS='\t' 'NR == 100 {$$4 = "fast"} {print}' $(POWER_SIGNOFF)/power/instances.tsv > $(SPLIT_BAD)/power/instances.tsv
	$(call expect_failure,$(POWER_SPLIT) --signoff $(POWER_FAILS)/absent,cannot read,$(POWER_FAILS)/split_absent.txt)
	$(call expect_failure,$(POWER_SPLIT) --signoff $(SPLIT_BAD),instances.tsv:100: cannot parse,$(POWER_FAILS)/split_garbled.txt)
