# Release 1.0's synthesis script, run unchanged, and its netlist written once more with
# Yosys's own cell names, which synth_registers.tcl ties to register names

proc write_verilog {args} {
  yosys write_verilog {*}$args
  yosys write_verilog -norename {*}[lrange $args 0 end-1] $::env(RESULTS_DIR)/1_2_yosys_private.v
}

source [file join [file dirname [info script]] .. .. flow synth.tcl]
