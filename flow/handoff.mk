# HAND-OFF
# Every view that the DSP takes, in one folder with a manifest. The routed
# GDS, netlist and SPEF are copied from the layout; the LEF, the Liberty views
# (one corner a session), the mode SDCs and the clock report are written from
# the finished database. Each input below can be named on the command line,
# so that the same targets serve another layout with its own constraints.
HANDOFF_LAYOUT ?= $(LAYOUT_RESULTS)
HANDOFF_LAYOUT_LOGS ?= $(HANDOFF_LAYOUT)/logs
HANDOFF_FUNC_SDC ?= $(FUNC_SDC)
HANDOFF_SHIFT_SDC ?= $(SHIFT_SDC)
# Each level lists its own known deviations.
HANDOFF_DEVIATIONS ?= checks/handoff/liberty_deviations$(if $(filter-out cd_estimator,$(LEVEL)),_$(LEVEL)).tsv
HANDOFF_PAIR_SDC ?= checks/handoff/pair/cd_estimator_pair.sdc
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
HANDOFF_RUN ?= $(HANDOFF_LAYOUT)

# Outputs: the views, the checks' work and the view sessions' logs
HANDOFF_DIR ?= $(HANDOFF_LAYOUT)/handoff
HANDOFF_WORK ?= $(LAYOUT_SCRATCH)/handoff
HANDOFF_LOGS ?= $(HANDOFF_LAYOUT)/logs

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .v .spef .lef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) _clock.rpt)
STA ?= sta

.PHONY: handoff handoff-views handoff-check handoff-fails

# The command that checked the views, as the manifest gives it
HANDOFF_CHECK_COMMAND = make handoff-check$(if $(filter-out cd_estimator,$(LEVEL)), LEVEL=$(LEVEL))

handoff: handoff-check
	python3 checks/handoff/manifest.py --top $(TOP) --folder $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' \
	  --layout $(HANDOFF_LAYOUT)/6_final.def --signoff $(HANDOFF_SIGNOFF) \
	  --checked '$(HANDOFF_CHECK_COMMAND): LEF, Liberty at $(HANDOFF_CORNERS) with $(HANDOFF_DEVIATIONS), two-instance wrapper' \
	  --view '$(TOP).gds|flow/gds.py|$(HANDOFF_LAYOUT_LOGS)/6_gds.log' \
	  --view '$(TOP).v|flow/finish.tcl, without fill, decap and taps|$(HANDOFF_LAYOUT_LOGS)/6_final.log' \
	  --view '$(TOP).spef|flow/finish.tcl, extracted with the platform rules|$(HANDOFF_LAYOUT_LOGS)/6_final.log' \
	  --view '$(TOP).lef|flow/views.tcl VIEW=lef|$(HANDOFF_LOGS)/handoff_lef.log' \
	  --view '$(TOP)_func.sdc|flow/views.tcl VIEW=func, $(HANDOFF_FUNC_SDC)|$(HANDOFF_LOGS)/handoff_func.log' \
	  --view '$(TOP)_shift.sdc|flow/views.tcl VIEW=shift, $(HANDOFF_SHIFT_SDC)|$(HANDOFF_LOGS)/handoff_shift.log' \
	  $(foreach corner,$(HANDOFF_CORNERS),--view '$(TOP)_$(corner).lib|flow/views.tcl VIEW=$(corner), $(HANDOFF_FUNC_SDC)|$(HANDOFF_LOGS)/handoff_$(corner).log') \
	  --view '$(TOP)_clock.rpt|flow/clock_sinks.tcl, flow/clock_report.py|$(HANDOFF_LOGS)/handoff_clock_sinks.log'

handoff-views: $(HANDOFF_VIEWS)

# THE LAYOUT
# The layout is read here and never made: its own rules reach back to
# synthesis, and the hand-off must not rebuild the layout it describes. A
# stamp of its files' hashes stands for it, so that the views still follow a
# new layout in the same folder.
HANDOFF_LAYOUT_FILES = $(addprefix $(HANDOFF_LAYOUT)/, 6_final.odb 6_final.def 6_final.gds \
  views/$(TOP).spef views/$(TOP).v)
HANDOFF_STAMP = $(HANDOFF_WORK)/layout.hash

