# Setup and hold repair on the routed database against extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. cts slack.tcl]
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The kit has one set of extraction rules, read into each corner on its own: one
# read for both left fast-corner hold 6 ps off sign-off's.
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}

# Each net's pins and their places, so that the nets that repair touches are found
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract
report_corner_slack "routed"
report_hold_buffers "routed"

set before [net_signatures]
remove_fillers
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Setup first with every approved cell, then hold with the hold buffer alone. Buffer
# removal crashed the resizer on run 09's routed database (a segmentation fault in
# Resizer::stitchTrees from UnbufferMove), so setup repair leaves buffers in place.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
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
  repair_timing -hold -allow_setup_violations -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)

# Only new and resized cells move, and fill goes back before the router runs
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

# The router keeps wires whose pins stayed, so every net whose pins changed or moved
# loses its wires here and is routed again.
set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO: $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
global_connect

extract
report_corner_slack "after ECO"
report_hold_buffers "after ECO"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
