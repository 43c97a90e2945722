# SPARE CELLS
# The flow's constrained check allows the spare flops' tied clocks and
# nothing else. It must pass on the placed database and fail on a copy in
# which one functional flop's clock is tied low.
CONSTRAINED_SCRATCH = $(LAYOUT_SCRATCH)/constrained

define constrained_session
$(LAYOUT_ENV) $(1) $(PNR) -exit flow/constrained.tcl > $(2) 2>&1
endef

.PHONY: constrained-check constrained-check-fails
constrained-check: $(LAYOUT_RESULTS)/4_place.odb
	@mkdir -p $(CONSTRAINED_SCRATCH)
	$(call constrained_session,CONSTRAINED_INPUT=$<,$(CONSTRAINED_SCRATCH)/placed.log) \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(CONSTRAINED_SCRATCH)/placed.log | tail -20; exit 1)
	grep -H -e 'pins of spare cells' -e 'passes$$' $(CONSTRAINED_SCRATCH)/placed.log

constrained-check-fails: $(LAYOUT_RESULTS)/4_place.odb
	rm -rf $(CONSTRAINED_SCRATCH)/unclocked && mkdir -p $(CONSTRAINED_SCRATCH)/unclocked
	$(call constrained_session,CONSTRAINED_INPUT=$< CONSTRAINED_OUTPUT=$(CONSTRAINED_SCRATCH)/unclocked/4_place.odb,$(CONSTRAINED_SCRATCH)/unclocked/copy.log)
	sed -n 's/^constrained: \(.*\) tied low$$/\1/p' $(CONSTRAINED_SCRATCH)/unclocked/copy.log > $(CONSTRAINED_SCRATCH)/unclocked/pin.txt
	test -s $(CONSTRAINED_SCRATCH)/unclocked/pin.txt
	! $(call constrained_session,CONSTRAINED_INPUT=$(CONSTRAINED_SCRATCH)/unclocked/4_place.odb,$(CONSTRAINED_SCRATCH)/unclocked/check.log)
	grep -H 'FLOW-FAIL: check_setup: .* unclocked registers' $(CONSTRAINED_SCRATCH)/unclocked/check.log
	grep -HxF "$$(cat $(CONSTRAINED_SCRATCH)/unclocked/pin.txt)" $(CONSTRAINED_SCRATCH)/unclocked/check.log

# PICTURE
.PHONY: spare-picture
spare-picture: runs/$(PICTURE_PREFIX)spares.png
runs/$(PICTURE_PREFIX)spares.png: $(LAYOUT_RESULTS)/6_final.def flow/spare_picture.py flow/layout_settings.py $(LEVEL_SETTINGS)
	python3 flow/spare_picture.py --def $< --lef $(LAYOUT_LEFS) --settings $(LEVEL_SETTINGS) -o $@
