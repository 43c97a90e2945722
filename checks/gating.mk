# CLOCK GATING
# The locked bench on the gated RTL beside a copy whose idle gates are forced
# open, over every run of the level's design file, and the small bench of the
# gates in reset, idle and shift. Without LEVEL on the command line (or in
# the environment) both lane counts run.
GATING_LEVELS ?= cd_estimator cd_estimator_l2
GATING_BUILD ?= $(BUILD)/gating
GATING_RTL ?= $(CHECK_RTL)
GATING_CHECK = python3 checks/gating_check.py --level $(LEVEL) --design $(DESIGN_JSON) \
  --simulator '$(call sim_command,$(CHECK_SIM_RTL))'
# $(1) the RTL files
gating_sources = --sources $(1) $(CHECK_RTL_MODELS) $(CHECK_BENCH_FILES)

.PHONY: gating gating-level

ifeq ($(origin LEVEL),file)
gating:
	$(foreach level,$(GATING_LEVELS),$(MAKE) --no-print-directory gating-level LEVEL=$(level) &&) true
else
gating: gating-level
endif

gating-level:
	@test -n "$(CHECK_BENCH_FILES)" || { echo "gating: no bench in $(DESIGN_JSON)"; exit 1; }
	$(GATING_CHECK) $(call gating_sources,$(GATING_RTL)) --work $(GATING_BUILD)/rtl
