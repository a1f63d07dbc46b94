foreach net $trunk_nets {
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
