# LAYOUT
# PNR and THREADS come from the tools' make include.
LAYOUT_RESULTS ?= $(or $(FLOW_DIR),build/flow)
LAYOUT_NETLIST ?= $(LAYOUT_RESULTS)/1_synth.v
LAYOUT_SDC ?= $(LAYOUT_RESULTS)/1_synth.sdc
LAYOUT_SCRATCH ?= build/layout
LAYOUT_LOGS = $(LAYOUT_RESULTS)/logs
LAYOUT_ENV = LAYOUT_RESULTS=$(LAYOUT_RESULTS) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) THREADS=$(THREADS)
LAYOUT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef)
OPENROAD ?= openroad

# The scan-stitched netlist after placement is the one that equivalence proves.
LAYOUT_EQUIV_NETLIST = $(LAYOUT_RESULTS)/4_place.v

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

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/config.tcl \
    flow/floorplan.tcl flow/pins.tcl flow/scan.tcl
	$(call layout_stage,floorplan,2_floorplan)

$(LAYOUT_RESULTS)/3_pdn.odb: $(LAYOUT_RESULTS)/2_floorplan.odb flow/pdn.tcl
	$(call layout_stage,pdn,3_pdn)

$(LAYOUT_RESULTS)/4_place.odb: $(LAYOUT_RESULTS)/3_pdn.odb flow/place.tcl flow/pins.tcl flow/scan.tcl
	$(call layout_stage,place,4_place)

layout-check: $(LAYOUT_RESULTS)/4_place.odb
	python3 flow/check_floorplan.py --def $(LAYOUT_RESULTS)/4_place.def \
	  --floorplan $(LAYOUT_RESULTS)/2_floorplan.def --settings flow/config.tcl \
	  --interface doc/interface.rst --lef $(LAYOUT_LEFS)

# The check must refuse a layout whose first capture SRAM faces the wrong way.
layout-check-fails: $(LAYOUT_RESULTS)/4_place.odb
	@mkdir -p $(LAYOUT_SCRATCH)
	sed -E 's/^( *- CAP0\.u_ram fakeram_256x128 .*\)) FN ;/\1 N ;/' $(LAYOUT_RESULTS)/4_place.def \
	  > $(LAYOUT_SCRATCH)/flipped.def
	grep -Eq 'CAP0\.u_ram fakeram_256x128 .*\) N ;' $(LAYOUT_SCRATCH)/flipped.def
	! python3 flow/check_floorplan.py --def $(LAYOUT_SCRATCH)/flipped.def \
	  --floorplan $(LAYOUT_RESULTS)/2_floorplan.def --settings flow/config.tcl \
	  --interface doc/interface.rst --lef $(LAYOUT_LEFS)

# The viewer skips cells under a pixel, so the picture is drawn large and scaled.
layout-picture: runs/placement.png
runs/placement.png: $(LAYOUT_RESULTS)/4_place.odb flow/picture.tcl
	@mkdir -p $(LAYOUT_SCRATCH)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_RESULTS)/4_place.def \
	  PICTURE_PNG=$(LAYOUT_SCRATCH)/placement_full.png \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_SCRATCH)/picture.log 2>&1
	convert $(LAYOUT_SCRATCH)/placement_full.png -resize 800x -colors 64 -strip PNG8:$@

$(LAYOUT_RESULTS)/4_place.v $(LAYOUT_RESULTS)/4_place.def: $(LAYOUT_RESULTS)/4_place.odb ;
