# ============================================================================
# top_trunk_layers.tcl : laypnr layers and lengths of the clk_core trunk
# ============================================================================

# Sourced by the trunk hook with the trunk and branch nets in
# trunk_route_nets. They keep to M6, and to M5 where they turn north.
foreach net $::trunk_route_nets {
  set_net_routing -layers M5-M6 [get_nets [$net getName]]
}

# The branches of one level are matched in length to within 2 um, so that
# a detour on one side is repeated on the other. The lane taps are left
# out: they span a few um under their lanes, and matched to the longest of
# them, each was wound into up to 69 um of M5 and M6 in run top-r27.
set levels {}
set taps [dict values $::tap_nets]
foreach net $::trunk_route_nets {
  if {$net in $taps} {
    continue
  }
  if {[regexp {^clock_branch((?:_west|_east)+)_(\d+)$} [$net getName] -> sides index]} {
    dict lappend levels "[regexp -all {_} $sides] $index" [get_nets [$net getName]]
  }
}
dict for {level nets} $levels {
  set_net_routing -match_length 2 $nets
}
