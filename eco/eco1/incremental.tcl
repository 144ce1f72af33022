# Incremental placement and routing of an edit to a routed database, for ECO 1's stages

# Every net's pins and every instance's master, to tell afterwards what an edit touched
proc connection_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set state net:[$net getName] [lsort $pins]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Nets whose pins changed, and nets on an instance that is new, resized or moved
proc touched_nets {before} {
  set block [ord::get_db_block]
  set after [connection_state]
  set nets [dict create]
  dict for {key value} $after {
    if {[dict exists $before $key] && [dict get $before $key] eq $value} {
      continue
    }
    lassign [split $key :] kind
    set name [string range $key [string length $kind:] end]
    if {$kind eq "net"} {
      dict set nets $name 1
    } else {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# Signal nets of the cells that abut a changed cell in its row or the rows beside it,
# except nets on a port, whose pin the router failed to reach again (DRT-0206, run 12).
# Destroy their wires too, because the detailed router stopped on a neighbour's pin
# that had lost its access point next to a new cell (DRT-1231, run 11), while its old
# wire was kept.
proc has_signal_pin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      return 1
    }
  }
  return 0
}

proc neighbour_nets {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {int(0.25 * $dbu)}]
  set reach_y [expr {int(0.3 * $dbu)}]
  set bin [expr {2 * $dbu}]
  set boxes [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![has_signal_pin $inst] || ([dict exists $before inst:$name]
        && [dict get $before inst:$name] eq [list [[$inst getMaster] getName] [$inst getLocation]])} {
      continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    for {set i [expr {[lindex $area 0] / $bin}]} {$i <= [lindex $area 2] / $bin} {incr i} {
      for {set j [expr {[lindex $area 1] / $bin}]} {$j <= [lindex $area 3] / $bin} {incr j} {
        dict lappend boxes $i,$j $area
      }
    }
    incr count
  }

  set nets [dict create]
  set neighbours 0
  foreach inst [$block getInsts] {
    if {![has_signal_pin $inst]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && !$near} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin && !$near} {incr j} {
        if {![dict exists $boxes $i,$j]} {
          continue
        }
        foreach area [dict get $boxes $i,$j] {
          lassign $area x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] == 0} {
        dict set nets [$net getName] 1
      }
    }
  }
  puts "ECO 1: $neighbours cells within reach of $count changed cells, on [dict size $nets] nets"
  return [dict keys $nets]
}

# Signal nets on pins that have a long M2 shape, such as a scan flop's scan enable.
# Destroy their wires too, because the detailed router twice stopped in its third
# pass on such a pin that kept its old wire (DRT-1231 on SDFHx1 SE pins, run 12),
# once 1.9 um from the nearest new cell.
proc long_m2_pin_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        continue
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] == 2
                && max([$box getDX], [$box getDY]) >= 0.5 * $dbu} {
              dict set long [$master getName]/[$mterm getName] 1
            }
          }
        }
      }
    }
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $long [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
        dict set nets [$net getName] 1
        break
      }
    }
  }
  puts "ECO 1: [dict size $long] library pins with a long M2 shape, on [dict size $nets] nets"
  return [dict keys $nets]
}

# Take the fill out, so that new and resized cells find free sites. Returns what was removed.
proc take_out_fill {} {
  set block [ord::get_db_block]
  set fill [dict create]
  foreach inst [$block getInsts] {
    dict set fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  foreach inst [$block getInsts] {
    dict unset fill [$inst getName]
  }
  return $fill
}

# Legalise with every placed cell locked but the named ones
proc legalise {movable} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
}

# Fill the gaps again. The filler names each cell by its row and place, so where a gap is
# unchanged the same fill comes back under the same name.
proc put_back_fill {fill} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
  set block [ord::get_db_block]
  set same 0
  dict for {name entry} $fill {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] eq $entry} {
      incr same
    }
  }
  puts "ECO 1: [dict size $fill] fill cells taken out, $same back unchanged"
}

# A net made before the incremental global route opened is unknown to it, and a pin's
# reconnection gets it no guide, so the detailed router leaves it out. Move its pins
# to a net of the same name made inside the incremental route.
proc replace_net {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  $net rename ${name}_eco1_old
  set new [odb::dbNet_create $block $name]
  $new setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $new
  }
  return $new
}

# Route the named nets again. Every edit is made before the incremental global route
# starts, because destroying nets inside it crashed the global router (a segmentation
# fault in updateDirtyRoutes), and a disconnect and connect of one pin then marks each
# net for it. The detailed router takes up every net that has a guide. It runs in this
# session, where it reproduced all but a few untouched wires of a test design, because
# in a new session it routed every net again over the wires that it kept (run 09).
# With guides on the touched nets alone it left spacing violations that it could not
# clear (run 11).
proc route_nets {names report} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set count 0
  set replaced {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      set net [replace_net $net]
      lappend replaced [$block findNet ${name}_eco1_old]
    } else {
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  puts "ECO 1: $count nets to route, [llength $replaced] of them new to the global router"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$report.rpt
  foreach net $replaced {
    odb::dbNet_destroy $net
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/${report}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/${report}_antennas.log
  global_connect

  # Keep the routed database for inspection before failing on unrouted nets
  if {![design_is_routed -verbose]} {
    set ::eco1_unrouted 1
  }
  return $count
}
