SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# LEVEL
# The level's name selects its row of the table of levels: the design file,
# top, SRAM and lane counts, periods, picture names, layout settings and build
# folder. The speed grade shares its top with the four-lane block, so nothing
# is chosen by the top. The name goes to every session, whose constraints
# read the same row.
LEVEL ?= cd_estimator
LEVEL_TABLE := designs/levels.tsv
LEVELS := $(shell awk -F'\t' 'NR > 1 {print $$1}' $(LEVEL_TABLE))
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL $(LEVEL) is none of $(LEVELS) ($(LEVEL_TABLE)))
endif
export LEVEL
LEVEL_FIELD = $(shell awk -F'\t' -v level=$(LEVEL) -v column=$(1) \
  'NR == 1 {for (i = 1; i <= NF; i++) index_of[$$i] = i; next} $$1 == level {print $$index_of[column]}' $(LEVEL_TABLE))
DESIGN_JSON := $(call LEVEL_FIELD,design)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SRAM_COUNT := $(call LEVEL_FIELD,srams)
LANE_COUNT := $(call LEVEL_FIELD,lanes)
# pictures in runs/ carry the level's prefix, none for the four-lane block
PICTURE_PREFIX := $(filter-out -,$(call LEVEL_FIELD,pictures))
# the flow's settings common to every level, then the level's own
LEVEL_SETTINGS := flow/config.tcl $(call LEVEL_FIELD,settings)
BUILD := $(call LEVEL_FIELD,build)
# the row itself, which the stages that read the constraints hold in their stamps
LEVEL_ROW := $(shell awk -F'\t' -v level=$(LEVEL) '$$1 == level' $(LEVEL_TABLE))
ifneq ($(words $(DESIGN_JSON) $(SRAM_COUNT) $(LANE_COUNT) $(LEVEL_SETTINGS) $(BUILD)),6)
$(error $(LEVEL_TABLE) gives $(LEVEL) no design file, counts, settings or build folder)
endif
FLOW_DIR ?= $(BUILD)/flow
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
STAMPS ?= $(BUILD)/stamps

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
# the reader of the level's row, which both modes' constraints source
LEVEL_SDC := constraints/level.tcl

# DESIGN
# Top and sources come from the level's design file; both can be given on the command
# line for a unit alone (make synth TOP=transform RTL_FILES="...").
DESIGN_FIELD = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[2]))[sys.argv[1]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(DESIGN_JSON) 2>/dev/null)
TOP ?= $(call LEVEL_FIELD,top)
RTL_FILES ?= $(call DESIGN_FIELD,files)

# Every layout session takes the top by name and its settings from the
# level's row, which LEVEL selects.
export LAYOUT_TOP = $(TOP)

include tools/tools.mk

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and settings, and is rewritten
# only when they change, so a stage is redone only for a real change.
define content_stamp
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# The layout's stages and targets
-include flow/layout.mk
-include flow/handoff.mk
-include flow/scan_enable.mk
-include flow/revision.mk
-include flow/spares.mk
-include flow/drc_draws.mk

# The project's own checks
include checks/checks.mk
include checks/gating.mk
include checks/power.mk

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(LEVEL_SDC) tools/synth.tcl tools/tools.mk
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) $(LEVEL_ROW) $(TOOL_VERSIONS)))

.PHONY: synth
synth: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.sdc

