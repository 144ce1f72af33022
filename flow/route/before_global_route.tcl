# Routing layers and their capacity for global routing

# The placer read the floorplan's flat adjustment and never sees these. Here M2 and M3
# give up more of their tracks to pin access, which eases detailed routing.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Over the macros, wires that cross east-west have M6 alone, and the M6 pads of the
# grid's stacks take some of its tracks there. Run 09 ended 30 extra iterations with
# one overflow on M6 over data_store.macro[0] at 0.2, and with seven at 0.15, before
# the macros' stacks were cut to four rows.
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
