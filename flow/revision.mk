# METAL REVISION
# A copy of the build's finished database gets the revision as a change of
# metal alone; finish, netlist and extraction then run in the revision's own
# folder, where the stages before finish are left out.
REVISION ?= 1
REVISION_FROM ?= 0
REVISION_DIR := $(BUILD)/revision
REVISION_BASE := $(REVISION_DIR)/base
REVISION_FLOW ?= $(REVISION_DIR)/flow
REVISION_SYNTH := $(REVISION_DIR)/synth
REVISION_TIMING := $(REVISION_DIR)/timing
REVISION_FAILS := $(REVISION_DIR)/fails
REVISION_SETUP_MIN ?= 0
REVISION_HOLD_MIN ?= 10
REVISION_SDC = $(REVISION_BASE)/1_synth.sdc
REVISION_MODELS = $(CHECK_CELL_MODELS) $(CHECK_MEMORY_MODELS)

# ID register value of a revision: 0xCDE1, the revision, the lane count
revision_id = $(shell printf 'CDE1%02X%02X' $(1) $(LANE_COUNT))

.PHONY: revision-base revision-layout revision-id revision-id-base revision-difference revision-cells \
  revision-equiv revision-timing revision-test revision-test-fails

# BASE
# The finished layout, its netlists and views are copied together, so that a
# later build cannot change the base under a running test. A file is copied
# only when its content changed, and no rule makes one, so that a make with
# another FLOW_DIR never builds a layout to fill the base.
REVISION_BASE_FILES = $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v \
  $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_VIEW_DIR)/$(TOP).spef
revision-base: $(REVISION_BASE_FILES)
	@mkdir -p $(REVISION_BASE)
	for file in $^; do cmp -s $$file $(REVISION_BASE)/$$(basename $$file) || cp $$file $(REVISION_BASE)/; done

# THE STAGE
# The loads of each bit, as the layout's input netlist gives them
REVISION_PINS = $(REVISION_BASE)/revision_pins.txt
$(REVISION_PINS): $(REVISION_BASE)/1_synth.v flow/revision_pins.py flow/netlist_difference.py
	python3 flow/revision_pins.py $< --top $(TOP) -o $@

# $(1) the folder, $(2) the script, $(3) the revision
revision_stage = mkdir -p $(1)/logs $(1)/reports && \
  LAYOUT_RESULTS=$(1) LAYOUT_SDC=$(REVISION_SDC) REVISION_START=$(REVISION_BASE)/6_final.odb \
  REVISION_PINS=$(REVISION_PINS) REVISION=$(3) REVISION_FROM=$(REVISION_FROM) THREADS=$(THREADS) \
  $(PNR) -exit $(2) > $(1)/logs/5_revision.log 2>&1 \
  || (grep -E 'FLOW-FAIL|ERROR|Error' $(1)/logs/5_revision.log | tail -20; exit 1)

# Finish in a revision's folder: $(1) the folder
revision_finish = $(MAKE) LAYOUT_START=revision FLOW_DIR=$(1) LAYOUT_RESULTS=$(1) LAYOUT_SDC=$(REVISION_SDC) \
  STAMPS=$(1)/stamps LAYOUT_SCRATCH=$(1)/layout $(1)/6_final.odb

ifeq ($(LAYOUT_START),)
$(eval $(call content_stamp,revision_stage,flow/revision.tcl $(LEVEL_SETTINGS) tools/layout_hooks.tcl,$(LAYOUT_VERSION) $(REVISION) $(REVISION_FROM)))
$(REVISION_DIR)/flow/5_eco.odb: $(REVISION_BASE)/6_final.odb $(REVISION_SDC) $(REVISION_PINS) $(STAMPS)/revision_stage.hash
	$(call revision_stage,$(REVISION_DIR)/flow,flow/revision.tcl,$(REVISION))
endif

revision-layout: $(REVISION_DIR)/flow/5_eco.odb
	$(call revision_finish,$(REVISION_DIR)/flow)
	grep -H '^revision: ' $(REVISION_DIR)/flow/reports/revision.rpt

# CHECKS
# Each reads what is in the folders, so that the bad cases can name theirs.
revision-id-base:
	python3 checks/id_read.py --netlist $(REVISION_BASE)/6_final.v --expected $(call revision_id,$(REVISION_FROM)) \
	  --sources $(REVISION_MODELS) --simulator '$(call sim_command,$(CHECK_SIM_NETLIST))' --work $(REVISION_BASE)/id_read

