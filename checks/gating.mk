# CLOCK GATING
# The locked bench on the gated RTL beside a copy whose idle gates are forced
# open, over every run of the level's design file, and the small bench of the
# gates in reset, idle and shift. Without LEVEL on the command line (or in
# the environment) both lane counts run.
GATING_LEVELS ?= cd_estimator cd_estimator_l2
GATING_BUILD ?= $(BUILD)/gating
GATING_CASES := tests/cases/gating
GATING_RTL ?= $(CHECK_RTL)
# each run's cycles with chip enable and write enable at every SRAM
GATING_COUNTS ?= $(GATING_CASES)/enable_counts_$(LEVEL).tsv
# a short run with a capture, a search and a core reset, for the bad inputs
SAMPLES_RUN := '+test=samples +seed=1'
GATING_SIMULATOR = --simulator '$(call sim_command,$(CHECK_SIM_RTL))'
GATING_RUN = python3 checks/gating_check.py --level $(LEVEL) --design $(DESIGN_JSON) $(GATING_SIMULATOR)
GATING_CHECK = $(GATING_RUN) --counts $(GATING_COUNTS)
# $(1) the RTL files
gating_sources = --sources $(1) $(CHECK_RTL_MODELS) $(CHECK_BENCH_FILES)

.PHONY: gating gating-level gating-fails gating-counts gating-counts-level

ifeq ($(origin LEVEL),file)
gating:
	$(foreach level,$(GATING_LEVELS),$(MAKE) --no-print-directory gating-level LEVEL=$(level) &&) true
gating-counts:
	$(foreach level,$(GATING_LEVELS),$(MAKE) --no-print-directory gating-counts-level LEVEL=$(level) &&) true
else
gating: gating-level
gating-counts: gating-counts-level
endif

gating-level:
	@test -n "$(CHECK_BENCH_FILES)" || { echo "gating: no bench in $(DESIGN_JSON)"; exit 1; }
	$(GATING_CHECK) $(call gating_sources,$(GATING_RTL)) --work $(GATING_BUILD)/rtl

# ENABLE COUNT TABLES
# Rewritten from the committed RTL and bench after a change that moves an
# SRAM access, then committed with that change.
gating-counts-level:
	@test -n "$(CHECK_BENCH_FILES)" || { echo "gating: no bench in $(DESIGN_JSON)"; exit 1; }
	python3 checks/enable_counts.py --level $(LEVEL) --design $(DESIGN_JSON) $(GATING_SIMULATOR) \
	  $(call gating_sources,$(GATING_RTL)) --work $(GATING_BUILD)/counts --out $(GATING_COUNTS)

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

# $(1) the case, $(2) the sed script that damages the level's table, none
# for a missing table, $(3) the message
define gating_table
	@mkdir -p $(GATING_BUILD)/fails
	$(if $(2),sed '$(2)' $(GATING_COUNTS) > $(GATING_BUILD)/fails/$(1).tsv,rm -f $(GATING_BUILD)/fails/$(1).tsv)
	$(if $(2),! cmp -s $(GATING_COUNTS) $(GATING_BUILD)/fails/$(1).tsv)
	$(call expect_failure,$(GATING_RUN) --counts $(GATING_BUILD)/fails/$(1).tsv $(call gating_sources,$(GATING_RTL)) \
	  --work $(GATING_BUILD)/fails/$(1) --runs +test=twiddle --no-scan,$(3),$(GATING_BUILD)/fails/$(1).txt)
endef

# twenty-one damaged copies of the RTL, each idle gate held shut for two
# edges that its enable asked for, then four damaged count tables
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
	$(call gating_table,table_missing,,cannot read the enable count table)
	$(call gating_table,table_unparsed,s/^+test=twiddle\tWS0\t[0-9]*/+test=twiddle\tWS0\tmany/,unparsed line: +test=twiddle)
	$(call gating_table,table_no_sram,/^+test=twiddle\tWS4\t/d,WS4 has no row in)
	$(call gating_table,table_no_run,/^+test=twiddle\t/d,the run has no rows in)
