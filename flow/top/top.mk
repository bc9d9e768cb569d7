# ============================================================================
# top.mk : scrx top level from RTL to placement
# ============================================================================

TOP_DIR       := $(BUILD_DIR)/top
TOP_ABS        = $(abspath $(TOP_DIR))
TOP_RTL       ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_SDC       := constraints/scrx_func.sdc
TOP_CONFIG    := flow/top/config.mk
TOP_HOOKS     := flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl

# The lane's list, and SLVT nowhere: the top's paths are short enough for LVT
# and RVT, which keeps its share of SLVT cells at zero.
TOP_DONT_USE  := $(LANE_DONT_USE) *_ASAP7_75t_SL

# The lane enters as a macro with the views of the placed lane.
TOP_LANE_LEF  ?= $(LANE_VIEWS)/scrx_lane.lef
TOP_LANE_LIB  ?= $(LANE_VIEWS)/scrx_lane_slow.lib
TOP_MACRO_LIBS = $(TOP_LANE_LIB) $(PLATFORM_LIB)/fakeram7_256x32.lib $(PLATFORM_LIB)/fakeregfile_128x64.lib

SYNTH_TOP     := $(SYNTH) tools/synth_top.tcl

TOP_NET       := $(TOP_DIR)/synth/scrx.v
TOP_RESULTS   := $(TOP_DIR)/pnr/results/asap7/scrx/base
TOP_FP        := $(TOP_RESULTS)/2_floorplan.odb
TOP_GP        := $(TOP_RESULTS)/3_3_place_gp.odb
TOP_DP        := $(TOP_RESULTS)/3_place.odb
TOP_LOGS      := $(TOP_DIR)/logs
TOP_REPORTS   := $(TOP_DIR)/reports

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

# Session variables of the top's own scripts
TOP_SESSION    = TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$(LIBS_SLOW) $(TOP_MACRO_LIBS)'

.PHONY: synth-top floorplan-top place-top check-floorplan-top clean-top

synth-top: $(TOP_NET)
floorplan-top: $(TOP_FP)
place-top: $(TOP_DP) $(TOP_REPORTS)/place_timing.rpt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_NET).sha256: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth_top.tcl tools/tools.mk,\
	  $(SYNTH_VERSION) $(LIBS_SLOW) $(TOP_DONT_USE) $(THREADS))

$(TOP_NET): $(TOP_NET).sha256
	@mkdir -p $(TOP_DIR)/synth/report
	@rm -rf $(TOP_DIR)/synth/stages
	$(call run,$(TOP_DIR),synthesis,$(TOP_LOGS)/synthesis.log,\
	  TOP_RTL='$(TOP_RTL)' TOP_SDC=$(TOP_SDC) SYNTH_LIBS='$(LIBS_SLOW)' \
	  TOP_MACRO_LIBS='$(TOP_MACRO_LIBS)' SYNTH_DONT_USE='$(TOP_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_TOP) $@ $(TOP_DIR)/synth/stages $(TOP_DIR)/synth/report)
	@$(call synth_summary,$(TOP_DIR)/synth/report)

# ----------------------------------------------------------------------------
# Floorplan: macros, keep-out, regions, pins, taps and grid
# ----------------------------------------------------------------------------

$(TOP_FP).sha256: $(TOP_NET) FORCE
	$(call stamp,$@,$(TOP_NET) $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_LANE_LEF) $(TOP_LANE_LIB),\
	  $(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_FP): $(TOP_FP).sha256
	$(call run,$(TOP_DIR),floorplan,$(TOP_LOGS)/floorplan.log,\
	  $(TOP_FLOW) do-yosys do-1_synth do-floorplan && $(call save_stage,$@,$(TOP_DIR)/floorplan/scrx))

# ----------------------------------------------------------------------------
# Placement: port buffers, global, then repair and detailed
# ----------------------------------------------------------------------------

$(TOP_GP).sha256: $(TOP_FP) FORCE
	$(call stamp,$@,$(TOP_FP) $(TOP_CONFIG) flow/top/place.tcl,$(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_GP): $(TOP_GP).sha256
	$(call run,$(TOP_DIR),global placement,$(TOP_LOGS)/global_placement.log,\
	  $(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(call save_stage,$@,$(TOP_DIR)/place/scrx_gpl))

$(TOP_DP).sha256: $(TOP_GP) FORCE
	$(call stamp,$@,$(TOP_GP) $(TOP_CONFIG),$(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_DP): $(TOP_DP).sha256
	$(call run,$(TOP_DIR),detailed placement,$(TOP_LOGS)/detailed_placement.log,\
	  $(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && $(call save_stage,$@,$(TOP_DIR)/place/scrx))

$(TOP_REPORTS)/place_timing.rpt.sha256: $(TOP_DP) FORCE
	$(call stamp,$@,$(TOP_DP) $(TOP_SDC) $(TOP_MACRO_LIBS) flow/top/report_timing.tcl,$(PNR_VERSION) $(LIBS_SLOW))

$(TOP_REPORTS)/place_timing.rpt: $(TOP_REPORTS)/place_timing.rpt.sha256
	$(call run,$(TOP_DIR),placed timing,$@,\
	  TOP_DB=$(TOP_DP) $(TOP_SESSION) $(PNR_RUN) flow/top/report_timing.tcl)
	@sed -n '/^Clock /,/^standard cells/p' $@

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------
# The rules compare the layout with the flow's settings as make expands them,
# since the die follows the lane's outline.

TOP_SETTINGS  := $(TOP_DIR)/settings.mk
TOP_SETTING_NAMES := DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY

$(TOP_SETTINGS): $(TOP_CONFIG) $(TOP_LANE_LEF) FORCE
	@mkdir -p $(dir $@)
	@$(MAKE) --no-print-directory -s -f $(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	  --eval='settings: ; @$$(foreach name,$(TOP_SETTING_NAMES),echo "export $$(name) = $$($$(name))";)' settings > $@

check-floorplan-top: $(TOP_DP) $(TOP_SETTINGS)
	@mkdir -p $(TOP_REPORTS)
	@FLOORPLAN_DB=$(TOP_DP) FLOORPLAN_RULES=flow/top/floorplan_rules.tcl TOP_SETTINGS=$(TOP_SETTINGS) \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(TOP_REPORTS)/check_floorplan.log

clean-top:
	rm -rf $(TOP_DIR)
