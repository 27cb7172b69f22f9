# Bounds on a net's routing, with the router's own command: layers and a
# longest length, which the global and detailed routers keep to as far as
# they can, routing such nets first
proc bound_net_length { nets limit { layers "" } } {
  if { $layers eq "" } {
    set_net_routing -max_length [format %.1f $limit] $nets
  } else {
    set_net_routing -layers $layers -max_length [format %.1f $limit] $nets
  }
}

# Layers alone, which the placement estimates, the routers and repair keep to
proc bound_net_layers { nets layers } {
  set_net_routing -layers $layers $nets
}
