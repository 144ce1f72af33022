# Slew and capacitance repair on the routed database against extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. cts slack.tcl]
load_design electrical/5_5_swap.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the electrical stage's extracted parasitics, which the swaps leave valid
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/electrical/5_4_eco_routed.spef
}
report_corner_slack "routed"

# The electrical stage repairs on global routes, which cannot see a detour of the
# detailed router. Run 16's routing gave one repeater's 125 um net 58 fF of wire and
# four flop inputs 715 ps of slew, where the global route had read it within the
# limit. Extracted wires show every such net.
unset_case_analysis [get_ports scan_en]
puts "Routed slew and capacitance, scan_en free:"
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_ECO_MARGIN) -cap_margin $::env(SLEW_ECO_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "Slew ECO: [llength $changed] new or resized cells"

# Nets on a new, resized or moved cell get new global routes. Every other net keeps
# the electrical stage's guides, so the detailed routing below starts from the same
# routes.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Slew ECO: [dict size $touched] nets routed globally again"
source $::env(PRE_DETAIL_ROUTE_TCL)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew.rpt

# Every signal wire goes, and route.tcl routes every net again from the guides. This
# router cannot route a few nets among kept wires: in the repair session it took every
# net's global route as well, and in a session of its own it stopped with DRT-0206, or
# with DRT-1231 on a pin of a net that it had not touched.
set stripped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "Slew ECO: wires of $stripped nets removed"
orfs_write_db $::env(RESULTS_DIR)/5_12_slew_placed.odb
