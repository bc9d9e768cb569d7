# ============================================================================
# handoff.mk : hand-off views of both levels with their manifest
# ============================================================================

HANDOFF_DIR      ?= $(BUILD_DIR)/handoff
HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_ROLES    := slow typical fast

# The top's layout and its sign-off report, which an ECO of the top
# replaces with its own
HANDOFF_TOP_OUT     ?= $(TOP_OUT)
HANDOFF_TOP_REPORT  ?= $(SIGNOFF_OUT)/scrx/report.json
HANDOFF_LANE_REPORT ?= $(SIGNOFF_OUT)/scrx_lane/report.json

.PHONY: handoff handoff-selftest handoff-timing handoff-timing-selftest

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The final stages write these beside their database. A missing one stops
# the hand-off, since no rule remakes it alone.

$(LANE_DIR)/final/scrx_lane.v: $(LANE_FINAL)
$(HANDOFF_TOP_OUT)/scrx.v $(HANDOFF_TOP_OUT)/scrx.spef: $(HANDOFF_TOP_OUT)/scrx.gds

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

$(HANDOFF_DIR)/scrx.gds: $(HANDOFF_TOP_OUT)/scrx.gds
	$(call handoff_copy,$<,final-top,,,lanes and memories merged)

$(HANDOFF_DIR)/scrx_lane.gds: $(LANE_GDS)
	$(call handoff_copy,$<,final-lane,,,pin shapes on the drawn metal)

$(HANDOFF_DIR)/scrx_lane.lef: $(LANE_VIEWS)/scrx_lane.lef
	$(call handoff_copy,$<,views-lane,,,)

$(HANDOFF_DIR)/scrx.lef: $(HANDOFF_TOP_OUT)/scrx.gds $(HANDOFF_TOP_OUT)/scrx.odb flow/top/abstract.tcl
	$(call run,$(HANDOFF_WORK),top LEF,$(HANDOFF_WORK)/scrx_lef.log,\
	  TOP_DB=$(HANDOFF_TOP_OUT)/scrx.odb TOP_LEF=$@ $(PNR_RUN) flow/top/abstract.tcl)
	@$(call handoff_record,$@,handoff,,,)

# ============================================================================
# Netlists and parasitics
# ============================================================================

# Both netlists hold the stitched scan chains and leave out the physical
# cells (taps, fill and decaps).
#
# The top's final step copies all its views anew, netlist first and GDS
# last, whenever it runs, and the netlist here follows the GDS by date. The
# copy therefore goes by a stamp of the netlist's content, as the flow's
# stages do, so that new dates on the same netlist redo nothing after it.
.SECONDARY: $(HANDOFF_WORK)/scrx.v.sha256

$(HANDOFF_WORK)/scrx.v.sha256: $(HANDOFF_TOP_OUT)/scrx.v FORCE
	$(call stamp,$@,$(HANDOFF_TOP_OUT)/scrx.v,)

$(HANDOFF_DIR)/scrx.v: $(HANDOFF_WORK)/scrx.v.sha256
	$(call handoff_copy,$(HANDOFF_TOP_OUT)/scrx.v,final-top,,,scan stitched)

$(HANDOFF_DIR)/scrx_lane.v: $(LANE_DIR)/final/scrx_lane.v
	$(call handoff_copy,$<,final-lane,,,scan stitched)

# Each level is extracted from its DEF as sign-off extracts it, with the
# cut resistances that the technology LEF leaves out. The router's own SPEF
# read the lane's setup slack 6.9 ps below sign-off's at SS. The platform has
# one set of extraction rules, so one file a level serves SS, TT and FF.
HANDOFF_RC_NOTE  := extracted as sign-off extracts it, one RC rule set (platform rcx_patterns.rules) for every corner
HANDOFF_DEF_scrx      = $(HANDOFF_TOP_OUT)/scrx.def
HANDOFF_DEF_scrx_lane = $(LANE_DIR)/final/scrx_lane.def
HANDOFF_LEFS_scrx      = $(TOP_ECO_LEFS)
HANDOFF_LEFS_scrx_lane = $(TECH_LEF) $(CELL_LEFS)

$(HANDOFF_DIR)/scrx.spef: $(HANDOFF_DEF_scrx) scripts/extract_rc.tcl
$(HANDOFF_DIR)/scrx_lane.spef: $(HANDOFF_DEF_scrx_lane) scripts/extract_rc.tcl

