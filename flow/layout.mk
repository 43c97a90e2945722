# LAYOUT
# PNR and THREADS come from the tools' make include.
# a level that keeps another layout's pins has their table beside its settings
LEVEL_PINS := $(wildcard flow/levels/$(LEVEL)_pins.tsv)
LEVEL_SEEDS := $(wildcard flow/levels/$(LEVEL)_seeds.tsv)
LAYOUT_RESULTS ?= $(or $(FLOW_DIR),build/flow)
LAYOUT_NETLIST ?= $(LAYOUT_RESULTS)/1_synth.v
LAYOUT_SDC ?= $(LAYOUT_RESULTS)/1_synth.sdc
LAYOUT_SCRATCH ?= $(BUILD)/layout
LAYOUT_LOGS = $(LAYOUT_RESULTS)/logs
LAYOUT_ENV = LAYOUT_TOP=$(TOP) LAYOUT_RESULTS=$(LAYOUT_RESULTS) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) THREADS=$(THREADS)
LAYOUT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef)
OPENROAD ?= openroad

# The scan-stitched netlist after placement is the one that equivalence proves.
LAYOUT_EQUIV_NETLIST = $(LAYOUT_RESULTS)/4_place.v

# A stage is redone when its scripts' content changes, not their dates: each
# stage's stamp holds their hashes and the layout tool's version.
LAYOUT_VERSION = $(PNR_VERSION)

# Each stage keeps its log, and make stops on the stage's exit code.
define layout_stage
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_RESULTS)/reports
	$(LAYOUT_ENV) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_LOGS)/$(2).log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/$(2).log | tail -20; exit 1)
endef

.PHONY: layout-stages floorplan pdn place layout-check layout-check-fails layout-picture

layout-stages: $(LAYOUT_RESULTS)/4_place.odb
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
pdn: $(LAYOUT_RESULTS)/3_pdn.odb
place: $(LAYOUT_RESULTS)/4_place.odb

# A change that starts from a finished database (LAYOUT_START) leaves out the
# stages before finish, so that make never reaches back into them inside that
# change's folder.
ifeq ($(LAYOUT_START),)
$(eval $(call content_stamp,floorplan,$(LEVEL_SETTINGS) $(LEVEL_SDC) $(LEVEL_PINS) flow/floorplan.tcl flow/pins.tcl flow/scan.tcl,$(LEVEL_ROW) $(LAYOUT_VERSION)))
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(STAMPS)/floorplan.hash
	$(call layout_stage,floorplan,2_floorplan)

$(eval $(call content_stamp,pdn,flow/pdn.tcl,$(LAYOUT_VERSION)))
$(LAYOUT_RESULTS)/3_pdn.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(STAMPS)/pdn.hash
	$(call layout_stage,pdn,3_pdn)

$(eval $(call content_stamp,place,flow/place.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl $(LEVEL_PINS) $(LEVEL_SEEDS),$(LAYOUT_VERSION)))
$(LAYOUT_RESULTS)/4_place.odb: $(LAYOUT_RESULTS)/3_pdn.odb $(STAMPS)/place.hash
	$(call layout_stage,place,4_place)
endif

LAYOUT_CHECK = python3 flow/check_floorplan.py --floorplan $(LAYOUT_RESULTS)/2_floorplan.def \
  --interface doc/interface.rst --lef $(LAYOUT_LEFS)

layout-check: $(LAYOUT_RESULTS)/4_place.odb
	$(LAYOUT_CHECK) --def $(LAYOUT_RESULTS)/4_place.def --settings $(LEVEL_SETTINGS)

# The check must refuse a layout whose first capture SRAM faces the wrong way,
# one whose first capture SRAM has its read data and clock pin at the other
# ends (the other level's turn), one whose die is 0.56 um lower than the fixed
# outline, and settings that name a setting in both files. Each case holds
# at both levels, so none names an orientation or a height.
LAYOUT_FACING_TURN := N FN FN N FS S S FS
LAYOUT_ENDS_TURN := N FS FS N FN S S FN

