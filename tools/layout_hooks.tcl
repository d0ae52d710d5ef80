# Layout tool options beyond OpenROAD's

# Bound the tree builder's skew, which it otherwise spends on timing
proc tree_skew_options {skew} {
  return [list -max_skew $skew]
}

# Build the clock latency set on register clock pins as skew of the tree,
# which OpenROAD's tree builder ignores
proc tree_latency_options {} {
  return [list -latency_as_skew]
}

# Keep nets to a range of routing layers, which routing and repair keep to,
# and which the nets behind new buffers take over
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Have placement and repairs price the power of a test of the ports, and
# place registers with the clock pins that they share
proc price_test_power {vcd scope} {
  set_power_test -input_vcd $vcd -scope $scope
  set_opt_config -area_per_power 1
}