$(HANDOFF_DIR)/%.spef:
	$(call run,$(HANDOFF_WORK),$* extraction,$(HANDOFF_WORK)/$*_rc.log,\
	  RC_LEFS='$(HANDOFF_LEFS_$*)' RC_DEF=$(HANDOFF_DEF_$*) RC_SPEF=$@ RC_VERILOG=$(HANDOFF_WORK)/$*_rc.v \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl)
	@$(call handoff_record,$@,handoff,SS TT FF,,$(HANDOFF_RC_NOTE))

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
$(HANDOFF_TOP_LIBS): $(HANDOFF_DIR)/scrx_%.lib: $(HANDOFF_TOP_OUT)/scrx.gds $(HANDOFF_TOP_OUT)/scrx.odb $(HANDOFF_TOP_OUT)/scrx.spef \
                     $(LANE_VIEWS)/scrx_lane_%.lib $(HANDOFF_VIEW_SDC) flow/top/abstract.tcl
	$(call run,$(HANDOFF_WORK),top $* timing view,$(HANDOFF_WORK)/scrx_$*.log,\
	  TOP_DB=$(HANDOFF_TOP_OUT)/scrx.odb TOP_SPEF=$(HANDOFF_TOP_OUT)/scrx.spef TOP_VIEW_SDC=$(HANDOFF_VIEW_SDC) TOP_VIEW=$@ \
	  $(call timing_view_env,$*,$(LANE_VIEWS)/scrx_lane_$*.lib $(TOP_MEMORY_LIBS)) $(PNR_RUN) flow/top/abstract.tcl)
	@$(call handoff_record,$@,handoff,$(call role_corner,$*),func,estimate: memory arcs from their typical-only models)

# ============================================================================
# Constraints
# ============================================================================

# The flow's constraints read the corner's role from the environment and
# source sign-off's procedure for the mean clock arrival. The hand-off files
# are generated from them, one session per level, mode and corner, on the
# routed layout with its hand-off SPEF: every port delay is resolved to a
# number and nothing is sourced.
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
HANDOFF_CORNERS   := ss tt ff
corner_role        = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))

# ----------------------------------------------------------------------------
# Clock gate Liberty
# ----------------------------------------------------------------------------
# In scan shift the LMS clock gate's SE pin is held at 1. The kit's gate
# then has a CLK to GCLK arc whose condition holds, and the timer disables
# the gate's unconditional arc for it. That arc is the only one that passes
# a rising edge, so the registers behind the gate would go unclocked and
# untimed. Each level is timed with a copy of the kit's sequential Liberty
# in which only that condition is removed, as sign-off times it. The copy
# replaces the kit's file, since two files may not define one cell.
HANDOFF_CLOCK_GATES := ICGx2_ASAP7_75t_L
HANDOFF_GATE_WHEN   := (ENA) + (!ENA * SE)
HANDOFF_GATE_NOTE   := kit file without the condition $(HANDOFF_GATE_WHEN) on the CLK to GCLK arc of \
                       $(HANDOFF_CLOCK_GATES), needed to time shift mode

# Threshold of a cell from its name's last field (L, R or SL)
gate_vt             = $(patsubst SL,SLVT,$(patsubst R,RVT,$(patsubst L,LVT,$(lastword $(subst _, ,$(1))))))
HANDOFF_GATE_KIT    := $(sort $(foreach lib,$(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST),$(foreach cell,$(HANDOFF_CLOCK_GATES),\
                         $(if $(findstring /asap7sc7p5t_SEQ_$(call gate_vt,$(cell))_,$(lib)),$(lib)))))
HANDOFF_GATE_LIBS   := $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_GATE_KIT)))

$(HANDOFF_GATE_LIBS): $(HANDOFF_DIR)/%: $(PLATFORM_LIB)/% scripts/clock_gate_liberty.tcl
	$(call run,$(HANDOFF_WORK),$* clock gate,$(HANDOFF_WORK)/$*.log,\
	  GATE_SOURCE=$< GATE_OUTPUT=$@ GATE_CELLS='$(HANDOFF_CLOCK_GATES)' GATE_WHEN='$(HANDOFF_GATE_WHEN)' \
	  tclsh scripts/clock_gate_liberty.tcl)
	@$(call handoff_record,$@,handoff,$(word 4,$(subst _, ,$*)),,$(HANDOFF_GATE_NOTE))