$(HANDOFF_STAMP): FORCE
	@for file in $(HANDOFF_LAYOUT_FILES); do \
	  test -s $$file || { echo "HANDOFF-FAIL: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# COPIES OF THE LAYOUT
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/6_final.gds $@

$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/views/$(TOP).spef $@

# The netlist must hold no fill, decap or tap cell.
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	! grep -En '^\s*(DECAPx|FILLER|TAPCELL)\S* ' $(HANDOFF_LAYOUT)/views/$(TOP).v
	cp $(HANDOFF_LAYOUT)/views/$(TOP).v $@

# WRITTEN VIEWS
# $(1) the view, $(2) the SDC that the session reads
define handoff_view
	@mkdir -p $(HANDOFF_LOGS)
	LAYOUT_TOP=$(TOP) LAYOUT_RESULTS=$(HANDOFF_LAYOUT) LAYOUT_SDC=$(2) THREADS=$(THREADS) VIEW=$(1) VIEW_DIR=$(HANDOFF_DIR) \
	  VIEW_WORK=$(HANDOFF_WORK) $(PNR) -exit flow/views.tcl > $(HANDOFF_LOGS)/handoff_$(1).log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(HANDOFF_LOGS)/handoff_$(1).log | tail -20; exit 1)
endef

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_STAMP) flow/views.tcl
	$(call handoff_view,lef,$(HANDOFF_FUNC_SDC))

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(HANDOFF_STAMP) $(HANDOFF_FUNC_SDC) flow/views.tcl
	$(call handoff_view,func,$(HANDOFF_FUNC_SDC))

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(HANDOFF_STAMP) $(HANDOFF_SHIFT_SDC) flow/views.tcl
	$(call handoff_view,shift,$(HANDOFF_SHIFT_SDC))

# Each Liberty view comes from the functional SDC less its set_driving_cell
# lines, which the session leaves beside it for the check.
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_WORK)/$(TOP)_no_driver_%.sdc: $(HANDOFF_STAMP) $(HANDOFF_FUNC_SDC) flow/views.tcl
	$(call handoff_view,$*,$(HANDOFF_FUNC_SDC))

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(TOP)_no_driver_$(corner).sdc)

# The clock report times the finished layout on its extracted parasitics.
$(HANDOFF_WORK)/clock_sinks.tsv: $(HANDOFF_STAMP) $(HANDOFF_FUNC_SDC) flow/clock_sinks.tcl flow/clock_tree.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LAYOUT_TOP=$(TOP) LAYOUT_RESULTS=$(HANDOFF_LAYOUT) LAYOUT_SDC=$(HANDOFF_FUNC_SDC) THREADS=$(THREADS) CLOCK_STAGE=6_final \
	  CLOCK_SPEF=$(HANDOFF_LAYOUT)/views/$(TOP).spef CLOCK_SINKS=$@ \
	  $(PNR) -exit flow/clock_sinks.tcl > $(HANDOFF_LOGS)/handoff_clock_sinks.log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(HANDOFF_LOGS)/handoff_clock_sinks.log | tail -20; exit 1)

$(HANDOFF_DIR)/$(TOP)_clock.rpt: $(HANDOFF_WORK)/clock_sinks.tsv flow/clock_report.py
	@mkdir -p $(@D)
	python3 flow/clock_report.py --srams $(SRAM_COUNT) $< --output $@

# TWO-INSTANCE WRAPPER
# Every level's wrapper is the four-lane one with the block's name changed,
# so the two cannot drift apart. For the four-lane block it is a plain copy.
HANDOFF_PAIR_SOURCE := checks/handoff/pair/cd_estimator_pair.v
HANDOFF_PAIR_WRAPPER = $(HANDOFF_WORK)/pair/$(TOP)_pair.v

# $(1) the four-lane wrapper, $(2) the level's
HANDOFF_RENAME_PAIR = sed -E 's/^module cd_estimator_pair \(/module $(TOP)_pair (/; s/^  cd_estimator (u_line[01]) \(/  $(TOP) \1 (/' \
  $(1) > $(2).new \
  && test "$$(grep -Ec '^(module $(TOP)_pair|  $(TOP) u_line[01]) \($$' $(2).new)" = 3 && mv $(2).new $(2) \
  || { echo "HANDOFF-FAIL: $(1) lacks the module line or one of the two cd_estimator instances that $(2) renames"; exit 1; }

$(HANDOFF_PAIR_WRAPPER): $(HANDOFF_PAIR_SOURCE)
	@mkdir -p $(@D)
	$(call HANDOFF_RENAME_PAIR,$<,$@)

