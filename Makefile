# Portree-VTMP build, tests and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeram7_128x64.sv
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIGNOFF_CORES ?= 12

.PHONY: help test test-function test-layout bench function xcheck test-xcheck model early check-floorplan test-check-floorplan \
	power-sources scan-mux test-scan-mux \
	check-final signoff handoff

help:
	@echo "make test        the checks that CI runs (about 25 minutes)"
	@echo "make bench       testbench runs through signoff (lock, design, bench)"
	@echo "make function    the bench with coverage and mutants"
	@echo "make xcheck      four-state simulation: no unknown control output after reset"
	@echo "make model       Murphi models of the protocol and the release pipeline"
	@echo "make synth | floorplan | place | cts | route | final   the flow stages under build/flow"
	@echo "make signoff     the flow to GDS, the project's own scripts and signoff run (hours)"
	@echo "make handoff     GDS, LEF, Liberty per corner, netlist, SPEF and SDC under build/handoff"

-include flow/flow.mk
-include flow/scan.mk

# Function
bench:
	signoff run signoff/vtmp.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run signoff/vtmp.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Four-state check
XCHECK_FILES = $(MACRO_MODELS) $(CELL_MODELS) $(RTL) tb/vtmp_xcheck_tb.sv

xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/good.vvp -s vtmp_xcheck_tb $(XCHECK_FILES)
	vvp -n $(BUILD)/xcheck/good.vvp | tee $(BUILD)/xcheck/good.log
	grep -q '^XCHECK PASS' $(BUILD)/xcheck/good.log

# The same bench without a reset must fail, or the check sees nothing.
test-xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -DXCHECK_WITHOUT_RESET -o $(BUILD)/xcheck/bad.vvp -s vtmp_xcheck_tb $(XCHECK_FILES)
	vvp -n $(BUILD)/xcheck/bad.vvp > $(BUILD)/xcheck/bad.log || true
	grep -q '^XCHECK FAIL' $(BUILD)/xcheck/bad.log
	@echo "test-xcheck: the check fails on a design left without reset, as it must"

# The shift SDC's exclusion of scan flop D pins holds for every scan flop in the
# libraries that the flow may use, and the proof fails on a broken cell.
SEQ_LIBERTY = $(wildcard $(ASAP7_LIBERTY)/asap7sc7p5t_SEQ_[LR]VT_*_nldm_220123.lib)

scan-mux:
	python3 scripts/check_scan_mux.py $(SEQ_LIBERTY)

test-scan-mux:
	! python3 scripts/check_scan_mux.py tests/cases/scan_mux_broken.lib
	@echo "test-scan-mux: the proof fails on a scan flop that follows D, as it must"

# Protocol models
model:
	$(MAKE) -C model all

# Placed design against the floorplan and scan targets
RESULTS := build/flow/results/asap7/vtmp/base
FLOORPLAN_SETTINGS := flow/config.mk flow/floorplan.mk
SCAN_CHAINS ?= 8

check-floorplan:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	  SETTINGS="$(FLOORPLAN_SETTINGS)" CHAINS=$(SCAN_CHAINS) \
	  openroad -no_init -exit signoff/check_floorplan.tcl

# Supply feed points of the drop analysis, from the floorplan's M9 straps. The
# floorplan target compares them with the committed list.
POWER_SOURCES := signoff/power_sources.toml

power-sources:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb SOURCES=$(POWER_SOURCES) \
	  openroad -no_init -exit scripts/power_sources.tcl

# The same check with signals allowed on M8 and eight chains expected must fail.
test-check-floorplan:
	mkdir -p build/tests
	! FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	  SETTINGS="$(FLOORPLAN_SETTINGS) tests/cases/floorplan_signals_on_m8.mk" CHAINS=8 \
	  openroad -no_init -exit signoff/check_floorplan.tcl > build/tests/check_floorplan_bad.log 2>&1
	grep -q '^FAIL signal_layers' build/tests/check_floorplan_bad.log
	@echo "test-check-floorplan: the check fails on signals above M7, as it must"

# Constraints and taps of the placed design, before routing
early:
	signoff run signoff/vtmp.toml -j $(SIGNOFF_CORES) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/early

# What CI runs on every landing: the function checks beside the flow to placement
test:
	$(MAKE) --no-print-directory -j2 test-function test-layout

test-function:
	$(MAKE) --no-print-directory -j1 function xcheck test-xcheck scan-mux test-scan-mux

test-layout:
	$(MAKE) --no-print-directory -j1 test-audit test-cell-mix elaborate place check-floorplan \
	  test-check-floorplan early

# Floorplan and scan targets held against the final layout
check-final:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/6_final.odb \
	  SETTINGS="$(FLOORPLAN_SETTINGS)" CHAINS=$(SCAN_CHAINS) \
	  openroad -no_init -exit signoff/check_floorplan.tcl

# Sign-off from a clean checkout: the flow to GDS, the project's own scripts on the
# final layout, then the command. Every step runs even after a failure, so that one
# pass lists every miss. SIGNOFF_RECORD=--record writes runs/signoff.csv.
SIGNOFF_SCRIPTS = audit-6_final.odb audit-6_final.v cell-mix-6_final.odb check-final \
	scan-shift test-scan-shift xcheck test-xcheck
SIGNOFF_RECORD ?=

signoff: final
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$step SCAN_DATABASE=$(RESULTS)/6_final.odb || failed="$$failed $$step"; \
	done; \
	signoff run signoff/vtmp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/vtmp \
	  || failed="$$failed signoff-run"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the project's scripts pass; the command's verdict is above"

# Hand-off views of the final layout. Each timing model comes from a session with
# its corner alone.
HANDOFF := $(BUILD)/handoff

handoff: final
	mkdir -p $(HANDOFF)
	grep -v set_driving_cell constraints/vtmp_func.sdc > $(HANDOFF)/views_func.sdc
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/handoff/views.tcl) CORNERS=$$corner \
	    HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_SDC=$(abspath $(HANDOFF)/views_func.sdc) \
	    RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/vtmp.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/vtmp.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/vtmp.spef
	cp constraints/vtmp_func.sdc constraints/vtmp_shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
