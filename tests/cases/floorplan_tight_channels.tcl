# ============================================================================
# floorplan_tight_channels.tcl : top rules with lane channels of 4 um
# ============================================================================

# The top's own rules, with the widest channel between lanes cut to 4 um,
# below the 5 um that the floorplan leaves. The floorplan check must fail on
# the lane row and on its channels. Where make has not written the top's
# settings, an empty set stands in, and the outline rules fail as well.
if {![info exists ::env(TOP_SETTINGS)]} {
  set ::env(TOP_SETTINGS) /dev/null
}
source flow/top/floorplan_rules.tcl

lset rules(macro_row) 4 4.0