# $(1) pairs of DEF orientations, $(2) the copy
define layout_turn_cap0
	awk -v turn='$(1)' 'BEGIN {count = split(turn, pair, " "); for (i = 1; i < count; i += 2) to[pair[i]] = pair[i + 1]} \
	  $$1 == "-" && $$2 == "CAP0.u_ram" && $$(NF - 1) in to {$$(NF - 1) = to[$$(NF - 1)]} {print}' \
	  $(LAYOUT_RESULTS)/4_place.def > $(2)
	! cmp -s $(LAYOUT_RESULTS)/4_place.def $(2)
endef

layout-check-fails: $(LAYOUT_RESULTS)/4_place.odb
	@mkdir -p $(LAYOUT_SCRATCH)
	$(call layout_turn_cap0,$(LAYOUT_FACING_TURN),$(LAYOUT_SCRATCH)/flipped.def)
	! $(LAYOUT_CHECK) --def $(LAYOUT_SCRATCH)/flipped.def --settings $(LEVEL_SETTINGS) | tee $(LAYOUT_SCRATCH)/flipped.log
	grep -H '^MISS: CAP0 (lower, facing east) is ' $(LAYOUT_SCRATCH)/flipped.log
	$(call layout_turn_cap0,$(LAYOUT_ENDS_TURN),$(LAYOUT_SCRATCH)/turned.def)
	! $(LAYOUT_CHECK) --def $(LAYOUT_SCRATCH)/turned.def --settings $(LEVEL_SETTINGS) | tee $(LAYOUT_SCRATCH)/turned.log
	grep -H '^MISS: CAP0 (lower, facing east) is ' $(LAYOUT_SCRATCH)/turned.log
	grep -H '^MISS: CAP0 clock pin at y ' $(LAYOUT_SCRATCH)/turned.log
	awk '$$1 == "DIEAREA" {$$8 -= 560} {print}' $(LAYOUT_RESULTS)/4_place.def > $(LAYOUT_SCRATCH)/shrunk.def
	! cmp -s $(LAYOUT_RESULTS)/4_place.def $(LAYOUT_SCRATCH)/shrunk.def
	! $(LAYOUT_CHECK) --def $(LAYOUT_SCRATCH)/shrunk.def --settings $(LEVEL_SETTINGS) | tee $(LAYOUT_SCRATCH)/shrunk.log
	grep -q 'not the fixed' $(LAYOUT_SCRATCH)/shrunk.log
	grep -h '^set macro_halo ' $(LEVEL_SETTINGS) > $(LAYOUT_SCRATCH)/again.tcl
	! $(LAYOUT_CHECK) --def $(LAYOUT_RESULTS)/4_place.def --settings $(LEVEL_SETTINGS) $(LAYOUT_SCRATCH)/again.tcl \
	  | tee $(LAYOUT_SCRATCH)/again.log
	grep -H 'macro_halo is set in both' $(LAYOUT_SCRATCH)/again.log

# The viewer skips cells under a pixel, so the picture is drawn large and scaled.
layout-picture: runs/$(PICTURE_PREFIX)placement.png
runs/$(PICTURE_PREFIX)placement.png: $(LAYOUT_RESULTS)/4_place.odb flow/picture.tcl
	@mkdir -p $(LAYOUT_SCRATCH)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_RESULTS)/4_place.def \
	  PICTURE_PNG=$(LAYOUT_SCRATCH)/placement_full.png \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_SCRATCH)/picture.log 2>&1
	convert $(LAYOUT_SCRATCH)/placement_full.png -resize 800x -colors 64 -strip PNG8:$@

$(LAYOUT_RESULTS)/4_place.v $(LAYOUT_RESULTS)/4_place.def: $(LAYOUT_RESULTS)/4_place.odb ;

# CLOCK TREE
.PHONY: cts
layout-stages: $(LAYOUT_RESULTS)/5_cts.odb
cts: $(LAYOUT_RESULTS)/5_cts.odb

# The tree, then hold repair one corner a session: FF, TT, and SS last, which
# also mends setup.
define layout_hold
	$(LAYOUT_ENV) HOLD_CORNER=$(1) HOLD_INPUT=$(2) HOLD_OUTPUT=$(3) $(PNR) -exit flow/hold.tcl \
	  > $(LAYOUT_LOGS)/5_hold_$(1).log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/5_hold_$(1).log | tail -20; exit 1)
