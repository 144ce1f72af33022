# Clock tree, repair, routing, fill and final settings
BACKEND_SCRIPTS := $(PROJECT_HOME)/flow
APPROVED_CELLS := $(shell cat $(CELL_LIST_DIR)/approved.txt)
approved = $(if $(filter-out $(APPROVED_CELLS),$(1)),$(error Cells off the approved list: $(filter-out $(APPROVED_CELLS),$(1))),$(1))

# Clock tree from LVT buffers, the flops' own Vt, with a larger root buffer. The
# builder's own sink clustering left register arrivals 199 ps apart at the slow
# corner, and 130 ps without it, so it stays off.
export CTS_BUF_LIST := $(call approved,BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L)
CTS_ROOT_BUFFER := $(call approved,BUFx16f_ASAP7_75t_L)
export CTS_ARGS = -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -root_buf $(CTS_ROOT_BUFFER)
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(BACKEND_SCRIPTS)/cts/before_tree.tcl
export MACRO_CLOCK_REACH = 40

# Repair after the tree against the propagated clocks, at both corners. SDC_FILE is
# unset by then, so the constraints go in under a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BACKEND_SCRIPTS)/cts/after_tree.tcl
export TREE_SDC_FILE = $(SDC_FILE)

# Scan chains reordered by clock arrival before repair, in bins of 10 ps at the slow
# corner, so that no scan input is clocked much later than the flop that drives it
export SCAN_ARRIVAL_BIN = 10
# Hold buffers in the SRAM flavour, the kit's highest Vt: at the fast corner its BUFx2
# gives 15.2 ps for the 12.8 ps of the RVT one, on the same 0.073 um2.
export HOLD_BUF_CELL := $(call approved,BUFx2_ASAP7_75t_SRAM)
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Global routing with signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the grid alone.
export MIN_CLK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
# The kit's LEF has no antenna rules and no diode cell, so antenna repair has nothing
# to do but costs minutes.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The flow's own repair on global-route parasitics reroutes incrementally twice, for
# about ten minutes each time at this size, and its setup repair there took over ten
# minutes for 149 endpoints within 30 ps. after_global_route.tcl does one round of slew,
# capacitance and hold repair instead, with margins for the routed wires.
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTE_SLEW_MARGIN = 10
export ROUTE_CAP_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_SCRIPTS)/route/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_SCRIPTS)/route/after_global_route.tcl

# Fill before detailed routing, so that the router sees the decaps' M1. The filler
# matches each neighbour's Vt implant (DPL-0050), so every Vt gets its fill cells. With
# FILLERxp5 off the list, every fill cell is an even number of sites wide, and only the
# three-site tap with filler closes an odd gap (DPL-0002). The platform appends fill
# cells of its own, FILLERxp5 among them, hence the override.
FILL_VTS := $(patsubst %VT,%,$(ASAP7_USE_VT)) SRAM
FILL_MASTERS = FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 TAPCELL_WITH_FILLER
override export FILL_CELLS := $(call approved,$(foreach vt,$(FILL_VTS),$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS))))
export PRE_DETAIL_ROUTE_TCL = $(BACKEND_SCRIPTS)/route/fill.tcl

# Final report: the grid's drop analysis needs M8 and M9 resistance (PSM-0021)
export UPPER_GRID_LAYER_RESISTANCE = M8 8.4e-3 M9 8.9e-3
export PRE_FINAL_REPORT_TCL = $(BACKEND_SCRIPTS)/final/grid_layers.tcl
