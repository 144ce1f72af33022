# Pins by edge, each bus in bit order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports matching each pattern, in pattern order, bits ascending
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        lappend matched [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

proc snap_to_track {layer_name value axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $track * $step) / $dbu}]
}

# Spread ports from one end of an edge segment to the other, alternating layers
proc place_edge {edge names layers from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set pin_depth 0.384
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {($to - $from) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    # Three times the minimum width, because the deck forbids even multiples of it
    # (M4.W.3, M5.W.3 and M6.W.3)
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set width [expr {3.0 * $width / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set position [expr {$from + $index * $pitch}]
    switch $edge {
      west {
        set location [list 0 [snap_to_track $layer $position y]]
        set size [list $pin_depth $width]
      }
      east {
        set location [list $die_width [snap_to_track $layer $position y]]
        set size [list $pin_depth $width]
      }
      north {
        set location [list [snap_to_track $layer $position x] $die_height]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %d on the %s edge from %.2f to %.2f um, pitch %.3f um, on %s" \
    $count $edge $from $to $pitch [join $layers " and "]]
}

set side_layers $::env(PIN_LAYERS_EAST_WEST)
set top_layers $::env(PIN_LAYERS_NORTH)
set edge_margin [expr {2 * $::env(CORE_MARGIN)}]

# West: requests to the north, responses to the south, beside the release path
set west [ports_in_order {emu_req_valid emu_req_hdr* emu_req_data* emu_req_credit emu_adv_* emu_rsp_valid emu_rsp_last emu_rsp_tag* emu_rsp_credit emu_rsp_data*}]
place_edge west [lreverse $west] $side_layers $edge_margin [expr {$die_height - $edge_margin}]

# East: transmit flits to the north, receive flits to the south
set east [ports_in_order {host_tx_valid host_tx_credit host_tx_flit* host_rx_credit host_rx_valid host_rx_flit*}]
place_edge east [lreverse $east] $side_layers $edge_margin [expr {$die_height - $edge_margin}]

# North: clocks and resets in the middle, test to the west, AHB to the east
set north [ports_in_order {scan_in* scan_en rst_n clk hclk hrst_n ahb_sel ahb_write ahb_trans* ahb_size* ahb_ready ahb_addr* ahb_wdata* ahb_readyout ahb_resp ahb_rdata* scan_out*}]
set north_pitch 0.96
set north_span [expr {$north_pitch * ([llength $north] - 1)}]
set north_from [expr {0.55 * $die_width - $north_span / 2}]
place_edge north $north $top_layers $north_from [expr {$north_from + $north_span}]

# Every port must have an edge.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact [concat $west $east $north] [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 900 "Ports without an edge: [join $unplaced]"
}