# Cell Liberty of one role with the gate's copies in place of the kit's
#   $(call handoff_cell_libs,ROLE)
handoff_cell_libs  = $(foreach lib,$(call role_libs,$(1)),\
                       $(if $(filter $(lib),$(HANDOFF_GATE_KIT)),$(HANDOFF_DIR)/$(notdir $(lib)),$(lib)))

# Liberty of one level at one corner: the cells, and at the top the lane's
# timing view and the memories
#   $(call handoff_libs,LEVEL,CORNER)
handoff_libs       = $(call handoff_cell_libs,$(call corner_role,$(2))) \
                     $(if $(filter scrx,$(1)),$(HANDOFF_DIR)/scrx_lane_$(call corner_role,$(2)).lib $(TOP_MEMORY_LIBS))

HANDOFF_SDCS      := $(foreach level,scrx scrx_lane,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
                       $(HANDOFF_DIR)/$(level)_$(mode)_$(corner).sdc)))

#   $(call handoff_sdc_rule,LEVEL,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(HANDOFF_DEF_$(1)) $(HANDOFF_DIR)/$(1).spef \
    $(filter $(HANDOFF_DIR)/%,$(call handoff_libs,$(1),$(3))) scripts/handoff_sdc.tcl $(SIGNOFF_SDC_HELPER)
	$$(call run,$$(HANDOFF_WORK),$(1) $(2) $(3) constraints,$$(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log,\
	  SDC_SOURCE=constraints/$(1)_$(2).sdc SDC_OUTPUT=$$@ SDC_MODE=$(2) SDC_CORNER=$(call upper,$(3)) \
	  SDC_ROLE=$(call corner_role,$(3)) SDC_HELPER=$$(SIGNOFF_SDC_HELPER) SDC_LIBS='$$(call handoff_libs,$(1),$(3))' \
	  SDC_LEFS='$$(HANDOFF_LEFS_$(1))' SDC_DEF=$$(HANDOFF_DEF_$(1)) SDC_SPEF=$(HANDOFF_DIR)/$(1).spef \
	  $$(OPENROAD) -exit -no_init -no_splash -threads $$(THREADS) scripts/handoff_sdc.tcl)
	@$$(call handoff_record,$$@,handoff,$(call upper,$(3)),$(2),port delays resolved on the routed layout)
endef

$(foreach level,scrx scrx_lane,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Timing of the hand-off views against sign-off
# ----------------------------------------------------------------------------
# Each level's netlist, SPEF, Liberty and SDC alone in a plain timer, one
# mode and corner a session, must give the worst setup and hold slack, and
# those at the output ports, within 1 ps of the level's sign-off report.

HANDOFF_TOLERANCE_PS  ?= 1
HANDOFF_TIMING_CASES  := func:ss func:ff shift:ss shift:ff
HANDOFF_REPORT_scrx       = $(HANDOFF_TOP_REPORT)
HANDOFF_REPORT_scrx_lane  = $(HANDOFF_LANE_REPORT)
HANDOFF_TIMING_PASS   := $(HANDOFF_WORK)/timing.pass

#   $(call handoff_timing_env,LEVEL,MODE,CORNER,SDC)
handoff_timing_env    = TIMING_LIBS='$(call handoff_libs,$(1),$(3))' TIMING_NETLIST=$(HANDOFF_DIR)/$(1).v \
                        TIMING_SPEF=$(HANDOFF_DIR)/$(1).spef TIMING_SDC=$(4) TIMING_DESIGN=$(1) \
                        TIMING_REPORT=$(HANDOFF_REPORT_$(1)) TIMING_MODE=$(2) TIMING_CORNER=$(call upper,$(3)) \
                        TIMING_SIDES='setup hold' TIMING_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS)

# One session into its log, with its rule lines shown. A failed session
# sets status and the recipe goes on, so that every case is reported.
#   $(call handoff_timing_session,LEVEL,MODE,CORNER)
handoff_timing_session = $(call handoff_timing_env,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc) \
                         $(STA) -no_splash -exit scripts/handoff_timing.tcl \
                         > $(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).log 2>&1 || status=1; \
                         grep -E '^(PASS|FAIL|handoff_timing: )' $(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).log || \
                         { echo "no result in $(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).log"; status=1; };

HANDOFF_TIMING_INPUTS  = $(foreach level,scrx scrx_lane,$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).spef \
                           $(HANDOFF_REPORT_$(level))) \
                         $(HANDOFF_SDCS) $(HANDOFF_LANE_LIBS) $(HANDOFF_GATE_LIBS) scripts/handoff_timing.tcl

