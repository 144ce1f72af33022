# Slack and hold buffers of the routed ECO database on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. cts slack.tcl]
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
report_corner_slack "after ECO"
report_hold_buffers "after ECO"

set over 0
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::env(ECO_CLOCK_NET_SLEW)} {
      incr over
    }
  }
}
puts [format "Clock sinks after ECO: %d over %s ps, worst %.1f ps" $over $::env(ECO_CLOCK_NET_SLEW) $worst]
report_check_types -max_slew -max_capacitance -max_fanout -violators
