# PROJECT CHECKS
# Scan shift, four-state reset, hold-buffer area and SLVT share, each on the
# latest stage of the layout unless its input is given on the command line,
# and the bench's runs on the RTL with its probe of the bus hold flop.
include tools/checks_tools.mk

CHECKS_FLOW ?= $(or $(FLOW_DIR),build/flow)
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_CASES := tests/cases/checks
checks_latest = $(lastword $(wildcard $(addprefix $(CHECKS_FLOW)/,$(1))))

# INPUTS
CHECK_NETLIST ?= $(call checks_latest,4_place.v 5_cts.v 6_final.v)
CHECK_DEF ?= $(call checks_latest,4_place.def 5_cts.def 6_final.def)
CHECK_TREE_DEF ?= $(call checks_latest,5_cts.def 6_final.def)
CHECK_PLACED ?= $(CHECKS_FLOW)/4_place.def
CHECK_CHAINS ?= $(CHECKS_FLOW)/scan_chains.txt
CHECK_RTL ?= $(RTL_FILES)
CHECK_CELL_MODELS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_MEMORY_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
CHECK_RTL_MODELS := tb/models/ICGx2_ASAP7_75t_R.v tb/models/TIEHIx1_ASAP7_75t_R.v tb/models/TIELOx1_ASAP7_75t_R.v $(CHECK_MEMORY_MODELS)
CHECK_LEFS ?= $(LAYOUT_LEFS)
CHECK_HOLD_MAX_PCT ?= 10
CHECK_SLVT_MAX_PCT ?= $(or $(SLVT_MAX_PCT),35)
BENCH_FIELD = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[2]))["bench"][sys.argv[1]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(DESIGN_JSON) 2>/dev/null)
CHECK_BENCH_TOP ?= $(call BENCH_FIELD,top)
CHECK_BENCH_FILES ?= $(call BENCH_FIELD,files)
# The bench's defines as NAME=VALUE words (DUT_TOP for the derivative). A
# design file that cannot be read stops make here, so that the bench is never
# built without them.
BENCH_DEFINES := $(shell python3 -c 'import json, sys; defines = json.load(open(sys.argv[1]))["bench"].get("defines", {}); \
  print(" ".join(f"{name}={value}" for name, value in defines.items()))' $(DESIGN_JSON) || echo BENCH_DEFINES_UNREADABLE)
