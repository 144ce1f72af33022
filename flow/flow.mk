# Flow stages under build/flow, each redone when the content of its inputs changes
FLOW_VARIANT ?= base
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/vtmp/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/vtmp/$(FLOW_VARIANT)
FLOW_DIGESTS := $(FLOW_RESULTS)/digests

# FLOW_DESIGN names another design file whose RTL the stages build, such as release
# 1.1's patched copy. Release 1.0's runs leave it at design.json and pass no file list.
FLOW_DESIGN ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8 \
	$(if $(filter-out design.json,$(FLOW_DESIGN)),VERILOG_FILES="$(abspath $(FLOW_RTL))") \
	$(if $(PLACEMENT_DENSITY),PLACE_DENSITY=$(PLACEMENT_DENSITY)) \
	$(if $(GLOBAL_ROUTE_ITERATIONS),GLOBAL_ROUTE_ARGS="-congestion_iterations $(GLOBAL_ROUTE_ITERATIONS) -congestion_report_iter_step 5 -verbose")
MACRO_CELLS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CELL_LIST := build/cells
AUDIT = tclsh scripts/audit_cells.tcl -list $(CELL_LIST)/approved.txt -macros "$(MACRO_CELLS)"
# Each stage reports its Vt mix and hold-buffer area without stopping on them, because
# the limits apply to the final layout, which make signoff judges.
CELL_MIX = tclsh scripts/cell_mix.tcl -macros "$(MACRO_CELLS)"