endef

ifeq ($(LAYOUT_START),)
$(eval $(call content_stamp,cts,flow/cts.tcl flow/clock_tree.tcl flow/hold.tcl tools/layout_hooks.tcl,$(LAYOUT_VERSION)))
$(LAYOUT_RESULTS)/5_cts.odb: $(LAYOUT_RESULTS)/4_place.odb $(LAYOUT_SDC) $(STAMPS)/cts.hash
	$(call layout_stage,cts,5_1_tree)
	$(call layout_hold,ff,5_1_tree,5_2_hold_ff)
	$(call layout_hold,tt,5_2_hold_ff,5_2_hold_tt)
	$(call layout_hold,ss,5_2_hold_tt,5_cts)
endif

$(LAYOUT_RESULTS)/5_cts.def: $(LAYOUT_RESULTS)/5_cts.odb ;

# Arrival at every clock sink in three corners, then the report by group
.PHONY: clock-report clock-report-fails
CLOCK_SINKS = $(LAYOUT_RESULTS)/reports/5_cts_clock_sinks.tsv

clock-report: $(CLOCK_SINKS)
	python3 flow/clock_report.py --srams $(SRAM_COUNT) $(CLOCK_SINKS) --output $(LAYOUT_RESULTS)/reports/5_cts_clock.rpt

$(CLOCK_SINKS): $(LAYOUT_RESULTS)/5_cts.odb flow/clock_sinks.tcl flow/clock_tree.tcl
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_RESULTS)/reports
	$(LAYOUT_ENV) $(PNR) -exit flow/clock_sinks.tcl > $(LAYOUT_LOGS)/5_cts_clock_sinks.log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/5_cts_clock_sinks.log | tail -20; exit 1)

# The same report on the finished layout and its extracted parasitics, for
# make signoff
.PHONY: clock-report-final
CLOCK_SINKS_FINAL = $(LAYOUT_RESULTS)/reports/6_final_clock_sinks.tsv

clock-report-final: $(CLOCK_SINKS_FINAL)
	python3 flow/clock_report.py --srams $(SRAM_COUNT) $(CLOCK_SINKS_FINAL) --output $(LAYOUT_RESULTS)/reports/6_final_clock.rpt

$(CLOCK_SINKS_FINAL): $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/views/$(TOP).spef flow/clock_sinks.tcl flow/clock_tree.tcl
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_RESULTS)/reports
	$(LAYOUT_ENV) CLOCK_STAGE=6_final CLOCK_SPEF=$(LAYOUT_VIEW_DIR)/$(TOP).spef \
	  $(PNR) -exit flow/clock_sinks.tcl > $(LAYOUT_LOGS)/6_final_clock_sinks.log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/6_final_clock_sinks.log | tail -20; exit 1)

# Clock path at SS to the latest, median and earliest sinks, level by level,
# with the windows of the branches below the spine taps
.PHONY: clock-path clock-path-final
CLOCK_PATH = $(LAYOUT_RESULTS)/reports/5_cts_clock_path.rpt
CLOCK_PATH_FINAL = $(LAYOUT_RESULTS)/reports/6_final_clock_path.rpt
clock-path: $(CLOCK_PATH)
clock-path-final: $(CLOCK_PATH_FINAL)

$(CLOCK_PATH): $(LAYOUT_RESULTS)/5_cts.odb flow/clock_path.tcl flow/clock_tree.tcl
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_RESULTS)/reports
	$(LAYOUT_ENV) CLOCK_PATH=$@ $(PNR) -exit flow/clock_path.tcl > $(LAYOUT_LOGS)/5_cts_clock_path.log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/5_cts_clock_path.log | tail -20; exit 1)

$(CLOCK_PATH_FINAL): $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/views/$(TOP).spef flow/clock_path.tcl flow/clock_tree.tcl
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_RESULTS)/reports
	$(LAYOUT_ENV) CLOCK_STAGE=6_final CLOCK_SPEF=$(LAYOUT_VIEW_DIR)/$(TOP).spef CLOCK_PATH=$@ \
	  $(PNR) -exit flow/clock_path.tcl > $(LAYOUT_LOGS)/6_final_clock_path.log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/6_final_clock_path.log | tail -20; exit 1)

