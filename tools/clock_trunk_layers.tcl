# Clock trunk nets on Metal4 and Metal5 only
foreach name $::trunk_net_names {
  set_net_routing -layers Metal4-Metal5 [get_nets $name]
}