# The netlist is replaced only when its content changes, so the layout is not
# redone for a synthesis that gave the same netlist.
$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.done ;

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(if $(wildcard $(FLOW_DIR)/1_synth.v),,FORCE)
	@test -n "$(TOP)" -a -n "$(RTL_FILES)" || { echo "synth: no top or sources ($(DESIGN_JSON))"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	rm -rf $(FLOW_DIR)/stages
	$(call SYNTH_RUN,$(FLOW_DIR),$(REPORTS),$(FLOW_DIR)/1_synth.new.v) 2>&1 | tee $(LOGS)/1_synth.log
	$(UNIT_COUNT) $(REPORTS)/synth_cells_by_module.txt | tee $(REPORTS)/synth_units.txt
	$(VT_SHARE) $(FLOW_DIR)/1_synth.new.v | tee $(REPORTS)/synth_vt.txt
	if cmp -s $(FLOW_DIR)/1_synth.new.v $(FLOW_DIR)/1_synth.v; then rm $(FLOW_DIR)/1_synth.new.v; \
	else mv $(FLOW_DIR)/1_synth.new.v $(FLOW_DIR)/1_synth.v; fi
	touch $@

$(FLOW_DIR)/1_synth.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# EQUIVALENCE
# The layout names the netlist to prove (scan stitched, after global
# placement). EQUIV_NETLIST=build/flow/1_synth.v proves the synthesized one.
SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
EQUIV_NETLIST ?= $(or $(LAYOUT_EQUIV_NETLIST),$(SYNTH_NETLIST))
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_TOOLS = tools/equiv.yaml tools/equiv_layout.yaml tools/equiv_job.py tools/drop_outputs.py tools/tools.mk

$(eval $(call content_stamp,equiv_rtl,$(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_TOOLS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,equiv_layout,$(SYNTH_NETLIST) $(EQUIV_NETLIST) $(EQUIV_TOOLS),$(EQUIV_NETLIST) $(TOOL_VERSIONS)))
$(STAMPS)/equiv_rtl.hash: $(SYNTH_NETLIST)
$(STAMPS)/equiv_layout.hash: $(SYNTH_NETLIST) $(EQUIV_NETLIST)

.PHONY: equiv
equiv: $(EQUIV_DIR)/rtl/passed $(if $(filter-out $(SYNTH_NETLIST),$(EQUIV_NETLIST)),$(EQUIV_DIR)/layout/passed)

$(EQUIV_DIR)/rtl/passed: $(STAMPS)/equiv_rtl.hash
	rm -f $@
	$(call EQUIV_PREPARE_RTL,$(SYNTH_NETLIST),$(FLOW_DIR)/stages,$(@D))
	$(call EQUIV_RUN,$(@D)) 2>&1 | tee $(@D)/run.log
	echo "$(SYNTH_NETLIST)" > $@

$(EQUIV_DIR)/layout/passed: $(STAMPS)/equiv_layout.hash
	rm -f $@
	$(call EQUIV_PREPARE_LAYOUT,$(SYNTH_NETLIST),$(EQUIV_NETLIST),$(@D))
	$(call EQUIV_RUN,$(@D)) 2>&1 | tee $(@D)/run.log
	echo "$(EQUIV_NETLIST)" > $@

# LAYOUT
.PHONY: layout
layout: synth layout-stages

# CHECKS
SIGNOFF ?= signoff
EARLY_INPUT ?= $(FLOW_DIR)/1_synth.v

.PHONY: check check-early
check: check-early equiv

check-early: $(FLOW_DIR)/1_synth.v $(FUNC_SDC) $(SHIFT_SDC)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

# SIGN-OFF
# Every stage to the GDS and the views, the project's own checks, then the
# whole run. SIGNOFF_CHECKS names the checks' target; left empty, the run
# says that they were skipped. Fewer cores keep the run's memory down.
SIGNOFF_CHECKS ?= checks layout-check clock-report-final route-seeds scan-enable-check constrained-check \
  check-spares
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
# SIGNOFF_RECORD=--record writes the run's main figures to runs/signoff.csv
SIGNOFF_RECORD ?=

.PHONY: signoff
signoff: layout $(FLOW_DIR)/6_final.gds layout-views
	$(if $(SIGNOFF_CHECKS),$(MAKE) $(SIGNOFF_CHECKS),@echo "signoff: the project's own checks were skipped (SIGNOFF_CHECKS is empty)")
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD)
	$(MAKE) hold-groups

# Worst hold by endpoint group, mode and corner, from the sign-off's tables;
# it fails on a group under 10 ps, and must fail on a table with one. The bus
# group is the registers that the layout's clock sink table puts on axi_clk,
# so the table must come from the layout that sign-off judged.
HOLD_GROUPS_BAD = $(BUILD)/layout/hold_groups_bad
HOLD_GROUPS_SINKS ?= $(REPORTS)/6_final_clock_sinks.tsv
.PHONY: hold-groups hold-groups-fails
hold-groups:
	python3 flow/hold_groups.py $(SIGNOFF_OUT) --sinks $(HOLD_GROUPS_SINKS)

hold-groups-fails:
	rm -rf $(HOLD_GROUPS_BAD)
	for table in $(SIGNOFF_OUT)/timing/*/*/sta.tsv; do \
	  copy=$(HOLD_GROUPS_BAD)/$${table#$(SIGNOFF_OUT)/}; mkdir -p $$(dirname $$copy); \
	  grep -P '^(slack\tmin|sink)\t' $$table > $$copy; done
	awk -F'\t' -v OFS='\t' '$$6 ~ /\/SI$$/ && !done {$$5 = "0.0051"; done = 1} {print}' \
	  $(HOLD_GROUPS_BAD)/timing/func/FF/sta.tsv > $(HOLD_GROUPS_BAD)/edited.tsv
	mv $(HOLD_GROUPS_BAD)/edited.tsv $(HOLD_GROUPS_BAD)/timing/func/FF/sta.tsv
	! python3 flow/hold_groups.py $(HOLD_GROUPS_BAD) --sinks $(HOLD_GROUPS_SINKS) > $(HOLD_GROUPS_BAD)/run.log
	grep -H 'MISS: func FF scan 5.1 ps' $(HOLD_GROUPS_BAD)/run.log
	! python3 flow/hold_groups.py $(HOLD_GROUPS_BAD) --sinks $(HOLD_GROUPS_BAD)/absent.tsv > $(HOLD_GROUPS_BAD)/absent.log
	grep -H 'absent.tsv' $(HOLD_GROUPS_BAD)/absent.log
	awk -F'\t' -v OFS='\t' '$$1 ~ /^u_reset_control\.bus_hold/ {$$2 = "clk"} {print}' \
	  $(HOLD_GROUPS_SINKS) > $(HOLD_GROUPS_BAD)/sinks_moved.tsv
	! python3 flow/hold_groups.py $(HOLD_GROUPS_BAD) --sinks $(HOLD_GROUPS_BAD)/sinks_moved.tsv \
	  > $(HOLD_GROUPS_BAD)/other_layout.log
	grep -H 'on another clock than in the sink table' $(HOLD_GROUPS_BAD)/other_layout.log
	for table in $(HOLD_GROUPS_BAD)/timing/func/*/sta.tsv; do \
	  awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$6 ~ /^u_reset_control\.bus_hold.*\/D$$/ {$$5 = "0.0042"} {print}' $$table > $$table.new; \
	  mv $$table.new $$table; done
	! python3 flow/hold_groups.py $(HOLD_GROUPS_BAD) --sinks $(HOLD_GROUPS_SINKS) > $(HOLD_GROUPS_BAD)/moved.log
	grep -H 'MISS: func FF bus 4.2 ps at u_reset_control.bus_hold' $(HOLD_GROUPS_BAD)/moved.log
	grep -v 'u_ram/' $(HOLD_GROUPS_BAD)/timing/func/SS/sta.tsv > $(HOLD_GROUPS_BAD)/no_sram.tsv
	mv $(HOLD_GROUPS_BAD)/no_sram.tsv $(HOLD_GROUPS_BAD)/timing/func/SS/sta.tsv
	! python3 flow/hold_groups.py $(HOLD_GROUPS_BAD) --sinks $(HOLD_GROUPS_SINKS) > $(HOLD_GROUPS_BAD)/no_sram.log
	grep -H 'func/SS/sta.tsv: no endpoint in sram' $(HOLD_GROUPS_BAD)/no_sram.log

# CONTINUOUS INTEGRATION
# The function checks, the model's quick tests, the flow through placement with
# its own checks, equivalence of the placed netlist, and the early sign-off,
# then the same in part for the two-lane derivative.
CI_OUT ?= $(BUILD)/ci
# Coverage and mutants join from RTL freeze on.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_DERIVATIVE := cd_estimator_l2
# The derivative's coverage and mutants run in its own sign-off.
CI_DERIVATIVE_CHECKS ?= lock,design,bench
# The speed grade shares the four-lane RTL, so CI gives it only what its own
# constraints and level settings change.
CI_GRADE := cd_estimator_34g
CI_GRADE_CHECKS ?= lock,design,bench

.PHONY: ci ci-function ci-model ci-layout ci-spares ci-early ci-derivative ci-grade ci-placed ci-gating
ci: ci-function ci-model ci-gating ci-layout ci-spares ci-early ci-derivative ci-grade

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function

ci-model:
	python3 model/test_model.py --quick

# The clock gating checks at every level and their failure cases at both
# lane counts. A sub-make takes LEVEL from the environment, where make gating
# would run one level only, so each level is named.
ci-gating:
	$(foreach level,$(GATING_LEVELS),$(MAKE) --no-print-directory gating-level LEVEL=$(level) &&) true
	$(foreach level,$(GATING_FAIL_LEVELS),$(MAKE) --no-print-directory gating-fails LEVEL=$(level) &&) true

# CI stops at placement: the stages after it run in make signoff.
ci-layout: synth place layout-check layout-check-fails constrained-check constrained-check-fails port-buffers-fails equiv

# The spare clusters of the placed layout, with the check's own failures on
# damaged copies of it and on the small layout of its test case
ci-spares: ci-layout
	$(MAKE) --no-print-directory check-spares-cases
	$(MAKE) --no-print-directory check-spares check-spares-fails SPARES_DEF=$(FLOW_DIR)/4_place.def \
	  SPARES_NETLIST=$(FLOW_DIR)/4_place.v SPARES_CHAINS=$(FLOW_DIR)/scan_chains.txt

ci-early: ci-layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def --out $(CI_OUT)/early

# The derivative's synthesis and flow through placement with the floorplan
# check and its failure cases, its constrained check, equivalence of its
# placed netlist, its spare clusters, its early sign-off, then its function
# checks. The failure cases of the constrained and spare checks do not
# depend on the level and run on the four-lane block alone.
ci-derivative:
	$(MAKE) --no-print-directory ci-placed ci-function LEVEL=$(CI_DERIVATIVE) CI_FUNCTION_CHECKS=$(CI_DERIVATIVE_CHECKS)

# The grade's synthesis at 885 ps and the same placed checks as the
# derivative's, then its lock, design and bench checks
ci-grade:
	$(MAKE) --no-print-directory ci-placed ci-function LEVEL=$(CI_GRADE) CI_FUNCTION_CHECKS=$(CI_GRADE_CHECKS)

ci-placed: synth place layout-check layout-check-fails constrained-check equiv
	$(MAKE) --no-print-directory check-spares check-spares-fails SPARES_DEF=$(FLOW_DIR)/4_place.def \
	  SPARES_NETLIST=$(FLOW_DIR)/4_place.v SPARES_CHAINS=$(FLOW_DIR)/scan_chains.txt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def --out $(CI_OUT)/early
