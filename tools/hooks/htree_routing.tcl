# The router's own per-net rules keep the H-tree on its layers and each stage
# to one length; they are stored with the nets for the routing stages.
foreach group $matched {
  set_net_routing -layers $::env(HTREE_LAYERS) -match_length $::env(HTREE_MATCH) [get_nets $group]
}
set_net_routing -layers $::env(HTREE_LAYERS) [get_nets $lite_nets]