ifneq ($(filter BENCH_DEFINES_UNREADABLE,$(BENCH_DEFINES)),)
$(error $(DESIGN_JSON): the bench's defines cannot be read)
endif
# The lane count is the level's, for the checks' own benches, which expect the
# ID register to report it.
CHECK_DEFINES ?= $(foreach define,$(BENCH_DEFINES) DUT_LANES=$(LANE_COUNT),$(call CHECK_SIM_DEFINE,$(define)))

# COMMANDS
SCAN_SHIFT = python3 checks/scan_shift.py --chains $(CHECK_CHAINS) --settings $(LEVEL_SETTINGS) --models $(CHECK_CELL_MODELS) \
  --memories $(CHECK_MEMORY_MODELS) --simulator '$(call sim_command,$(CHECK_SIM_NETLIST))'
RESET_RTL = python3 checks/reset_check.py --simulator '$(call sim_command,$(CHECK_SIM_RTL))'
RESET_NETLIST = python3 checks/reset_check.py --simulator '$(call sim_command,$(CHECK_SIM_NETLIST))' \
  --sources $(CHECK_CELL_MODELS) $(CHECK_MEMORY_MODELS)
HOLD_AREA = python3 checks/hold_area.py --max-pct $(CHECK_HOLD_MAX_PCT) --lef $(CHECK_LEFS)
SLVT_SHARE = python3 checks/slvt_share.py --max-pct $(CHECK_SLVT_MAX_PCT)
# $(1) a simulator command with the bench's defines filled in
sim_command = $(subst {defines},$(CHECK_DEFINES),$(1))
# $(1) the simulator command, $(2) the source list, $(3) the plusargs
bench_command = $(subst {files},$(2),$(subst {top},$(CHECK_BENCH_TOP),$(subst {plusargs},$(3),$(call sim_command,$(1)))))

.PHONY: checks check-scan check-reset check-hold check-slvt check-bus-hold

# The hold check needs a layout after the clock tree and is left out before
# one exists. Asked for by name, it fails without one.
checks: check-scan check-reset check-slvt check-bus-hold $(if $(CHECK_TREE_DEF),check-hold,checks-no-tree)

check-scan: check-models
	@test -n "$(CHECK_NETLIST)" || { echo "scan shift: no netlist in $(CHECKS_FLOW)"; exit 1; }
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --work $(CHECKS_BUILD)/scan

check-reset: check-models
	@test -n "$(CHECK_NETLIST)" || { echo "reset: no netlist in $(CHECKS_FLOW)"; exit 1; }
	$(RESET_RTL) --sources $(CHECK_RTL) $(CHECK_RTL_MODELS) --work $(CHECKS_BUILD)/reset_rtl
	$(RESET_NETLIST) --netlist $(CHECK_NETLIST) --work $(CHECKS_BUILD)/reset_netlist

check-hold:
	@test -n "$(CHECK_TREE_DEF)" || { echo "hold area: no layout after the clock tree in $(CHECKS_FLOW)"; exit 1; }
	$(HOLD_AREA) --before $(CHECK_PLACED) --after $(CHECK_TREE_DEF)

check-slvt:
	@test -n "$(CHECK_DEF)" || { echo "slvt share: no layout in $(CHECKS_FLOW)"; exit 1; }
	$(SLVT_SHARE) $(CHECK_DEF)

# Every run of the bench, as the level's design file lists them, with
# RESET_PROBES and the bench's defines. Each must end with BENCH PASS and
# report the hold flop's changes.
check-bus-hold:
	@test -n "$(CHECK_BENCH_TOP)" -a -n "$(CHECK_BENCH_FILES)" || { echo "bus hold: no bench in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/bus_hold
	printf '%s\n' $(abspath $(CHECK_RTL) $(CHECK_RTL_MODELS) $(CHECK_BENCH_FILES)) > $(CHECKS_BUILD)/bus_hold/sources.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) \
	  > $(CHECKS_BUILD)/bus_hold/runs.txt
	@test -s $(CHECKS_BUILD)/bus_hold/runs.txt || { echo "bus hold: $(DESIGN_JSON) lists no runs"; exit 1; }
	@while read -r plusargs; do \
	  log=$(CHECKS_BUILD)/bus_hold/$$(echo "$$plusargs" | tr -c 'a-z0-9\n' '_').log; \
	  if ! $(call bench_command,$(CHECK_SIM_RTL),$(CHECKS_BUILD)/bus_hold/sources.f,$$plusargs) < /dev/null > $$log 2>&1; then \
	    tail -n 20 $$log; echo "bus hold: $$plusargs failed (log $$log)"; exit 1; fi; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || { echo "bus hold: $$plusargs did not end with BENCH PASS (log $$log)"; exit 1; }; \
	  summary=$$(grep -o 'hold flop changed [0-9]* times, 0 of them' $$log) || \
	    { echo "bus hold: $$plusargs gave no hold flop summary (log $$log)"; exit 1; }; \
	  echo "bus hold: $$plusargs passed, $${summary%, 0 of them}"; \
	done < $(CHECKS_BUILD)/bus_hold/runs.txt

.PHONY: check-models checks-no-tree
check-models:
	@test -n "$(CHECK_CELL_MODELS)" || { echo "checks: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }

checks-no-tree:
	@echo "hold area: not run, $(CHECKS_FLOW) has no layout after the clock tree yet"

# BAD INPUTS
# Each check must fail on its damaged input, and with the message that names
# the damage: $(1) the command, $(2) that text, $(3) a log.
define expect_failure
	@mkdir -p $(dir $(3))
	@if $(1) > $(3) 2>&1; then cat $(3); echo "$(3): the check passed on a bad input"; exit 1; fi
	@tail -n 1 $(3)
	@grep -qF -- "$(2)" $(3) || { cat $(3); echo "$(3): the check failed, but not with '$(2)'"; exit 1; }
endef

FAILS := $(CHECKS_BUILD)/fails

.PHONY: checks-fail check-scan-fails check-reset-fails check-hold-fails check-slvt-fails check-inputs-fail \
  check-bus-hold-fails
checks-fail: check-scan-fails check-reset-fails check-hold-fails check-slvt-fails check-inputs-fail \
  check-bus-hold-fails

# the first flop of chain 3 shifts from scan_in[4]
check-scan-fails: check-models
	@mkdir -p $(FAILS)
	python3 checks/break_chain.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --chain 3 \
	  -o $(FAILS)/broken_chain.v
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(FAILS)/broken_chain.v --work $(FAILS)/scan,1 of 16 chains fail: chain 3,$(FAILS)/scan.txt)

# capture loses the reset of its accepting flag, the register file that of
# its gated staging word
check-reset-fails:
	@mkdir -p $(FAILS)/rtl_accepting $(FAILS)/rtl_staging
	sed "0,/accepting <= 1'b0;/{/accepting <= 1'b0;/d}" rtl/capture.sv > $(FAILS)/rtl_accepting/capture.sv
	! cmp -s rtl/capture.sv $(FAILS)/rtl_accepting/capture.sv
	sed "/staged_word <= 8'd0;/d" rtl/register_file.sv > $(FAILS)/rtl_staging/register_file.sv
	! cmp -s rtl/register_file.sv $(FAILS)/rtl_staging/register_file.sv
	$(call expect_failure,$(RESET_RTL) --work $(FAILS)/reset_accepting \
	  --sources $(patsubst rtl/capture.sv,$(FAILS)/rtl_accepting/capture.sv,$(CHECK_RTL)) $(CHECK_RTL_MODELS),sample_ready unknown,$(FAILS)/reset_accepting.txt)
	$(call expect_failure,$(RESET_RTL) --work $(FAILS)/reset_staging \
	  --sources $(patsubst rtl/register_file.sv,$(FAILS)/rtl_staging/register_file.sv,$(CHECK_RTL)) $(CHECK_RTL_MODELS),u_register_file.staged_word unknown,$(FAILS)/reset_staging.txt)

# three hold buffers in a block of five cells
check-hold-fails:
	$(call expect_failure,$(HOLD_AREA) --before $(CHECKS_CASES)/hold_before.def --after $(CHECKS_CASES)/hold_after.def,above $(CHECK_HOLD_MAX_PCT)%,$(FAILS)/hold.txt)

# the hold flop loads on every core edge, so the hold ends one core cycle
# into the reset; the probe and the port view must both name it. The reset
# control is found by name, because the ECO's CHECK_RTL is a patched copy.
check-bus-hold-fails: BUS_HOLD_RTL = $(filter rtl/reset_control.sv %/rtl/reset_control.sv,$(CHECK_RTL))
check-bus-hold-fails:
	@mkdir -p $(FAILS)/bus_hold
	@test $(words $(BUS_HOLD_RTL)) -eq 1 || { echo "bus hold: CHECK_RTL names rtl/reset_control.sv $(words $(BUS_HOLD_RTL)) times, not once"; exit 1; }
	! cmp -s $(BUS_HOLD_RTL) $(CHECKS_CASES)/reset_control_every_edge.sv
	printf '%s\n' $(abspath $(patsubst $(BUS_HOLD_RTL),$(CHECKS_CASES)/reset_control_every_edge.sv,$(CHECK_RTL)) \
	  $(CHECK_RTL_MODELS) $(CHECK_BENCH_FILES)) > $(FAILS)/bus_hold/sources.f
	grep -q 'reset_control_every_edge' $(FAILS)/bus_hold/sources.f
	$(call expect_failure,$(call bench_command,$(CHECK_SIM_RTL),$(FAILS)/bus_hold/sources.f,+test=twiddle),which the bus clock gate did not pass,$(FAILS)/bus_hold_probe.txt)
	$(call expect_failure,$(call bench_command,$(CHECK_SIM_BENCH),$(FAILS)/bus_hold/sources.f,+test=twiddle),at the ports after core edge,$(FAILS)/bus_hold_ports.txt)

# every RVT cell of the netlist made SLVT
check-slvt-fails:
	@mkdir -p $(FAILS)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' $(CHECK_NETLIST) > $(FAILS)/all_slvt.v
	$(call expect_failure,$(SLVT_SHARE) $(FAILS)/all_slvt.v,above $(CHECK_SLVT_MAX_PCT)%,$(FAILS)/slvt.txt)

# missing files, sections and lines that cannot be parsed
check-inputs-fail:
	@mkdir -p $(FAILS)
	sed '/^9 /d' $(CHECK_CHAINS) > $(FAILS)/chains_short.txt
	sed 's/^5 358 /5 358x /; s/^5 357 /5 357x /' $(CHECK_CHAINS) > $(FAILS)/chains_garbled.txt
	sed '/^END COMPONENTS/d' $(CHECKS_CASES)/hold_after.def > $(FAILS)/no_components.def
	sed 's/^    - hold2 .*/    - hold2/' $(CHECKS_CASES)/hold_after.def > $(FAILS)/garbled_component.def
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --chains $(FAILS)/chains_short.txt \
	  --work $(FAILS)/scan_short,chains [9] missing,$(FAILS)/scan_short.txt)
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --chains $(FAILS)/chains_garbled.txt \
	  --work $(FAILS)/scan_garbled,cannot parse,$(FAILS)/scan_garbled.txt)
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(FAILS)/absent.v --work $(FAILS)/scan_absent,cannot read,$(FAILS)/scan_absent.txt)
	$(call expect_failure,$(RESET_RTL) --sources $(CHECK_RTL) $(FAILS)/absent.sv --work $(FAILS)/reset_absent,cannot read,$(FAILS)/reset_absent.txt)
	$(call expect_failure,$(HOLD_AREA) --before $(CHECKS_CASES)/hold_before.def --after $(FAILS)/no_components.def,no COMPONENTS section,$(FAILS)/hold_section.txt)
	$(call expect_failure,$(HOLD_AREA) --before $(CHECKS_CASES)/hold_before.def --after $(FAILS)/garbled_component.def,cannot parse component,$(FAILS)/hold_garbled.txt)
	$(call expect_failure,$(HOLD_AREA) --before $(CHECK_PLACED) --after $(CHECK_PLACED),no net is marked USE CLOCK,$(FAILS)/hold_no_tree.txt)
	$(call expect_failure,$(SLVT_SHARE) $(FAILS)/absent.def,cannot read,$(FAILS)/slvt_absent.txt)
	$(call expect_failure,$(SLVT_SHARE) $(FAILS)/no_components.def,no COMPONENTS section,$(FAILS)/slvt_section.txt)

