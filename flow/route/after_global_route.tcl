# Slew, capacitance, hold and setup repair on global-route parasitics

source [file join [file dirname [info script]] .. cts slack.tcl]

report_corner_slack "global route"
report_hold_buffers "global route"

# One round instead of the flow's two, because each incremental reroute takes about
# ten minutes here. Long nets whose slew the placement estimate missed come first,
# since they cost setup slack; hold follows with the hold buffer alone, as after the tree.
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose

set other_buffers {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] && [get_name $cell] ne $::env(HOLD_BUF_CELL)} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing -hold -allow_setup_violations -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
for {set round 1} {$round < 4 && [hold_missed]} {incr round} {
  report_corner_slack "hold round $round"
  repair_timing -hold -allow_setup_violations -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)

# Setup on the same parasitics. Run 09 left the tree stage at -61 ps at the slow corner,
# and run 07 lost 54 ps between the tree and global routing, which sign-off then read.
report_corner_slack "after hold repair"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
if {[hold_missed]} {
  set_dont_use $other_buffers
  repair_timing -hold -allow_setup_violations -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_dont_use $other_buffers
  set_dont_use $::env(DONT_USE_CELLS)
}

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_corner_slack "after repair"
report_hold_buffers "after repair"
