# Floorplan and scan targets of vtmp, held against the placed database and the flow's settings.
#
#   FLOORPLAN_ODB=... PLACED_ODB=... SETTINGS="flow/config.mk flow/floorplan.mk" CHAINS=8|none \
#     openroad -no_init -exit signoff/check_floorplan.tcl

set target_utilisation 52.0
set utilisation_tolerance 2.0
set target_aspect 1.5
set aspect_tolerance 0.01
set minimum_channel 8.0
set top_signal_layer M7
set supply_layer M9
set chain_balance 0.05

set failures 0
proc report {passed item text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach name {FLOORPLAN_ODB PLACED_ODB SETTINGS CHAINS} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs                 $name is not set"
    exit 2
  }
}
foreach path [concat $::env(FLOORPLAN_ODB) $::env(PLACED_ODB) $::env(SETTINGS)] {
  if {![file readable $path]} {
    puts "FAIL inputs                 $path cannot be read"
    exit 2
  }
}

# Flow settings, last assignment wins
set settings [dict create]
foreach path $::env(SETTINGS) {
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

# Utilisation at the floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilisation [expr {100.0 * $used / $core_area}]
report [expr {abs($utilisation - $target_utilisation) <= $utilisation_tolerance}] utilisation \
  [format "%.1f%% at the floorplan (%.0f of %.0f um2), target %.0f +/- %.0f" \
    $utilisation $used $core_area $target_utilisation $utilisation_tolerance]

# Everything else on the placed database
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Outline
set aspect [expr {$die_width / $die_height}]
report [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] aspect \
  [format "%.3f x %.3f um, %.4f, target %.1f within %.0f%%, long side east-west" \
    $die_width $die_height $aspect $target_aspect [expr {100 * $aspect_tolerance}]]

# Macros: orientation, grid, keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_orientation {}
set off_grid {}
foreach inst $macros {
  if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
    lappend bad_orientation "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[$box xMin] % $grid || [$box yMin] % $grid || !$inside || ![$inst isFixed]} {
    lappend off_grid [$inst getName]
  }
}
report [expr {[llength $macros] == 8 && ![llength $bad_orientation]}] macro_orientation \
  [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "[llength $macros] macros, all R0 or MY"}]
report [expr {![llength $off_grid]}] macro_placement \
  [expr {[llength $off_grid] ? "off grid, outside the core or not fixed: [join $off_grid]" : "inside the core, fixed, on the manufacturing grid"}]

# The signal pins of every macro lie on one vertical edge; that edge must face a channel.
set narrow {}
set smallest 1e9
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pin_x [[$iterm getBBox] xMin]
  }
  set west_side [expr {abs([lindex [lsort -integer $pin_x] 0] - [$box xMin]) < abs([lindex [lsort -integer $pin_x] end] - [$box xMax])}]
  set edge [expr {$west_side ? [$box xMin] : [$box xMax]}]
  set gap [expr {$west_side ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$west_side && [$other_box xMax] <= $edge} {
      set gap [expr {min($gap, $edge - [$other_box xMax])}]
    } elseif {!$west_side && [$other_box xMin] >= $edge} {
      set gap [expr {min($gap, [$other_box xMin] - $edge)}]
    }
  }
  set smallest [expr {min($smallest, [microns $gap])}]
  if {[microns $gap] < $minimum_channel} {
    lappend narrow [format "%s %.2f um" [$inst getName] [microns $gap]]
  }
}
report [expr {![llength $narrow]}] macro_channels \
  [expr {[llength $narrow] ? [join $narrow ", "] : [format "narrowest pin channel %.2f um, at least %.0f" $smallest $minimum_channel]}]

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
if {$halo_x ne "" && $halo_y ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - round($halo_x * $dbu)}]
    set bottom [expr {[$box yMin] - round($halo_y * $dbu)}]
    set right [expr {[$box xMax] + round($halo_x * $dbu)}]
    set top [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach cell [$block getInsts] {
      set cell_box [$cell getBBox]
      if {![[$cell getMaster] isBlock] && [$cell isPlaced]
          && [$cell_box xMax] > $left && [$cell_box xMin] < $right
          && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
        incr intruders
      }
    }
  }
}
report [expr {$halo_x ne "" && $halo_y ne "" && $halo_x > 0 && $halo_y > 0 && $intruders == 0}] macro_halos \
  "halo $halo_x x $halo_y um, $intruders cells inside"

