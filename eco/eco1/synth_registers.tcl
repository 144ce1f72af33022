# Release 1.0's synthesis script up to flip-flop mapping, where every flip-flop still
# drives its register's wire. The design is written there and the run ends, because
# writing it in the middle of a full run changed what ABC made of the rest.

proc dfflibmap {args} {
  yosys dfflibmap {*}$args
  yosys write_json $::env(RESULTS_DIR)/1_2_yosys_mapped.json
  exit
}

source [file join [file dirname [info script]] .. .. flow synth.tcl]
