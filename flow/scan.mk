# Scan shift simulation of the latest placed, clocked, routed or final database
SCAN_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/asap7/vtmp/base)
SCAN_DATABASE ?= $(lastword $(wildcard $(addprefix $(SCAN_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
SCAN_CHAINS_TABLE ?= $(SCAN_RESULTS)/scan_chains.tsv
SCAN_WORK := build/scan_shift

.PHONY: scan-shift test-scan-shift

scan-shift:
	@test -n "$(SCAN_DATABASE)" || { echo "SCAN SHIFT FAIL: no placed database under $(SCAN_RESULTS)"; exit 1; }
	tclsh scripts/scan_shift.tcl -database $(SCAN_DATABASE) -chains $(SCAN_CHAINS_TABLE) -work $(SCAN_WORK)/design

# The same simulation on a copy whose chain 3 has two scan inputs swapped must fail on that chain alone.
test-scan-shift:
	@test -n "$(SCAN_DATABASE)" || { echo "SCAN SHIFT FAIL: no placed database under $(SCAN_RESULTS)"; exit 1; }
	mkdir -p $(SCAN_WORK)/broken
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_ORDER=$(SCAN_RESULTS)/scan_order.tsv SCAN_NETLIST=$(SCAN_WORK)/broken/vtmp.v \
	  openroad -no_init -threads 4 -exit tests/cases/scan_shift_swapped_si.tcl > $(SCAN_WORK)/broken/edit.log 2>&1
	! tclsh scripts/scan_shift.tcl -netlist $(SCAN_WORK)/broken/vtmp.v -chains $(SCAN_CHAINS_TABLE) \
	  -work $(SCAN_WORK)/broken > $(SCAN_WORK)/broken.log
	grep -q '^SCAN SHIFT FAIL: 1 of 8 chains' $(SCAN_WORK)/broken.log
	grep -Eq '^chain 3: [0-9]+ flops, [1-9][0-9]* of' $(SCAN_WORK)/broken.log
	@echo "test-scan-shift: the simulation fails on the chain with swapped scan inputs, as it must"