# SPARE CELLS
# The spare check reads the routed layout unless told otherwise. The failure
# target damages copies of the same inputs, so those must hold spares.
SPARES_DEF ?= $(CHECKS_FLOW)/6_final.def
SPARES_NETLIST ?= $(CHECKS_FLOW)/6_final.v
SPARES_CHAINS ?= $(CHECK_CHAINS)
SPARES_SETTINGS ?= $(LEVEL_SETTINGS)
SPARES_FAILS ?= $(CHECKS_BUILD)/spares_fails
SPARES_CASE := tests/cases/spares
SPARE_CHECK = python3 checks/spare_check.py --settings $(SPARES_SETTINGS) --lef $(CHECK_LEFS)
# the one file of SPARES_SETTINGS that sets $(1)
spares_holder = $(shell grep -l '^ *set $(1) ' $(SPARES_SETTINGS))
SPARES_COUNT_FILE = $(call spares_holder,spare_clusters)
SPARES_RECIPE_FILE = $(call spares_holder,spare_cluster)
SPARES_SPOTS_FILE = $(call spares_holder,spare_corridor_clusters)
BREAK_SPARES = python3 checks/break_spares.py --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) \
  --chains $(SPARES_CHAINS) --settings $(SPARES_SETTINGS)
# $(1) the damaged copy's folder under SPARES_FAILS
spares_copy = --def $(SPARES_FAILS)/$(1)/$(notdir $(SPARES_DEF)) --netlist $(SPARES_FAILS)/$(1)/$(notdir $(SPARES_NETLIST)) \
  --chains $(SPARES_FAILS)/$(1)/$(notdir $(SPARES_CHAINS))