# Inputs of the later stages. A stage's digest also covers the stage before it.
FLOORPLAN_INPUTS = flow/config.mk constraints/vtmp_func.sdc \
	$(wildcard flow/floorplan.mk flow/floorplan/*.tcl)
PLACE_INPUTS = $(FLOORPLAN_INPUTS)

# $(1) digest file, $(2) inputs, $(3) settings, $(4) digest of the stage before.
# Writes $(1).new and succeeds when it equals $(1), the digest of the last run.
define same_inputs
mkdir -p $(dir $(1)) && \
{ echo "$(3)"; $(if $(4),cat $(4);) sha256sum $(2); } | sha256sum | cut -d' ' -f1 > $(1).new && \
cmp -s $(1).new $(1)
endef

.PHONY: cells synth floorplan place cts route eco swap final audit test-audit cell-mix test-cell-mix elaborate

# Approved cell list
cells: $(CELL_LIST)/approved.txt

$(CELL_LIST)/approved.txt $(CELL_LIST)/dont_use.tsv: scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl $(CELL_LIST)

# Synthesis: Yosys, then the database with the constraints. The digest covers the RTL
# files by name and content but not the design file, whose bench runs synthesis never reads.
YOSYS_INPUTS = $(FLOW_RTL) flow/config.mk flow/synth.tcl $(CELL_LIST)/dont_use.tsv
SYNTH_INPUTS = constraints/vtmp_func.sdc

synth: cells
	@if $(call same_inputs,$(FLOW_DIGESTS)/yosys,$(YOSYS_INPUTS),) \
	    && [ -f $(FLOW_RESULTS)/1_2_yosys.v ]; then \
	  echo "synth: Yosys inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/yosys && \
	  $(ORFS) clean_synth clean_floorplan clean_place && \
	  $(ORFS) do-yosys-canonicalize do-yosys && \
	  cp $(FLOW_DIGESTS)/yosys.new $(FLOW_DIGESTS)/yosys; \
	fi
	@if $(call same_inputs,$(FLOW_DIGESTS)/synth,$(SYNTH_INPUTS),,$(FLOW_DIGESTS)/yosys) \
	    && [ -f $(FLOW_RESULTS)/1_synth.odb ]; then \
	  echo "synth: constraints unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/synth && \
	  cp constraints/vtmp_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth && \
	  cp $(FLOW_DIGESTS)/synth.new $(FLOW_DIGESTS)/synth; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/1_2_yosys.v
	-$(CELL_MIX) $(FLOW_RESULTS)/1_2_yosys.v

# Floorplan: outline, pins, power grid, macros and the scan swap
floorplan: synth
	@if $(call same_inputs,$(FLOW_DIGESTS)/floorplan,$(FLOORPLAN_INPUTS),,$(FLOW_DIGESTS)/synth) \
	    && [ -f $(FLOW_RESULTS)/2_floorplan.odb ]; then \
	  echo "floorplan: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/floorplan && \
	  $(ORFS) clean_floorplan clean_place && \
	  $(ORFS) do-floorplan && \
	  cp $(FLOW_DIGESTS)/floorplan.new $(FLOW_DIGESTS)/floorplan; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/2_floorplan.odb
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES=$(FLOW_RESULTS)/power_sources.toml \
	  openroad -no_init -exit scripts/power_sources.tcl > $(FLOW_REPORTS)/power_sources.log
	@cmp -s $(FLOW_RESULTS)/power_sources.toml signoff/power_sources.toml || \
	  { echo "floorplan: the M9 straps moved; run make power-sources and commit signoff/power_sources.toml"; exit 1; }

# Global and detailed placement. PLACEMENT_DENSITY replaces the floorplan settings'
# target density for release 1.1, whose run 16 at 0.62 needed 38 of the global
# router's extra iterations and then failed its incremental route after repair
# (GRT-0116). Release 1.0 leaves it empty, which keeps its settings and digests.
PLACEMENT_DENSITY ?=

place: floorplan
	@if $(call same_inputs,$(FLOW_DIGESTS)/place,$(PLACE_INPUTS),$(PLACEMENT_DENSITY),$(FLOW_DIGESTS)/floorplan) \
	    && [ -f $(FLOW_RESULTS)/3_place.odb ]; then \
	  echo "place: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/place && \
	  $(ORFS) clean_place && \
	  $(ORFS) do-place && \
	  cp $(FLOW_DIGESTS)/place.new $(FLOW_DIGESTS)/place; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/3_place.odb
	-$(CELL_MIX) $(FLOW_RESULTS)/3_place.odb

# Clock tree, then setup and hold repair against it in func, and hold in shift
CTS_INPUTS = $(PLACE_INPUTS) flow/backend.mk constraints/vtmp_shift.sdc $(wildcard flow/cts/*.tcl)

cts: place
	@if $(call same_inputs,$(FLOW_DIGESTS)/cts,$(CTS_INPUTS),,$(FLOW_DIGESTS)/place) \
	    && [ -f $(FLOW_RESULTS)/4_cts.odb ]; then \
	  echo "cts: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/cts && \
	  $(ORFS) clean_cts clean_route clean_finish && \
	  $(ORFS) do-cts && \
	  cp constraints/vtmp_shift.sdc $(FLOW_RESULTS)/4_shift.sdc && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/cts/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold && \
	  cp $(FLOW_DIGESTS)/cts.new $(FLOW_DIGESTS)/cts; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/4_cts.odb
	-$(CELL_MIX) $(FLOW_RESULTS)/4_cts.odb

# Global and detailed routing. The flow never passes -allow_congestion, so global
# routing stops with GRT-0116 on any overflow and detailed routing never starts.
# Release 1.0's rebuild needed 29 of the router's 30 extra iterations to remove
# overflow, an earlier layout of release 1.1 25, and run 16 ended the 30 with three
# overflows. GLOBAL_ROUTE_ITERATIONS raises the count for release 1.1 and leaves
# release 1.0's settings, and its digests, as they were.
ROUTE_INPUTS = $(CTS_INPUTS) $(wildcard flow/route/*.tcl)
GLOBAL_ROUTE_ITERATIONS ?=

route: cts
	@if $(call same_inputs,$(FLOW_DIGESTS)/route,$(ROUTE_INPUTS),$(GLOBAL_ROUTE_ITERATIONS),$(FLOW_DIGESTS)/cts) \
	    && [ -f $(FLOW_RESULTS)/5_3_fillcell.odb ]; then \
	  echo "route: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/route && \
	  $(ORFS) clean_route clean_finish && \
	  $(ORFS) do-route && \
	  cp $(FLOW_DIGESTS)/route.new $(FLOW_DIGESTS)/route; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/5_3_fillcell.odb
	-$(CELL_MIX) $(FLOW_RESULTS)/5_3_fillcell.odb

# Repair on the routed database against extracted parasitics, then detailed routing
# in a session of its own and a report. It starts from the router's own result, so
# that a rerun repeats exactly.
include flow/eco/eco.mk
ECO_INPUTS = $(ROUTE_INPUTS) flow/eco/eco.mk $(wildcard flow/eco/*.tcl)

eco: route
	@if $(call same_inputs,$(FLOW_DIGESTS)/eco,$(ECO_INPUTS),,$(FLOW_DIGESTS)/route) \
	    && [ -f $(FLOW_RESULTS)/5_4_eco.odb ]; then \
	  echo "eco: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/eco && \
	  $(ORFS) clean_finish && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco/timing_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco/eco_route.tcl) RUN_LOG_NAME_STEM=5_5_eco_route && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco/eco_report.tcl) RUN_LOG_NAME_STEM=5_6_eco_report && \
	  cp $(FLOW_DIGESTS)/eco.new $(FLOW_DIGESTS)/eco; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/5_4_eco.odb
	-$(CELL_MIX) $(FLOW_RESULTS)/5_4_eco.odb

# Threshold-voltage swaps on the ECO's routed database and its extracted parasitics,
# which move no pin and no wire. The result goes on as 5_route.odb.
SWAP_INPUTS = $(ECO_INPUTS) $(wildcard flow/swap/*.tcl)

swap: eco
	@if $(call same_inputs,$(FLOW_DIGESTS)/swap,$(SWAP_INPUTS),,$(FLOW_DIGESTS)/eco) \
	    && [ -f $(FLOW_RESULTS)/5_5_swap.odb ]; then \
	  echo "swap: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/swap && \
	  $(ORFS) clean_finish && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/swap/vt_swap.tcl) RUN_LOG_NAME_STEM=5_7_swap \
	    APPROVED_CELLS_FILE=$(abspath $(CELL_LIST)/approved.txt) && \
	  cp $(FLOW_RESULTS)/5_5_swap.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_DIGESTS)/swap.new $(FLOW_DIGESTS)/swap; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/5_route.odb
	-$(CELL_MIX) $(FLOW_RESULTS)/5_route.odb

# Release 1.1 alone: slew repair and clock cells off the macros' cut rails on the
# swapped database, a full detailed routing, and the swap script again on the result,
# which goes on as 5_route.odb. Release 1.0 goes from swap to final.
ELECTRICAL_REPAIR ?=
export ELECTRICAL_SLEW_MARGIN = 40
export ELECTRICAL_CLOCK_SINK_SLEW = 25
export ELECTRICAL_CLOCK_NET_SLEW = 35
ELECTRICAL_SETTINGS = $(ELECTRICAL_SLEW_MARGIN) $(ELECTRICAL_CLOCK_SINK_SLEW) $(ELECTRICAL_CLOCK_NET_SLEW)
ELECTRICAL_INPUTS = $(SWAP_INPUTS) $(wildcard flow/electrical/*.tcl)
ELECTRICAL_SWAP := $(FLOW_RESULTS)/electrical

.PHONY: electrical

electrical: swap
	@if $(call same_inputs,$(FLOW_DIGESTS)/electrical,$(ELECTRICAL_INPUTS),$(ELECTRICAL_SETTINGS),$(FLOW_DIGESTS)/swap) \
	    && [ -f $(ELECTRICAL_SWAP)/5_5_swap.odb ]; then \
	  echo "electrical: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/electrical && \
	  $(ORFS) clean_finish && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/electrical/repair.tcl) RUN_LOG_NAME_STEM=5_8_electrical && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/electrical/route.tcl) RUN_LOG_NAME_STEM=5_9_electrical_route && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/electrical/report.tcl) RUN_LOG_NAME_STEM=5_10_electrical_report && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/swap/vt_swap.tcl) RUN_LOG_NAME_STEM=5_11_electrical_swap \
	    RESULTS_DIR=$(ELECTRICAL_SWAP) APPROVED_CELLS_FILE=$(abspath $(CELL_LIST)/approved.txt) && \
	  cp $(ELECTRICAL_SWAP)/5_5_swap.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_DIGESTS)/electrical.new $(FLOW_DIGESTS)/electrical; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/5_route.odb
	-$(CELL_MIX) $(FLOW_RESULTS)/5_route.odb

# Release 1.1 alone: slew and capacitance repair on the electrical stage's routed
# database against its extracted parasitics, a full detailed routing on the same guides,
# and the swap script again on the result, which goes on as 5_route.odb
export SLEW_ECO_MARGIN = 20
SLEW_INPUTS = $(ELECTRICAL_INPUTS) $(wildcard flow/slew/*.tcl)
SLEW_SWAP := $(FLOW_RESULTS)/slew

.PHONY: slew

slew: electrical
	@if $(call same_inputs,$(FLOW_DIGESTS)/slew,$(SLEW_INPUTS),$(SLEW_ECO_MARGIN),$(FLOW_DIGESTS)/electrical) \
	    && [ -f $(SLEW_SWAP)/5_5_swap.odb ]; then \
	  echo "slew: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/slew && \
	  $(ORFS) clean_finish && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/slew/repair.tcl) RUN_LOG_NAME_STEM=5_12_slew && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/slew/route.tcl) RUN_LOG_NAME_STEM=5_13_slew_route && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/slew/report.tcl) RUN_LOG_NAME_STEM=5_14_slew_report && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/swap/vt_swap.tcl) RUN_LOG_NAME_STEM=5_15_slew_swap \
	    RESULTS_DIR=$(SLEW_SWAP) APPROVED_CELLS_FILE=$(abspath $(CELL_LIST)/approved.txt) && \
	  cp $(SLEW_SWAP)/5_5_swap.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_DIGESTS)/slew.new $(FLOW_DIGESTS)/slew; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/5_route.odb
	-$(CELL_MIX) $(FLOW_RESULTS)/5_route.odb

# Final report, netlist and GDS
FINAL_AFTER := $(if $(ELECTRICAL_REPAIR),slew,swap)
FINAL_INPUTS = $(if $(ELECTRICAL_REPAIR),$(SLEW_INPUTS),$(SWAP_INPUTS)) $(wildcard flow/final/*.tcl)

final: $(FINAL_AFTER)
	@if $(call same_inputs,$(FLOW_DIGESTS)/final,$(FINAL_INPUTS),,$(FLOW_DIGESTS)/$(FINAL_AFTER)) \
	    && [ -f $(FLOW_RESULTS)/6_final.gds ]; then \
	  echo "final: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIGESTS)/final && \
	  $(ORFS) clean_finish && \
	  $(ORFS) do-finish && \
	  $(ORFS) do-gds && \
	  cp $(FLOW_DIGESTS)/final.new $(FLOW_DIGESTS)/final; \
	fi
	$(AUDIT) $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v
	-$(CELL_MIX) $(FLOW_RESULTS)/6_final.odb

# Cell audit of every netlist the flow has written, or of one: make audit-4_cts.odb
FLOW_NETLISTS = $(wildcard $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_3_fillcell.odb 5_route.odb 6_final.odb 6_final.v))

audit: cells
	@test -n "$(FLOW_NETLISTS)" || { echo "audit: no netlist under $(FLOW_RESULTS)"; exit 2; }
	$(AUDIT) $(FLOW_NETLISTS)

audit-%: cells
	$(AUDIT) $(FLOW_RESULTS)/$*

# The audit must fail on a netlist with a fractional-drive buffer and an SLVT flip-flop
test-audit: cells
	mkdir -p build/tests
	! $(AUDIT) tests/cases/audit_offlist.v > build/tests/audit_offlist.log
	grep -q 'off-list: .* HB1xp67_ASAP7_75t_R' build/tests/audit_offlist.log
	grep -q 'off-list: .* DFFHQNx1_ASAP7_75t_SL' build/tests/audit_offlist.log
	@echo "test-audit: the audit fails on both off-list cells, as it must"

# Vt mix and hold-buffer area of a netlist: make cell-mix-5_route.odb
cell-mix:
	@test -n "$(FLOW_NETLISTS)" || { echo "cell-mix: no netlist under $(FLOW_RESULTS)"; exit 2; }
	$(CELL_MIX) $(lastword $(FLOW_NETLISTS))

cell-mix-%:
	$(CELL_MIX) $(FLOW_RESULTS)/$*

test-cell-mix:
	mkdir -p build/tests
	! $(CELL_MIX) tests/cases/cell_mix_excess.v > build/tests/cell_mix_excess.log
	grep -q 'SLVT share .* over' build/tests/cell_mix_excess.log
	grep -q 'hold-buffer area .* over' build/tests/cell_mix_excess.log
	@echo "test-cell-mix: the check fails on too much SLVT and hold-buffer area, as it must"

# Elaboration at the accepted stream counts
ASAP7_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
elaborate:
	mkdir -p build/elaborate
	for streams in 8 16 24; do \
	  yosys -q -l build/elaborate/streams$$streams.log -p "read_liberty -lib \
	    $(ASAP7_LIBERTY)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	    $(ASAP7_LIBERTY)/fakeram_256x128.lib $(ASAP7_LIBERTY)/fakeram7_128x64.lib; \
	    read_slang -D SYNTHESIS --top vtmp -G STREAMS=$$streams $(RTL_FILES); \
	    hierarchy -check -top vtmp; stat" || exit 1; \
	  echo "elaborate: STREAMS=$$streams passed"; \
	done
