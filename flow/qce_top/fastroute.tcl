# ============================================================================
# fastroute.tcl -- global routing layers and capacity of qce_top
# ============================================================================

# The spine carries the vertical buses on M3, M5 and M7 beside the slices'
# pin edges, so the upper layers are derated little. M2 keeps room for the
# cells' own pins. M6 and M7 hold no cell pins and no derating: in the
# spine every M8 strap's via stacks leave a row of M6 pads every 4.32 um,
# and the gcells on those rows overflowed by a track with M6 derated.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3-M5 0.05
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
