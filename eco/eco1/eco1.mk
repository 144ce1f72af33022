# ECO 1: the pending read-ahead hit, as patches on release 1.0's RTL and bench
# applied to a copy under build/eco1, then a functional ECO on release 1.0's
# final database.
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

# Synthesis of release 1.0's RTL and of the patched copy with release 1.0's script.
# synth_private.tcl runs it unchanged and writes the netlist once more with Yosys's
# own cell names, and synth_registers.tcl stops it after flip-flop mapping to write
# the register of every flip-flop. The release's netlist must equal the release
# flow's own, or the names don't hold. The patched copy's netlist is the ECO's
# reference for the equivalence proof.
ECO1_FLOW := $(abspath $(ECO1)/flow)
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/vtmp/eco1
ECO1_RELEASE_RESULTS := $(ECO1_FLOW)/results/asap7/vtmp/release
ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ECO1_FLOW) NUM_CORES=8
ECO1_SYNTH_SETTINGS = flow/config.mk flow/synth.tcl $(CELL_LIST)/dont_use.tsv

# $(1) variant, $(2) script, $(3) RTL files, $(4) file that the run leaves
define eco1_synthesis
@if $(call same_inputs,$(ECO1)/digests/$(1),$(2) $(3) $(ECO1_SYNTH_SETTINGS),) \
    && [ -f $(ECO1_FLOW)/results/asap7/vtmp/$(1)/$(4) ]; then \
  echo "eco1-synth: $(1) inputs unchanged"; \
else \
  rm -f $(ECO1)/digests/$(1) && \
  $(ECO1_ORFS) FLOW_VARIANT=$(1) VERILOG_FILES="$(abspath $(3))" clean_synth && \
  $(ECO1_ORFS) FLOW_VARIANT=$(1) VERILOG_FILES="$(abspath $(3))" SYNTH_SCRIPT=$(abspath $(2)) \
    do-yosys-canonicalize do-yosys && \
  cp $(ECO1)/digests/$(1).new $(ECO1)/digests/$(1); \
fi
endef

.PHONY: eco1-synth eco1-synth-release eco1-synth-eco1 eco1-registers-release eco1-registers-eco1

eco1-synth-release: cells
	$(call eco1_synthesis,release,eco/eco1/synth_private.tcl,$(RTL_FILES),1_2_yosys_private.v)

eco1-synth-eco1: eco1-sources cells
	$(call eco1_synthesis,eco1,eco/eco1/synth_private.tcl,$(ECO1_RTL),1_2_yosys_private.v)

eco1-registers-release: cells
	$(call eco1_synthesis,release_registers,eco/eco1/synth_registers.tcl,$(RTL_FILES),1_2_yosys_mapped.json)

eco1-registers-eco1: eco1-sources cells
	$(call eco1_synthesis,eco1_registers,eco/eco1/synth_registers.tcl,$(ECO1_RTL),1_2_yosys_mapped.json)

eco1-synth: eco1-sources cells synth
	$(MAKE) --no-print-directory -j4 eco1-synth-release eco1-synth-eco1 eco1-registers-release eco1-registers-eco1
	@grep -v '^ *(\* src = ' $(FLOW_RESULTS)/1_2_yosys.v > $(ECO1)/release_flow.v
	@grep -v '^ *(\* src = ' $(ECO1_RELEASE_RESULTS)/1_2_yosys.v > $(ECO1)/release_again.v
	@cmp -s $(ECO1)/release_flow.v $(ECO1)/release_again.v || \
	  { echo "eco1-synth: the release netlist differs from the release flow's"; exit 1; }
	@echo "eco1-synth: the release netlist equals the release flow's"
	$(AUDIT) $(ECO1_RESULTS)/1_2_yosys.v

# The ECO on release 1.0's final database: the patch placed and routed incrementally,
# then release 1.0's report and threshold-voltage swap stages, which read and write the
# release's file names (5_4_eco.odb, 5_5_swap.odb), a repair round of its own for what
# the swaps leave, the report and swaps once more, and the final stage.
export ECO1_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export ECO1_TIE_LOW = TIELOx1_ASAP7_75t_R
export ECO1_SETUP_MARGIN = 10
export ECO1_HOLD_MARGIN = 10
ECO1_LIBERTY = $(ASAP7_LIBERTY)/asap7sc7p5t_*_TT_*.lib* $(ASAP7_LIBERTY)/fakeram*.lib
ECO1_RUN = $(ECO1_ORFS) FLOW_VARIANT=eco1 run
ECO1_PATCH_INPUTS = eco/eco1/eco1.mk eco/eco1/cones.py eco/eco1/database_names.tcl eco/eco1/patch.tcl \
	eco/eco1/incremental.tcl $(ECO1)/digests/eco1 $(ECO1)/digests/eco1_registers