# CHECKS OF THE VIEWS
# Liberty arcs may differ from the routed netlist's timing by 8 ps, under 1%
# of the clock period and a seventh of the smallest output hold slack of the
# functional sign-off (58 ps at FF). The views come from the same netlist,
# parasitics and libraries, so what is left is the model's own error, about
# 1 ps. An output's arcs are read at the load plus the pin capacitance of the
# view, which a timer adds to the net. Arcs known to stray further are
# listed, with bounds, in $(HANDOFF_DEVIATIONS).
HANDOFF_ARC_TOLERANCE ?= 8
HANDOFF_LOAD_FF ?= 10
HANDOFF_CHECK_LEF = python3 checks/handoff/check_lef.py --def $(HANDOFF_LAYOUT)/6_final.def \
  --settings $(LEVEL_SETTINGS) --interface doc/interface.rst
# $(1) the view, $(2) the corner, $(3) the port timing
HANDOFF_CHECK_LIBERTY = python3 checks/handoff/liberty_ports.py $(1) $(3) --load $(HANDOFF_LOAD_FF) \
  --clocks $(HANDOFF_WORK)/port_clocks_$(2).tsv --sdc $(HANDOFF_WORK)/$(TOP)_no_driver_$(2).sdc \
  --tolerance $(HANDOFF_ARC_TOLERANCE) --deviations $(HANDOFF_DEVIATIONS) --corner $(2)
# $(1) the folder of the LEF and the Liberty views, $(2) the log's name
HANDOFF_PAIR_ENV = PAIR_TOP=$(TOP) PAIR_WRAPPER=$(HANDOFF_PAIR_WRAPPER) PAIR_SDC=$(HANDOFF_PAIR_SDC)
HANDOFF_CHECK_PAIR = PAIR_VIEWS=$(1) $(HANDOFF_PAIR_ENV) $(PNR) -exit checks/handoff/pair_layout.tcl \
  > $(HANDOFF_WORK)/$(2)_layout.log 2>&1 \
  && PAIR_VIEWS=$(1) $(HANDOFF_PAIR_ENV) $(STA) -no_init -exit checks/handoff/pair_timing.tcl \
  > $(HANDOFF_WORK)/$(2)_timing.log 2>&1

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_STAMP) $(HANDOFF_DEVIATIONS) $(HANDOFF_PAIR_WRAPPER) $(HANDOFF_PAIR_SDC) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/port_timing_$(corner).tsv)
	$(HANDOFF_CHECK_LEF) $(HANDOFF_DIR)/$(TOP).lef
	$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_CHECK_LIBERTY,$(HANDOFF_DIR)/$(TOP)_$(corner).lib,$(corner),$(HANDOFF_WORK)/port_timing_$(corner).tsv) \
	  --report $(HANDOFF_WORK)/liberty_$(corner).rpt;)
	$(call HANDOFF_CHECK_PAIR,$(HANDOFF_DIR),pair) \
	  || (grep -h 'PAIR-FAIL\|Error' $(HANDOFF_WORK)/pair_*.log; exit 1)
	grep -H '^pair:' $(HANDOFF_WORK)/pair_layout.log $(HANDOFF_WORK)/pair_timing.log

# Port timing of the routed netlist with its SPEF, one corner a session, by
# the clock that captures or launches each port
$(HANDOFF_WORK)/port_timing_%.tsv $(HANDOFF_WORK)/port_clocks_%.tsv: $(HANDOFF_DIR)/$(TOP).v \
    $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_WORK)/$(TOP)_no_driver_%.sdc checks/handoff/port_timing.tcl
	@mkdir -p $(@D)
	LAYOUT_TOP=$(TOP) CORNER=$* PORT_TIMING=$(HANDOFF_WORK)/port_timing_$*.tsv PORT_CLOCKS=$(HANDOFF_WORK)/port_clocks_$*.tsv \
	  PORT_NETLIST=$(HANDOFF_DIR)/$(TOP).v PORT_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	  PORT_SDC=$(HANDOFF_WORK)/$(TOP)_no_driver_$*.sdc PORT_WORK=$(HANDOFF_WORK) THREADS=$(THREADS) \
	  $(PNR) -exit checks/handoff/port_timing.tcl > $(HANDOFF_WORK)/port_timing_$*.log 2>&1 \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(HANDOFF_WORK)/port_timing_$*.log | tail -20; exit 1)
	grep '^port timing:' $(HANDOFF_WORK)/port_timing_$*.log

