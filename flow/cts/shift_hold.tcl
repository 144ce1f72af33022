# Hold repair in shift mode on the clock-tree database, in a session of its own

# The design loads with the shift constraints alone, which make cts copies beside it.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] slack.tcl]
set ::clock_tree_built 1
load_design 4_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which
# would leave the gated registers untimed here. So scan_en is free in this session,
# and its own paths, which the shift SDC holds constant, get no hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
estimate_parasitics -placement
report_corner_slack "shift before repair"
report_checks -path_delay min -group_path_count 5 -format end -scenes fast

set other_buffers {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] && [get_name $cell] ne $::env(HOLD_BUF_CELL)} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing -hold -allow_setup_violations -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "shift after repair"
report_hold_buffers "shift after repair"
write_db $::env(RESULTS_DIR)/4_cts.odb