.PHONY: check-spares check-spares-fails check-spares-cases
check-spares:
	$(SPARE_CHECK) --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --chains $(SPARES_CHAINS)

# a cluster deleted, an input left open, a loaded output, an input on a rail,
# a spare flop stitched into a chain and a cell moved into a soft blockage,
# then settings without the count, with a garbled recipe line and with a
# setting made again in a second file. Each damaged copy stands in for the
# file that holds the setting.
check-spares-fails:
	@test $(words $(SPARES_COUNT_FILE)) -eq 1 -a $(words $(SPARES_RECIPE_FILE)) -eq 1 || \
	  { echo "spare check: spare_clusters and spare_cluster must each be set in one of $(SPARES_SETTINGS)"; exit 1; }
	@mkdir -p $(SPARES_FAILS)
	$(BREAK_SPARES) --damage missing --cluster 1 --out $(SPARES_FAILS)/missing
	$(call expect_failure,$(SPARE_CHECK) $(call spares_copy,missing),cluster 1 missing,$(SPARES_FAILS)/missing.txt)
	$(BREAK_SPARES) --damage open --pin spare_0_nand2_0/B --out $(SPARES_FAILS)/open
	$(call expect_failure,$(SPARE_CHECK) $(call spares_copy,open),spare_0_nand2_0/B is open,$(SPARES_FAILS)/open.txt)
	$(BREAK_SPARES) --damage loaded --pin spare_0_inv_0/Y --out $(SPARES_FAILS)/loaded
	$(call expect_failure,$(SPARE_CHECK) $(call spares_copy,loaded),spare_0_inv_0/Y is loaded,$(SPARES_FAILS)/loaded.txt)
	$(BREAK_SPARES) --damage rail --pin spare_0_nor2_0/A --rail VSS --out $(SPARES_FAILS)/rail
	$(call expect_failure,$(SPARE_CHECK) $(call spares_copy,rail),spare_0_nor2_0/A is tied to the rail VSS,$(SPARES_FAILS)/rail.txt)
	$(BREAK_SPARES) --damage scan --cell spare_0_flop_0 --out $(SPARES_FAILS)/scan
	$(call expect_failure,$(SPARE_CHECK) $(call spares_copy,scan),spare_0_flop_0 is the first flop of scan chain,$(SPARES_FAILS)/scan.txt)
	$(BREAK_SPARES) --damage moved --cell spare_0_xor2_0 --out $(SPARES_FAILS)/moved
	$(call expect_failure,$(SPARE_CHECK) $(call spares_copy,moved),spare_0_xor2_0 lies in the soft placement blockage,$(SPARES_FAILS)/moved.txt)
	sed 's/^\( *\)set spare_clusters /\1set spare_clusters_removed /' $(SPARES_COUNT_FILE) > $(SPARES_FAILS)/no_count.tcl
	sed -E 's/^( *flop +[A-Za-z0-9_]+) +[0-9]+ *$$/\1 two/' $(SPARES_RECIPE_FILE) > $(SPARES_FAILS)/garbled.tcl
	! cmp -s $(SPARES_RECIPE_FILE) $(SPARES_FAILS)/garbled.tcl
	grep -h '^set spare_reach ' $(SPARES_SETTINGS) > $(SPARES_FAILS)/again.tcl
	$(call expect_failure,$(patsubst $(SPARES_COUNT_FILE),$(SPARES_FAILS)/no_count.tcl,$(SPARE_CHECK)) --def $(SPARES_DEF) \
	  --netlist $(SPARES_NETLIST) --chains $(SPARES_CHAINS),no_count.tcl: no setting spare_clusters,$(SPARES_FAILS)/no_count.txt)
	$(call expect_failure,$(patsubst $(SPARES_RECIPE_FILE),$(SPARES_FAILS)/garbled.tcl,$(SPARE_CHECK)) --def $(SPARES_DEF) \
	  --netlist $(SPARES_NETLIST) --chains $(SPARES_CHAINS),cannot parse the cluster line,$(SPARES_FAILS)/garbled.txt)
	$(call expect_failure,$(patsubst $(SPARES_COUNT_FILE),$(SPARES_COUNT_FILE) $(SPARES_FAILS)/again.tcl,$(SPARE_CHECK)) \
	  --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --chains $(SPARES_CHAINS),spare_reach is set in both,$(SPARES_FAILS)/again.txt)
	$(call expect_failure,$(SPARE_CHECK) --def $(SPARES_FAILS)/absent.def --netlist $(SPARES_NETLIST) \
	  --chains $(SPARES_CHAINS),cannot read,$(SPARES_FAILS)/absent.txt)
	$(if $(SPARES_SPOTS_FILE),$(spares_spot_cases))

