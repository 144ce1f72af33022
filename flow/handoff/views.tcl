# Timing model of the hand-off database at the one corner in CORNERS

# Load one corner only. With both loaded, the fast model takes the slow corner's
# clock-to-output delays and hides hold misses at the chip level.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/$::env(HANDOFF_DATABASE).odb
set corner $::env(CORNERS)
read_spef $::env(HANDOFF_DIR)/vtmp_$corner.spef

# The model's constraints leave out set_driving_cell, which write_timing_model
# would otherwise count into every arc from an input.
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name vtmp_$corner -cell_name vtmp $::env(HANDOFF_DIR)/vtmp_$corner.lib
report_clock_latency -clocks [all_clocks]

# The block's own port timing, for the comparison with its model
source $::env(HANDOFF_SCRIPTS)/ports.tcl
write_port_timing $::env(HANDOFF_WORK)/ports_block_$corner.tsv
