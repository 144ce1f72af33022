# Macros onto the register tree, then setup and hold repair against the built tree

source [file join [file dirname [info script]] slack.tcl]
unset_dont_use $::slvt_cells
set_dont_use $::env(DONT_USE_CELLS)

# Register clock pins on a net, leaving out clock gates, whose outputs carry the clock
proc register_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    set gate 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set output_pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
        if {[sta::is_clock $output_pin]} {
          set gate 1
        }
      }
    }
    if {!$gate} {
      incr count
    }
  }
  return $count
}

# Leaf nets of the tree below a net, following its buffers down
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![$cell is_buffer]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[tree_leaves [$output getNet]]
      }
    }
  }
  if {[register_loads $net]} {
    lappend leaves $net
  }
  return $leaves
}

# Each macro clock pin joins the earliest leaf net whose buffer stands within
# MACRO_CLOCK_REACH um, or the nearest one if none does. Clocked early, a macro
# meets the 50 ps hold of its inputs with fewer buffers and gains time on its
# read path, which is the longer of the two.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(MACRO_CLOCK_REACH) * $dbu}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves_of {}
foreach entry $::detached_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [tree_leaves [$block findNet $net_name]]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest [$block findNet $net_name]
  set nearest_distance inf
  set earliest ""
  set earliest_arrival inf
  foreach leaf [dict get $leaves_of $net_name] {
    set driver [$leaf getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
    set arrival [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$distance <= $reach && $arrival < $earliest_arrival} {
      set earliest $leaf
      set earliest_arrival $arrival
    }
  }
  set best [expr {$earliest ne "" ? $earliest : $nearest}]
  $iterm connect $best
  lassign [[[$best getFirstOutput] getInst] getLocation] x y
  puts [format "Clock tree: %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name \
    [$best getName] [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]
}
estimate_parasitics -placement

# Constraints again, now with port budgets from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# Scan chains in order of clock arrival, now that the arrivals are known
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Tree figures at each corner
foreach corner $::env(CORNERS) {
  report_clock_latency -clocks [all_clocks] -scenes $corner
  report_clock_skew -setup -scenes $corner
}
foreach clock [all_clocks] {
  foreach corner $::env(CORNERS) {
    puts [format "Clock tree: %s mean register arrival at %s %.1f ps" [get_name $clock] $corner \
      [mean_clock_arrival [get_name $clock] $corner]]
  }
}
foreach entry $::detached_macro_clocks {
  lassign $entry inst_name pin_name
  set pin [sta::find_pin $inst_name/$pin_name]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner seconds} $corners {
      puts [format "Clock tree: %s/%s %s arrival at %s %.1f ps" $inst_name $pin_name $clock $corner \
        [sta::time_sta_ui $seconds]]
    }
  }
}
report_corner_slack "before repair"

# Setup, then hold with the hold buffer alone, so that no other buffer or Vt does its
# work. Hold repair may cost setup slack, because a hold miss fails at every frequency.
# Without that, an endpoint that misses both stalls the repair until it runs out of
# buffers (RSZ-0060).
repair_timing_helper -setup
set other_buffers {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] && [get_name $cell] ne $::env(HOLD_BUF_CELL)} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing_helper -hold -allow_setup_violations

# One call leaves endpoints behind (RSZ-0064): after the tree, run 08 ended its first at
# -48 ps at the fast corner with 2,361 data inputs still missing, which further calls fix.
for {set round 1} {$round < 4 && [hold_missed]} {incr round} {
  report_corner_slack "hold round $round"
  repair_timing_helper -hold -allow_setup_violations
}
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)

# With the one-site filler gone from the database, the placer leaves no one-site gap
# by itself, and its -disallow_one_site_gaps is deprecated (DPL-0004).
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "after repair"
report_hold_buffers "after repair"