# A clock gate without its copy would leave registers untimed in shift
# mode, so every gate cell in either netlist must be one of the copies'.
$(HANDOFF_TIMING_PASS): $(HANDOFF_TIMING_INPUTS)
	@rm -f $@
	@for netlist in $(HANDOFF_DIR)/scrx_lane.v $(HANDOFF_DIR)/scrx.v; do \
	   for cell in $$(grep -oE '\bICG\w+' $$netlist | sort -u); do \
	     case ' $(HANDOFF_CLOCK_GATES) ' in *" $$cell "*) ;; \
	       *) echo "FAIL clock gate $$cell in $$netlist: no Liberty copy without its held-open condition"; exit 1 ;; esac; \
	   done; \
	 done
	@status=0; \
	 $(foreach level,scrx_lane scrx,$(foreach case,$(HANDOFF_TIMING_CASES),\
	   $(call handoff_timing_session,$(level),$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case)))))) \
	 exit $$status
	@touch $@

handoff-timing: $(HANDOFF_TIMING_PASS)

# A missing report has no rule, so the check stops at it.
$(HANDOFF_LANE_REPORT) $(HANDOFF_TOP_REPORT):
	@echo "missing sign-off report $@"; exit 1

# The check must pass the lane's functional SDC at SS, and fail on a copy
# whose fe_data budget is 2 ns later and on a report without the setup
# figure.
HANDOFF_TIMING_SELFTEST := $(BUILD_DIR)/handoff-selftest/timing

handoff-timing-selftest: $(HANDOFF_DIR)/scrx_lane_func_ss.sdc $(HANDOFF_DIR)/scrx_lane.v $(HANDOFF_DIR)/scrx_lane.spef \
                         $(HANDOFF_LANE_REPORT) $(filter $(HANDOFF_DIR)/%,$(call handoff_libs,scrx_lane,ss))
	@mkdir -p $(HANDOFF_TIMING_SELFTEST)
	@$(call handoff_timing_env,scrx_lane,func,ss,$(HANDOFF_DIR)/scrx_lane_func_ss.sdc) \
	   $(STA) -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_TIMING_SELFTEST)/unchanged.log 2>&1 || \
	 { grep -E '^FAIL' $(HANDOFF_TIMING_SELFTEST)/unchanged.log; \
	   echo "the unchanged SDC fails already, so the cases below prove nothing"; exit 1; }
	@awk '/^set_input_delay .*-max .*fe_data/ { for (i = 1; i < NF; i++) if ($$i == "-max") $$(i + 1) += 2000 } { print }' \
	   $(HANDOFF_DIR)/scrx_lane_func_ss.sdc > $(HANDOFF_TIMING_SELFTEST)/fe_data_late.sdc
	@if cmp -s $(HANDOFF_DIR)/scrx_lane_func_ss.sdc $(HANDOFF_TIMING_SELFTEST)/fe_data_late.sdc; then \
	   echo "no fe_data budget changed in $(HANDOFF_TIMING_SELFTEST)/fe_data_late.sdc"; exit 1; fi
	@if $(call handoff_timing_env,scrx_lane,func,ss,$(HANDOFF_TIMING_SELFTEST)/fe_data_late.sdc) \
	      $(STA) -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_TIMING_SELFTEST)/fe_data_late.log 2>&1; then \
	   echo "handoff_timing.tcl passed a changed input budget, see $(HANDOFF_TIMING_SELFTEST)/fe_data_late.log"; exit 1; fi
	@grep -E '^FAIL setup scrx_lane func SS' $(HANDOFF_TIMING_SELFTEST)/fe_data_late.log
	@sed 's/"setup_slack_func_SS_ns"/"setup_slack_func_SS_renamed"/g' $(HANDOFF_LANE_REPORT) > $(HANDOFF_TIMING_SELFTEST)/no_figure.json
	@if cmp -s $(HANDOFF_LANE_REPORT) $(HANDOFF_TIMING_SELFTEST)/no_figure.json; then \
	   echo "no figure renamed in $(HANDOFF_TIMING_SELFTEST)/no_figure.json"; exit 1; fi
	@if $(call handoff_timing_env,scrx_lane,func,ss,$(HANDOFF_DIR)/scrx_lane_func_ss.sdc) \
	      TIMING_REPORT=$(HANDOFF_TIMING_SELFTEST)/no_figure.json \
	      $(STA) -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_TIMING_SELFTEST)/no_figure.log 2>&1; then \
	   echo "handoff_timing.tcl passed a report without its figure, see $(HANDOFF_TIMING_SELFTEST)/no_figure.log"; exit 1; fi
	@grep -E '^FAIL figure setup_slack_func_SS_ns' $(HANDOFF_TIMING_SELFTEST)/no_figure.log
	@echo "handoff-timing-selftest: the changed budget and the missing figure failed as expected"