ECO1_FINAL_INPUTS = eco/eco1/repair.tcl $(SWAP_INPUTS) $(FINAL_INPUTS)
ECO1_REPORT_AND_SWAP = \
	$(ECO1_RUN) RUN_SCRIPT=$(abspath flow/eco/eco_report.tcl) RUN_LOG_NAME_STEM=5_6_eco_report_$(1) && \
	$(ECO1_RUN) RUN_SCRIPT=$(abspath flow/swap/vt_swap.tcl) RUN_LOG_NAME_STEM=5_7_swap_$(1) \
	  APPROVED_CELLS_FILE=$(abspath $(CELL_LIST)/approved.txt)

.PHONY: eco1-patch eco1-final

eco1-patch: eco1-synth final
	@if $(call same_inputs,$(ECO1)/digests/patch,$(ECO1_PATCH_INPUTS) $(FLOW_DIGESTS)/final,) \
	    && [ -f $(ECO1_RESULTS)/5_4_eco1_patch.odb ]; then \
	  echo "eco1-patch: inputs unchanged"; \
	else \
	  rm -f $(ECO1)/digests/patch $(ECO1)/digests/final && \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_0_release.odb && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc && \
	  cp $(FLOW_RESULTS)/scan_chains.tsv $(FLOW_RESULTS)/scan_order.tsv $(ECO1_RESULTS)/ && \
	  ECO1_START=$(ECO1_RESULTS)/5_0_release.odb ECO1_NAMES=$(ECO1)/release_names.txt \
	    openroad -no_init -exit eco/eco1/database_names.tcl && \
	  python3 eco/eco1/cones.py --old $(ECO1_RELEASE_RESULTS) $(ECO1_FLOW)/results/asap7/vtmp/release_registers \
	    --new $(ECO1_RESULTS) $(ECO1_FLOW)/results/asap7/vtmp/eco1_registers \
	    --database-names $(ECO1)/release_names.txt --liberty $(ECO1_LIBERTY) \
	    --tcl $(ECO1)/patch_cones.tcl --report $(ECO1)/cones.txt && \
	  $(ECO1_RUN) RUN_SCRIPT=$(abspath eco/eco1/patch.tcl) RUN_LOG_NAME_STEM=5_4_eco1_patch \
	    ECO1_PATCH=$(abspath $(ECO1)/patch_cones.tcl) && \
	  cp $(ECO1)/digests/patch.new $(ECO1)/digests/patch; \
	fi
	$(AUDIT) $(ECO1_RESULTS)/5_4_eco1_patch.odb

eco1-final: eco1-patch
	@if $(call same_inputs,$(ECO1)/digests/final,$(ECO1_FINAL_INPUTS),,$(ECO1)/digests/patch) \
	    && [ -f $(ECO1_RESULTS)/6_final.gds ]; then \
	  echo "eco1-final: inputs unchanged"; \
	else \
	  rm -f $(ECO1)/digests/final && \
	  cp $(ECO1_RESULTS)/5_4_eco1_patch.odb $(ECO1_RESULTS)/5_4_eco.odb && \
	  $(call ECO1_REPORT_AND_SWAP,patch) && \
	  $(ECO1_RUN) RUN_SCRIPT=$(abspath eco/eco1/repair.tcl) RUN_LOG_NAME_STEM=5_8_eco1_repair && \
	  $(call ECO1_REPORT_AND_SWAP,repair) && \
	  cp $(ECO1_RESULTS)/5_5_swap.odb $(ECO1_RESULTS)/5_route.odb && \
	  $(ECO1_ORFS) FLOW_VARIANT=eco1 do-finish && \
	  $(ECO1_ORFS) FLOW_VARIANT=eco1 do-gds && \
	  cp $(ECO1)/digests/final.new $(ECO1)/digests/final; \
	fi
	$(AUDIT) $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.v
	-$(CELL_MIX) $(ECO1_RESULTS)/6_final.odb

# The project's own checks on the ECO: four-state simulation of the patched RTL, and
# the cell list, Vt mix, floorplan, scan chains and shift simulation of its layout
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
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(ECO1_RESULTS)/6_final.odb \
	  SETTINGS="$(FLOORPLAN_SETTINGS)" CHAINS=$(SCAN_CHAINS) \
	  openroad -no_init -exit signoff/check_floorplan.tcl

# Sign-off of ECO 1, after release 1.0's in make signoff
eco1-signoff: eco1-final
	@failed=""; \
	for step in $(ECO1_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$step SCAN_RESULTS=$(ECO1_RESULTS) \
	    SCAN_DATABASE=$(ECO1_RESULTS)/6_final.odb SCAN_WORK=$(ECO1)/scan_shift || failed="$$failed $$step"; \
	done; \
	signoff run signoff/vtmp_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/vtmp_eco1 \
	  || failed="$$failed signoff-run"; \
	if [ -n "$$failed" ]; then echo "make eco1-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco1-signoff: the project's scripts pass; the command's verdict is above"

# Hand-off views of ECO 1's final database, made as release 1.0's are
.PHONY: eco1-handoff

eco1-handoff: eco1-final
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff_eco1 HANDOFF_RESULTS=$(ECO1_RESULTS)
