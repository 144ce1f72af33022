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
	@echo "make test        the checks that CI runs, in four lanes (about 21 minutes)"
	@echo "make bench       testbench runs through signoff (lock, design, bench)"
	@echo "make function    the bench with coverage and mutants"
	@echo "make xcheck      four-state simulation: no unknown control output after reset"
	@echo "make model       Murphi models of the protocol and the release pipeline"
	@echo "make synth | floorplan | place | cts | route | final   the flow stages under build/flow"
	@echo "make signoff     the flow to GDS, the project's own scripts and signoff run (hours)"
	@echo "make handoff     GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and standalone SDCs under build/handoff"
	@echo "make eco1-final  release 1.1: release 1.0's flow on the patched RTL, under build/eco1 (eco1-place and so on stop early)"
	@echo "make eco1-handoff   the same views of ECO 1's final database under build/handoff_eco1"
	@echo "make test-repairs   ECO 1's tests of its four repairs at 8, 16 and 24 streams, with the crossing model (outside CI)"

-include flow/flow.mk
-include flow/scan.mk
-include eco/eco1/eco1.mk
-include tests/release_wait.mk
-include tests/repairs.mk
-include tests/window_check.mk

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

# What CI runs on every landing, in four lanes side by side. Every check runs even
# after another fails, so that one run lists every miss, and each check's output goes
# to build/tests/logs. The flow to placement and the early run set the time, so the
# other lanes run at lower priority and with fewer signoff cores.
TEST_LOGS := $(BUILD)/tests/logs
TEST_LAYOUT := place check-floorplan test-check-floorplan early
TEST_FUNCTION := xcheck scan-mux elaborate function
TEST_CASES := test-audit test-cell-mix test-xcheck test-scan-mux test-release-wait test-window-check
TEST_ECO1 := eco1-sources eco1-elaborate eco1-xcheck eco1-bench
TEST_CHECKS = $(TEST_LAYOUT) $(TEST_FUNCTION) $(TEST_CASES) $(TEST_ECO1)
TEST_PRIORITY := nice -n 10

.PHONY: test-eco1 test-cases

# $(1) checks in order, $(2) command before make, $(3) make variables. Each check's
# make runs with -j1, because the flow's makes name their steps as goals in order and
# would start them at once in the lanes' job slots.
define run_checks
@mkdir -p $(TEST_LOGS); failed=0; \
for check in $(1); do \
  start=$$(date +%s); \
  if $(2) $(MAKE) --no-print-directory -j1 $$check $(3) > $(TEST_LOGS)/$$check.log 2>&1; then \
    result=PASS; \
  else \
    result=FAIL; failed=1; \
    echo "--- the last lines of $(TEST_LOGS)/$$check.log"; tail -n 30 $(TEST_LOGS)/$$check.log; \
  fi; \
  echo "$$result $$check, $$(( $$(date +%s) - start )) s" | tee $(TEST_LOGS)/$$check.result; \
done; \
exit $$failed
endef

