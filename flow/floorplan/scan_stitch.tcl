# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# A clock net's root port, through clock gates, buffers and inverters
proc clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_root($name)]} {
    return $::scan_clock_root($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 930 "Clock net $name has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  set ::scan_clock_root($name) $root
  return $root
}

# Scan flops and their clock roots
set flops {}
set without_scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[$master findMTerm SI] eq "NULL"} {
    if {![regexp {^(ICG|DLL|DHL)} [$master getName]]} {
      lappend without_scan [$inst getName]
    }
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    utl::error FLW 931 "Scan flop [$inst getName] is not placed."
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $x $y $inst [clock_root [[$inst findITerm CLK] getNet]]]
}
if {[llength $without_scan]} {
  utl::error FLW 932 "Flops without scan: [join [lrange $without_scan 0 19]]"
}

# Serpentine walk through a set of flops, in stripes across x, from the top
# down or from the bottom up. Stripes of sqrt(2 A / n) put the flops about half
# a stripe height apart along each stripe.
proc serpentine {flops direction} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $left)) * max(1.0, double($top - $bottom))}]
  set stripe [expr {max(270.0, sqrt(2.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set band [expr {int(($direction eq "down" ? $top - $y : $y - $bottom) / $stripe)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A synchronizer's first stage must feed nothing but its second stage and
# scan inputs, so it never ends a chain (the port would load it) nor a domain
# group (the lockup latch would). The nearest other flop takes its place.
proc end_off_first_stage {group} {
  set first_stage {sync\.(meta|sampled)\M}
  if {![regexp $first_stage [[lindex $group end 2] getName]]} {
    return $group
  }
  for {set position [expr {[llength $group] - 2}]} {$position >= 0} {incr position -1} {
    set candidate [lindex $group $position]
    if {![regexp $first_stage [[lindex $candidate 2] getName]]} {
      incr ::scan_moved_ends
      return [concat [lreplace $group $position $position] [list $candidate]]
    }
  }
  utl::error FLW 933 "A scan group of [llength $group] flops holds only synchronizer first stages."
}

# Eight columns of equal flop count. Each chain runs down the west half of
# its column and back up the east half, so that both ends lie near the
# north edge, where the scan ports are.
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set chains {}
set ::scan_moved_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set column [lrange $flops $first $last]

  # A chain keeps its clock domains apart: the smaller ones come first, each
  # in its own walk, and the column's main domain follows.
  set domains [dict create]
  foreach flop $column {
    dict lappend domains [lindex $flop 3] $flop
  }
  set groups [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
    [lmap {root members} $domains {list $root $members}]]
  set order {}
  foreach group [lrange $groups 0 end-1] {
    lappend order {*}[end_off_first_stage [serpentine [lindex $group 1] down]]
  }
  set main [lsort -integer -index 0 [lindex $groups end 1]]
  set half [expr {[llength $main] / 2}]
  set walk [serpentine [lrange $main 0 [expr {$half - 1}]] down]
  lappend walk {*}[serpentine [lrange $main $half end] up]
  lappend order {*}[end_off_first_stage $walk]
  lappend chains $order
}

# Stitch: scan_in to SI, each QN to the next SI, and a lockup latch wherever
# the clock domain changes. The latch is clocked by the launching flop's clock
# and is transparent while it is low, so the capturing flop sees the value
# half a cycle later and clock skew between the domains cannot break hold.
set latch_master [$db findMaster $::env(SCAN_LOCKUP_LATCH)]
set buffer_master [$db findMaster $::env(SCAN_OUTPUT_BUFFER)]
if {$latch_master eq "NULL" || $buffer_master eq "NULL"} {
  utl::error FLW 934 "Cell $::env(SCAN_LOCKUP_LATCH) or $::env(SCAN_OUTPUT_BUFFER) is not in the library."
}
set core [$block getCoreArea]
set results .
if {[info exists ::env(RESULTS_DIR)]} {
  set results $::env(RESULTS_DIR)
}
set order_file [open $results/scan_order.tsv w]
puts $order_file "chain\tposition\tinstance\tclock"
set summary {}
set latches {}
set wire 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 935 "Port scan_in\[$chain\] or scan_out\[$chain\] is missing."
  }
  set previous [$scan_in getNet]
  set previous_flop ""
  set previous_x [[$scan_in getBBox] xMin]
  set previous_y [[$scan_in getBBox] yMin]
  set chain_latches 0
  set position 0

  foreach flop [lindex $chains $chain] {
    lassign $flop x y inst root
    if {$previous_flop ne "" && [lindex $previous_flop 3] ne $root} {
      set launch [lindex $previous_flop 2]
      set name scan_lockup_${chain}_$chain_latches
      set latch [odb::dbInst_create $block $latch_master $name]
      set latch_output [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_output
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      set previous $latch_output
      lappend latches [list $name [$launch getName] [lindex $previous_flop 3] $root]
      puts $order_file "$chain\t-\t$name\t[lindex $previous_flop 3]"
      incr chain_latches
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [$inst getName]_scan_out]
      [$inst findITerm QN] connect $output
    }
    incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
    set previous $output
    set previous_flop $flop
    puts $order_file "$chain\t$position\t[$inst getName]\t$root"
    incr position
  }

  # The RTL ties scan_out low: remove the tie and drive the port from the
  # chain's last flop through a buffer placed under the pin.
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![string match TIE* [[$driver getMaster] getName]]} {
        utl::error FLW 936 "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell."
      }
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin [$scan_out getBBox]
  set pin_x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set pin_y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr wire [expr {abs($pin_x - $previous_x) + abs($pin_y - $previous_y)}]

  set ends [lindex $chains $chain]
  lappend summary [list $chain $position $chain_latches [[lindex $ends 0 2] getName] [[lindex $ends end 2] getName]]
}
close $order_file

# The reorder after the clock tree rewrites scan_order.tsv, so it reads the stitch's
# order from a copy that only placement writes. A rerun of the clock tree alone then
# starts from the chains that the placed database holds.
file copy -force $results/scan_order.tsv $results/scan_order_placed.tsv

# Chain table beside the database. Every SDFH flop inverts, so a chain of N
# flops inverts N times.
set lengths [lmap entry $summary {lindex $entry 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set table [open $results/scan_chains.tsv w]
puts $table "chain\tscan_in\tscan_out\tflops\tinversions\tlockup_latches\tfirst\tlast"
foreach entry $summary {
  lassign $entry chain length chain_latches first last
  puts $table "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$length\t$length\t$chain_latches\t$first\t$last"
}
close $table

puts [format "Scan stitch: %d flops on %d chains of %d to %d (longest %.2f%% over shortest)" \
  $total $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts [format "Scan stitch: %.0f um of chain wire by Manhattan distance, %d end flops moved off synchronizer first stages" \
  [expr {$wire / double([$block getDefUnits])}] $::scan_moved_ends]
puts "Scan stitch: [llength $latches] lockup latches"
foreach latch $latches {
  lassign $latch name launch from to
  puts "  $name after $launch ($from to $to)"
}

# The scan-enable tree has come through global placement, so it is released, and
# global_connect then reaches the buffers' supply pins, which it skips on a
# do-not-touch cell.
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Port buffers on scan_en and the scan inputs. buffer_ports skips an input under
# case analysis, and left some scan inputs without one, so they go in here, placed
# under the pin, with the port's loads moved behind them.
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
set port_nets [list scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend port_nets "scan_in\[$chain\]"
}
foreach port_name $port_nets {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set base [string map {[ _ ] ""} $port_name]
  set buffer [odb::dbInst_create $block $port_buffer ${base}_port_buffer]
  set inner [odb::dbNet_create $block ${base}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin [$port getBBox]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
}
puts "Scan stitch: [llength $port_nets] port buffers"
global_connect

# Repair the tree's slew with scan_en free for a moment, because the SDC holds it at
# 0 and the resizer leaves a constant net alone.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
