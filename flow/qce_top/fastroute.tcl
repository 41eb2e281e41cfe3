# ============================================================================
# fastroute.tcl -- global routing layers and capacity of qce_top
# ============================================================================

# The spine carries the vertical buses on M3, M5 and M7 beside the slices'
# pin edges, so the upper layers are derated little. M2 keeps room for the
# cells' own pins.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3-M6 0.05
set_global_routing_layer_adjustment M7    0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
