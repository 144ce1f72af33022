# Electrical, clock-slew, setup and hold repair on the routed database against extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. cts slack.tcl]
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The kit has one set of extraction rules, read into each corner on its own: one
# read for both left fast-corner hold 6 ps off sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_corner_slack "routed"
report_hold_buffers "routed"

remove_fillers
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Split long clock leaf nets. The tree was built on M5's resistance, but its leaf nets
# route on M4, where run 09's sinks 30 to 48 um from their buffer saw up to 208 ps of
# slew at the slow corner. A buffer at the far sinks' centre drives them instead.
set far [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]
      && [get_property $pin slew_max] > $::env(ECO_CLOCK_SINK_SLEW)} {
    dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set split 0
dict for {name pins} $far {
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    set sum_x [expr {$sum_x + [lindex $location 0]}]
    set sum_y [expr {$sum_y + [lindex $location 1]}]
  }
  if {$worst <= $::env(ECO_CLOCK_NET_SLEW)} {
    continue
  }
  set x [expr {$sum_x / [llength $pins] / $dbu}]
  set y [expr {$sum_y / [llength $pins] / $dbu}]
  puts [format "ECO: clock net %s, %d sinks up to %.1f ps, buffer at (%.2f, %.2f)" \
    $name [llength $pins] $worst $x $y]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets $name] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_clock_buffer_$split -net_name eco_clock_net_$split
  incr split
}
puts "ECO: $split clock nets split"

# Slew, capacitance and fanout with scan_en free. The function mode holds it low, and
# repair skips a constant net, so its tree to the clock gates' SE pins was never repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Setup first with every approved cell, then hold with the hold buffer alone. Buffer
# removal crashed the resizer on run 09's routed database (a segmentation fault in
# Resizer::stitchTrees from UnbufferMove), so setup repair leaves buffers in place.
# Both keep a margin, because every wire is routed again below.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
set other_buffers {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] && [get_name $cell] ne $::env(HOLD_BUF_CELL)} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing -hold -allow_setup_violations -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
for {set round 1} {$round < 4 && [hold_missed]} {incr round} {
  repair_timing -hold -allow_setup_violations -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)
report_corner_slack "repaired"

# Only new and resized cells move
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
source $::env(PRE_DETAIL_ROUTE_TCL)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every signal wire goes, and eco_route.tcl routes all nets again from the new guides.
# In a new session the router routed every net with a guide again over the wires that
# it kept: run 09's ECO, with 408 nets stripped, reached 3.7 million violations in its
# first pass and failed with DRT-0206.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "ECO: wires of $stripped nets removed"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
