# ============================================================================
# abstract_placed.tcl : placed lane LEF or timing view for CI
# ============================================================================

# LEF
if {[info exists ::env(LANE_LEF)]} {
  read_db $::env(LANE_DB)
  write_abstract_lef -bloat_occupied_layers $::env(LANE_LEF)
  exit
}

# Timing view of one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LANE_DB)
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top times its own divider and trunk, so the lane's clocks start at its
# pins: the divider's source latency and the ideal stand-in for the trees
# stay out of the view.
set_clock_latency -source 0 [all_clocks]
set_clock_latency 0 [all_clocks]

# The top applies its own derates to the view's arcs.
unset_timing_derate

write_timing_model -library_name scrx_lane_$::env(SIGNOFF_ROLE) $::env(LANE_VIEW)
