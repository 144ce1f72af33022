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

# Put each fill cell back in its own place where nothing else landed, then fill the gaps
proc put_back_fill {fill movable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spans [dict create]
  foreach name [dict keys $movable] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  dict for {name entry} $fill {
    lassign $entry master_name location orient
    set master [$db findMaster $master_name]
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "ECO 1: [dict size $fill] fill cells taken out, $restored put back in place"
  source $::env(PRE_DETAIL_ROUTE_TCL)
}

# Route the named nets again and nothing else. The router runs in the session that started
# the incremental global route, because one taken up in a new session routes every net
# that has a guide again (run 09).
proc route_nets {names report} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  puts "ECO 1: $count nets to route"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$report.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/${report}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/${report}_antennas.log
  if {![design_is_routed]} {
    error "ECO 1: nets left unrouted"
  }
  global_connect
  return $count
}