# Ports by edge; north ports stand over standard cells
set misplaced {}
set over_macros {}
set supply_pins {}
set high_signal_pins {}
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_pins "$name [[$shape getTechLayer] getName]"
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        lappend high_signal_pins "$name [[$shape getTechLayer] getName]"
      }
    }
  }
  if {[string match emu_* $name]} {
    set edge west
    set on_edge [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match host_* $name]} {
    set edge east
    set on_edge [expr {[$box xMax] == [$die xMax]}]
  } else {
    set edge north
    set on_edge [expr {[$box yMax] == [$die yMax]}]
    foreach inst $macros {
      set macro_box [$inst getBBox]
      if {[$macro_box yMax] >= [$core yMax] - 20 * [$block getDbUnitsPerMicron]
          && [$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax]} {
        lappend over_macros $name
      }
    }
  }
  if {!$on_edge} {
    lappend misplaced "$name not on the $edge edge"
  }
}
report [expr {![llength $misplaced] && ![llength $over_macros]}] port_edges \
  [expr {[llength $misplaced] || [llength $over_macros] ? "[join [lrange $misplaced 0 9] {, }] [join [lrange $over_macros 0 9]] over a macro" : "emu_ west, host_ east, the rest north over standard cells"}]

# Layers
set max_layer [setting MAX_ROUTING_LAYER]
set max_level [expr {$max_layer eq "" ? 99 : [[$tech findLayer $max_layer] getRoutingLevel]}]
report [expr {$max_level <= $top_routing && ![llength $high_signal_pins]}] signal_layers \
  [expr {[llength $high_signal_pins] ? "signal pins above $top_signal_layer: [join [lrange $high_signal_pins 0 9] {, }]" : "MAX_ROUTING_LAYER $max_layer, top signal layer $top_signal_layer, no signal pin above it"}]

set supply_layers [lsort -unique [lmap entry $supply_pins {lindex $entry 1}]]
set supply_nets [lsort -unique [lmap entry $supply_pins {lindex $entry 0}]]
report [expr {$supply_layers eq [list $supply_layer] && $supply_nets eq {VDD VSS}}] supply_pins \
  "[llength $supply_pins] pins of [join $supply_nets { and }] on [join $supply_layers { and }]"

# Scan: every flop a scan flop, chains balanced
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
    if {![string match SDF* $master]} {
      lappend plain "[$inst getName] $master"
    }
  }
}
report [expr {$flops > 0 && ![llength $plain]}] scan_flops \
  [expr {[llength $plain] ? "[llength $plain] of $flops flops without scan, such as [lindex $plain 0]" : "all $flops flops are scan flops"}]

# A chain runs from scan_in[i] through SI and QN, and through buffers, inverters and
# lockup latches, to scan_out[i].
proc next_flop {net visited} {
  set reached {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {$pin eq "SI" && ![dict exists $visited [$inst getName]]} {
          lappend reached $inst
        }
      } elseif {[llength [$inst getITerms]] <= 5 && ![string match ICG* [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $reached
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set visited [dict create]
  set length 0
  set next [next_flop [$bterm getNet] $visited]
  while {[llength $next] == 1} {
    set flop [lindex $next 0]
    dict set visited [$flop getName] 1
    incr length
    set next [next_flop [[$flop findITerm QN] getNet] $visited]
  }
  if {$length > 0} {
    lappend chains $length
  }
}
set expected $::env(CHAINS)
if {![llength $chains]} {
  report [expr {$expected eq "none"}] scan_chains "no chain is stitched yet[expr {$expected eq "none" ? ", none expected at this stage" : ", $expected expected"}]"
} else {
  set longest [tcl::mathfunc::max {*}$chains]
  set shortest [tcl::mathfunc::min {*}$chains]
  set total [tcl::mathop::+ {*}$chains]
  set spread [expr {double($longest - $shortest) / $longest}]
  report [expr {[llength $chains] == $expected && $spread <= $chain_balance && $total == $flops}] scan_chains \
    [format "%d chains of %d to %d flops (spread %.1f%%), %d of %d flops on them, %s expected" \
      [llength $chains] $shortest $longest [expr {100 * $spread}] $total $flops $expected]
}

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: every item passed"