# Each check must refuse a bad view for its own reason: a LEF whose clock
# pin left its layer, the FF Liberty view against the SS timing, a port that
# two clocks reach whose arcs are compared with one clock's paths only (the
# SS port timing without its rows from axi_clk), and an abstract without its
# M9 blockage, which the LEF check refuses and across which the DSP's grid in
# the wrapper runs its own straps. The wrapper's renaming must refuse a
# four-lane wrapper whose second instance is no longer a cd_estimator, and
# the manifest a sign-off report that does not exist.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-fails: $(HANDOFF_VIEWS) $(HANDOFF_STAMP) $(HANDOFF_WORK)/port_timing_ss.tsv $(HANDOFF_PAIR_WRAPPER)
	@mkdir -p $(HANDOFF_BAD)/no_m9_blockage
	awk '/^  PIN clk$$/ {pin = 1} pin && /LAYER M5/ {sub(/M5/, "M4"); pin = 0} {print}' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_BAD)/clock_on_m4.lef
	! $(HANDOFF_CHECK_LEF) $(HANDOFF_BAD)/clock_on_m4.lef | tee $(HANDOFF_BAD)/clock_on_m4.log
	grep -q '^MISS: clk: on south edge in M4, pin table says south in M5' $(HANDOFF_BAD)/clock_on_m4.log
	! $(call HANDOFF_CHECK_LIBERTY,$(HANDOFF_DIR)/$(TOP)_ff.lib,ss,$(HANDOFF_WORK)/port_timing_ss.tsv) \
	  > $(HANDOFF_BAD)/ff_view_at_ss.log
	grep -E '^liberty_ports: clock_to_output_max worst -[0-9]{3}\.' $(HANDOFF_BAD)/ff_view_at_ss.log
	tail -1 $(HANDOFF_BAD)/ff_view_at_ss.log
	awk -F'\t' '$$3 ~ /,/ {print $$1; exit}' $(HANDOFF_WORK)/port_clocks_ss.tsv > $(HANDOFF_BAD)/two_clocks.txt
	test -s $(HANDOFF_BAD)/two_clocks.txt || { echo "handoff-fails: no port that two clocks reach"; exit 1; }
	awk -F'\t' 'NR == FNR {port = $$1; next} !($$1 == port && $$4 == "axi_clk")' $(HANDOFF_BAD)/two_clocks.txt \
	  $(HANDOFF_WORK)/port_timing_ss.tsv > $(HANDOFF_BAD)/one_clock_ss.tsv
	! cmp -s $(HANDOFF_WORK)/port_timing_ss.tsv $(HANDOFF_BAD)/one_clock_ss.tsv
	! $(call HANDOFF_CHECK_LIBERTY,$(HANDOFF_DIR)/$(TOP)_ss.lib,ss,$(HANDOFF_BAD)/one_clock_ss.tsv) \
	  > $(HANDOFF_BAD)/one_clock_ss.log
	grep '^MISS:' $(HANDOFF_BAD)/one_clock_ss.log
	grep -Eq "^MISS: $$(cat $(HANDOFF_BAD)/two_clocks.txt): reached by axi_clk and clk, [a-z_]+ (rise|fall) compared against clk only" \
	  $(HANDOFF_BAD)/one_clock_ss.log
	awk '/^  OBS/ {obs = 1} obs && /LAYER M9 ;/ {skip = 2} skip {skip--; next} {print}' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_BAD)/no_m9_blockage/$(TOP).lef
	! $(HANDOFF_CHECK_LEF) $(HANDOFF_BAD)/no_m9_blockage/$(TOP).lef | tee $(HANDOFF_BAD)/no_m9_blockage.log
	grep -q '^MISS: M9: carries the block' $(HANDOFF_BAD)/no_m9_blockage.log
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_BAD)/no_m9_blockage/
	! ($(call HANDOFF_CHECK_PAIR,$(HANDOFF_BAD)/no_m9_blockage,bad_pair))
	grep -h 'PAIR-FAIL' $(HANDOFF_WORK)/bad_pair_layout.log
	grep -q "PAIR-FAIL: the DSP's M9 strap of V[DS][DS] crosses u_line" $(HANDOFF_WORK)/bad_pair_layout.log
	rm -f $(HANDOFF_BAD)/$(TOP)_pair.v $(HANDOFF_BAD)/manifest.txt
	sed 's/^  cd_estimator u_line1 (/  cd_estimator_core u_line1 (/' $(HANDOFF_PAIR_SOURCE) > $(HANDOFF_BAD)/other_pair.v
	! ($(call HANDOFF_RENAME_PAIR,$(HANDOFF_BAD)/other_pair.v,$(HANDOFF_BAD)/$(TOP)_pair.v)) > $(HANDOFF_BAD)/other_pair.log
	grep -H 'HANDOFF-FAIL' $(HANDOFF_BAD)/other_pair.log
	test ! -e $(HANDOFF_BAD)/$(TOP)_pair.v
	! python3 checks/handoff/manifest.py --top $(TOP) --folder $(HANDOFF_BAD) --run '$(HANDOFF_RUN)' \
	  --layout $(HANDOFF_LAYOUT)/6_final.def --signoff $(HANDOFF_BAD)/no_signoff/report.json \
	  --checked 'none' --view '$(TOP).lef|-|-' 2> $(HANDOFF_BAD)/no_signoff.log
	grep -H 'manifest: no sign-off report' $(HANDOFF_BAD)/no_signoff.log
	test ! -e $(HANDOFF_BAD)/manifest.txt

