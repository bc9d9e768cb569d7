# ============================================================================
# ci.mk : placed-lane views that let continuous integration synthesize the top
# ============================================================================

# Continuous integration places the lane but does not route it, so the top
# is synthesized against views of the placed lane, which have no clock tree.
LANE_EARLY_VIEWS := $(LANE_DIR)/abstract_placed

.PHONY: views-lane-placed synth-top-early check-floorplan-top-early check-floorplan-top-selftest-early

views-lane-placed: $(LANE_EARLY_VIEWS)/scrx_lane.lef \
                   $(foreach role,slow typical fast,$(LANE_EARLY_VIEWS)/scrx_lane_$(role).lib)

$(LANE_EARLY_VIEWS)/scrx_lane.lef: $(LANE_DP)
	@mkdir -p $(dir $@)
	$(call run,$(LANE_DIR),placed LEF view,$(LANE_LOGS)/abstract_placed_lef.log,\
	  LANE_DB=$(LANE_DP) LANE_LEF=$@ $(PNR_RUN) flow/lane/abstract_placed.tcl)

$(LANE_EARLY_VIEWS)/scrx_lane_%.lib: $(LANE_DP)
	@mkdir -p $(dir $@)
	$(call run,$(LANE_DIR),placed $* timing view,$(LANE_LOGS)/abstract_placed_$*.log,\
	  LANE_DB=$(LANE_DP) LANE_VIEW=$@ LANE_TIMING_VIEW=1 SIGNOFF_ROLE=$* \
	  LIBS='$(LIBS_$(shell echo $* | tr a-z A-Z))' $(LANE_SESSION) $(PNR_RUN) flow/lane/abstract_placed.tcl)

synth-top-early: views-lane-placed
	$(MAKE) --no-print-directory synth-top TOP_LANE_VIEWS=$(LANE_EARLY_VIEWS)

# The top's floorplan, pins and placement on the same views, and its
# floorplan rules on the placed database
check-floorplan-top-early: views-lane-placed
	$(MAKE) --no-print-directory check-floorplan-top TOP_LANE_VIEWS=$(LANE_EARLY_VIEWS)

check-floorplan-top-selftest-early: views-lane-placed
	$(MAKE) --no-print-directory check-floorplan-top-selftest TOP_LANE_VIEWS=$(LANE_EARLY_VIEWS)
