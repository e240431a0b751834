# After global routing: the routing range back to M2 to M7, the top's signal layers, which
# detailed routing reads from the database. global_route.tcl had added M8 with no capacity.
set_routing_layers -signal M2-M7
set_routing_layers -clock M2-M7