# FLAT TIMING
# The wrapper with both instances as routed netlists, each with its own SPEF,
# under the wrapper's flat SDC, one corner a session, in each mode. The block
# alone is timed the same way, so that a difference is the wrapper's and not
# the extraction's or the timer's. Hold inside a block must keep 10 ps, the
# margin the block was closed with for this run.
FLAT_DIR ?= $(HANDOFF_LAYOUT)/flat_timing
FLAT_WORK ?= $(HANDOFF_WORK)/flat
FLAT_THREADS ?= 6
FLAT_HOLD_FLOOR ?= 10
FLAT_MODES := func shift
# The level's own wrapper, the four-lane one with its module and instances
# renamed
FLAT_WRAPPER = $(HANDOFF_PAIR_WRAPPER)
# Functional mode needs a bus clock on each instance's divider. Shift mode
# has one clock at the shared port and budgets every input and output from
# the mean arrival over both blocks' registers, so the block's own shift SDC
# serves the wrapper as it stands.
FLAT_SDC_func ?= checks/handoff/pair/cd_estimator_pair_flat.sdc
FLAT_SDC_shift ?= $(HANDOFF_SHIFT_SDC)
FLAT_BLOCK_SDC_func = $(HANDOFF_FUNC_SDC)
FLAT_BLOCK_SDC_shift = $(HANDOFF_SHIFT_SDC)
# Each level's sign-off, setup and hold in ps between the block's own
# registers and macros, in each mode, from the sign-off's timing tables: the
# four-lane block's run 13 (run 19 has the same DEF and SPEF), the
# derivative's run 19 (run 17 has the same DEF and SPEF) and the grade's
# run 27. In shift mode the clock is 10 ns, and the worst hold of the mode
# is a port path.
FLAT_SIGNOFF_cd_estimator_func := ss:35.6:40.1 tt:283.2:29.0 ff:331.5:20.1
FLAT_SIGNOFF_cd_estimator_shift := ss:9094.6:40.1 tt:9342.2:29.0 ff:9390.5:20.1
FLAT_SIGNOFF_cd_estimator_l2_func := ss:34.9:42.0 tt:288.0:27.4 ff:395.0:20.0
FLAT_SIGNOFF_cd_estimator_l2_shift := ss:9093.9:42.0 tt:9347.0:27.4 ff:9454.0:20.0
FLAT_SIGNOFF_cd_estimator_34g_func := ss:31.5:43.3 tt:265.1:28.7 ff:327.3:19.8
FLAT_SIGNOFF_cd_estimator_34g_shift := ss:9146.5:43.3 tt:9380.1:28.7 ff:9442.3:19.8
# Run-time copies of the sequential libraries, one folder a corner, with no
# condition on the clock gates' output arcs
FLAT_GATE_LIBS = $(FLAT_WORK)/gate_liberty
FLAT_PAIR_SPEFS = u_line0=$(HANDOFF_DIR)/$(TOP).spef u_line1=$(HANDOFF_DIR)/$(TOP).spef
# The views are not prerequisites, so that this run never starts a view
# session of its own.
FLAT_VIEWS = test -s $(HANDOFF_DIR)/$(TOP).v -a -s $(HANDOFF_DIR)/$(TOP).spef \
  || { echo "FLAT-FAIL: no netlist or SPEF in $(HANDOFF_DIR): run make handoff first"; exit 1; }
# $(1) the mode, $(2) the corner, $(3) the wrapper or nothing, $(4) the SDC,
# $(5) the SPEFs, $(6) the table, $(7) the log
FLAT_RUN = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_GATE_LIBS=$(FLAT_GATE_LIBS)/$(2) FLAT_NETLIST=$(HANDOFF_DIR)/$(TOP).v FLAT_WRAPPER=$(3) FLAT_SDC=$(4) \
  FLAT_SPEFS='$(5)' FLAT_REPORT=$(6) FLAT_WORK=$(FLAT_WORK)/$(1)_$(basename $(notdir $(6))) \
  FLAT_HOLD_FLOOR=$(FLAT_HOLD_FLOOR) THREADS=$(FLAT_THREADS) \
  $(STA) -no_init -exit checks/handoff/flat_timing.tcl > $(7) 2>&1

