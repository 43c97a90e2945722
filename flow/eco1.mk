# ECO 1
# Release 1.0's finished database, edited in place: the reset hold flop's
# clock pin moves from the clk tree to the bus clock tree. The frozen RTL and
# constraints stay as they are, and the patches in eco/ are applied to a copy
# of them, which the ECO's synthesis, checks and sign-off read.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_FLOW := $(ECO1)/flow
ECO1_SYNTH := $(ECO1)/synth
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_BENCH := tb/cd_estimator_tb.sv
ECO1_COPIED = $(RTL_FILES) $(FUNC_SDC) $(SHIFT_SDC) checks/handoff/pair/cd_estimator_pair_flat.sdc $(ECO1_BENCH) $(wildcard tests/cases/checks/*)
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_FUNC_SDC = $(ECO1_SOURCE)/$(FUNC_SDC)
ECO1_SHIFT_SDC = $(ECO1_SOURCE)/$(SHIFT_SDC)
ECO1_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_eco1

.PHONY: eco1-source eco1-synth eco1-layout eco1-checks eco1-signoff handoff-1.0 handoff-1.0-fails

# PATCHED COPY
# The copy is made in a scratch folder and synchronised by content, so a file
# that the patches leave alone keeps its date.
$(eval $(call content_stamp,eco1_source,$(ECO1_COPIED) $(ECO1_PATCHES) design.json,))
eco1-source: $(ECO1_SOURCE)/design.json
$(ECO1_SOURCE)/design.json: $(STAMPS)/eco1_source.hash
	rm -rf $(ECO1)/patched && mkdir -p $(ECO1)/patched $(ECO1_SOURCE)
	cp --parents $(ECO1_COPIED) $(ECO1)/patched
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1)/patched -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["flow"]["sdc"] = [sys.argv[1] + "/" + name for name in design["flow"]["sdc"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  print(json.dumps(design, indent=2))' $(ECO1_SOURCE) > $(ECO1)/patched/design.json
	rsync -rc --delete $(ECO1)/patched/ $(ECO1_SOURCE)/

$(ECO1_RTL) $(ECO1_FUNC_SDC) $(ECO1_SHIFT_SDC): $(ECO1_SOURCE)/design.json ;

# SYNTHESIS OF THE PATCHED RTL
# Equivalence proves the ECO's netlist against it.
eco1-synth: $(ECO1_SOURCE)/design.json
	$(MAKE) synth FLOW_DIR=$(ECO1_SYNTH) STAMPS=$(ECO1)/stamps \
	  RTL_FILES='$(ECO1_RTL)' FUNC_SDC=$(ECO1_FUNC_SDC)

# THE ECO STAGE
ifeq ($(LAYOUT_START),)
$(eval $(call content_stamp,eco1_stage,flow/eco1.tcl flow/config.tcl flow/clock_tree.tcl tools/layout_hooks.tcl,$(LAYOUT_VERSION)))
$(ECO1_FLOW)/5_eco.odb: $(LAYOUT_RESULTS)/6_final.odb $(ECO1_FUNC_SDC) $(STAMPS)/eco1_stage.hash
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	LAYOUT_RESULTS=$(ECO1_FLOW) LAYOUT_SDC=$(ECO1_FUNC_SDC) ECO_START=$(LAYOUT_RESULTS)/6_final.odb \
	  THREADS=$(THREADS) $(PNR) -exit flow/eco1.tcl > $(ECO1_FLOW)/logs/5_eco1.log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(ECO1_FLOW)/logs/5_eco1.log | tail -20; exit 1)

# make handoff takes the ECO's layout, which it never builds itself.
ifeq ($(HANDOFF_RELEASE),eco1)
$(HANDOFF_STAMP): | eco1-layout
endif
endif

# Finish, GDS, views and the own checks run in the ECO's folder with the
# patched sources; the stages before finish are left out there.
ECO1_MAKE = $(MAKE) LAYOUT_START=eco1 FLOW_DIR=$(ECO1_FLOW) LAYOUT_RESULTS=$(ECO1_FLOW) \
  LAYOUT_SDC=$(ECO1_FUNC_SDC) FUNC_SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(ECO1_SHIFT_SDC) \
  RTL_FILES='$(ECO1_RTL)' STAMPS=$(ECO1)/stamps LAYOUT_SCRATCH=$(ECO1)/layout \
  CHECKS_BUILD=$(ECO1)/checks CHECK_PLACED=$(LAYOUT_RESULTS)/4_place.def \
  CHECK_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
  CHECK_BENCH_FILES=$(ECO1_SOURCE)/$(ECO1_BENCH) CHECKS_CASES=$(ECO1_SOURCE)/tests/cases/checks

eco1-layout: $(ECO1_FLOW)/5_eco.odb
	$(ECO1_MAKE) $(ECO1_FLOW)/6_final.odb $(ECO1_FLOW)/6_final.gds layout-views
	python3 flow/netlist_difference.py $(LAYOUT_RESULTS)/6_final.v $(ECO1_FLOW)/6_final.v --top $(TOP) \
	  > $(ECO1_FLOW)/reports/netlist_difference.txt
	tail -n 5 $(ECO1_FLOW)/reports/netlist_difference.txt

# Scan shift, four-state reset, hold-buffer area, SLVT share and the bench's
# bus hold probe on the ECO's netlist and the patched RTL, and the clock
# report on its extracted parasitics
eco1-checks: eco1-layout
	$(ECO1_MAKE) checks check-bus-hold-fails clock-report-final

eco1-signoff: eco1-synth eco1-layout
	$(if $(SIGNOFF_CHECKS),$(MAKE) eco1-checks eco1-paths,@echo "signoff: the project's own checks were skipped (SIGNOFF_CHECKS is empty)")
	$(SIGNOFF) run signoff/cd_estimator_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_RECORD)
	$(ECO1_MAKE) hold-groups

# PATHS OF THE MOVED FLOP
# Its clock arrival and the worst slack of each kind of path into and out of
# it, on release 1.0's layout and on the ECO's, one corner a session. Both are
# timed with the ECO's constraints.
ECO1_PATHS = $(ECO1)/paths
ECO1_PATH_TABLES = paths_func_ss.tsv paths_func_tt.tsv paths_func_ff.tsv paths_shift_ff.tsv
# $(1) before or after, $(2) the database, $(3) the SPEF, $(4) mode, $(5) corner
eco1_paths = mkdir -p $(ECO1_PATHS)/$(1) && LAYOUT_RESULTS=$(ECO1_PATHS)/$(1) \
  LAYOUT_SDC=$(if $(filter shift,$(4)),$(ECO1_SHIFT_SDC),$(ECO1_FUNC_SDC)) $(if $(filter shift,$(4)),PATHS_SHIFT=1) \
  PATHS_CORNER=$(5) PATHS_DB=$(2) PATHS_SPEF=$(3) PATHS_REPORT=$(ECO1_PATHS)/$(1)/paths_$(4)_$(5).tsv \
  THREADS=$(THREADS) $(PNR) -exit flow/eco1_paths.tcl > $(ECO1_PATHS)/$(1)/paths_$(4)_$(5).log 2>&1 \
  || (grep -E 'FLOW-FAIL|ERROR|Error' $(ECO1_PATHS)/$(1)/paths_$(4)_$(5).log | tail -20; exit 1)

.PHONY: eco1-paths eco1-picture
eco1-paths: eco1-layout
	$(foreach table,$(ECO1_PATH_TABLES),$(call eco1_paths,before,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_VIEW_DIR)/$(TOP).spef,$(word 2,$(subst _, ,$(basename $(table)))),$(word 3,$(subst _, ,$(basename $(table))))) && ) true
	$(foreach table,$(ECO1_PATH_TABLES),$(call eco1_paths,after,$(ECO1_FLOW)/6_final.odb,$(ECO1_FLOW)/views/$(TOP).spef,$(word 2,$(subst _, ,$(basename $(table)))),$(word 3,$(subst _, ,$(basename $(table))))) && ) true
	python3 flow/eco1_paths_summary.py --before $(ECO1_PATHS)/before --after $(ECO1_PATHS)/after \
	  --tables $(ECO1_PATH_TABLES) | tee $(ECO1_PATHS)/summary.txt

# PICTURE
eco1-picture: runs/eco1_routing.png
runs/eco1_routing.png: $(ECO1_FLOW)/6_final.def flow/picture.tcl
	@mkdir -p $(ECO1)/layout
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FLOW)/6_final.def PICTURE_PNG=$(ECO1)/layout/routing_full.png \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO1)/layout/routing_picture.log 2>&1
	convert $(ECO1)/layout/routing_full.png -resize 800x -colors 64 -strip PNG8:$@

# RELEASE 1.0'S VIEWS
handoff-1.0:
	$(MAKE) handoff HANDOFF_RELEASE=1.0

handoff-1.0-fails:
	$(MAKE) handoff-fails HANDOFF_RELEASE=1.0
