# Global route capacity, shared by the routing and ECO stages. Metal2 carries
# the cells' pins and Metal3 the rails' neighbours, so both keep less of
# their capacity. Heavy overflow makes every incremental reroute after it
# spend its time in maze routing: with the clock trees of cts-2, 0.6 and
# 0.45 left 698 edges after 30 rounds in the second pin channel (route-3's
# first start). With these figures the route of release-3 and release-4
# still ends with 42 overflowing edges (at most one track over on any edge);
# the routing stage then leaves the antenna repair to the ECO stage, whose
# incremental reroutes pass with those edges standing (runs/eco-5).
proc route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
}
