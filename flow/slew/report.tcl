# Slack, slew and clock slew of the slew ECO on extracted parasitics, and the inputs of
# the swap script, which runs again in the ECO's folder

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. cts slack.tcl]
load_design 5_12_slew.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set folder $::env(RESULTS_DIR)/slew
write_spef $folder/5_4_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $folder/5_4_eco_routed.spef
}
report_corner_slack "after slew ECO"
report_hold_buffers "after slew ECO"
unset_case_analysis [get_ports scan_en]
puts "Routed slew and capacitance after the slew ECO, scan_en free:"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock slew at the register clock pins, worst corner
set worst 0.0
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      puts [format "Register clock pin %s: %.1f ps" [get_full_name $pin] $slew]
      incr over
    }
  }
}
puts [format "Register clock pins: worst slew %.1f ps, %d over 60 ps" $worst $over]

file copy -force $::env(RESULTS_DIR)/5_12_slew.odb $folder/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $folder/5_route.sdc
