# Layout tool commands of the metal-only ECO beyond OpenROAD's

# Keep the named nets' routing to a range of layers, so that the masks above
# it stay as they are
proc eco_route_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
