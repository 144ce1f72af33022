# Slew and capacitance repair on the routed database, with every untouched wire kept

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. cts slack.tcl]
load_design electrical/5_5_swap.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the electrical stage's extracted parasitics, which the swaps leave valid. Never
# extract in this session: extraction leaves the wires in a state that the detailed
# router reads as broken (checkConnectivity breaks on untouched nets of the platform's
# gcd design, and 1.6 million violations in the first pass here).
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
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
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

# Wires of every net on a new, resized or moved cell go, so that the global router
# routes them again. Every other net keeps its detailed wires.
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
puts "Slew ECO: wires of [dict size $touched] nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew.rpt

# Clear the guides of every net that keeps its wires, because the database holds the
# electrical stage's guides and the router routes every guided net again. Nets with a
# non-default rule keep theirs. On the platform's gcd design, such a net without its
# guide left four spacing violations at its buffers' pins that the router never cleared.
set guided 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
    incr guided
  } else {
    $net clearGuides
  }
}
puts "Slew ECO: guides kept on $guided nets"

detailed_route -output_drc $::env(REPORTS_DIR)/5_12_slew_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "Slew ECO: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_12_slew.odb
