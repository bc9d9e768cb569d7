# ============================================================================
# config.mk : lane partition settings for the OpenROAD flow
# ============================================================================
#
# Outline (doc/plan.rst section 6.3, fixed at RTL freeze)
#   Routed cells and taps          4123 um2 (run lane-s1, TAPS 2)
#   Core area, routed / 0.58       7106 um2
#   Core                           44.010 x 161.460 um (815 sites x 598 rows)
#   Die, margins 0.54 E and W,     45.090 x 163.620 um
#     1.08 N and S
#
# The core is a whole number of sites (0.054 um) and rows (0.27 um). The
# margins keep the rails and straps clear of the pins on the die edge.

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export LANE_ROOT
export LANE_BUILD ?= $(LANE_ROOT)/build/lane

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = scrx_lane
export PLATFORM            = asap7

# The netlist comes from the project's own synthesis at the slow corner.
export SYNTH_NETLIST_FILES = $(LANE_BUILD)/synth/scrx_lane.v
export SDC_FILE            = $(LANE_ROOT)/constraints/scrx_lane_func.sdc

# Repair times the slow corner, as synthesis does. The platform's default is
# the fast one. LVT comes first, so taps, ties and hold buffers are LVT.
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# Repair from the tree on works on both sign-off corners.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES)

# Both modes, for the hooks that read the SDC again
export LANE_FUNC_SDC       = $(LANE_ROOT)/constraints/scrx_lane_func.sdc
export LANE_SHIFT_SDC      = $(LANE_ROOT)/constraints/scrx_lane_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA            = 0 0 45.09 163.62
export CORE_AREA           = 0.54 1.08 44.55 162.54

export PRE_FLOORPLAN_TCL   = $(LANE_ROOT)/flow/lane/cell_rules.tcl
export POST_FLOORPLAN_TCL  = $(LANE_ROOT)/flow/lane/floorplan.tcl
export PDN_TCL             = $(LANE_ROOT)/flow/lane/pdn.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells are spread to a little above the routed target of 58%, so that the
# clock tree and repair buffers find room beside their loads.
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains are stitched by place before the placed netlist is repaired,
# and the spare groups are added after that repair.
export PRE_RESIZE_TCL         = $(LANE_ROOT)/flow/lane/scan_stitch.tcl
export POST_RESIZE_TCL        = $(LANE_ROOT)/flow/lane/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only, the largest first for the root
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Timing is repaired in the hook, after the roots are balanced and the port
# budgets are read against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LANE_ROOT)/flow/lane/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(LANE_ROOT)/flow/lane/scenes.tcl