# ============================================================================
# Crossing report
# ============================================================================

# Written by crossing-report on the final layouts. It runs again once
# either level's layout is newer.
HANDOFF_CROSSINGS := $(HANDOFF_DIR)/crossings.rst $(foreach corner,$(CHECK_CORNERS),$(HANDOFF_DIR)/crossings_$(corner).tsv)

$(HANDOFF_CROSSINGS) &: $(LANE_FINAL) $(HANDOFF_TOP_OUT)/scrx.gds
	$(MAKE) --no-print-directory crossing-report CHECK_STAGE=final HANDOFF_DIR=$(HANDOFF_DIR)

# ============================================================================
# Manifest
# ============================================================================

HANDOFF_FILES     := $(HANDOFF_DIR)/scrx.gds $(HANDOFF_DIR)/scrx_lane.gds \
                     $(HANDOFF_DIR)/scrx.lef $(HANDOFF_DIR)/scrx_lane.lef \
                     $(HANDOFF_TOP_LIBS) $(HANDOFF_LANE_LIBS) $(HANDOFF_GATE_LIBS) \
                     $(HANDOFF_DIR)/scrx.v $(HANDOFF_DIR)/scrx_lane.v \
                     $(HANDOFF_DIR)/scrx.spef $(HANDOFF_DIR)/scrx_lane.spef \
                     $(HANDOFF_SDCS) $(HANDOFF_CROSSINGS)

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_FILES) $(HANDOFF_TIMING_PASS) scripts/handoff_manifest.tcl
	@MANIFEST_DIR=$(HANDOFF_DIR) MANIFEST_RECORDS=$(HANDOFF_WORK) MANIFEST_OUT=$@ MANIFEST_TIMING=$(HANDOFF_TIMING_PASS) \
	  MANIFEST_FILES='$(notdir $(HANDOFF_FILES))' tclsh scripts/handoff_manifest.tcl

handoff: $(HANDOFF_DIR)/MANIFEST.tsv
	@cut -f 1,2,4-8 $< | column -t -s "$$(printf '\t')"

# ----------------------------------------------------------------------------
# Self-test: the summary, the manifest and the gate copy fail on bad inputs
# ----------------------------------------------------------------------------
# The crossing case has a lane over the limit and a pair count that its list
# does not hold. The manifest case has a file without its run record. The
# clock gate case names a flop, which has no such arc to remove.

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
	@rm -f $(HANDOFF_SELFTEST)/no_gate.lib
	@if GATE_SOURCE=$(firstword $(HANDOFF_GATE_KIT)) GATE_OUTPUT=$(HANDOFF_SELFTEST)/no_gate.lib \
	      GATE_CELLS=DFFHQNx1_ASAP7_75t_L GATE_WHEN='$(HANDOFF_GATE_WHEN)' \
	      tclsh scripts/clock_gate_liberty.tcl > $(HANDOFF_SELFTEST)/no_gate.log 2>&1; then \
	   echo "clock_gate_liberty.tcl changed a cell without the arc, see $(HANDOFF_SELFTEST)/no_gate.log"; exit 1; fi
	@grep -E '^FAIL arc DFFHQNx1_ASAP7_75t_L' $(HANDOFF_SELFTEST)/no_gate.log
	@if [ -e $(HANDOFF_SELFTEST)/no_gate.lib ]; then echo "clock_gate_liberty.tcl wrote $(HANDOFF_SELFTEST)/no_gate.lib"; exit 1; fi
	@echo "handoff-selftest: the three bad inputs failed as expected"
