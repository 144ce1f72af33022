# The hand-off SDC of one mode timed on its block, for the comparison with the committed SDC

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/$::env(HANDOFF_DATABASE).odb
set corner $::env(CORNERS)
read_spef $::env(HANDOFF_DIR)/vtmp_$corner.spef
read_sdc $::env(HANDOFF_SDC)

source $::env(HANDOFF_SCRIPTS)/ports.tcl
write_port_slacks $::env(HANDOFF_WORK)/slack_handoff_$::env(HANDOFF_MODE)_$corner.tsv
