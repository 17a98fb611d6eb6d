# routing layers of single nets, which the routers keep to
proc net_layers {names low high} {
  set_net_routing -layers $low-$high [lmap name $names {get_nets $name}]
}
