# One timing model read back into OpenSTA alone, under the constraints its block had

set corner $::env(HANDOFF_CORNER)
read_liberty $::env(HANDOFF_DIR)/vtmp_$corner.lib
read_verilog $::env(HANDOFF_WORK)/readback.v
link_design vtmp_readback
read_sdc $::env(HANDOFF_WORK)/readback_$corner.sdc

source $::env(HANDOFF_SCRIPTS)/ports.tcl
write_port_timing $::env(HANDOFF_WORK)/ports_model_$corner.tsv
