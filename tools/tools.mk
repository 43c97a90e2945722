# Runs repeat exactly only at a fixed thread count: the spare clusters that
# placement adds follow the placed cells, and their count is a setting.
THREADS ?= 4
EQUIV_THREADS ?= $(THREADS)
EQUIV_BUDGET_S ?= 3600

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(shell $(SYNTH) --version; $(EQUIV) --version)
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null | head -1)

# LIBRARIES
# Slow corner only, LVT first. SLVT is held under 35% of the cells by the
# check after synthesis.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT RVT SLVT
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SS_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,$(LIB_GROUPS),$(ASAP7_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group))))
MACROS := fakeram_256x128 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SLVT_MAX_PCT ?= 35

# SYNTHESIS
SYNTH_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*
SIGNOFF_SDC_DIR := /opt/signoff

# Parameters of the top as NAME=VALUE, for the RTL of a metal revision
# (TOP_PARAMETERS=METAL_REVISION=1). Synthesis and the equivalence reference
# both take them.
TOP_PARAMETERS ?=

# Effort of the mapping search, empty for the tool's default. The speed grade
# takes high effort: at the default its netlist came out 1,587 cells larger,
# and its first global route overflowed among the lanes at every setting tried.
SYNTH_EFFORT_cd_estimator_34g := high
SYNTH_EFFORT ?= $(SYNTH_EFFORT_$(LEVEL))

SYNTH_SETTINGS = $(TOP) $(SYNTH_VT) $(SYNTH_DONT_USE) $(THREADS)$(if $(TOP_PARAMETERS), $(TOP_PARAMETERS))$(if $(SYNTH_EFFORT), effort $(SYNTH_EFFORT))

# Run from the project's root; $(1) is the output folder, $(2) its reports, $(3) the netlist
SYNTH_RUN = env SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC='$(FUNC_SDC)' \
    SYNTH_OUT='$(1)' SYNTH_REPORTS='$(2)' SYNTH_NETLIST='$(3)' THREADS='$(THREADS)' \
    SYNTH_LIBS='$(SS_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
    SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' SYNTH_LEVEL_DIR='$(CURDIR)/$(dir $(LEVEL_TABLE))' SYNTH_PARAMETERS='$(TOP_PARAMETERS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
    $(SYNTH) --run-record $(2)/synth_run.txt tools/synth.tcl

# Standard cells and area by unit, from the count by module
UNIT_COUNT = python3 tools/cells_by_unit.py --top $(TOP) $(addprefix --macro ,$(MACROS))

# Share of SLVT cells in a netlist, which must stay under the cap
VT_SHARE = python3 tools/vt_share.py --max-pct $(SLVT_MAX_PCT)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. Scan outputs exist only in
# the netlist and are taken off both sides; scan_en is held at 0 by the job.
# The layout's netlist is proved in two steps: the RTL against the
# synthesized netlist, with the synthesis's hints, then that netlist against
# the layout's, register by register. The direct job ends without an answer.
SCAN_OUTPUTS := scan_out
EQUIV_CLOCKS := clk
EQUIV_JOB = python3 tools/equiv_job.py --top $(TOP) --libs '$(SS_LIBS) $(MACRO_LIBS)' \
    --clocks '$(EQUIV_CLOCKS)' --constants 'scan_en=0' --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)
DROP_SCAN = python3 tools/drop_outputs.py --top $(TOP) $(addprefix --port ,$(SCAN_OUTPUTS))

# RTL against a synthesized netlist: $(1) the netlist, $(2) its hints, $(3) the job folder
EQUIV_PREPARE_RTL = rm -rf $(3) && mkdir -p $(3)/in && \
    $(SYNTH) ref --top $(TOP) $(addprefix -G ,$(TOP_PARAMETERS)) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
        $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(3)/in/findings.txt \
        -o $(3)/in/ref.v $(RTL_FILES) && \
    $(DROP_SCAN) $(1) $(3)/in/net.v && \
    cp -r $(2) $(3)/in/hints && \
    $(EQUIV_JOB) --template tools/equiv.yaml --findings $(3)/in/findings.txt -o $(3)/job.yaml

# Synthesized netlist against the layout's: $(1) the first, $(2) the second, $(3) the job folder.
# A netlist after the clock tree takes tools/equiv_routed.yaml.
EQUIV_LAYOUT_TEMPLATE ?= tools/equiv_layout.yaml
EQUIV_PREPARE_LAYOUT = rm -rf $(3) && mkdir -p $(3)/in && \
    $(DROP_SCAN) $(1) $(3)/in/golden.v && \
    $(DROP_SCAN) $(2) $(3)/in/net.v && \
    $(EQUIV_JOB) --template $(EQUIV_LAYOUT_TEMPLATE) -o $(3)/job.yaml

EQUIV_RUN = (cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml)
