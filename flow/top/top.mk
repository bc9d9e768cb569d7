# ============================================================================
# top.mk : scrx top level from RTL to placement
# ============================================================================

TOP_DIR       := $(BUILD_DIR)/top
TOP_ABS        = $(abspath $(TOP_DIR))
TOP_RTL       ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_SDC       := constraints/scrx_func.sdc
TOP_SDC_ALL   := constraints/scrx_func.sdc constraints/scrx_shift.sdc
TOP_CONFIG    := flow/top/config.mk
TOP_HOOKS     := flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/top/place.tcl

# The lane's list, and SLVT nowhere: the top's paths are short enough for LVT
# and RVT, which keeps its share of SLVT cells at zero.
TOP_DONT_USE  := $(LANE_DONT_USE) *_ASAP7_75t_SL

# The lane enters as a macro with the views of the placed lane.
TOP_LANE_LEF  ?= $(LANE_VIEWS)/scrx_lane.lef
TOP_LANE_LIB  ?= $(LANE_VIEWS)/scrx_lane_slow.lib
TOP_MACRO_LIBS = $(TOP_LANE_LIB) $(PLATFORM_LIB)/fakeram7_256x32.lib $(PLATFORM_LIB)/fakeregfile_128x64.lib

SYNTH_TOP     := $(SYNTH) tools/synth_top.tcl

TOP_NET       := $(TOP_DIR)/synth/scrx.v
TOP_FP        := $(TOP_DIR)/pnr/results/asap7/scrx/base/2_floorplan.odb
TOP_GP        := $(TOP_DIR)/pnr/results/asap7/scrx/base/3_3_place_gp.odb
TOP_DP        := $(TOP_DIR)/pnr/results/asap7/scrx/base/3_place.odb

TOP_FLOW       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
                 FLOW_HOME=$(FLOW_HOME) \
                 WORK_HOME=$(TOP_ABS)/pnr \
                 FLOW_VARIANT=base \
                 TOP_BUILD=$(TOP_ABS) \
                 LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
                 LANE_LIB=$(abspath $(TOP_LANE_LIB)) \
                 OPENROAD_EXE=$(PNR) \
                 YOSYS_EXE=$(YOSYS) \
                 NUM_CORES=$(THREADS) \
                 DONT_USE_CELLS='$(TOP_DONT_USE)'

# Wall time of a stage, appended to the top's stage_times.txt
top_timed = start=$$(date +%s); $(2); status=$$?; \
            echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_ABS)/stage_times.txt; \
            exit $$status

.PHONY: synth-top floorplan-top place-top check-floorplan-top clean-top

synth-top: $(TOP_NET)
floorplan-top: $(TOP_FP)
place-top: $(TOP_DP) $(TOP_DIR)/reports/place_timing.rpt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_NET).sha256: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth_top.tcl tools/tools.mk,\
	  $(SYNTH_VERSION) $(LIBS_SLOW) $(TOP_DONT_USE) $(THREADS))

$(TOP_NET): $(TOP_NET).sha256
	@mkdir -p $(TOP_DIR)/synth/report
	rm -rf $(TOP_DIR)/synth/stages
	$(call top_timed,synthesis,TOP_RTL='$(TOP_RTL)' TOP_SDC=$(TOP_SDC) SYNTH_LIBS='$(LIBS_SLOW)' \
	  TOP_MACRO_LIBS='$(TOP_MACRO_LIBS)' SYNTH_DONT_USE='$(TOP_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_TOP) $@ $(TOP_DIR)/synth/stages $(TOP_DIR)/synth/report > $(TOP_DIR)/synth/synth.log 2>&1)
	@grep -E '^(cells|registers|area) ' $(TOP_DIR)/synth/report/results.rpt

# ----------------------------------------------------------------------------
# Floorplan: macros, keep-out, regions, pins, taps and grid
# ----------------------------------------------------------------------------

$(TOP_FP).sha256: $(TOP_NET) FORCE
	$(call stamp,$@,$(TOP_NET) $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_LANE_LEF) $(TOP_LANE_LIB),\
	  $(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_FP): $(TOP_FP).sha256
	$(call top_timed,floorplan,$(TOP_FLOW) do-yosys do-1_synth do-floorplan)
	$(call save_def,$@)

# ----------------------------------------------------------------------------
# Placement: port buffers, global, then repair and detailed
# ----------------------------------------------------------------------------

$(TOP_GP).sha256: $(TOP_FP) FORCE
	$(call stamp,$@,$(TOP_FP) $(TOP_CONFIG) flow/top/place.tcl,$(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_GP): $(TOP_GP).sha256
	$(call top_timed,global placement,$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call save_def,$@)

$(TOP_DP).sha256: $(TOP_GP) FORCE
	$(call stamp,$@,$(TOP_GP) $(TOP_CONFIG),$(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_DP): $(TOP_DP).sha256
	$(call top_timed,detailed placement,$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call save_def,$@)

$(TOP_DIR)/reports/place_timing.rpt: $(TOP_DP) flow/top/report_timing.tcl
	@mkdir -p $(dir $@)
	TOP_DB=$(TOP_DP) TOP_SDC=$(TOP_SDC) LIBS='$(LIBS_SLOW) $(TOP_MACRO_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/top/report_timing.tcl > $@ 2>&1
	@cat $@

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------

check-floorplan-top: $(TOP_GP)
	TOP_DB=$(TOP_GP) $(PNR_RUN) scripts/check_floorplan_top.tcl

clean-top:
	rm -rf $(TOP_DIR)
