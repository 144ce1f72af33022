# Portree-VTMP design settings for OpenROAD-flow-scripts
PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ASAP7_HOME := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = vtmp
export DESIGN_NICKNAME = vtmp
export PLATFORM = asap7
export NUM_CORES = 8

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_HOME)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_HOME)/constraints/vtmp_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros, which have a typical view only, so both corners read the same one
MACRO_LIBS = $(ASAP7_HOME)/lib/NLDM/fakeram_256x128.lib $(ASAP7_HOME)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(ASAP7_HOME)/lef/fakeram_256x128.lef $(ASAP7_HOME)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Threshold voltages: the first gives the flip-flops, clock gates and clock
# buffers. SLVT serves logic only, since its sequential cells are off the list.
export ASAP7_USE_VT = LVT RVT SLVT

# Cell list. The platform assigns DONT_USE_CELLS outright, so the list from
# scripts/cell_list.tcl is set with override to survive it.
CELL_LIST_DIR = $(PROJECT_HOME)/build/cells
ifeq ($(wildcard $(CELL_LIST_DIR)/dont_use.tsv),)
  $(error $(CELL_LIST_DIR)/dont_use.tsv is missing: run make cells)
endif
override export DONT_USE_CELLS := $(shell cut -f1 $(CELL_LIST_DIR)/dont_use.tsv)

# Synthesis at the slow corner
export CORNER = WC
export SYNTH_SCRIPT = $(PROJECT_HOME)/flow/synth.tcl
# Leave out the stock adder map, whose half adder has a drive of 0.5, and
# Yosys's generic pre-mapping, so that ABC maps for delay at the slow corner.
# -nofsm keeps state registers as written, which the equivalence proof
# matches by name.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# The SRAM flavour serves the hold buffers alone (backend.mk). Its cells enter the
# database with the others, but synthesis never reads their Liberty.
SRAM_VT_LIBS = $(ASAP7_HOME)/lib/NLDM/asap7sc7p5t_INVBUF_SRAM_$(1)_nldm_220122.lib.gz
export ADDITIONAL_LEFS += $(ASAP7_HOME)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
export ADDITIONAL_GDS = $(ASAP7_HOME)/gds/asap7sc7p5t_28_SRAM_220121a.gds

# Later stages time and repair at the slow and fast corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(call SRAM_VT_LIBS,SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(call SRAM_VT_LIBS,FF)
export SKIP_REPORT_METRICS = 1

# Floorplan, pins, power grid, macro placement, scan swap and placement hooks
-include $(PROJECT_HOME)/flow/floorplan.mk


# Clock tree, repair, routing, fill and final stage
-include $(PROJECT_HOME)/flow/backend.mk
