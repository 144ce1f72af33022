# Portree-VTMP build, tests and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeram7_128x64.sv
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIGNOFF_CORES ?= 12

.PHONY: help test bench mutants xcheck test-xcheck model signoff early check-floorplan

help:
	@echo "make test        the checks that CI runs"
	@echo "make bench       testbench runs through signoff (lock, design, bench)"
	@echo "make xcheck      four-state simulation: no unknown control output after reset"
	@echo "make model       Murphi models of the protocol and the release pipeline"
	@echo "make synth | floorplan | place   the flow stages under build/flow"
	@echo "make signoff     every level from a clean checkout to GDS, then signoff"

-include flow/flow.mk

# Function
bench:
	signoff run signoff/vtmp.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/vtmp.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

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

# Protocol models
model:
	$(MAKE) -C model all
