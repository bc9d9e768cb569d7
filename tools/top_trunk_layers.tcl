# ============================================================================
# top_trunk_layers.tcl : laypnr layer range of the clk_core trunk
# ============================================================================

# Sourced by the trunk hook with the trunk and branch nets in
# trunk_route_nets. They keep to M6, and to M5 where they turn north.
foreach net $::trunk_route_nets {
  set_net_routing -layers M5-M6 [get_nets [$net getName]]
}
