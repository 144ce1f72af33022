# Macro row along the south edge of the west two thirds, metadata macros to the north-west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Each pair faces its pins across a channel of this width; 8 um is the least.
set channel 10.8

# Every placement lands on the row and site grid and on the M4 and M5 tracks.
set grid_x 0.432
set grid_y 2.16
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Macros found by instance path. The response data store numbers its six macros
# data_store.macro[k]: k = 0 and 1 hold beat 0, 2 and 3 beat 1, 4 and 5 the read-ahead lines.
# The queues hold one metadata macro per pseudo-channel in rspq.ring[pc].
set data_macros {}
set metadata_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set path [string map {\\ ""} [$inst getName]]
  if {[regexp {data_store\.macro\[(\d+)\]\.} $path -> index]} {
    lappend data_macros [list $index $inst]
  } elseif {[regexp {rspq\.ring\[(\d+)\]\.} $path -> index]} {
    lappend metadata_macros [list $index $inst]
  } else {
    utl::error FLW 910 "Macro $path matches no floorplan role."
  }
}
if {[llength $data_macros] != 6 || [llength $metadata_macros] != 2} {
  utl::error FLW 911 "Expected six data store macros and two metadata macros, found [llength $data_macros] and [llength $metadata_macros]."
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macro %-44s %-3s at (%8.3f, %8.3f) to (%8.3f, %8.3f)" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Pairs in data-flow order from the west: beat 0, beat 1, read-ahead. In each pair the
# west macro is mirrored, so that both pin edges face the pair's own channel.
set data_macros [lsort -integer -index 0 $data_macros]
set macro_width [expr {double([[[lindex $data_macros 0 1] getMaster] getWidth]) / $dbu}]
set pair_width [expr {2 * $macro_width + $channel}]
set row_end [expr {$core_left + 2.0 * ($core_right - $core_left) / 3.0}]
set x [snap [expr {$row_end - 3 * $pair_width}] $grid_x]
set west_strip [expr {$x - $core_left}]
if {$west_strip < $channel} {
  utl::error FLW 912 [format "The west strip is %.2f um, narrower than a channel." $west_strip]
}
set y [snap $core_bottom $grid_y]
foreach {west east} $data_macros {
  place_at [lindex $west 1] $x $y MY
  set x [snap_up [expr {$x + $macro_width + $channel}] $grid_x]
  place_at [lindex $east 1] $x $y R0
  set x [snap_up [expr {$x + $macro_width}] $grid_x]
}
puts [format "Macro row: west strip %.2f um, channels %.2f um, row ends at %.2f um of %.2f" \
  $west_strip $channel [expr {$x - $core_left}] [expr {$core_right - $core_left}]]

# Metadata macros flush with the north edge above the beat 0 pair, pins west toward the
# release. Run 07 had them abut, and a wire to the upper macro's lowest pin then broke M4
# spacing at the lower macro's corner, so they stand one row group apart.
set x [expr {$core_left + $west_strip}]
set y [expr {$core_top + $grid_y}]
foreach entry [lsort -integer -decreasing -index 0 $metadata_macros] {
  set inst [lindex $entry 1]
  set y [snap [expr {$y - $grid_y - double([[$inst getMaster] getHeight]) / $dbu}] $grid_y]
  place_at $inst $x $y R0
}

# Keep the channels between facing pins for wiring. The placer fills them with the write
# buffers otherwise, and the detailed placer then cannot fit them (DPL-0036). The
# blockage is soft, so that legalisation and repair may still use the rows.
foreach {west east} $data_macros {
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  set region [list [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double([$west_box yMax]) / $dbu}]]
  create_blockage -region $region -soft
}
