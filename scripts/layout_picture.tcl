# Boxes of a placed database by unit, for scripts/layout_picture.py
read_db $::env(ODB)
set block [ord::get_db_block]
set units {ingress readahead rspq data_store release_scheduler tx_framer rx_steer regs}
set out [open $::env(BOXES) w]

# Outline
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Cells by the unit of their hierarchical name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } else {
    if {![$inst isPlaced]} {
      continue
    }
    set kind [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
    if {[string match eco1_* $kind]} {
      set kind eco
    } elseif {$kind ni $units} {
      set kind other
    }
  }
  set box [$inst getBBox]

  # An ECO cell is drawn 1 um wider on each side, or it would not show at this scale
  set grow [expr {$kind eq "eco" ? [$block getDbUnitsPerMicron] : 0}]
  puts $out "$kind [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]"
}

# Placement blockages and signal pins
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
