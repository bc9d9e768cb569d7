# ============================================================================
# handoff.mk : hand-off views of both levels with their manifest
# ============================================================================

HANDOFF_DIR      ?= $(BUILD_DIR)/handoff
HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_ROLES    := slow typical fast

.PHONY: handoff handoff-selftest

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The final stages write these beside their database. A missing one stops
# the hand-off, since no rule remakes it alone.

HANDOFF_LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef

$(HANDOFF_LANE_SPEF) $(LANE_DIR)/final/scrx_lane.v: $(LANE_FINAL)
$(TOP_OUT)/scrx.v $(TOP_OUT)/scrx.spef: $(TOP_OUT)/scrx.gds

# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------

# Checkout that made a file, marked when the tree differs from it
handoff_commit    = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain),-dirty)

# One line a file: name, stage, commit, corner, mode and note
#   $(call handoff_record,FILE,STAGE,CORNER,MODE,NOTE)
handoff_record    = mkdir -p $(HANDOFF_WORK) && \
                    printf '%s\t%s\t%s\t%s\t%s\t%s\n' '$(notdir $(1))' '$(2)' '$(handoff_commit)' \
                      '$(or $(strip $(3)),-)' '$(or $(strip $(4)),-)' '$(or $(strip $(5)),-)' \
                      > $(HANDOFF_WORK)/$(notdir $(1)).run

#   $(call handoff_copy,SOURCE,STAGE,CORNER,MODE,NOTE)
define handoff_copy
	@mkdir -p $(dir $@)
	@echo "handoff: $(notdir $@) from $(1)"
	@cp $(1) $@
	@$(call handoff_record,$@,$(2),$(3),$(4),$(5))
endef

# Corner of a Liberty role
role_corner       = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

# Cell Liberty of one role, and the settings of one corner's timing view:
# that corner's Liberty alone, and the role that the constraints read
#   $(call timing_view_env,ROLE,MACRO LIBERTY)
role_libs         = $(LIBS_$(shell echo $(1) | tr a-z A-Z))
timing_view_env   = LIBS='$(call role_libs,$(1)) $(2)' SIGNOFF_ROLE=$(1)

# ============================================================================
# Layout
# ============================================================================

$(HANDOFF_DIR)/scrx.gds: $(TOP_OUT)/scrx.gds
	$(call handoff_copy,$<,final-top,,,lanes and memories merged)

$(HANDOFF_DIR)/scrx_lane.gds: $(LANE_GDS)
	$(call handoff_copy,$<,final-lane,,,pin shapes on the drawn metal)

$(HANDOFF_DIR)/scrx_lane.lef: $(LANE_VIEWS)/scrx_lane.lef
	$(call handoff_copy,$<,views-lane,,,)

$(HANDOFF_DIR)/scrx.lef: $(TOP_OUT)/scrx.gds $(TOP_OUT)/scrx.odb flow/top/abstract.tcl
	$(call run,$(HANDOFF_WORK),top LEF,$(HANDOFF_WORK)/scrx_lef.log,\
	  TOP_DB=$(TOP_OUT)/scrx.odb TOP_LEF=$@ $(PNR_RUN) flow/top/abstract.tcl)
	@$(call handoff_record,$@,handoff,,,)

# ============================================================================
# Netlists and parasitics
# ============================================================================

# Both netlists hold the stitched scan chains and leave out the physical
# cells (taps, fill and decaps).
$(HANDOFF_DIR)/scrx.v: $(TOP_OUT)/scrx.v
	$(call handoff_copy,$<,final-top,,,scan stitched)

$(HANDOFF_DIR)/scrx_lane.v: $(LANE_DIR)/final/scrx_lane.v
	$(call handoff_copy,$<,final-lane,,,scan stitched)

# The platform has one set of extraction rules, and sign-off extracts every
# corner with it too, so one file a level serves SS, TT and FF.
HANDOFF_RC_NOTE  := one RC rule set (platform rcx_patterns.rules) for every corner

$(HANDOFF_DIR)/scrx.spef: $(TOP_OUT)/scrx.spef
	$(call handoff_copy,$<,final-top,SS TT FF,,$(HANDOFF_RC_NOTE))

$(HANDOFF_DIR)/scrx_lane.spef: $(HANDOFF_LANE_SPEF)
	$(call handoff_copy,$<,final-lane,SS TT FF,,$(HANDOFF_RC_NOTE))

# ============================================================================
# Timing views
# ============================================================================

HANDOFF_LANE_LIBS := $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_DIR)/scrx_lane_$(role).lib)
HANDOFF_TOP_LIBS  := $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_DIR)/scrx_$(role).lib)

$(HANDOFF_LANE_LIBS): $(HANDOFF_DIR)/scrx_lane_%.lib: $(LANE_VIEWS)/scrx_lane_%.lib
	$(call handoff_copy,$<,views-lane,$(call role_corner,$*),func,)

# The top's functional constraints without set_driving_cell, since the
# timing model would count the driver into every arc
HANDOFF_VIEW_SDC  = $(HANDOFF_WORK)/scrx_func_view.sdc

