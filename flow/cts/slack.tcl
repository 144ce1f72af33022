# Setup and hold slack at every corner, and the hold buffers' share of cell area

proc report_corner_slack {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend figures [format %.1f [expr {min($worst, 0.0)}]] [format %.1f $total]
    }
    puts [format "Slack %s %s: setup WNS %s TNS %s, hold WNS %s TNS %s (ps)" $stage $corner {*}$figures]
  }
}

proc report_hold_buffers {stage} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "Hold buffers %s: %d, %.1f um2 of %.1f um2 of cells (%.2f%%)" \
    $stage $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
}

# Whether hold still misses at some corner
proc hold_missed {} {
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0.0} {
      return 1
    }
  }
  return 0
}
