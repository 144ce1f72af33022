# Timing model and abstract of the final layout, at the one corner in CORNERS

# Load one corner only. With both loaded, the fast model takes the slow corner's
# clock-to-output delays and hides hold misses at the chip level.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The hand-off constraints leave out set_driving_cell, which write_timing_model
# would otherwise count into every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name vtmp_$corner $::env(HANDOFF_DIR)/vtmp_$corner.lib
report_clock_latency -clocks [all_clocks]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/vtmp.lef
}
