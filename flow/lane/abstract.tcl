# ============================================================================
# abstract.tcl : routed lane LEF or one corner's timing view
# ============================================================================

# LEF
if {[info exists ::env(LANE_LEF)]} {
  read_db $::env(LANE_DB)
  write_abstract_lef -bloat_occupied_layers $::env(LANE_LEF)
  exit
}

# Timing view of one corner
# Only this corner's Liberty is read: with several corners loaded, every
# view would take the slow corner's clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LANE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LANE_VIEW).spef
read_spef $::env(LANE_VIEW).spef

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# The top times its own divider and trunk, so the lane's clocks start at its
# pins: the divider's source latency stays out of the view, and the trees
# are in it.
set_clock_latency -source 0 [all_clocks]

# The top applies its own derates to the view's arcs.
unset_timing_derate

write_timing_model -library_name scrx_lane_$::env(SIGNOFF_ROLE) $::env(LANE_VIEW)