revision-id:
	python3 checks/id_read.py --netlist $(REVISION_FLOW)/6_final.v --expected $(call revision_id,$(REVISION)) \
	  --sources $(REVISION_MODELS) --simulator '$(call sim_command,$(CHECK_SIM_NETLIST))' --work $(REVISION_FLOW)/id_read

# The netlists differ in exactly the pins that the stage reports, and in at
# least one.
revision-difference:
	python3 flow/netlist_difference.py $(REVISION_BASE)/6_final.v $(REVISION_FLOW)/6_final.v --top $(TOP) \
	  > $(REVISION_FLOW)/reports/netlist_difference.txt
	grep '^reconnected ' $(REVISION_FLOW)/reports/revision.rpt | sort > $(REVISION_FLOW)/reports/pins_stage.txt || true
	grep -v '^cells: \|^netlist difference: ' $(REVISION_FLOW)/reports/netlist_difference.txt | tr -d '\\' | sort \
	  > $(REVISION_FLOW)/reports/pins_netlist.txt || true
	@test -s $(REVISION_FLOW)/reports/pins_stage.txt \
	  || { echo "revision difference: the stage changed no pin ($(REVISION_FLOW)/reports/revision.rpt)"; exit 1; }
	@diff $(REVISION_FLOW)/reports/pins_stage.txt $(REVISION_FLOW)/reports/pins_netlist.txt \
	  || { echo "revision difference: the netlists differ in other pins or cells than the stage reports"; exit 1; }
	@echo "revision difference: $$(wc -l < $(REVISION_FLOW)/reports/pins_stage.txt) pins differ, all reported by the stage"

# Every component of the finished layout keeps its master, place and
# orientation.
revision-cells:
	sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(REVISION_BASE)/6_final.def > $(REVISION_FLOW)/reports/cells_base.txt
	sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(REVISION_FLOW)/6_final.def > $(REVISION_FLOW)/reports/cells_revision.txt
	@test -s $(REVISION_FLOW)/reports/cells_base.txt || { echo "revision cells: no components in the base DEF"; exit 1; }
	@cmp -s $(REVISION_FLOW)/reports/cells_base.txt $(REVISION_FLOW)/reports/cells_revision.txt \
	  || { echo "revision cells: the components differ from the base's"; exit 1; }
	@echo "revision cells: $$(head -1 $(REVISION_FLOW)/reports/cells_base.txt | cut -d' ' -f2) components, as in the base"

# EQUIVALENCE
# The RTL of the revision is synthesized in its own folder, proved against
# that netlist, and that netlist against the revision's, register by register.
REVISION_PARAMETERS = METAL_REVISION=$(REVISION)
revision-equiv:
	$(MAKE) synth FLOW_DIR=$(REVISION_SYNTH) STAMPS=$(REVISION_SYNTH)/stamps TOP_PARAMETERS=$(REVISION_PARAMETERS)
	$(MAKE) equiv FLOW_DIR=$(REVISION_SYNTH) STAMPS=$(REVISION_SYNTH)/stamps TOP_PARAMETERS=$(REVISION_PARAMETERS) \
	  EQUIV_DIR=$(REVISION_DIR)/equiv EQUIV_NETLIST=$(REVISION_FLOW)/6_final.v EQUIV_LAYOUT_TEMPLATE=tools/equiv_routed.yaml
	grep -H . $(REVISION_DIR)/equiv/rtl/passed $(REVISION_DIR)/equiv/layout/passed

# TIMING
# Worst setup and hold of the base and the revision at SS and FF, each from
# its own extraction, one corner a session
REVISION_CORNERS := ss ff
# $(1) base or revision, $(2) the database, $(3) its SPEF, $(4) the corner
revision_timing = LAYOUT_RESULTS=$(REVISION_TIMING) LAYOUT_SDC=$(REVISION_SDC) TIMING_CORNER=$(4) \
  TIMING_DB=$(2) TIMING_SPEF=$(3) TIMING_REPORT=$(REVISION_TIMING)/$(1)_$(4).tsv THREADS=$(THREADS) \
  $(PNR) -exit flow/revision_timing.tcl > $(REVISION_TIMING)/$(1)_$(4).log 2>&1 \
  || (grep -E 'FLOW-FAIL|ERROR|Error' $(REVISION_TIMING)/$(1)_$(4).log | tail -20; exit 1)

