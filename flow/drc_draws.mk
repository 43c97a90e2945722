# DRC DRAWS
# Sign-off's DRC deck judges a draw of the die's windows a run (a fifth at
# this size, favouring wire-dense ones); --seed draws others. drc-draws runs
# the deck alone under each seed of DRC_SEEDS on the level's layout, each
# into its own folder, then tabulates the draws with checks/drc_draws.py:
# each draw's windows and markers, and the union's windows and share of the
# signal wire. Seed 0 is the draw of a plain run. A draw is run once: its
# folder's draw.txt, written after the run, names its seed, and the table
# fails on a draw made on another layout (remove its folder to draw again).
# Draws can run side by side with make -j; each takes DRC_JOBS cores.
#
#   make drc-draws DRC_SEEDS="4 5 6 7"     the draws, then the table
#   make drc-draws-table DRC_SEEDS="..."   the table of draws already run
#   make drc-draws-fails                   the table failing on damaged copies
DRC_SEEDS ?= 0 2 3 4 5 6 7
DRC_JOBS ?= 2
DRC_DRAWS_DIR ?= $(BUILD)/drc/$(LEVEL)
DRC_DEF ?= $(FLOW_DIR)/6_final.def
DRC_DRAWS = python3 checks/drc_draws.py --def $(DRC_DEF)
drc_draw_folders = $(foreach seed,$(1),$(DRC_DRAWS_DIR)/seed$(seed))

.PHONY: drc-draws drc-draws-table drc-draws-fails
drc-draws: $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS_DIR)/seed$(seed)/draw.txt)
	$(MAKE) --no-print-directory drc-draws-table DRC_SEEDS="$(DRC_SEEDS)"

drc-draws-table:
	$(DRC_DRAWS) --table $(DRC_DRAWS_DIR)/table.txt $(call drc_draw_folders,$(DRC_SEEDS))

# A draw with markers makes sign-off fail; the table judges it, so the run's
# exit is only printed. The seconds are the whole run's, cutting included.
$(DRC_DRAWS_DIR)/seed%/draw.txt:
	@test -f $(DRC_DEF) || { echo "drc draws: no layout $(DRC_DEF)"; exit 1; }
	@mkdir -p $(@D)
	start=$$(date +%s); \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(DRC_JOBS) --out $(@D) > $(@D).console 2>&1 \
	  || echo "drc draws: seed $*: signoff exited $$? (see $(@D).console)"; \
	echo "seed $* run in $$(( $$(date +%s) - start )) s" | tee $(@D).seconds
	tail -4 $(@D).console
	echo "seed $*" > $@

# The table must fail on a missing folder, a draw with no window list, an
# unread line, a marker and a draw of another layout's DEF. The damaged copies are
# hard links to the first draw's files; each damaged file is replaced, never
# written in place.
DRC_DRAWS_BAD = $(DRC_DRAWS_DIR)/bad
DRC_DRAWS_GOOD = $(DRC_DRAWS_DIR)/seed$(firstword $(DRC_SEEDS))
drc_draws_copy = rm -rf $(DRC_DRAWS_BAD)/$(1) && cp -al $(DRC_DRAWS_GOOD) $(DRC_DRAWS_BAD)/$(1)
comma := ,
# $(1) the case, $(2) the message that the table must print
drc_draws_fails = ! $(DRC_DRAWS) $(DRC_DRAWS_BAD)/$(1) > $(DRC_DRAWS_BAD)/$(1).log; grep -H '$(2)' $(DRC_DRAWS_BAD)/$(1).log

drc-draws-fails:
	@test -f $(DRC_DRAWS_GOOD)/draw.txt || { echo "drc draws: no draw in $(DRC_DRAWS_GOOD); make drc-draws first"; exit 1; }
	mkdir -p $(DRC_DRAWS_BAD)
	rm -rf $(DRC_DRAWS_BAD)/absent
	$(call drc_draws_fails,absent,absent: no such folder)
	$(call drc_draws_copy,no_windows)
	rm $(DRC_DRAWS_BAD)/no_windows/drc/window*.gds
	$(call drc_draws_fails,no_windows,no window list)
	$(call drc_draws_copy,unread_line)
	{ cat $(DRC_DRAWS_GOOD)/drc/violations.txt; echo 'M2.S.1 at 10.0 20.0'; } > $(DRC_DRAWS_BAD)/violations.new
	rm $(DRC_DRAWS_BAD)/unread_line/drc/violations.txt
	mv $(DRC_DRAWS_BAD)/violations.new $(DRC_DRAWS_BAD)/unread_line/drc/violations.txt
	$(call drc_draws_fails,unread_line,violations.txt:[0-9]*: cannot read .M2.S.1 at 10.0 20.0.)
	$(call drc_draws_copy,marker)
	{ cat $(DRC_DRAWS_GOOD)/drc/violations.txt; awk 'NR == 1 {print "M2.S.1", $$2, $$3, $$4, $$5}' \
	  $(DRC_DRAWS_GOOD)/drc/violations.txt; } > $(DRC_DRAWS_BAD)/violations.new
	rm $(DRC_DRAWS_BAD)/marker/drc/violations.txt
	mv $(DRC_DRAWS_BAD)/violations.new $(DRC_DRAWS_BAD)/marker/drc/violations.txt
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); drc = report["checks"]["drc"]; \
	  drc["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker"}); drc["status"] = "fail"; \
	  report["figures"]["drc_violations"] += 1; print(json.dumps(report, indent=1))' \
	  $(DRC_DRAWS_GOOD)/report.json > $(DRC_DRAWS_BAD)/report.new
	rm $(DRC_DRAWS_BAD)/marker/report.json
	mv $(DRC_DRAWS_BAD)/report.new $(DRC_DRAWS_BAD)/marker/report.json
	$(call drc_draws_fails,marker,FAIL: seed [0-9]*: drc fail$(comma) 1 markers counted)
	$(call drc_draws_copy,other_layout)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {name: "0" * 64 if name.endswith(".def") else value for name, value in report["inputs"].items()}; \
	  print(json.dumps(report, indent=1))' $(DRC_DRAWS_GOOD)/report.json > $(DRC_DRAWS_BAD)/report.new
	rm $(DRC_DRAWS_BAD)/other_layout/report.json
	mv $(DRC_DRAWS_BAD)/report.new $(DRC_DRAWS_BAD)/other_layout/report.json
	$(call drc_draws_fails,other_layout,ran on another layout (.* 000000000000))
