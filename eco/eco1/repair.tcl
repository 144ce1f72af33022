# Setup and hold repair of ECO 1's routed database after the swaps, placed and routed incrementally

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. flow cts slack.tcl]
source [file join [file dirname [info script]] incremental.tcl]
load_design 5_5_swap.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# A swap keeps every wire, so the extraction of the patched database still holds
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
report_corner_slack "after swaps"

proc missed {side} {
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0.0} {
      return 1
    }
  }
  return 0
}

if {![missed max] && ![missed min]} {
  puts "ECO 1: setup and hold met after the swaps, nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

set fill [take_out_fill]
set start [connection_state]

# Setup with every approved cell, then hold with the hold buffer alone. New nets carry no
# extracted parasitics here, hence the margins.
repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -skip_buffer_removal -verbose
set other_buffers {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] && [get_name $cell] ne $::env(HOLD_BUF_CELL)} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing -hold -allow_setup_violations -setup_margin $::env(ECO1_SETUP_MARGIN) \
  -hold_margin $::env(ECO1_HOLD_MARGIN) -verbose
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)
report_corner_slack "repaired"

# New and resized cells move, nothing else
set movable [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start inst:$name]
      || [lindex [dict get $start inst:$name] 0] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
puts "ECO 1: [dict size $movable] cells new or resized in repair"
legalise $movable
set touched [touched_nets $start]
put_back_fill $fill
route_nets [lsort -unique [concat $touched [neighbour_nets $start] [long_m2_pin_nets]]] 5_6_eco1_repair
if {[info exists ::eco1_unrouted]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco1_repair_unrouted.odb
  error "ECO 1: nets left unrouted, database written as 5_4_eco1_repair_unrouted.odb"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
