set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $::long_nets]
