# ============================================================================
# lane_post_route.tcl : laypnr repair of the routed lane
# ============================================================================

# Global-route estimates and extraction differ by a few picoseconds, which
# is the whole hold margin on some short paths. Each round repairs on the
# extracted wires of all four scenes, routes again and keeps only rounds
# that gain.
source $::env(LANE_ROOT)/flow/lane/scenes.tcl

# The flow's routing step does not read the list of barred cells itself.
# The kit's hold buffers are freed for this repair alone.
set_dont_use $::env(DONT_USE_CELLS)

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_routed_timing -setup_margin 0 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
