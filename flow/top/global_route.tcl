# Before global routing.
#
# Global routing treats a layer that lies between a block's obstructions and the top of the
# routing range as a shelf and blocks it over the block. With M7 as the top layer, the
# partitions' obstructions on M1 to M6 left M7 blocked over all of them, so every crossing
# of a partition overflowed on the blocked M3 and M5: 151,393 overflow after 5 rounds, M7 at
# 4.7% (run t16, runs/16). M8 joins the range here with no capacity at all, which frees M7
# over the partitions and adds no track; flow/top/post_global_route.tcl takes M8 out of the
# range again before the stage writes its database, so that detailed routing stays on M2
# to M7, the top's signal layers.
set_routing_layers -signal M2-M8
set_routing_layers -clock M2-M8
set_global_routing_layer_adjustment M8 1.0

# cells off the partitions, as before detailed placement
source [file join [file dirname [info script]] off_partitions.tcl]

# Every global_route call of the stage goes on with what overflow is left, so that the pass
# reaches a GDS and the violations are listed: the flow's first call and its incremental
# call after the power recovery would each stop the stage on it (GRT-0116).
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
      lappend args -allow_congestion
    }
    global_route_stock {*}$args
  }
}
