# ============================================================================
# config.mk : top-level flow settings for scrx
# ============================================================================

SCRX_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_BUILD   ?= $(SCRX_ROOT)/build/top
LANE_ABSTRACT      ?= $(SCRX_ROOT)/build/lane/abstract

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME          = scrx
export DESIGN_NICKNAME      = scrx
export PLATFORM             = asap7

export SYNTH_NETLIST_FILES  = $(TOP_BUILD)/synth/scrx.v
export SDC_FILE             = $(SCRX_ROOT)/constraints/scrx_func.sdc

# Slow corner, LVT first so that flops and clock buffers are LVT
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT

# ============================================================================
# Macros
# ============================================================================

export LANE_LEF            ?= $(LANE_ABSTRACT)/scrx_lane.lef
export LANE_LIB            ?= $(LANE_ABSTRACT)/scrx_lane_slow.lib
export LANE_FAST_LIB       ?= $(LANE_ABSTRACT)/scrx_lane_fast.lib
export LANE_GDS            ?= $(SCRX_ROOT)/build/lane/final/scrx_lane.gds

MEMORY_LIBS                 = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The delay buffers' abstract is a run-time copy of the platform's, see
# top.mk.
export REGFILE_LEF         ?= $(TOP_BUILD)/views/fakeregfile_128x64.lef

export ADDITIONAL_LEFS      = $(LANE_LEF) \
                              $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                              $(REGFILE_LEF)
export ADDITIONAL_LIBS      = $(LANE_LIB) $(MEMORY_LIBS)

# Repair at both corners. The memories have a typical view only, which
# serves both with the derates of the constraints.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(LANE_LIB) $(MEMORY_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB) $(MEMORY_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# Regions in um, x east and y north from the south-west corner. The strip and
# the channel west of lane 0 carry the 512 lane scan nets from the west edge
# to the lanes' south edges, beside the front-end buffers and the clock
# trunk. At 10.8 and 5 um global routing overflowed there, and at 21.6 and
# 10.8 um the channel was still short of tracks.
export FLOORPLAN_WEST_COLUMN  = 50
export FLOORPLAN_SOUTH_STRIP  = 21.6
export FLOORPLAN_CHANNEL      = 5
export FLOORPLAN_WEST_CHANNEL = 16.2
export FLOORPLAN_NORTH_MARGIN = 3.78
export FLOORPLAN_PLL_KEEPOUT  = 45 40
export FLOORPLAN_PLL_HALO     = 5

# The lane outline comes from the hardened lane's LEF, or from the lane's own
# settings until that exists.
lef_size            = $(shell awk '/^MACRO $(1)$$/ { found = 1 } found && $$1 == "SIZE" { print $$2 " " $$4; exit }' $(2) 2>/dev/null)
LANE_PLAN_SIZE     := $(shell awk '/^export DIE_AREA/ { print $$(NF - 1) - $$(NF - 3) " " $$NF - $$(NF - 2) }' $(SCRX_ROOT)/flow/lane/config.mk 2>/dev/null)
LANE_SIZE          := $(or $(call lef_size,scrx_lane,$(LANE_LEF)),$(LANE_PLAN_SIZE))
BUFFER_SIZE        := $(call lef_size,fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef)

# West column and channel, eight lanes at equal pitch, and the east channel;
# strip, lane row and the north band of delay buffers. Widths snap to
# 0.432 um (sites and M5 tracks) and heights to 2.16 um (rows and M4 tracks).
DIE_WIDTH          := $(shell echo $(LANE_SIZE) | awk '{ \
                        left = int(($(FLOORPLAN_WEST_COLUMN) + $(FLOORPLAN_WEST_CHANNEL)) / 0.432 + 0.999) * 0.432; \
                        pitch = int(($$1 + $(FLOORPLAN_CHANNEL)) / 0.432 + 0.999) * 0.432; \
                        w = left + 7 * pitch + $$1 + $(FLOORPLAN_CHANNEL); \
                        printf "%.3f", int(w / 0.432 + 0.999) * 0.432 }')
DIE_HEIGHT         := $(shell echo $(LANE_SIZE) $(BUFFER_SIZE) | awk '{ \
                        h = $(FLOORPLAN_SOUTH_STRIP) + $$2 + 2 * $(FLOORPLAN_NORTH_MARGIN) + $$4; \
                        printf "%.3f", int(h / 2.16 + 0.999) * 2.16 }')

export DIE_AREA             = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA            = 0.864 1.08 $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - 0.864, $(DIE_HEIGHT) - 1.08 }')

export FOOTPRINT_TCL        = $(SCRX_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(SCRX_ROOT)/flow/top/scan_swap.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

# ============================================================================
# Power grid
# ============================================================================

export PDN_TCL              = $(SCRX_ROOT)/flow/top/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# The placement hook adds the port buffers itself, so that the front-end
# ones can join the south strip.
export DONT_BUFFER_PORTS    = 1
export PRE_GLOBAL_PLACE_TCL = $(SCRX_ROOT)/flow/top/place.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRX_ROOT)/flow/top/scan_stitch.tcl
export POST_RESIZE_TCL      = $(SCRX_ROOT)/flow/top/spares.tcl
export PLACE_DENSITY        = 0.45

# ============================================================================
# Clock tree
# ============================================================================

# The hooks build the clk_core trunk and the leaf delays themselves, and the
# tree builder only the register trees. Repair waits until the constraints
# are read again on the built tree, whose path the flow no longer gives.
export PRE_CTS_TCL          = $(SCRX_ROOT)/flow/top/clock_trunk.tcl
export POST_CTS_TCL         = $(SCRX_ROOT)/flow/top/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC         = $(SCRX_ROOT)/constraints/scrx_func.sdc
# Hold margin of the repair after the tree, set from run top-r6's
# comparison of estimated and extracted hold slack (see clock_balance.tcl)
export HOLD_SLACK_MARGIN    = 20

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# Repair after global routing also buffered some 10,000 nets over and into
# the lanes for sharper edges, which no limit asks for, and the reroute
# overflowed. Timing is repaired after the tree and again on the extracted
# routed layout instead, by the hook that tools/tools.mk names.
export SKIP_INCREMENTAL_REPAIR = 1

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(SCRX_ROOT)/flow/top/final_report.tcl

# The memories have no layout, and the lane has none until it is routed.
export ADDITIONAL_GDS       = $(wildcard $(LANE_GDS))
export GDS_ALLOW_EMPTY      = $(if $(wildcard $(LANE_GDS)),fake.*,(fake.*|scrx_lane))