# A level with clusters at corridor spots: its settings without the spots, so
# that those clusters stand in a corridor, and with a spot that is no pair
define spares_spot_cases
	sed '/^set spare_corridor_clusters /d' $(SPARES_SPOTS_FILE) > $(SPARES_FAILS)/no_spots.tcl
	sed 's/^set spare_corridor_clusters .*/set spare_corridor_clusters {{127.5 south}}/' $(SPARES_SPOTS_FILE) \
	  > $(SPARES_FAILS)/bad_spot.tcl
	$(call expect_failure,$(patsubst $(SPARES_SPOTS_FILE),$(SPARES_FAILS)/no_spots.tcl,$(SPARE_CHECK)) --def $(SPARES_DEF) \
	  --netlist $(SPARES_NETLIST) --chains $(SPARES_CHAINS),corridor,$(SPARES_FAILS)/no_spots.txt)
	$(call expect_failure,$(patsubst $(SPARES_SPOTS_FILE),$(SPARES_FAILS)/bad_spot.tcl,$(SPARE_CHECK)) --def $(SPARES_DEF) \
	  --netlist $(SPARES_NETLIST) --chains $(SPARES_CHAINS),cannot parse spare_corridor_clusters,$(SPARES_FAILS)/bad_spot.txt)
endef

# The small layout in tests/cases/spares, the same as its generator writes,
# passes and fails on each damage. With one cluster gone its cells beyond the
# reach must be named as well.
check-spares-cases:
	python3 $(SPARES_CASE)/write_case.py $(CHECKS_BUILD)/spares_case
	for file in config.tcl good.def good.v chains.txt; do \
	  cmp $(SPARES_CASE)/$$file $(CHECKS_BUILD)/spares_case/$$file || exit 1; done
	$(MAKE) --no-print-directory check-spares check-spares-fails SPARES_DEF=$(SPARES_CASE)/good.def \
	  SPARES_NETLIST=$(SPARES_CASE)/good.v SPARES_CHAINS=$(SPARES_CASE)/chains.txt \
	  SPARES_SETTINGS=$(SPARES_CASE)/config.tcl SPARES_FAILS=$(CHECKS_BUILD)/spares_case_fails
	grep -H "further than spare_reach" $(CHECKS_BUILD)/spares_case_fails/missing.txt