# The report must refuse a table that lost a column, one that lost an SRAM,
# one that puts a register of the bus slave on clk and one without a
# neighbor of the bus hold flop. A sink of axi_clk with another name must
# land in the bus domain.
clock-report-fails: $(CLOCK_SINKS)
	@mkdir -p $(LAYOUT_SCRATCH)
	cut -f1-4,6- $(CLOCK_SINKS) > $(LAYOUT_SCRATCH)/clock_no_ff.tsv
	! python3 flow/clock_report.py --srams $(SRAM_COUNT) $(LAYOUT_SCRATCH)/clock_no_ff.tsv
	grep -v '^WS7\.u_ram/' $(CLOCK_SINKS) > $(LAYOUT_SCRATCH)/clock_no_sram.tsv
	! python3 flow/clock_report.py --srams $(SRAM_COUNT) $(LAYOUT_SCRATCH)/clock_no_sram.tsv
	awk -F'\t' -v OFS='\t' '$$1 ~ /^u_axi_lite_slave\./ && !done {$$2 = "clk"; done = 1} {print}' \
	  $(CLOCK_SINKS) > $(LAYOUT_SCRATCH)/clock_slave_on_clk.tsv
	! python3 flow/clock_report.py --srams $(SRAM_COUNT) $(LAYOUT_SCRATCH)/clock_slave_on_clk.tsv 2> $(LAYOUT_SCRATCH)/clock_slave_on_clk.log
	grep -H 'register of the bus slave on clk' $(LAYOUT_SCRATCH)/clock_slave_on_clk.log
	grep -v '^u_clock_divider\.phase' $(CLOCK_SINKS) > $(LAYOUT_SCRATCH)/clock_no_phase.tsv
	! python3 flow/clock_report.py --srams $(SRAM_COUNT) $(LAYOUT_SCRATCH)/clock_no_phase.tsv
	awk -F'\t' -v OFS='\t' '$$1 ~ /^u_reset_control\.bus_hold/ {$$2 = "axi_clk"} {print}' \
	  $(CLOCK_SINKS) > $(LAYOUT_SCRATCH)/clock_hold_on_bus.tsv
	python3 flow/clock_report.py --srams $(SRAM_COUNT) $(LAYOUT_SCRATCH)/clock_hold_on_bus.tsv > $(LAYOUT_SCRATCH)/clock_hold_on_bus.rpt
	grep -H 'outside the bus slave: u_reset_control\.bus_hold' $(LAYOUT_SCRATCH)/clock_hold_on_bus.rpt

# ROUTING AND FINISH
.PHONY: route final gds layout-views routing-picture
layout-stages: $(LAYOUT_RESULTS)/6_final.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/6_final.odb
gds: $(LAYOUT_RESULTS)/6_final.gds

ifeq ($(LAYOUT_START),)
$(eval $(call content_stamp,route,flow/route.tcl flow/clock_tree.tcl tools/layout_hooks.tcl,$(LAYOUT_VERSION)))
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_cts.odb $(LAYOUT_SDC) $(STAMPS)/route.hash
	$(call layout_stage,route,5_route)
endif

$(LAYOUT_RESULTS)/5_route.def: $(LAYOUT_RESULTS)/5_route.odb ;

# The route after repair drawn again under two other seeds, for the record
.PHONY: route-seeds
route-seeds: $(LAYOUT_RESULTS)/5_cts.odb
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) ROUTE_SEEDS="1 2" $(PNR) -exit flow/route.tcl > $(LAYOUT_LOGS)/5_route_seeds.log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/5_route_seeds.log | tail -20; exit 1)
	grep -H . $(LAYOUT_RESULTS)/reports/5_route_seeds.rpt
	! grep -Ev ': 0 overflowing' $(LAYOUT_RESULTS)/reports/5_route_seeds.rpt

