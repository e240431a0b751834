# After global routing: the routing range back to the top's signal layers, M2 to M7, which
# detailed routing reads from the database. global_route.tcl had added M8 with no capacity.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
