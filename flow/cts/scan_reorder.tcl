# Scan chains reordered by clock arrival once the tree is built

# Each chain keeps its flops, its domains and its lockup latches. Inside each run of
# flops of one domain, the flops are taken in falling order of clock arrival, in bins
# of SCAN_ARRIVAL_BIN ps that are walked by clock leaf net and location. A scan input is then clocked no
# later than the flop that drives it, give or take one bin, so hold on the shift path
# needs few buffers. Stitched by location alone, neighbours on different branches of
# the tree differed by up to 150 ps.

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set bin $::env(SCAN_ARRIVAL_BIN)

# Restitching changes no clock arrival, so each is read once
proc clock_arrival {inst} {
  if {![info exists ::scan_arrival($inst)]} {
    set ::scan_arrival($inst) [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
  }
  return $::scan_arrival($inst)
}

# Chains as the stitch wrote them: runs of flops between lockup latches
set order [open $results/scan_order_placed.tsv]
gets $order
set chains [dict create]
while {[gets $order line] >= 0} {
  lassign [split $line \t] chain position name clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "Scan order names $name, which is not in the design."
  }
  if {![dict exists $chains $chain]} {
    dict set chains $chain [list [list]]
  }
  set runs [dict get $chains $chain]
  if {$position eq "-"} {
    lappend runs [list latch $inst] [list]
  } else {
    set last [lindex $runs end]
    lappend last [list $inst $clock]
    lset runs end $last
  }
  dict set chains $chain $runs
}
close $order

# Serpentine walk through flops given as {x y inst clock}
proc serpentine {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $left)) * max(1.0, double($top - [tcl::mathfunc::min {*}$ys]))}]
  set stripe [expr {max(270.0, sqrt(2.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set band [expr {int(($top - $y) / $stripe)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Flops of one clock leaf net stay together, so that the hops between them share the
# tree down to the leaf buffer and the timer's reconvergence credit removes the
# early and late derates of the whole path. Leaf groups are walked by their centres,
# and each group's flops by location.
proc leaf_walk {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[lindex $flop 2] findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    lappend centres [list $x $y $net]
  }
  set walk {}
  foreach centre [serpentine $centres] {
    lappend walk {*}[serpentine [dict get $groups [lindex $centre 2]]]
  }
  return $walk
}

proc synchronizer_first_stage {inst} {
  return [regexp {sync\.(meta|sampled)\M} [$inst getName]]
}

# Hops whose capturing flop is clocked later than its launching flop by more than a bin
proc late_hops {flops} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_arrival [lindex $flops $i 2]] > [clock_arrival [lindex $flops $i-1 2]] + $::env(SCAN_ARRIVAL_BIN)} {
      incr count
    }
  }
  return $count
}

set late_before 0
set late_after 0
set freed_nets {}
set table_rows {}
set order_file [open $results/scan_order.tsv w]
puts $order_file "chain\tposition\tinstance\tclock"

foreach chain [lsort -integer [dict keys $chains]] {
  set runs [dict get $chains $chain]
  set position 0
  set chain_latches 0
  set new_runs {}

  foreach run $runs {
    if {[lindex $run 0] eq "latch"} {
      lappend new_runs $run
      incr chain_latches
      continue
    }
    set flops {}
    foreach member $run {
      lassign $member inst clock
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $clock]
    }
    incr late_before [late_hops $flops]

    # Bins of clock arrival, latest first, each walked by location
    set latest [tcl::mathfunc::max {*}[lmap flop $flops {clock_arrival [lindex $flop 2]}]]
    set bins [dict create]
    foreach flop $flops {
      dict lappend bins [expr {int(($latest - [clock_arrival [lindex $flop 2]]) / $bin)}] $flop
    }
    set walk {}
    foreach key [lsort -integer [dict keys $bins]] {
      lappend walk {*}[leaf_walk [dict get $bins $key]]
    }

    # A synchronizer's first stage must not end a run, where a latch or port would load it
    if {[synchronizer_first_stage [lindex $walk end 2]]} {
      for {set i [expr {[llength $walk] - 2}]} {$i >= 0} {incr i -1} {
        if {![synchronizer_first_stage [lindex $walk $i 2]]} {
          set walk [concat [lreplace $walk $i $i] [list [lindex $walk $i]]]
          break
        }
      }
    }
    incr late_after [late_hops $walk]
    lappend new_runs $walk
  }

  # Restitch from the net that fed the chain's first flop: each scan input to the
  # output of the flop before it
  set previous [[[lindex $runs 0 0 0] findITerm SI] getNet]
  set previous_inst ""
  foreach run $new_runs {
    if {[lindex $run 0] eq "latch"} {
      set latch [lindex $run 1]
      [$latch findITerm D] disconnect
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous [[$latch findITerm Q] getNet]
      puts $order_file "$chain\t-\t[$latch getName]\t[lindex $last_clock 0]"
      continue
    }
    foreach flop $run {
      lassign $flop x y inst clock
      set scan_input [$inst findITerm SI]
      lappend freed_nets [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
      set last_clock $clock
      puts $order_file "$chain\t$position\t[$inst getName]\t$clock"
      incr position
    }
  }
  set buffer [$block findInst scan_out_buffer_$chain]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  lappend table_rows [list $chain $position $chain_latches [[lindex $new_runs 0 0 2] getName] [$previous_inst getName]]
}
close $order_file

# Buffers that the placement repair put on the old scan nets now drive nothing
set removed 0
while {[llength $freed_nets]} {
  set net [lindex $freed_nets 0]
  set freed_nets [lrange $freed_nets 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  lappend freed_nets [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

set table [open $results/scan_chains.tsv w]
puts $table "chain\tscan_in\tscan_out\tflops\tinversions\tlockup_latches\tfirst\tlast"
foreach row $table_rows {
  lassign $row chain length chain_latches first last
  puts $table "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$length\t$length\t$chain_latches\t$first\t$last"
}
close $table

puts "Scan reorder: hops clocked more than $bin ps later than their driver, $late_before before and $late_after after"
puts "Scan reorder: $removed buffers removed from the old scan nets"