# Nets through each gcell over its tracks, at the fullest layer, from the
# route guides of the draw that detailed routing takes
.PHONY: congestion-picture
congestion-picture: runs/$(PICTURE_PREFIX)congestion.png
runs/$(PICTURE_PREFIX)congestion.png: $(LAYOUT_RESULTS)/5_route.odb flow/congestion_map.py
	python3 flow/congestion_map.py --guides $(LAYOUT_RESULTS)/reports/5_route.guide \
	  --def $(LAYOUT_RESULTS)/5_cts.def --tech-lef $(word 1,$(LAYOUT_LEFS)) \
	  --macro-lef $(filter %fakeram_256x128.lef %fakeram_256x64.lef,$(LAYOUT_LEFS)) \
	  --pixels-per-um 2 -o $@

# HOLD ECO
# The routed layout is timed from its extraction one corner a session, and a
# corner that misses the hold target gets hold cells and an incremental route.
# A pass at SS before them pads the clock pins of early registers on port
# paths, where the level asks for it, and passes the layout on otherwise.
define layout_eco
	$(LAYOUT_ENV) ECO_CORNER=$(if $(4),ss,$(1)) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(4) $(PNR) -exit flow/eco_hold.tcl \
	  > $(LAYOUT_LOGS)/5_eco_$(1).log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/5_eco_$(1).log | tail -20; exit 1)
endef

.PHONY: eco
eco: $(LAYOUT_RESULTS)/5_eco.odb
ifeq ($(LAYOUT_START),)
$(eval $(call content_stamp,eco_hold,flow/eco_hold.tcl flow/clock_tree.tcl tools/layout_hooks.tcl,$(LAYOUT_VERSION)))
$(LAYOUT_RESULTS)/5_eco.odb: $(LAYOUT_RESULTS)/5_route.odb $(STAMPS)/eco_hold.hash
	$(call layout_eco,ports,5_route,5_eco_ports,ECO_PASS=ports)
	$(call layout_eco,ff,5_eco_ports,5_eco_ff)
	$(call layout_eco,tt,5_eco_ff,5_eco_tt)
	$(call layout_eco,ss,5_eco_tt,5_eco)
endif

$(eval $(call content_stamp,finish,flow/finish.tcl flow/spares.tcl,$(LAYOUT_VERSION)))
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_eco.odb $(STAMPS)/finish.hash
	$(call layout_stage,finish,6_final)

LAYOUT_VIEW_DIR = $(LAYOUT_RESULTS)/views
$(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_VIEW_DIR)/$(TOP).spef \
  $(LAYOUT_VIEW_DIR)/$(TOP).sdc $(LAYOUT_VIEW_DIR)/$(TOP).v: $(LAYOUT_RESULTS)/6_final.odb ;

# GDS
# The cells keep their own layouts as instances. The SRAMs have none and stay
# empty cells, which the decks take as black boxes.
LAYOUT_GDS_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_, \
  L_220121a.gds R_220121a.gds SL_220121a.gds)
$(eval $(call content_stamp,gds,flow/gds.py,))
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.def $(STAMPS)/gds.hash
	@mkdir -p $(LAYOUT_LOGS)
	python3 flow/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS_CELLS) --top $(TOP) --black-box 'fakeram_*' \
	  -o $@ > $(LAYOUT_LOGS)/6_gds.log 2>&1 || (tail -5 $(LAYOUT_LOGS)/6_gds.log; exit 1)

# VIEWS
# Each Liberty view is written by a session of its own corner.
LAYOUT_VIEWS = $(addprefix $(LAYOUT_VIEW_DIR)/$(TOP), _ss.lib _tt.lib _ff.lib .lef)
layout-views: $(LAYOUT_VIEWS)

$(LAYOUT_VIEW_DIR)/$(TOP)_%.lib: private LAYOUT_ENV += VIEW=$*
$(eval $(call content_stamp,views,flow/views.tcl,$(LAYOUT_VERSION)))
$(LAYOUT_VIEW_DIR)/$(TOP)_%.lib: $(LAYOUT_RESULTS)/6_final.odb $(STAMPS)/views.hash
	$(call layout_stage,views,6_views_$*)

$(LAYOUT_VIEW_DIR)/$(TOP).lef: private LAYOUT_ENV += VIEW=lef
$(LAYOUT_VIEW_DIR)/$(TOP).lef: $(LAYOUT_RESULTS)/6_final.odb $(STAMPS)/views.hash
	$(call layout_stage,views,6_views_lef)

