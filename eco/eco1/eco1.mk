# Release 1.1 (ECO 1): the pending read-ahead hit and the repairs that came with it,
# as patches on release 1.0's RTL and bench applied to a copy under build/eco1, then
# release 1.0's flow on that copy.
ECO1 := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh) $(ECO1_PATCHES)
ECO1_RTL := $(addprefix $(ECO1)/,$(RTL_FILES))

.PHONY: eco1-sources eco1-elaborate eco1-bench eco1-function

# Patched copy of the RTL and bench, redone when a source or a patch changes
eco1-sources:
	@if $(call same_inputs,$(ECO1)/digests/sources,$(ECO1_SOURCES),) \
	    && [ -d $(ECO1)/rtl ]; then \
	  echo "eco1-sources: sources and patches unchanged"; \
	else \
	  rm -rf $(ECO1)/rtl $(ECO1)/tb && mkdir -p $(ECO1) && \
	  cp -r rtl tb $(ECO1)/ && \
	  for patch in $(ECO1_PATCHES); do \
	    echo "eco1-sources: applying $$patch"; \
	    patch -d $(ECO1) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  cp $(ECO1)/digests/sources.new $(ECO1)/digests/sources; \
	fi

eco1-elaborate: eco1-sources
	mkdir -p $(ECO1)/elaborate
	for streams in 8 16 24; do \
	  yosys -q -l $(ECO1)/elaborate/streams$$streams.log -p "read_liberty -lib \
	    $(ASAP7_LIBERTY)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	    $(ASAP7_LIBERTY)/fakeram_256x128.lib $(ASAP7_LIBERTY)/fakeram7_128x64.lib; \
	    read_slang -D SYNTHESIS --top vtmp -G STREAMS=$$streams $(ECO1_RTL); \
	    hierarchy -check -top vtmp; stat" || exit 1; \
	  echo "eco1-elaborate: STREAMS=$$streams passed"; \
	done

eco1-bench: eco1-sources
	signoff run signoff/vtmp_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/eco1_bench

eco1-function: eco1-sources
	signoff run signoff/vtmp_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1_function

# Layout of release 1.1: release 1.0's flow stages on the patched copy, under
# build/eco1/flow. The repairs of release 1.1 add flip-flops, so the patch cannot be
# placed on release 1.0's routed database and the stages run anew from synthesis.
# make eco1-place and the like stop after a stage.
ECO1_FLOW := $(abspath $(ECO1)/flow)
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/vtmp/eco1
ECO1_STAGES := synth floorplan place cts route eco swap electrical slew final

.PHONY: $(addprefix eco1-,$(ECO1_STAGES))

$(addprefix eco1-,$(ECO1_STAGES)): eco1-%: eco1-sources cells
	$(MAKE) --no-print-directory $* FLOW_WORK=$(ECO1_FLOW) FLOW_VARIANT=eco1 FLOW_DESIGN=eco/eco1/design.json \
	  ELECTRICAL_REPAIR=1 PLACEMENT_DENSITY=0.58 GLOBAL_ROUTE_ITERATIONS=60

# The project's own checks on release 1.1: four-state simulation of the patched RTL,
# and the cell list, Vt mix, floorplan, scan chains and shift simulation of its layout
ECO1_XCHECK_FILES = $(MACRO_MODELS) $(CELL_MODELS) $(ECO1_RTL) tb/vtmp_xcheck_tb.sv
ECO1_SCRIPTS = eco1-xcheck eco1-audit eco1-cell-mix eco1-check-final scan-shift test-scan-shift

.PHONY: eco1-xcheck eco1-audit eco1-cell-mix eco1-check-final eco1-signoff

eco1-xcheck: eco1-sources
	mkdir -p $(ECO1)/xcheck
	iverilog -g2012 -o $(ECO1)/xcheck/good.vvp -s vtmp_xcheck_tb $(ECO1_XCHECK_FILES)
	vvp -n $(ECO1)/xcheck/good.vvp | tee $(ECO1)/xcheck/good.log
	grep -q '^XCHECK PASS' $(ECO1)/xcheck/good.log

eco1-audit: cells
	$(AUDIT) $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.v

eco1-cell-mix:
	$(CELL_MIX) $(ECO1_RESULTS)/6_final.odb

eco1-check-final:
	FLOORPLAN_ODB=$(ECO1_RESULTS)/2_floorplan.odb PLACED_ODB=$(ECO1_RESULTS)/6_final.odb \
	  SETTINGS="$(FLOORPLAN_SETTINGS)" CHAINS=$(SCAN_CHAINS) \
	  openroad -no_init -exit signoff/check_floorplan.tcl

# Sign-off of release 1.1, after release 1.0's in make signoff. Its [frozen] table
# starts from release 1.0's final database.
eco1-signoff: final eco1-final
	@failed=""; \
	for step in $(ECO1_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$step SCAN_RESULTS=$(ECO1_RESULTS) \
	    SCAN_DATABASE=$(ECO1_RESULTS)/6_final.odb SCAN_WORK=$(ECO1)/scan_shift || failed="$$failed $$step"; \
	done; \
	signoff run signoff/vtmp_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/vtmp_eco1 \
	  || failed="$$failed signoff-run"; \
	if [ -n "$$failed" ]; then echo "make eco1-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco1-signoff: the project's scripts pass; the command's verdict is above"

# Hand-off views of release 1.1's final database, made as release 1.0's are
.PHONY: eco1-handoff

eco1-handoff: eco1-final
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff_eco1 HANDOFF_RESULTS=$(ECO1_RESULTS)
