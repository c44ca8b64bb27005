# Global route capacity, shared by the routing and ECO stages. Metal2 carries
# the cells' pins and Metal3 the rails' neighbours, so both keep less of
# their capacity.
proc route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.6
  set_global_routing_layer_adjustment Metal3 0.45
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
