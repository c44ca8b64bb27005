# Global route capacity, shared by the routing and ECO stages. Metal2 carries
# the cells' pins and Metal3 the rails' neighbours, so both keep less of
# their capacity. The route must end without overflow, or every incremental
# reroute after it spends its time in maze routing: with the clock trees of
# cts-2, 0.6 and 0.45 left 698 edges after 30 rounds in the second pin
# channel (route-3's first start).
proc route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
}
