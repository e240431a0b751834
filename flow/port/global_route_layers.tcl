# The platform takes a quarter of every layer's tracks off in global routing. M2 and M3 keep
# that, since the cells' pins are reached there. M4 to M6 give up 15%: after the clock tree
# the overflow was about a hundred tracks at the keep-out's west corners, with the rest of
# the partition below capacity (runs/06).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# Global route may end with overflow left for detailed route to settle. The placement of
# dada30b left 20 tracks over 18 gcells at the keep-out's north-west corner after 30
# iterations (runs/08), too few to place again for.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
# The repair after global route ends in an incremental global route that takes no such
# argument and stopped on the same overflow, so it is left out here; the paths are timed
# again after detailed routing.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