$(HANDOFF_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(dir $@)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -n 'set_driving_cell' $@; then echo "$@ still sets a driving cell"; exit 1; fi

# The memories have a typical view only, so every corner of the top's view
# rests on it.
$(HANDOFF_TOP_LIBS): $(HANDOFF_DIR)/scrx_%.lib: $(TOP_OUT)/scrx.gds $(TOP_OUT)/scrx.odb $(TOP_OUT)/scrx.spef \
                     $(LANE_VIEWS)/scrx_lane_%.lib $(HANDOFF_VIEW_SDC) flow/top/abstract.tcl
	$(call run,$(HANDOFF_WORK),top $* timing view,$(HANDOFF_WORK)/scrx_$*.log,\
	  TOP_DB=$(TOP_OUT)/scrx.odb TOP_SPEF=$(TOP_OUT)/scrx.spef TOP_VIEW_SDC=$(HANDOFF_VIEW_SDC) TOP_VIEW=$@ \
	  $(call timing_view_env,$*,$(LANE_VIEWS)/scrx_lane_$*.lib $(TOP_MEMORY_LIBS)) $(PNR_RUN) flow/top/abstract.tcl)
	@$(call handoff_record,$@,handoff,$(call role_corner,$*),func,estimate: memory arcs from their typical-only models)

# ============================================================================
# Constraints
# ============================================================================

# The lane's constraints pick the divider delay of the corner by
# SIGNOFF_ROLE (slow, typical or fast), and every file sources
# /opt/signoff/sdc.tcl for its port budgets.
sdc_note          = $(if $(findstring lane,$(1)),divider delay by SIGNOFF_ROLE and )sources /opt/signoff/sdc.tcl
HANDOFF_SDCS      := $(foreach level,scrx scrx_lane,$(foreach mode,func shift,$(HANDOFF_DIR)/$(level)_$(mode).sdc))

$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	$(call handoff_copy,$<,constraints,SS TT FF,$(lastword $(subst _, ,$*)),$(call sdc_note,$*))

# ============================================================================
# Crossing report
# ============================================================================

# Written by crossing-report on the final layouts. It runs again once
# either level's layout is newer.
HANDOFF_CROSSINGS := $(HANDOFF_DIR)/crossings.rst $(foreach corner,$(CHECK_CORNERS),$(HANDOFF_DIR)/crossings_$(corner).tsv)

$(HANDOFF_CROSSINGS) &: $(LANE_FINAL) $(TOP_OUT)/scrx.gds
	$(MAKE) --no-print-directory crossing-report CHECK_STAGE=final HANDOFF_DIR=$(HANDOFF_DIR)

# ============================================================================
# Manifest
# ============================================================================

HANDOFF_FILES     := $(HANDOFF_DIR)/scrx.gds $(HANDOFF_DIR)/scrx_lane.gds \
                     $(HANDOFF_DIR)/scrx.lef $(HANDOFF_DIR)/scrx_lane.lef \
                     $(HANDOFF_TOP_LIBS) $(HANDOFF_LANE_LIBS) \
                     $(HANDOFF_DIR)/scrx.v $(HANDOFF_DIR)/scrx_lane.v \
                     $(HANDOFF_DIR)/scrx.spef $(HANDOFF_DIR)/scrx_lane.spef \
                     $(HANDOFF_SDCS) $(HANDOFF_CROSSINGS)

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.tcl
	@MANIFEST_DIR=$(HANDOFF_DIR) MANIFEST_RECORDS=$(HANDOFF_WORK) MANIFEST_OUT=$@ \
	  MANIFEST_FILES='$(notdir $(HANDOFF_FILES))' tclsh scripts/handoff_manifest.tcl

handoff: $(HANDOFF_DIR)/MANIFEST.tsv
	@cut -f 1,2,4-8 $< | column -t -s "$$(printf '\t')"

# ----------------------------------------------------------------------------
# Self-test: the summary and the manifest fail on bad inputs
# ----------------------------------------------------------------------------
# The crossing case has a lane over the limit and a pair count that its list
# does not hold. The manifest case has a file without its run record.

HANDOFF_SELFTEST := $(BUILD_DIR)/handoff-selftest

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@if CROSSING_INPUT=tests/cases/crossings_bad CROSSING_OUTPUT=$(HANDOFF_SELFTEST) CROSSING_CORNERS=ss \
	      tclsh scripts/crossing_summary.tcl > $(HANDOFF_SELFTEST)/crossings.log 2>&1; then \
	   echo "crossing_summary.tcl passed a bad input, see $(HANDOFF_SELFTEST)/crossings.log"; exit 1; fi
	@grep -E '^FAIL crossing lane 3 clk_q ss' $(HANDOFF_SELFTEST)/crossings.log
	@grep -E '^FAIL rows lane 3 clk_h ss' $(HANDOFF_SELFTEST)/crossings.log
	@if MANIFEST_DIR=tests/cases/handoff_unrecorded MANIFEST_RECORDS=tests/cases/handoff_unrecorded \
	      MANIFEST_FILES=scrx_lane.lef MANIFEST_OUT=$(HANDOFF_SELFTEST)/MANIFEST.tsv \
	      tclsh scripts/handoff_manifest.tcl > $(HANDOFF_SELFTEST)/manifest.log 2>&1; then \
	   echo "handoff_manifest.tcl passed a bad input, see $(HANDOFF_SELFTEST)/manifest.log"; exit 1; fi
	@grep -E '^FAIL record scrx_lane.lef' $(HANDOFF_SELFTEST)/manifest.log
	@echo "handoff-selftest: both bad inputs failed as expected"