# ROUTED PICTURE
routing-picture: runs/$(PICTURE_PREFIX)routing.png
runs/$(PICTURE_PREFIX)routing.png: $(LAYOUT_RESULTS)/6_final.def flow/picture.tcl
	@mkdir -p $(LAYOUT_SCRATCH)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def \
	  PICTURE_PNG=$(LAYOUT_SCRATCH)/routing_full.png \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_SCRATCH)/routing_picture.log 2>&1
	convert $(LAYOUT_SCRATCH)/routing_full.png -resize 800x -colors 64 -strip PNG8:$@

# CELLS BY THRESHOLD VOLTAGE
# Each stage's result of a build, counted by flavor, with what each stage
# changed. Stages are read as they are and never built here.
.PHONY: vt-by-stage vt-by-stage-fails
VT_STAGES = 1_synth.v 2_floorplan.def 3_pdn.def 4_place.def 5_1_tree.def 5_2_hold_ff.def \
  5_2_hold_tt.def 5_cts.def 5_route.def 5_eco_ports.def 5_eco_ff.def 5_eco_tt.def 5_eco.def 6_final.def
VT_REPORT ?= $(LAYOUT_RESULTS)/reports/vt_by_stage.rpt
VT_BAD = $(LAYOUT_SCRATCH)/vt_bad

vt-by-stage:
	@mkdir -p $(dir $(VT_REPORT))
	python3 flow/vt_by_stage.py $(LAYOUT_RESULTS) --lef $(LAYOUT_LEFS) --stages $(VT_STAGES) --output $(VT_REPORT)

# The count must refuse a missing stage, and a DEF and a netlist each with a
# line that it cannot read.
vt-by-stage-fails:
	rm -rf $(VT_BAD) && mkdir -p $(VT_BAD)
	sed '/^COMPONENTS /a\    - CAP0._013_ INVx1_ASAP7_75t_R + PLACED ( 1 2 ;' $(LAYOUT_RESULTS)/2_floorplan.def \
	  > $(VT_BAD)/2_floorplan.def
	! python3 flow/vt_by_stage.py $(VT_BAD) --lef $(LAYOUT_LEFS) --stages 2_floorplan.def 2> $(VT_BAD)/def.log
	grep -H '2_floorplan.def:[0-9]*: cannot parse' $(VT_BAD)/def.log
	sed '0,/^  wire \(.*\);$$/s//  wire \1/' $(LAYOUT_RESULTS)/1_synth.v > $(VT_BAD)/1_synth.v
	! python3 flow/vt_by_stage.py $(VT_BAD) --lef $(LAYOUT_LEFS) --stages 1_synth.v 2> $(VT_BAD)/netlist.log
	grep -H '1_synth.v:[0-9]*: cannot parse' $(VT_BAD)/netlist.log
	! python3 flow/vt_by_stage.py $(VT_BAD) --lef $(LAYOUT_LEFS) --stages 2_floorplan.def 3_pdn.def 2> $(VT_BAD)/missing.log
	grep -H '3_pdn.def: missing' $(VT_BAD)/missing.log

# LEAKAGE
# Standard cells and SRAMs apart, at TT and SS, from the finished layout and
# its extraction, one corner a session
.PHONY: leakage
LEAKAGE_REPORTS = $(foreach corner,tt ss,$(LAYOUT_RESULTS)/reports/6_final_leakage_$(corner).rpt)
leakage: $(LEAKAGE_REPORTS)
	cat $^

$(LAYOUT_RESULTS)/reports/6_final_leakage_%.rpt: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_VIEW_DIR)/$(TOP).spef flow/leakage.tcl
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) LEAKAGE_CORNER=$* LEAKAGE_DB=$(LAYOUT_RESULTS)/6_final.odb LEAKAGE_SPEF=$(LAYOUT_VIEW_DIR)/$(TOP).spef \
	  LEAKAGE_REPORT=$@ $(PNR) -exit flow/leakage.tcl > $(LAYOUT_LOGS)/6_final_leakage_$*.log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/6_final_leakage_$*.log | tail -20; exit 1)

