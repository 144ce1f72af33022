# Floorplan, power grid and placement settings of vtmp

FLOORPLAN_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))floorplan)

# Outline: 52% utilisation with scan, 3:2 with the long side east-west
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2.16
# Fixed at RTL freeze: 77 groups of eight rows, a core 166.32 um high and a die of
# 255.947 x 170.640 um, the outline that 52% utilisation gave the frozen netlist
export FROZEN_CORE_ROW_GROUPS = 77
export FOOTPRINT_TCL = $(FLOORPLAN_SCRIPTS)/outline.tcl
export PIN_LAYERS_EAST_WEST = M4 M6
export PIN_LAYERS_NORTH = M5
export IO_PLACER_H = $(PIN_LAYERS_EAST_WEST)
export IO_PLACER_V = $(PIN_LAYERS_NORTH)

# Scan flops before placement
export POST_FLOORPLAN_TCL = $(FLOORPLAN_SCRIPTS)/scan_swap.tcl
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# Macros, their keep-outs and channels
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Taps and power grid
export TAPCELL_TCL = $(FLOORPLAN_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOORPLAN_SCRIPTS)/power.tcl

# Signals on M1 to M7, pins included; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOORPLAN_SCRIPTS)/scan_stitch.tcl
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
