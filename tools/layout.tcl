# Router commands of the layout scripts

# Keep nets on a range of routing layers
# The router's own per-net setting, which global and detailed routing and the repairs keep to.
proc keep_nets_on_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers $net
  }
}
