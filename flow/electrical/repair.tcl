# Slew repair and clock cells off the macros' cut rails, on the swapped database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. cts slack.tcl]
load_design 5_5_swap.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
report_corner_slack "swapped"

# The function mode holds scan_en low, and repair skips a constant net, so the
# scan-enable tree is judged and repaired with it free.
unset_case_analysis [get_ports scan_en]
puts "Routed slew and capacitance, scan_en free:"
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

# Clock cells: buffers, inverters and clock gates from the register clock pins up to
# the clock ports
set clock_nets [dict create]
set clock_cells [dict create]
set pending {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend pending [get_nets -of_objects $pin]
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $clock_nets $name]} {
    continue
  }
  dict set clock_nets $name 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [$driver instance]
    set cell [get_lib_cells -of_objects $inst]
    set gate [string match ICG* [get_name $cell]]
    if {!$gate && ![$cell is_buffer] && ![$cell is_inverter]} {
      continue
    }
    dict set clock_cells [get_full_name $inst] [sta::sta_to_db_inst $inst]
    set inputs [get_pins -of_objects $inst -filter "direction==input"]
    if {$gate} {
      set inputs [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
    }
    foreach input $inputs {
      lappend pending [get_nets -of_objects $input]
    }
  }
}
foreach name [dict keys $clock_nets] {
  foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
    set cell [get_lib_cells -of_objects [$load instance]]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      dict set clock_cells [get_full_name [$load instance]] [sta::sta_to_db_inst [$load instance]]
    }
  }
}
puts "Clock cells: [dict size $clock_cells] on [dict size $clock_nets] nets"

# The core grid's M5 straps stop at each macro's halo, so a rail that runs inside a
# halo reaches M5 only beyond the macro's ends, up to 19 um away. Run 14 had three
# clock buffers on such a rail under rspq.ring[0], which drew 51 of its 59 uW and
# dropped VSS by 2.6%. Clock cells on those rails move two rows away, and the rails
# are blocked for every cell that the legaliser places.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set bands {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set band [list [expr {max([$box xMin], $x0)}] [$box yMin] [expr {min([$box xMax], $x1)}] [$box yMax]]
    if {[$box yMax] >= $y0 && [$box yMax] < $y1} {
      lappend bands [list {*}$band -1]
    } elseif {[$box yMin] > $y0 && [$box yMin] <= $y1} {
      lappend bands [list {*}$band 1]
    }
  }
}
puts "Rows with a cut rail: [llength $bands]"

proc on_band {box band} {
  lassign $band x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

set moved 0
dict for {name inst} $clock_cells {
  foreach band $bands {
    if {[on_band [$inst getBBox] $band]} {
      lassign [$inst getLocation] x y
      set y [expr {$y + 2 * [lindex $band 4] * $row_height}]
      puts [format "Clock cell %s moves from row at %.3f um to %.3f um" $name \
        [expr {[lindex [$inst getLocation] 1] / double($dbu)}] [expr {$y / double($dbu)}]]
      $inst setLocation $x $y
      incr moved
      break
    }
  }
}
puts "Clock cells moved off cut rails: $moved"

# Moved cells are placed first, and never on a cut rail
proc place_changed {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name]
        && [dict get $::masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set blockages {}
  foreach band $::bands {
    lappend blockages [odb::dbBlockage_create $block {*}[lrange $band 0 3]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}
place_changed

# Strip every signal wire and route every net globally again, so that repair judges
# each net on the guides that the detailed router then follows. The global router
# leaves out a net that has wires. Run 14's repair judged new nets with wire-load
# models and old nets on wires that were then routed again, and a 147 um wire went
# unbuffered. Placement estimates read a third of the routed slew there, global
# routes the routed slew within a quarter either way, and a first routing
# with a margin of 30% left three pins 2 ps over, hence the margin.
set stripped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "Electrical: wires of $stripped nets removed"
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_electrical.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_corner_slack "new global routes"
puts "Slew and capacitance on the new global routes, scan_en free:"
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental

# Split clock leaf nets whose far sinks' slew the new routes raise, as the ECO stage
# does on extracted parasitics. Run 15 routed the clock nets again without this, and
# nine sinks of one leaf net under rspq.ring[1] saw up to 138 ps at TT. Its global
# route read 46.8 ps there, because the detailed router took 129 um of wire, 51 of
# them on M3, for sinks 30 um from their buffer. So the thresholds here sit below
# the ECO stage's, and on run 15's routes they would have split 27 of 1,961 leaf nets.
set far [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]
      && [get_property $pin slew_max] > $::env(ELECTRICAL_CLOCK_SINK_SLEW)} {
    dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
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
  if {$worst <= $::env(ELECTRICAL_CLOCK_NET_SLEW)} {
    continue
  }
  set x [expr {$sum_x / [llength $pins] / $dbu}]
  set y [expr {$sum_y / [llength $pins] / $dbu}]
  puts [format "Electrical: clock net %s, %d sinks up to %.1f ps, buffer at (%.2f, %.2f)" \
    $name [llength $pins] $worst $x $y]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets $name] -load_pins $pins \
    -location [list $x $y] -buffer_name electrical_clock_buffer_$split -net_name electrical_clock_net_$split

  # insert_buffer appends a number to the name given, so take the buffer from the new net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  set buffer [$driver instance]
  if {[get_name [get_lib_cells -of_objects $buffer]] ne $::env(ECO_CLOCK_BUFFER)} {
    error "Electrical: no new clock buffer drives [get_full_name [lindex $pins 0]]"
  }
  dict set clock_cells [get_full_name $buffer] [sta::sta_to_db_inst $buffer]
  incr split
}
puts "Electrical: $split clock nets split"

repair_design -slew_margin $::env(ELECTRICAL_SLEW_MARGIN) -cap_margin $::env(ELECTRICAL_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Setup, then hold with the hold buffer alone, on the same routes and with the ECO
# stage's margins. The global routes read the routed slack within about 7 ps at both
# checks, and a first routing without this step left -21.2 ps of setup at SS and
# -21.8 ps of hold at FF. Buffer removal stays off, as in the ECO stage. Hold repair
# must keep setup: allowed to break it, it put three hold buffers on the launch of a
# path from data_store.macro[5] to fill_done_valid[1] and left -87.4 ps at SS.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
set other_buffers {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] && [get_name $cell] ne $::env(HOLD_BUF_CELL)} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
for {set round 0} {$round < 4 && ($round == 0 || [hold_missed])} {incr round} {
  repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -verbose
}
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)
report_corner_slack "repaired, global-route parasitics"
report_hold_buffers "repaired"

place_changed

set left 0
dict for {name inst} $clock_cells {
  foreach band $bands {
    if {[on_band [$inst getBBox] $band]} {
      puts "Clock cell $name still on a cut rail"
      incr left
    }
  }
}
if {$left > 0} {
  error "Electrical: $left clock cells left on cut rails"
}

source $::env(PRE_DETAIL_ROUTE_TCL)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_electrical_repair.rpt

orfs_write_db $::env(RESULTS_DIR)/5_6_electrical_placed.odb