# PORT BUFFERS
# Each stage that repairs or resizes ends with FLOW-FAIL when a switching port
# has lost its buffer, so the guard's procs join those stages' stamps.
$(eval $(call content_stamp,port_buffers,flow/port_buffers.tcl,$(LAYOUT_VERSION)))
ifeq ($(LAYOUT_START),)
$(addprefix $(LAYOUT_RESULTS)/,4_place.odb 5_cts.odb 5_route.odb 5_eco.odb): $(STAMPS)/port_buffers.hash
endif
$(LAYOUT_RESULTS)/6_final.odb: $(STAMPS)/port_buffers.hash

PORT_BUFFERS_SCRATCH = $(LAYOUT_SCRATCH)/port_buffers
PORT_BUFFERS_DB ?= $(LAYOUT_RESULTS)/6_final.odb
define port_buffers_session
$(LAYOUT_ENV) $(1) $(PNR) -exit flow/check_port_buffers.tcl > $(2) 2>&1
endef

.PHONY: port-buffers port-buffers-fails
port-buffers: $(PORT_BUFFERS_DB)
	@mkdir -p $(PORT_BUFFERS_SCRATCH)
	$(call port_buffers_session,PORT_BUFFERS_INPUT=$<,$(PORT_BUFFERS_SCRATCH)/check.log) \
	  || (grep -E '^(input|output) |FLOW-FAIL|ERROR|Error' $(PORT_BUFFERS_SCRATCH)/check.log | tail -20; exit 1)
	grep -H '^port buffers' $(PORT_BUFFERS_SCRATCH)/check.log

# $(1) the port whose buffer a copy of the placed database loses
define port_buffers_remove
	$(call port_buffers_session,PORT_BUFFERS_INPUT=$(LAYOUT_RESULTS)/4_place.odb PORT_BUFFERS_OUTPUT=$(PORT_BUFFERS_BAD)/$(1).odb \
	  PORT_BUFFERS_REMOVE=$(1),$(PORT_BUFFERS_BAD)/$(1)_copy.log) \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(PORT_BUFFERS_BAD)/$(1)_copy.log | tail -20; exit 1)
	! $(call port_buffers_session,PORT_BUFFERS_INPUT=$(PORT_BUFFERS_BAD)/$(1).odb,$(PORT_BUFFERS_BAD)/$(1).log)
	grep -H 'FLOW-FAIL: .*: 1 switching ports without a buffer of their own' $(PORT_BUFFERS_BAD)/$(1).log
endef

# The guard must refuse a copy in which sample_valid drives its load
# directly, as placement's repair once left the derivative, and one in which
# s_axi_rvalid hangs on a driver that the bus slave's logic shares.
PORT_BUFFERS_BAD = $(PORT_BUFFERS_SCRATCH)/bad
port-buffers-fails: $(LAYOUT_RESULTS)/4_place.odb
	rm -rf $(PORT_BUFFERS_BAD) && mkdir -p $(PORT_BUFFERS_BAD)
	$(call port_buffers_remove,sample_valid)
	grep -H '^input sample_valid drives .*, no buffer or inverter$$' $(PORT_BUFFERS_BAD)/sample_valid.log
	$(call port_buffers_remove,s_axi_rvalid)
	grep -H '^output s_axi_rvalid shares its driver .* with ' $(PORT_BUFFERS_BAD)/s_axi_rvalid.log

# MARGIN LAYOUTS
# The level again under closure study names that change its placement, each
# in a folder of its own from the level's synthesized netlist, with its
# routing picture. They show how far the tree's figures move with the
# placement, and their open spare count keeps any of them from sign-off.
MARGIN_LAYOUTS ?= routes_93 routes_97
.PHONY: margin-layouts
margin-layouts: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	$(foreach name,$(MARGIN_LAYOUTS),LAYOUT_CLOSURE=$(name) $(MAKE) --no-print-directory \
	  final layout-views clock-report-final routing-picture \
	  FLOW_DIR=$(BUILD)/margin/$(name)/flow STAMPS=$(BUILD)/margin/$(name)/stamps \
	  LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) PICTURE_PREFIX=$(PICTURE_PREFIX)margin_$(name)_ &&) true
