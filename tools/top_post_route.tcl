# ============================================================================
# top_post_route.tcl : laypnr repair of the routed top
# ============================================================================

# Hold at the fast corner read up to 66 ps worse on the extracted layout
# than on the estimates after the tree, where the trunk's wide wires and
# the leaf delays part ways. Repair on extracted parasitics closes it, and
# routes its own changes. The margin covers what this session of the slow
# and fast corners in functional mode does not see: with 20 ps, sign-off
# read hold up to 36 ps short at the typical and fast corners, and in
# shift mode.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The scan links sit out the pass at 80 ps, which would spend the cap of
# hold buffers on them, and join the second pass at 20 ps.
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_routed_timing -hold_margin 80 -extract_args $extract_args
unset_path_exceptions -hold -to $scan_inputs
repair_routed_timing -hold_margin 20 -extract_args $extract_args
