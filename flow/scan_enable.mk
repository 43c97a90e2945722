# SCAN ENABLE NETWORK
# Fanout, slew and capacitance of every net from the scan_en port to the SE
# pins, at SS: after the tree with estimated wires, and on the finished
# layout with its extraction.
.PHONY: scan-enable-check scan-enable-check-fails
SCAN_ENABLE_SCRATCH = $(LAYOUT_SCRATCH)/scan_enable
SCAN_ENABLE_INPUTS = flow/scan_enable.tcl $(LEVEL_SETTINGS) flow/clock_tree.tcl

# $(1) the database, $(2) its SPEF or nothing, $(3) the report, $(4) the log
define scan_enable_run
	$(LAYOUT_ENV) SCAN_ENABLE_DB=$(1) SCAN_ENABLE_SPEF=$(2) SCAN_ENABLE_REPORT=$(3) \
	  $(PNR) -exit flow/scan_enable.tcl > $(4) 2>&1
endef

scan-enable-check: $(LAYOUT_RESULTS)/5_cts.odb $(LAYOUT_RESULTS)/6_final.odb $(SCAN_ENABLE_INPUTS)
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_RESULTS)/reports
	$(call scan_enable_run,$(LAYOUT_RESULTS)/5_cts.odb,,$(LAYOUT_RESULTS)/reports/5_cts_scan_enable.rpt,$(LAYOUT_LOGS)/5_cts_scan_enable.log) \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/5_cts_scan_enable.log | tail -20; exit 1)
	$(call scan_enable_run,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_VIEW_DIR)/$(TOP).spef,$(LAYOUT_RESULTS)/reports/6_final_scan_enable.rpt,$(LAYOUT_LOGS)/6_final_scan_enable.log) \
	  || (grep -E 'FLOW-FAIL|ERROR|Error' $(LAYOUT_LOGS)/6_final_scan_enable.log | tail -20; exit 1)
	tail -n 3 $(LAYOUT_RESULTS)/reports/5_cts_scan_enable.rpt $(LAYOUT_RESULTS)/reports/6_final_scan_enable.rpt

# The check must refuse a tree stage whose SE pins all hang on the port
# buffer, one with an SE pin cut off from scan_en, and one without the port.
scan-enable-check-fails: $(LAYOUT_RESULTS)/5_cts.odb $(SCAN_ENABLE_INPUTS) flow/scan_enable_faults.tcl
	rm -rf $(SCAN_ENABLE_SCRATCH) && mkdir -p $(SCAN_ENABLE_SCRATCH)
	$(LAYOUT_ENV) SCAN_ENABLE_DB=$(LAYOUT_RESULTS)/5_cts.odb SCAN_ENABLE_FAULTS=$(SCAN_ENABLE_SCRATCH) \
	  $(PNR) -exit flow/scan_enable_faults.tcl > $(SCAN_ENABLE_SCRATCH)/faults.log 2>&1
	! $(call scan_enable_run,$(SCAN_ENABLE_SCRATCH)/no_tree.odb,,$(SCAN_ENABLE_SCRATCH)/no_tree.rpt,$(SCAN_ENABLE_SCRATCH)/no_tree.log)
	grep -H 'FLOW-FAIL: no_tree: [0-9]* faults in the scan_en network' $(SCAN_ENABLE_SCRATCH)/no_tree.log
	grep -H 'fails: scan_en_buffered[0-9]* drives [0-9]* pins, over the limit of' $(SCAN_ENABLE_SCRATCH)/no_tree.rpt
	grep -H 'fails: scan_en_buffered[0-9]* loads .* over its capacitance limit' $(SCAN_ENABLE_SCRATCH)/no_tree.rpt
	! $(call scan_enable_run,$(SCAN_ENABLE_SCRATCH)/unreached.odb,,$(SCAN_ENABLE_SCRATCH)/unreached.rpt,$(SCAN_ENABLE_SCRATCH)/unreached.log)
	grep -H 'FLOW-FAIL: unreached: 1 faults in the scan_en network, first: 1 SE pins not reached from scan_en' $(SCAN_ENABLE_SCRATCH)/unreached.log
	! $(call scan_enable_run,$(SCAN_ENABLE_SCRATCH)/sram_open.odb,,$(SCAN_ENABLE_SCRATCH)/sram_open.rpt,$(SCAN_ENABLE_SCRATCH)/sram_open.log)
	grep -H 'fails: 1 SRAM clock gates whose SE is not tied low alone' $(SCAN_ENABLE_SCRATCH)/sram_open.rpt
	! $(call scan_enable_run,$(SCAN_ENABLE_SCRATCH)/no_port.odb,,$(SCAN_ENABLE_SCRATCH)/no_port.rpt,$(SCAN_ENABLE_SCRATCH)/no_port.log)
	grep -H 'FLOW-FAIL: no_port: no scan_en port' $(SCAN_ENABLE_SCRATCH)/no_port.log