# Cells first, because every lane's make would otherwise write the list at once
test:
	@rm -rf $(TEST_LOGS)
	$(MAKE) --no-print-directory cells
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j4 test-layout test-function test-cases test-eco1; \
	passed=$$(cat $(TEST_LOGS)/*.result 2>/dev/null | grep -c '^PASS'); \
	total=$(words $(TEST_CHECKS)); \
	echo "test: every lane done in $$(( $$(date +%s) - start )) s"; \
	echo "test: $$passed passed, $$((total - passed)) failed"; \
	[ $$passed -eq $$total ]

test-layout:
	$(call run_checks,$(TEST_LAYOUT),,SIGNOFF_CORES=6)

test-function:
	$(call run_checks,$(TEST_FUNCTION),$(TEST_PRIORITY),SIGNOFF_CORES=3)

test-cases:
	$(call run_checks,$(TEST_CASES),$(TEST_PRIORITY))

test-eco1:
	$(call run_checks,$(TEST_ECO1),$(TEST_PRIORITY),SIGNOFF_CORES=2)

# Floorplan and scan targets held against the final layout
check-final:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/6_final.odb \
	  SETTINGS="$(FLOORPLAN_SETTINGS)" CHAINS=$(SCAN_CHAINS) \
	  openroad -no_init -exit signoff/check_floorplan.tcl

# Sign-off from a clean checkout: the flow to GDS, the project's own scripts on the
# final layout, then the command, for release 1.0 and then for ECO 1 on its
# database. Every step runs even after a failure, so that one pass lists every miss.
# SIGNOFF_RECORD=--record writes runs/signoff.csv.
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
	$(MAKE) --no-print-directory eco1-signoff || failed="$$failed eco1-signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the project's scripts pass at both levels; the command's verdicts are above"

# Hand-off views of the final layout under build/handoff. Every view that needs
# timing comes from an openroad session with its corner alone. HANDOFF_RESULTS and
# HANDOFF_DATABASE point the views at another database, such as a placed copy,
# whose parasitics are then estimated; HANDOFF_GDS= leaves the GDS out.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_DATABASE ?= 6_final
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_JOBS ?= 3

# The flow times at the slow and fast corners only, so the typical corner is
# defined for the hand-off sessions alone, from the platform's TT Liberty and the
# hold buffers' flavour at TT, as flow/config.mk defines the other two.
HANDOFF_SESSION = $(ORFS) run WORK_HOME=$(abspath $(HANDOFF_WORK)) NUM_CORES=1 \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $$(call SRAM_VT_LIBS,TT)' \
	HANDOFF_RESULTS=$(abspath $(HANDOFF_RESULTS)) HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	HANDOFF_SCRIPTS=$(abspath flow/handoff)

HANDOFF_VIEWS = $(HANDOFF)/vtmp.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF)/vtmp_$(corner),.spef .lib) \
	  $(addprefix $(HANDOFF_WORK)/ports_,block_$(corner).tsv model_$(corner).tsv) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/vtmp_$(mode)_$(corner).sdc \
	    $(addprefix $(HANDOFF_WORK)/,arrival_$(mode)_$(corner).tsv slack_handoff_$(mode)_$(corner).tsv)))

.PHONY: handoff-views handoff-files

handoff: final
	$(MAKE) --no-print-directory handoff-views

handoff-views: cells
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files

# Parasitics, then the SDC of each mode, the timing model, and the model read back
$(HANDOFF)/vtmp_%.spef:
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff/parasitics.tcl) CORNERS=$* \
	  RUN_LOG_NAME_STEM=parasitics_$*

$(HANDOFF)/vtmp_func_%.sdc $(HANDOFF_WORK)/arrival_func_%.tsv: $(HANDOFF)/vtmp_%.spef
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff/constraints.tcl) CORNERS=$* \
	  HANDOFF_MODE=func HANDOFF_SDC=$(abspath constraints/vtmp_func.sdc) RUN_LOG_NAME_STEM=constraints_func_$*

$(HANDOFF)/vtmp_shift_%.sdc $(HANDOFF_WORK)/arrival_shift_%.tsv: $(HANDOFF)/vtmp_%.spef
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff/constraints.tcl) CORNERS=$* \
	  HANDOFF_MODE=shift HANDOFF_SDC=$(abspath constraints/vtmp_shift.sdc) RUN_LOG_NAME_STEM=constraints_shift_$*

# Each hand-off SDC timed on the block, to be held against the committed one
$(HANDOFF_WORK)/slack_handoff_func_%.tsv: $(HANDOFF)/vtmp_func_%.sdc
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff/recheck.tcl) CORNERS=$* \
	  HANDOFF_MODE=func HANDOFF_SDC=$(abspath $<) RUN_LOG_NAME_STEM=recheck_func_$*

$(HANDOFF_WORK)/slack_handoff_shift_%.tsv: $(HANDOFF)/vtmp_shift_%.sdc
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff/recheck.tcl) CORNERS=$* \
	  HANDOFF_MODE=shift HANDOFF_SDC=$(abspath $<) RUN_LOG_NAME_STEM=recheck_shift_$*

$(HANDOFF)/vtmp_%.lib $(HANDOFF_WORK)/ports_block_%.tsv: $(HANDOFF)/vtmp_func_%.sdc
	grep -v set_driving_cell $< > $(HANDOFF_WORK)/model_$*.sdc
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff/views.tcl) CORNERS=$* \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/model_$*.sdc) RUN_LOG_NAME_STEM=model_$*

# The chip derates the model's arcs as it derates any cell, so the model is read
# back with the block's derates, less those of the macros that it holds inside.
$(HANDOFF_WORK)/ports_model_%.tsv: $(HANDOFF)/vtmp_%.lib $(HANDOFF)/vtmp.lef
	grep -v 'set_timing_derate.*get_lib_cells' $(HANDOFF_WORK)/model_$*.sdc > $(HANDOFF_WORK)/readback_$*.sdc
	HANDOFF_CORNER=$* HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	  HANDOFF_SCRIPTS=$(abspath flow/handoff) sta -no_init -no_splash -exit flow/handoff/readback.tcl \
	  > $(HANDOFF_WORK)/readback_$*.log 2>&1 || { tail $(HANDOFF_WORK)/readback_$*.log; exit 1; }

# Abstract, netlists with and without the physical-only cells, and the model's top
$(HANDOFF)/vtmp.lef:
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff/abstract.tcl) RUN_LOG_NAME_STEM=abstract

# Copies, the audit of the final netlist and the tables. An off-list instance
# fails the target once the tables are written.
handoff-files: $(HANDOFF_VIEWS)
	$(if $(HANDOFF_GDS),cp $(HANDOFF_GDS) $(HANDOFF)/vtmp.gds)
	cp $(HANDOFF_RESULTS)/scan_chains.tsv $(HANDOFF_RESULTS)/scan_order.tsv $(HANDOFF)/
	mkdir -p $(HANDOFF)/cells
	cp $(CELL_LIST)/approved.txt $(CELL_LIST)/dont_use.tsv $(CELL_LIST)/removed.tsv $(HANDOFF)/cells/
	status=0; \
	$(AUDIT) $(wildcard $(HANDOFF_RESULTS)/$(HANDOFF_DATABASE).v) $(HANDOFF)/vtmp.v $(HANDOFF)/vtmp_physical.v \
	  > $(HANDOFF)/audit.txt || status=$$?; \
	tclsh flow/handoff/report.tcl -handoff $(HANDOFF) -database $(HANDOFF_RESULTS)/$(HANDOFF_DATABASE).odb \
	  -corners "$(HANDOFF_CORNERS)" -modes "$(HANDOFF_MODES)" || exit 1; \
	cat $(HANDOFF)/audit.txt; exit $$status
