# Threshold-voltage swaps on the routed ECO database, which need no placement or routing

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. cts slack.tcl]
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
report_corner_slack "routed ECO"

# The kit draws every flavour of a cell alike, so a swap keeps each pin and wire in
# place and the extracted parasitics stay valid. Flavours run from fast to slow.
set flavours {SL L R}
set approved [dict create]
set file [open $::env(APPROVED_CELLS_FILE)]
foreach name [split [read $file] \n] {
  dict set approved $name 1
}
close $file

proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R|SRAM)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# The master one step faster (-1) or slower (+1), if approved
proc neighbour {master step} {
  set parts [flavour_of $master]
  if {$parts eq {}} {
    return {}
  }
  lassign $parts stem flavour
  set index [lsearch $::flavours $flavour]
  if {$index < 0} {
    return {}
  }
  set target [lindex $::flavours [expr {$index + $step}]]
  if {$target eq {} || ![dict exists $::approved $stem$target]
      || [get_lib_cells -quiet $stem$target] eq {}} {
    return {}
  }
  return $stem$target
}

proc worst {side} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  sta::worst_slack_scene [sta::find_scene $corner] $side
}

proc total {side} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side
}

# Data-path instances of the worst paths on one side, launching register included
proc path_instances {side count} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set instances {}
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end slack] >= 0.0} {
      continue
    }
    # Pins run from the endpoint back, and the launching clock pin ends the data path
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_clock]} {
        break
      }
      set instance [$pin instance]
      if {$instance eq "NULL"} {
        continue
      }
      set name [get_full_name $instance]
      if {[lsearch -exact $instances $name] < 0} {
        lappend instances $name
      }
    }
  }
  return $instances
}

# Swap each instance one step while the side being repaired gains total slack and
# the other side's worst slack gets no worse than zero or than it was. Returns the
# number of swaps kept.
proc swap_round {side step} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set kept 0
  foreach name [path_instances $side 50] {
    set instance [get_cells $name]
    set master [get_property $instance ref_name]
    set target [neighbour $master $step]
    if {$target eq {}} {
      continue
    }
    set before [total $side]
    set floor [expr {min(0.0, [worst $other])}]
    replace_cell $instance [lindex [get_lib_cells $target] 0]
    if {[worst $other] < $floor || [total $side] <= $before} {
      replace_cell $instance [lindex [get_lib_cells $master] 0]
    } else {
      puts "Swap: $name $master -> $target"
      incr kept
    }
    if {[worst $side] >= 0.0} {
      break
    }
  }
  return $kept
}

# Setup first with faster flavours, then hold with slower ones
for {set round 0} {$round < 10 && [worst max] < 0.0} {incr round} {
  if {[swap_round max -1] == 0} {
    break
  }
  report_corner_slack "setup swap round $round"
}
for {set round 0} {$round < 10 && [worst min] < 0.0} {incr round} {
  if {[swap_round min 1] == 0} {
    break
  }
  report_corner_slack "hold swap round $round"
}
report_corner_slack "after swaps"
orfs_write_db $::env(RESULTS_DIR)/5_5_swap.odb
