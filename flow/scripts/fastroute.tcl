# =============================================================================
# fastroute.tcl - global routing layers and capacity
# =============================================================================

# Metal2 carries the cell pin escapes, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Clock nets stay on Metal4 and above. On Metal2 and Metal3 (2.5 and
# 1.5 ohm/um) the top's long tree branches lost up to 1 ns each at global
# route, which placement estimates did not show.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)
