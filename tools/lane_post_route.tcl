# ============================================================================
# lane_post_route.tcl : laypnr repair of the routed lane
# ============================================================================

# Global-route estimates and extraction differ by a few picoseconds, which
# is the whole hold margin on some short paths. Each round repairs on the
# extracted wires of all four scenes, routes again and keeps only rounds
# that gain.
source $::env(LANE_ROOT)/flow/lane/scenes.tcl

# The flow's routing step does not read the list of barred cells itself.
set_dont_use $::env(DONT_USE_CELLS)

repair_routed_timing -setup_margin 0 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
