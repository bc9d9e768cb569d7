# ============================================================================
# top_post_route.tcl : laypnr repair of the routed top
# ============================================================================

# One pass on extracted parasitics, which routes its own changes. On run
# top-r6 the flow's final extraction read hold at the fast corner within
# 1 ps of sign-off, and within 2% of its wire resistance. The margin of
# 15 ps covers the typical corner and shift mode, which this session does
# not load. A first pass at 80 ps put 10,300 hold buffers into the routed
# top, and the reroute overflowed. Setup aims 20 ps past zero, for the
# release 1.3 aim of 15 ps: in run top-r14 this extraction read the clk_q
# reset path into lane 7's lock counter at -1.2 ps, and flat timing on
# sign-off's extraction at -5.8 ps.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_routed_timing -setup_margin 20 -hold_margin 15 -extract_args $extract_args
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