revision-timing:
	rm -rf $(REVISION_TIMING) && mkdir -p $(REVISION_TIMING)
	$(foreach corner,$(REVISION_CORNERS),$(call revision_timing,base,$(REVISION_BASE)/6_final.odb,$(REVISION_BASE)/$(TOP).spef,$(corner)) && ) true
	$(foreach corner,$(REVISION_CORNERS),$(call revision_timing,revision,$(REVISION_FLOW)/6_final.odb,$(REVISION_FLOW)/views/$(TOP).spef,$(corner)) && ) true
	@awk -F'\t' -v setup_min=$(REVISION_SETUP_MIN) -v hold_min=$(REVISION_HOLD_MIN) ' \
	  FNR == 1 { split(FILENAME, parts, "/"); kind = parts[length(parts)]; sub(/_.*/, "", kind) } \
	  { setup[kind, $$1] = $$3; hold[kind, $$1] = $$5; rows++ } \
	  END { \
	    if (rows != 2 * $(words $(REVISION_CORNERS))) { print "revision timing: " rows " corner reports, not " 2 * $(words $(REVISION_CORNERS)); exit 1 } \
	    printf "%-7s %12s %16s %12s %16s\n", "corner", "base setup", "revision setup", "base hold", "revision hold"; \
	    bad = 0; \
	    split("$(REVISION_CORNERS)", order, " "); \
	    for (position = 1; position in order; position++) { \
	      corner = order[position]; \
	      printf "%-7s %9.1f ps %13.1f ps %9.1f ps %13.1f ps\n", corner, setup["base", corner], setup["revision", corner], \
	        hold["base", corner], hold["revision", corner]; \
	      if (setup["revision", corner] < setup_min) { print "revision timing: setup at " corner " under " setup_min " ps"; bad = 1 } \
	      if (hold["revision", corner] < hold_min) { print "revision timing: hold at " corner " under " hold_min " ps"; bad = 1 } \
	    } \
	    exit bad }' $(foreach kind,base revision,$(foreach corner,$(REVISION_CORNERS),$(REVISION_TIMING)/$(kind)_$(corner).tsv)) \
	  | tee $(REVISION_TIMING)/summary.txt

# TEST
revision-test: revision-base
	$(MAKE) revision-layout
	$(MAKE) revision-id-base revision-id
	$(MAKE) revision-difference revision-cells
	$(MAKE) revision-equiv
	$(MAKE) revision-timing

# BAD CASES
# A copy of the stage that nudges one tie cell by a site after routing must
# be refused by the stage. A run that leaves the revision at its start must
# be caught by the ID read and by the difference check.
REVISION_NUDGE = $(REVISION_FAILS)/nudge
REVISION_UNCHANGED = $(REVISION_FAILS)/unchanged
revision-test-fails: revision-base
	rm -rf $(REVISION_FAILS) && mkdir -p $(REVISION_NUDGE) $(REVISION_UNCHANGED)
	$(MAKE) --no-print-directory $(REVISION_PINS)
	sed -e 's|\[file dirname \[info script\]\]|$(CURDIR)/flow|' \
	  -e '/^# CHECKS$$/i set nudged [$$block findInst u_register_file.u_metal_revision.u_high_0]\nlassign [$$nudged getLocation] x y\n$$nudged setLocation [expr {$$x + [[[lindex [$$block getRows] 0] getSite] getWidth]}] $$y\n' \
	  flow/revision.tcl > $(REVISION_NUDGE)/revision.tcl
	grep -q 'nudged setLocation' $(REVISION_NUDGE)/revision.tcl
	! ( $(call revision_stage,$(REVISION_NUDGE)/flow,$(REVISION_NUDGE)/revision.tcl,$(REVISION)) )
	grep -H 'FLOW-FAIL: 1 cells added, removed, resized or moved by the revision: u_register_file.u_metal_revision.u_high_0' \
	  $(REVISION_NUDGE)/flow/logs/5_revision.log
	$(call revision_stage,$(REVISION_UNCHANGED)/flow,flow/revision.tcl,$(REVISION_FROM))
	$(call revision_finish,$(REVISION_UNCHANGED)/flow)
	! $(MAKE) --no-print-directory revision-id REVISION_FLOW=$(REVISION_UNCHANGED)/flow > $(REVISION_UNCHANGED)/id_read.log 2>&1
	grep -H 'reads ID 0x$(shell printf 'CDE1_%02X%02X' $(REVISION_FROM) $(LANE_COUNT)), not 0x$(shell printf 'CDE1_%02X%02X' $(REVISION) $(LANE_COUNT))' \
	  $(REVISION_UNCHANGED)/id_read.log
	! $(MAKE) --no-print-directory revision-difference REVISION_FLOW=$(REVISION_UNCHANGED)/flow \
	  > $(REVISION_UNCHANGED)/difference.log 2>&1
	grep -H 'revision difference: the stage changed no pin' $(REVISION_UNCHANGED)/difference.log
