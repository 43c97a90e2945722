# CLOCK GATING
# The locked bench on the gated RTL beside a copy whose idle gates are forced
# open, over every run of the level's design file, and the small bench of the
# gates in reset, idle and shift. Each SRAM's enable counts must be those that
# the figures of the specification's SRAM accesses give for the events at the
# ports. Without LEVEL on the command line (or in the environment) every
# level runs.
GATING_LEVELS ?= cd_estimator cd_estimator_l2 cd_estimator_34g
# the grade's RTL is the four-lane block's, so its failure cases add nothing
GATING_FAIL_LEVELS ?= cd_estimator cd_estimator_l2
GATING_BUILD ?= $(BUILD)/gating
GATING_CASES := tests/cases/gating
GATING_RTL ?= $(CHECK_RTL)
GATING_FIGURES ?= checks/sram_accesses.tsv
# a short run with a capture, a search and a core reset
SAMPLES_RUN := '+test=samples +seed=1'
GATING_SIMULATOR = --simulator '$(call sim_command,$(CHECK_SIM_RTL))'
GATING_CHECK = python3 checks/gating_check.py --level $(LEVEL) --design $(DESIGN_JSON) --lanes $(LANE_COUNT) \
  --figures $(GATING_FIGURES) $(GATING_SIMULATOR)
# $(1) the RTL files
gating_sources = --sources $(1) $(CHECK_RTL_MODELS) $(CHECK_BENCH_FILES)

.PHONY: gating gating-level gating-fails gating-accesses

ifeq ($(origin LEVEL),file)
gating:
	$(foreach level,$(GATING_LEVELS),$(MAKE) --no-print-directory gating-level LEVEL=$(level) &&) true
else
gating: gating-level
endif

gating-level:
	@test -n "$(CHECK_BENCH_FILES)" || { echo "gating: no bench in $(DESIGN_JSON)"; exit 1; }
	$(GATING_CHECK) $(call gating_sources,$(GATING_RTL)) --work $(GATING_BUILD)/rtl

# The enable counts of the short run alone, for sign-off's faults
gating-accesses:
	@test -n "$(CHECK_BENCH_FILES)" || { echo "gating: no bench in $(DESIGN_JSON)"; exit 1; }
	$(GATING_CHECK) $(call gating_sources,$(GATING_RTL)) --work $(GATING_BUILD)/accesses --runs $(SAMPLES_RUN) --no-scan

# BAD INPUTS
# Each copy in tests/cases/gating stands in for its RTL file, and the checks
# must fail on it with the message given: $(1) the RTL file, $(2) the copy,
# $(3) the runs, $(4) that message.
define gating_mutant
	@test $(words $(filter $(1),$(GATING_RTL))) -eq 1 || { echo "gating: $(1) is not in the level's RTL"; exit 1; }
	! cmp -s $(1) $(GATING_CASES)/$(2)
	$(call expect_failure,$(GATING_CHECK) $(call gating_sources,$(patsubst $(1),$(GATING_CASES)/$(2),$(GATING_RTL))) \
	  --work $(GATING_BUILD)/fails/$(basename $(2)) --runs $(3),$(4),$(GATING_BUILD)/fails/$(basename $(2)).txt)
endef

# $(1) the unit whose idle gate is shut, $(2) the message
define gating_shut
	$(call expect_failure,$(GATING_CHECK) $(call gating_sources,$(GATING_RTL)) --work $(GATING_BUILD)/fails/shut_$(1) \
	  --runs $(SAMPLES_RUN) --plusargs +gating_shut=$(1) --no-scan,$(2),$(GATING_BUILD)/fails/shut_$(1).txt)
endef

# $(1) the case, $(2) the run, $(3) the check's own options, $(4) the message,
# whose commas are written $(gating_comma)
gating_comma := ,
define gating_figures
	$(call expect_failure,$(GATING_CHECK) $(3) $(call gating_sources,$(GATING_RTL)) --work $(GATING_BUILD)/fails/$(1) \
	  --runs $(2) --no-scan,$(4),$(GATING_BUILD)/fails/$(1).txt)
endef

# $(1) the case, $(2) the sed script that damages a copy of the figure table
define gating_figure_copy
	@mkdir -p $(GATING_BUILD)/fails
	sed '$(2)' $(GATING_FIGURES) > $(GATING_BUILD)/fails/$(1).tsv
	! cmp -s $(GATING_FIGURES) $(GATING_BUILD)/fails/$(1).tsv
endef

