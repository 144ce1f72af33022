# Resistance of the M8 and M9 straps, which the platform leaves at zero

foreach {layer resistance} $::env(UPPER_GRID_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}
