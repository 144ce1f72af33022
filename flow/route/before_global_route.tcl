# Routing layers and their capacity for global routing

# The placer read the floorplan's flat adjustment and never sees these. Here M2 and M3
# give up more of their tracks to pin access, which eases detailed routing.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
