# Router options for the concentrator

# Per-net layer ranges, which the flow asks for the clock trunk
proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
