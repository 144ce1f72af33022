# Functional patch of ECO 1 on release 1.0's final database, placed and routed incrementally

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] incremental.tcl]
load_design 5_0_release.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set fill [take_out_fill]
set start [connection_state]

# Edits that the generated patch calls
set added {}
set is_added [dict create]
set ties 0

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO 1: net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO 1: instance $name is not in the database"
  }
  return $inst
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO 1: $inst_name has no pin $pin"
  }
  return $iterm
}

# The net on a pin of the start database, given a net of its own if it has none
proc pin_net {inst_name pin {bit {}}} {
  if {$bit ne {}} {
    set pin "$pin\[$bit\]"
  }
  set iterm [find_pin $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco1_${inst_name}_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port's buffered net, because the port itself drives its input buffer alone
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO 1: port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match input* [$buffer getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# A tie cell of its own for each constant input
proc constant_net {value} {
  set master [expr {$value ? $::env(ECO1_TIE_HIGH) : $::env(ECO1_TIE_LOW)}]
  set name "eco1_tie_$::ties"
  incr ::ties
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::added $inst
  dict set ::is_added $name 1
  return $net
}

proc add_cell {name master output net_name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO 1: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  set net [odb::dbNet_create $::block $net_name]
  [$inst findITerm $output] connect $net
  lappend ::added $inst
  dict set ::is_added $name 1
}

proc connect {inst_name pin net} {
  [find_pin $inst_name $pin] connect $net
}

proc rewire {inst_name pin net {bit {}}} {
  if {$bit ne {}} {
    set pin "$pin\[$bit\]"
  }
  set iterm [find_pin $inst_name $pin]
  lappend ::released [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

proc rewire_output {port net} {
  error "ECO 1: the patch changes output $port, which this script does not rewire"
}

set released {}
source $::env(ECO1_PATCH)
puts [format "ECO 1: %d cells added, %d pins rewired" [llength $added] [llength $released]]

# Sweep the cells that drive nothing any more, back through their inputs
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed 0
set removed_names {}
set work $released
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[$block findNet [$net getName]] eq "NULL" || [$net isSpecial] || [loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [llength [$inst getITerms]] == 0} {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        incr outputs
      }
    }
    if {$outputs > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
        lappend work $input
      }
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO 1: $removed cells removed"

# New cells start at the centre of what they connect to, nearest placed cells first
proc centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [dict get $placed [$neighbour getName]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]] && [$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $added
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
  set next {}
  set found [dict create]
  foreach inst $waiting {
    set location [centre $inst $placed]
    if {$location eq {}} {
      lappend next $inst
    } else {
      dict set found [$inst getName] $location
    }
  }
  if {[dict size $found] == 0} {
    break
  }
  foreach inst $waiting {
    if {[dict exists $found [$inst getName]]} {
      lassign [dict get $found [$inst getName]] x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] [list [expr {int($x)}] [expr {int($y)}]]
    }
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "ECO 1: [llength $waiting] new cells connect to nothing placed"
}

# Only new cells move in legalisation
legalise $is_added
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $is_added $name] && [dict exists $start inst:$name]
      && [lindex [dict get $start inst:$name] 1] ne [$inst getLocation]} {
    incr moved
    puts "ECO 1: start cell $name moved"
  }
}
set worst_move 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $placed [$inst getName]] x0 y0
  set worst_move [expr {max($worst_move, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
}
puts [format "ECO 1: %d start cells moved, new cells legalised up to %.1f um from their centres" $moved $worst_move]

set touched [touched_nets $start]
put_back_fill $fill
set neighbours [neighbour_nets $start]
set rerouted [route_nets [lsort -unique [concat $touched $neighbours [long_m2_pin_nets]]] 5_4_eco1]

# Size of the ECO
set file [open $::env(REPORTS_DIR)/eco1_size.txt w]
puts $file "cells added [llength $added]"
puts $file "cells removed $removed"
puts $file "start cells moved $moved"
puts $file "nets touched [llength $touched]"
puts $file "nets rerouted $rerouted"
foreach name $removed_names {
  puts $file "removed $name [dict get $start_masters $name]"
}
close $file
if {[info exists ::eco1_unrouted]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco1_unrouted.odb
  error "ECO 1: nets left unrouted, database written as 5_4_eco1_unrouted.odb"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco1_patch.odb