.PHONY: flat-timing flat-timing-fails

$(FLAT_GATE_LIBS)/%.log: checks/handoff/gate_conditions.py
	@mkdir -p $(@D)
	python3 checks/handoff/gate_conditions.py --libraries $(ASAP7_LIB_DIR) --corner $* --output $(@D)/$* > $@.new
	mv $@.new $@
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(FLAT_GATE_LIBS)/$(corner).log)

# $(1) the mode: the pair's and the block's sessions, one a corner
define FLAT_MODE_RULES
$(FLAT_DIR)/$(1)/pair_%.tsv: $(FLAT_WRAPPER) $(FLAT_SDC_$(1)) checks/handoff/flat_timing.tcl $(FLAT_GATE_LIBS)/%.log
	@$$(FLAT_VIEWS)
	@mkdir -p $$(@D)
	$$(call FLAT_RUN,$(1),$$*,$(FLAT_WRAPPER),$(FLAT_SDC_$(1)),$$(FLAT_PAIR_SPEFS),$$@,$$(@D)/pair_$$*.log) \
	  || (grep -E 'FLAT-FAIL|Error' $$(@D)/pair_$$*.log | tail -20; exit 1)
	grep '^flat:' $$(@D)/pair_$$*.log | tail -1

$(FLAT_DIR)/$(1)/block_%.tsv: $(FLAT_BLOCK_SDC_$(1)) checks/handoff/flat_timing.tcl $(FLAT_GATE_LIBS)/%.log
	@$$(FLAT_VIEWS)
	@mkdir -p $$(@D)
	$$(call FLAT_RUN,$(1),$$*,,$(FLAT_BLOCK_SDC_$(1)),=$$(HANDOFF_DIR)/$$(TOP).spef,$$@,$$(@D)/block_$$*.log) \
	  || (grep -E 'FLAT-FAIL|Error' $$(@D)/block_$$*.log | tail -20; exit 1)
	grep '^flat:' $$(@D)/block_$$*.log | tail -1

$(FLAT_DIR)/flat_timing_$(1).rpt: $(foreach corner,$(HANDOFF_CORNERS),$(FLAT_DIR)/$(1)/pair_$(corner).tsv $(FLAT_DIR)/$(1)/block_$(corner).tsv) \
    checks/handoff/flat_summary.py
	python3 checks/handoff/flat_summary.py --folder $(FLAT_DIR)/$(1) --mode $(1) \
	  --signoff $(FLAT_SIGNOFF_$(LEVEL)_$(1)) --output $$@
