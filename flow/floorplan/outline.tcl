# Block outline from the synthesised netlist, then tracks and pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell and macro area, with the scan flops that replace the plain ones
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF([HL])Q(N?)x(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge inverted drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin ne "NULL"} {
      set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
      if {$inverted eq ""} {
        set scan_area [expr {$scan_area + [master_area [$db findMaster INVx3_$suffix]]}]
      }
      incr flop_count
    }
  }
}

# Core sized for the target utilisation, die at the target aspect
set utilisation [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set placed_area [expr {$cell_area + $scan_area + $macro_area}]
set core_target [expr {$placed_area / $utilisation}]

# Core height in whole groups of eight rows, so that a macro flush with the north edge
# stands on the row grid and on the M4 tracks that its pins use. Of the two heights
# next to the ideal one, take the one that comes nearer the target utilisation.
proc outline_for {core_height aspect margin site_width} {
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {round($die_height / $aspect * 1000) / 1000.0}]
  set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
  return [list $core_width $core_height $die_width $die_height]
}
set row_group [expr {8 * $row_height}]
set ideal_height [expr {sqrt($core_target * $aspect) / $row_group}]
set heights [list [expr {floor($ideal_height)}] [expr {ceil($ideal_height)}]]

# The outline is fixed at RTL freeze, so later netlists keep it whatever their area
if {[info exists ::env(FROZEN_CORE_ROW_GROUPS)]} {
  set heights [list $::env(FROZEN_CORE_ROW_GROUPS)]
}
set best_error 1e9
foreach groups $heights {
  set candidate [outline_for [expr {$groups * $row_group}] $aspect $margin $site_width]
  set error [expr {abs($placed_area / ([lindex $candidate 0] * [lindex $candidate 1]) - $utilisation)}]
  if {$error < $best_error} {
    set best_error $error
    lassign $candidate core_width core_height die_width die_height
  }
}
set core_area [expr {$core_width * $core_height}]

puts [format "Outline: standard cells %.1f um2, scan increase %.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_area $flop_count $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.0f um2) for %.1f%% utilisation, die %.3f x %.3f um, aspect %.4f" \
  $core_width $core_height $core_area [expr {100.0 * $placed_area / $core_area}] \
  $die_width $die_height [expr {$die_width / $die_height}]]

# The flow's first floorplan used the netlist without scan: replace its rows and tracks.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Drop the one-site filler, which is off the approved list. Without a one-site master
# in the database, every later legalisation leaves no one-site gap.
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLERxp5_* [$master getName]]} {
      odb::dbMaster_destroy $master
    }
  }
}

source [file join [file dirname [info script]] pins.tcl]
