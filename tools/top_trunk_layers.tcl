# ============================================================================
# top_trunk_layers.tcl : laypnr layers and lengths of the clk_core trunk
# ============================================================================

# Sourced by the trunk hook with the trunk and branch nets in
# trunk_route_nets. They keep to M6, and to M5 where they turn north.
foreach net $::trunk_route_nets {
  set_net_routing -layers M5-M6 [get_nets [$net getName]]
}

# The branches of one level are matched in length to within 2 um, so that
# a detour on one side is repeated on the other.
set levels {}
foreach net $::trunk_route_nets {
  if {[regexp {^clock_branch((?:_west|_east)+)_(\d+)$} [$net getName] -> sides index]} {
    dict lappend levels "[regexp -all {_} $sides] $index" [get_nets [$net getName]]
  }
}
dict for {level nets} $levels {
  set_net_routing -match_length 2 $nets
}