endef
$(foreach mode,$(FLAT_MODES),$(eval $(call FLAT_MODE_RULES,$(mode))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/flat_timing_$(mode).rpt)

# The flat run must refuse a wrapper whose second instance has no SPEF, a
# flat SDC whose hold uncertainty no path inside the blocks can meet (in
# each mode), and a block whose bus slave flop is left unclocked (its clock
# pin held at 0 in the SDC), which the spare flops' allowance must not hide.
# The library copy must refuse a group that holds no clock gate, and shift
# mode with the kit's own sequential libraries must leave registers
# unclocked, which is why the copies are read.
FLAT_BAD = $(FLAT_WORK)/bad
flat-timing-fails: $(FLAT_WRAPPER) $(FLAT_GATE_LIBS)/ff.log
	@$(FLAT_VIEWS)
	@mkdir -p $(FLAT_BAD)
	! python3 checks/handoff/gate_conditions.py --libraries $(ASAP7_LIB_DIR) --corner ff --group INVBUF \
	  --output $(FLAT_BAD)/no_gate > $(FLAT_BAD)/no_gate.log 2>&1
	grep -q 'GATE-FAIL: .*INVBUF.* holds no ICG cell' $(FLAT_BAD)/no_gate.log
	! FLAT_MODE=shift FLAT_CORNER=ff FLAT_GATE_LIBS=$(ASAP7_LIB_DIR) FLAT_NETLIST=$(HANDOFF_DIR)/$(TOP).v FLAT_WRAPPER= \
	  FLAT_SDC=$(FLAT_BLOCK_SDC_shift) FLAT_SPEFS='=$(HANDOFF_DIR)/$(TOP).spef' FLAT_REPORT=$(FLAT_BAD)/kit_gates.tsv \
	  FLAT_WORK=$(FLAT_BAD)/kit_gates FLAT_HOLD_FLOOR=$(FLAT_HOLD_FLOOR) THREADS=$(FLAT_THREADS) \
	  $(STA) -no_init -exit checks/handoff/flat_timing.tcl > $(FLAT_BAD)/kit_gates.log 2>&1
	grep -q 'FLAT-FAIL: unconstrained endpoints, unclocked registers or loops' $(FLAT_BAD)/kit_gates.log
	! $(call FLAT_RUN,func,ff,$(FLAT_WRAPPER),$(FLAT_SDC_func),u_line0=$(HANDOFF_DIR)/$(TOP).spef,$(FLAT_BAD)/no_line1_spef.tsv,$(FLAT_BAD)/no_line1_spef.log)
	grep 'FLAT-FAIL' $(FLAT_BAD)/no_line1_spef.log
	grep -Eq '^FLAT-FAIL: [0-9]+ drivers without parasitics, such as \{u_line1/' $(FLAT_BAD)/no_line1_spef.log
	sed -E 's/^(set_clock_uncertainty -hold) 8 /\1 80 /' $(FLAT_SDC_func) > $(FLAT_BAD)/hold_80_func.sdc
	grep -q 'uncertainty -hold 80 .get_clocks clk' $(FLAT_BAD)/hold_80_func.sdc
	! $(call FLAT_RUN,func,ff,$(FLAT_WRAPPER),$(FLAT_BAD)/hold_80_func.sdc,$(FLAT_PAIR_SPEFS),$(FLAT_BAD)/hold_80_func.tsv,$(FLAT_BAD)/hold_80_func.log)
	grep 'FLAT-FAIL' $(FLAT_BAD)/hold_80_func.log
	grep -Eq '^FLAT-FAIL: hold inside u_line0 -[0-9.]+ ps, under 10' $(FLAT_BAD)/hold_80_func.log
	sed -E 's/^(set_clock_uncertainty -hold) 8 /\1 80 /' $(FLAT_SDC_shift) > $(FLAT_BAD)/hold_80_shift.sdc
	grep -q 'uncertainty -hold 80 .get_clocks clk' $(FLAT_BAD)/hold_80_shift.sdc
	! $(call FLAT_RUN,shift,ff,$(FLAT_WRAPPER),$(FLAT_BAD)/hold_80_shift.sdc,$(FLAT_PAIR_SPEFS),$(FLAT_BAD)/hold_80_shift.tsv,$(FLAT_BAD)/hold_80_shift.log)
	grep 'FLAT-FAIL' $(FLAT_BAD)/hold_80_shift.log
	grep -Eq '^FLAT-FAIL: hold inside u_line0 -[0-9.]+ ps, under 10' $(FLAT_BAD)/hold_80_shift.log
	{ cat $(HANDOFF_FUNC_SDC); echo 'set_case_analysis 0 [get_pins {u_axi_lite_slave.active$$_DFF_P_/CLK}]'; } \
	  > $(FLAT_BAD)/unclocked.sdc
	! $(call FLAT_RUN,func,ff,,$(FLAT_BAD)/unclocked.sdc,=$(HANDOFF_DIR)/$(TOP).spef,$(FLAT_BAD)/unclocked.tsv,$(FLAT_BAD)/unclocked.log)
	grep -q 'FLAT-FAIL: unconstrained endpoints, unclocked registers or loops' $(FLAT_BAD)/unclocked.log
	grep -q 'u_axi_lite_slave.active' $(FLAT_BAD)/unclocked.log
	{ cat $(HANDOFF_FUNC_SDC); echo 'set_case_analysis 0 [get_pins {CAP0.u_ram/clk}]'; } > $(FLAT_BAD)/sram_unclocked.sdc
	! $(call FLAT_RUN,func,ff,,$(FLAT_BAD)/sram_unclocked.sdc,=$(HANDOFF_DIR)/$(TOP).spef,$(FLAT_BAD)/sram_unclocked.tsv,$(FLAT_BAD)/sram_unclocked.log)
	grep -q 'FLAT-FAIL: unconstrained endpoints, unclocked registers or loops' $(FLAT_BAD)/sram_unclocked.log
	grep -q 'CAP0.u_ram/clk (held at 0)' $(FLAT_BAD)/sram_unclocked.log

# DROP-IN CHECK
# A level that replaces the four-lane block in the DSP must keep its LEF's
# outline, pins and supply straps. The LEFs are read and never made here.
DROPIN_REFERENCE ?= build/flow/views/cd_estimator.lef
DROPIN_LEF ?= $(LAYOUT_VIEW_DIR)/$(TOP).lef
DROPIN_CHECK = python3 checks/handoff/compare_lef.py
DROPIN_BAD = $(HANDOFF_WORK)/dropin

.PHONY: dropin-check dropin-check-fails
dropin-check:
	$(DROPIN_CHECK) $(DROPIN_REFERENCE) $(DROPIN_LEF)

# The check must refuse copies of the reference with sample_valid moved by
# 1.08 um along the west edge, with test_mode removed, with one VSS strap
# moved by 1.08 um and with a polygon that it cannot read, and a LEF that does
# not exist.
dropin-check-fails:
	rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	awk '/^  PIN sample_valid$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 1.08; $$5 += 1.08; pin = 0} {print}' \
	  $(DROPIN_REFERENCE) > $(DROPIN_BAD)/pin_moved.lef
	! $(DROPIN_CHECK) $(DROPIN_REFERENCE) $(DROPIN_BAD)/pin_moved.lef > $(DROPIN_BAD)/pin_moved.log
	grep -H '^MISS: sample_valid: shape on M[0-9] moved from ' $(DROPIN_BAD)/pin_moved.log
	grep -q ': 1 misses$$' $(DROPIN_BAD)/pin_moved.log
	awk '/^  PIN test_mode$$/ {skip = 1} {if (!skip) print} /^  END test_mode$$/ {skip = 0}' \
	  $(DROPIN_REFERENCE) > $(DROPIN_BAD)/pin_removed.lef
	! $(DROPIN_CHECK) $(DROPIN_REFERENCE) $(DROPIN_BAD)/pin_removed.lef > $(DROPIN_BAD)/pin_removed.log
	grep -H '^MISS: test_mode: pin is missing$$' $(DROPIN_BAD)/pin_removed.log
	grep -q ': 1 misses$$' $(DROPIN_BAD)/pin_removed.log
	awk '/^  PIN VSS$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 1.08; $$4 += 1.08; pin = 0} {print}' \
	  $(DROPIN_REFERENCE) > $(DROPIN_BAD)/strap_moved.lef
	! $(DROPIN_CHECK) $(DROPIN_REFERENCE) $(DROPIN_BAD)/strap_moved.lef > $(DROPIN_BAD)/strap_moved.log
	grep -H '^MISS: VSS: strap on M9 moved from ' $(DROPIN_BAD)/strap_moved.log
	grep -q ': 1 misses$$' $(DROPIN_BAD)/strap_moved.log
	awk '/^  PIN clk$$/ {pin = 1} pin && $$1 == "RECT" {$$1 = "POLYGON"; pin = 0} {print}' \
	  $(DROPIN_REFERENCE) > $(DROPIN_BAD)/polygon.lef
	! $(DROPIN_CHECK) $(DROPIN_REFERENCE) $(DROPIN_BAD)/polygon.lef 2> $(DROPIN_BAD)/polygon.log
	grep -H 'polygon.lef:[0-9]*: cannot parse: POLYGON ' $(DROPIN_BAD)/polygon.log
	! $(DROPIN_CHECK) $(DROPIN_REFERENCE) $(DROPIN_BAD)/absent.lef 2> $(DROPIN_BAD)/absent.log
	grep -H 'absent.lef: No such file or directory' $(DROPIN_BAD)/absent.log

# CURRENT PER STRAP
# The current that each M9 strap carries into the block, from the sign-off
# run's static IR tables, for the integration notes. The bad case is a copy
# of the VDD table with one line cut short.
STRAP_CURRENT = python3 checks/strap_current.py
STRAP_TABLES = $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv
STRAP_BAD = $(LAYOUT_SCRATCH)/strap_current_bad

.PHONY: strap-current strap-current-fails
strap-current:
	$(STRAP_CURRENT) $(STRAP_TABLES)

strap-current-fails:
	@mkdir -p $(STRAP_BAD)
	head -20 $(SIGNOFF_OUT)/ir/VDD.current.csv | sed '5s/,[^,]*$$//' > $(STRAP_BAD)/VDD.current.csv
	! $(STRAP_CURRENT) $(STRAP_BAD)/VDD.current.csv 2> $(STRAP_BAD)/run.log
	grep -H 'VDD.current.csv:5: cannot parse line' $(STRAP_BAD)/run.log
	! $(STRAP_CURRENT) $(STRAP_BAD)/absent.csv 2> $(STRAP_BAD)/absent.log
	grep -H 'absent.csv' $(STRAP_BAD)/absent.log