# twenty-one damaged copies of the RTL, each idle gate held shut for two
# edges that its enable asked for, then two figures raised by one, the figure
# table missing, with a line that does not parse and without an event
gating-fails:
	$(call gating_mutant,rtl/register_file.sv,register_file_no_read_pipeline.sv,+test=twiddle,mismatches with the reference)
	$(call gating_mutant,rtl/register_file.sv,register_file_writes_only.sv,+test=twiddle,mismatches with the reference)
	$(call gating_mutant,rtl/register_file.sv,register_file_no_twiddle_write.sv,+test=twiddle,mismatches with the reference)
	$(call gating_mutant,rtl/register_file.sv,register_file_no_search_done.sv,$(SAMPLES_RUN),IRQ_STATUS.DONE not set)
	$(call gating_mutant,rtl/register_file.sv,register_file_no_capture_done.sv,$(SAMPLES_RUN),mismatches with the reference)
	$(call gating_mutant,rtl/register_file.sv,register_file_no_reset.sv,+test=twiddle,u_register_file.u_idle_gate did not pass)
	$(call gating_mutant,rtl/register_file.sv,register_file_every_bus_edge.sv,+test=twiddle,u_register_file.u_idle_gate passed an edge on which it must be shut)
	$(call gating_mutant,rtl/search_sequencer.sv,search_sequencer_no_start.sv,$(SAMPLES_RUN),mismatches with the reference)
	$(call gating_mutant,rtl/search_sequencer.sv,search_sequencer_no_done.sv,$(SAMPLES_RUN),done or estimate_valid high for a second cycle)
	$(call gating_mutant,rtl/search_sequencer.sv,search_sequencer_no_reset.sv,+test=twiddle,u_search_sequencer.u_idle_gate did not pass)
	$(call gating_mutant,rtl/search_sequencer.sv,search_sequencer_always_open.sv,+test=twiddle,GATING SCAN FAIL idle: u_search_sequencer.u_idle_gate)
	$(call gating_mutant,rtl/bank_address.sv,bank_address_no_start.sv,$(SAMPLES_RUN),mismatches with the reference)
	$(call gating_mutant,rtl/bank_address.sv,bank_address_no_reset.sv,+test=twiddle,u_transform.u_bank_address.u_idle_gate did not pass)
	$(call gating_mutant,rtl/transform.sv,transform_bank_address_no_scan.sv,+test=twiddle,GATING SCAN FAIL shift: u_transform.u_bank_address.u_idle_gate)
	$(call gating_mutant,rtl/capture.sv,capture_no_write_pending.sv,$(SAMPLES_RUN),mismatches with the reference)
	$(call gating_mutant,rtl/capture.sv,capture_no_done.sv,$(SAMPLES_RUN),u_capture.done 1)
	$(call gating_mutant,rtl/capture.sv,capture_no_scan.sv,+test=twiddle,GATING SCAN FAIL shift: u_capture.u_idle_gate)
	$(call gating_mutant,rtl/sram_256x128.sv,sram_256x128_always_open.sv,+test=twiddle,SRAM clock edges without chip enable)
	$(call gating_mutant,rtl/sram_256x64.sv,sram_256x64_always_open.sv,+test=twiddle,SRAM clock edges without chip enable)
	$(call gating_mutant,rtl/bank_address.sv,bank_address_ws4_read.sv,$(SAMPLES_RUN),enable counts: WS4 chip enable high in)
	$(call gating_mutant,rtl/$(TOP).sv,$(TOP)_cap4_search.sv,$(SAMPLES_RUN),enable counts: CAP4 chip enable high in)
	$(call gating_shut,search_sequencer,mismatches with the reference)
	$(call gating_shut,bank_address,mismatches with the reference)
	$(call gating_shut,capture,mismatches with the reference)
	$(call gating_shut,register_file,mismatches with the reference)
	$(call gating_figures,figure_twiddle_read,+test=twiddle,--figure twiddle_read:TW0:2:0,enable counts: TW0 chip enable high in 809 cycles$(gating_comma) 1$(gating_comma)356 by the rules)
	$(call gating_figures,figure_block,$(SAMPLES_RUN),--figure block:WS0:6017:3072,enable counts: WS0 chip enable high in 6$(gating_comma)016 cycles$(gating_comma) 6$(gating_comma)017 by the rules)
	$(call gating_figures,figures_missing,+test=twiddle,--figures $(GATING_BUILD)/fails/absent.tsv,cannot read the figure table)
	$(call gating_figure_copy,figures_unparsed,s/^twiddle_pair\t2\tTW0 TW1\t1/twiddle_pair\t2\tTW0 TW1\tone/)
	$(call gating_figures,figures_unparsed,+test=twiddle,--figures $(GATING_BUILD)/fails/figures_unparsed.tsv,unparsed line: twiddle_pair)
	$(call gating_figure_copy,figures_no_event,/^twiddle_read\t/d)
	$(call gating_figures,figures_no_event,+test=twiddle,--figures $(GATING_BUILD)/fails/figures_no_event.tsv,the rules do not give this run's counts)
