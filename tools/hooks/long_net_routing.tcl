# the router's per-net layer rule, stored with the nets for the routing stages
set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long_nets]
