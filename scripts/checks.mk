# ============================================================================
# checks.mk : flat timing, clocks, crossings, SLVT share, scan hops
# ============================================================================

CHECKS_DIR       := $(BUILD_DIR)/checks
CHECK_VIEWS      := $(CHECKS_DIR)/views

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The placed databases until both levels are routed, then the final ones
# (CHECK_STAGE=final), from the top's final views in CHECK_TOP_OUT. Either
# database may also be named directly.

CHECK_STAGE      ?= place
CHECK_TOP_OUT    ?= $(TOP_DIR)/final
ifeq ($(CHECK_STAGE),final)
CHECK_LANE_DB    ?= $(LANE_FINAL)
CHECK_TOP_DB     ?= $(CHECK_TOP_OUT)/scrx.odb
else
CHECK_LANE_DB    ?= $(LANE_DP)
CHECK_TOP_DB     ?= $(TOP_DP)
endif

# Netlists and parasitics of the flat sessions, by default the views of the
# databases above. Sign-off's own netlists and SPEF files can stand in for
# them, one SPEF file per corner.
#
# The final layouts are extracted as sign-off extracts them. The router's
# own extraction read each stage of the clk_core trunk up to 8.5 ps faster
# at the fast corner (run top-r8), which hid a hold miss of 5.3 ps at the
# lane clock cells.
ifeq ($(CHECK_STAGE),final)
FLAT_LANE_SPEF_ss ?= $(CHECK_VIEWS)/scrx_lane_rc.spef
FLAT_LANE_SPEF_ff ?= $(CHECK_VIEWS)/scrx_lane_rc.spef
FLAT_TOP_SPEF_ss ?= $(CHECK_VIEWS)/scrx_rc.spef
FLAT_TOP_SPEF_ff ?= $(CHECK_VIEWS)/scrx_rc.spef
endif
FLAT_LANE_NET    ?= $(CHECK_VIEWS)/scrx_lane.v
FLAT_TOP_NET     ?= $(CHECK_VIEWS)/scrx.v
FLAT_LANE_SPEF_ss ?= $(CHECK_VIEWS)/scrx_lane.spef
FLAT_LANE_SPEF_ff ?= $(CHECK_VIEWS)/scrx_lane.spef
FLAT_TOP_SPEF_ss ?= $(CHECK_VIEWS)/scrx.spef
FLAT_TOP_SPEF_ff ?= $(CHECK_VIEWS)/scrx.spef

# auto propagates the clocks once both levels have their trees. A case file
# (FLAT_CASE) is sourced after the constraints, for the self-test.
FLAT_CLOCKS      ?= auto
FLAT_CASE        ?=

CHECK_CORNERS    := ss ff
CHECK_MODES      := func shift
CHECK_SRAM_LIBS  := $(PLATFORM_LIB)/fakeram7_256x32.lib $(PLATFORM_LIB)/fakeregfile_128x64.lib
CHECK_LIBS_ss    := $(LIBS_SLOW) $(CHECK_SRAM_LIBS)
CHECK_LIBS_ff    := $(LIBS_FAST) $(CHECK_SRAM_LIBS)

FLAT_INPUTS       = $(FLAT_LANE_NET) $(FLAT_TOP_NET) \
                    $(sort $(foreach corner,$(CHECK_CORNERS),$(FLAT_LANE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner))))

# Session settings of one corner and mode
#   $(call flat_env,CORNER,MODE)
flat_env          = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS='$(CHECK_LIBS_$(1))' \
                    FLAT_SDC=constraints/scrx_$(2).sdc FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_CASE=$(FLAT_CASE) \
                    FLAT_TOP_NET=$(FLAT_TOP_NET) FLAT_LANE_NET=$(FLAT_LANE_NET) \
                    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(1))

# One session into its log, with its rule lines shown. A failed session sets
# status and the recipe goes on, so that every corner is reported.
#   $(call check_session,LOG,SETTINGS,SCRIPT)
check_session     = $(2) $(PNR_RUN) $(3) > $(1) 2>&1 || status=1; \
                    grep -E '^(PASS|FAIL|[a-z_]+: )' $(1) || { echo "no result in $(1)"; status=1; };

.PHONY: checks flat-timing clock-report crossing-report slvt-share scan-hops checks-selftest

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------

# Both final levels extracted as sign-off extracts them
RC_DEF_scrx_lane = $(LANE_DIR)/final/scrx_lane.def
RC_DEF_scrx      = $(CHECK_TOP_OUT)/scrx.def

$(CHECK_VIEWS)/scrx_lane_rc.spef: $(CHECK_LANE_DB) $(CHECK_VIEWS)/scrx_lane.spef
	@mkdir -p $(CHECK_VIEWS)
	@RC_LEFS='$(TECH_LEF) $(CELL_LEFS)' RC_DEF=$(RC_DEF_scrx_lane) RC_SPEF=$@ \
	  RC_VERILOG=$(CHECK_VIEWS)/scrx_lane_rc.v PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl \
	  > $(CHECK_VIEWS)/scrx_lane_rc.log 2>&1 || { tail -n 20 $(CHECK_VIEWS)/scrx_lane_rc.log; exit 1; }
	@{ echo "parasitics extracted from the routing of $(RC_DEF_scrx_lane) as sign-off extracts it"; \
	   grep '^clock_tree' $(CHECK_VIEWS)/scrx_lane.note; } > $(CHECK_VIEWS)/scrx_lane_rc.note

$(CHECK_VIEWS)/scrx_rc.spef: $(CHECK_TOP_DB) $(CHECK_VIEWS)/scrx.spef
	@mkdir -p $(CHECK_VIEWS)
	@RC_LEFS='$(TOP_ECO_LEFS)' RC_DEF=$(RC_DEF_scrx) RC_SPEF=$@ \
	  RC_VERILOG=$(CHECK_VIEWS)/scrx_rc.v PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl \
	  > $(CHECK_VIEWS)/scrx_rc.log 2>&1 || { tail -n 20 $(CHECK_VIEWS)/scrx_rc.log; exit 1; }
	@{ echo "parasitics extracted from the routing of $(RC_DEF_scrx) as sign-off extracts it"; \
	   grep '^clock_tree' $(CHECK_VIEWS)/scrx.note; } > $(CHECK_VIEWS)/scrx_rc.note

$(CHECK_VIEWS)/scrx_lane.v $(CHECK_VIEWS)/scrx_lane.spef &: $(CHECK_LANE_DB)
	@mkdir -p $(CHECK_VIEWS)
	@LEVEL_DB=$(CHECK_LANE_DB) LEVEL_VIEWS=$(CHECK_VIEWS)/scrx_lane LEVEL_LIBS='$(LIBS_SLOW)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/level_views.tcl > $(CHECK_VIEWS)/scrx_lane.log 2>&1 || \
	  { tail -n 20 $(CHECK_VIEWS)/scrx_lane.log; exit 1; }
	@grep -E '^(FAIL|level_views: )' $(CHECK_VIEWS)/scrx_lane.log

$(CHECK_VIEWS)/scrx.v $(CHECK_VIEWS)/scrx.spef &: $(CHECK_TOP_DB)
	@mkdir -p $(CHECK_VIEWS)
	@LEVEL_DB=$(CHECK_TOP_DB) LEVEL_VIEWS=$(CHECK_VIEWS)/scrx LEVEL_LIBS='$(LIBS_SLOW)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/level_views.tcl > $(CHECK_VIEWS)/scrx.log 2>&1 || \
	  { tail -n 20 $(CHECK_VIEWS)/scrx.log; exit 1; }
	@grep -E '^(FAIL|level_views: )' $(CHECK_VIEWS)/scrx.log

# ----------------------------------------------------------------------------
# Flat timing: both modes at both corners, one session each
# ----------------------------------------------------------------------------

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	 $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	   $(call check_session,$(CHECKS_DIR)/flat_timing_$(mode)_$(corner).log,\
	     $(call flat_env,$(corner),$(mode)),scripts/flat_timing.tcl))) \
	 exit $$status

# ----------------------------------------------------------------------------
# Clocks and crossings: functional mode at both corners
# ----------------------------------------------------------------------------
# Skew and insertion delay per domain, and the arrival difference at every
# crossing register pair, with its list and summary under $(CHECKS_DIR)/clocks.

CLOCK_REPORT_DIR := $(CHECKS_DIR)/clocks

clock-report: $(FLAT_INPUTS)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; \
	 $(foreach corner,$(CHECK_CORNERS),\
	   $(call check_session,$(CLOCK_REPORT_DIR)/clocks_$(corner).log,\
	     $(call flat_env,$(corner),func) CLOCK_REPORT_PARTS=clocks,scripts/clock_report.tcl)) \
	 exit $$status

# On the final layouts the summary and pair lists are hand-off files, each
# with its run record. Other stages keep them with the logs.
CROSSING_OUT      = $(if $(filter final,$(CHECK_STAGE)),$(HANDOFF_DIR),$(CLOCK_REPORT_DIR))
CROSSING_CORNERS  = $(foreach corner,$(CHECK_CORNERS),$(call upper,$(corner)))
upper             = $(shell echo '$(1)' | tr a-z A-Z)

crossing-report: $(FLAT_INPUTS)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; \
	 $(foreach corner,$(CHECK_CORNERS),\
	   $(call check_session,$(CLOCK_REPORT_DIR)/crossings_$(corner).log,\
	     $(call flat_env,$(corner),func) CLOCK_REPORT_PARTS=crossings CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR),\
	     scripts/clock_report.tcl)) \
	 if CROSSING_INPUT=$(CLOCK_REPORT_DIR) CROSSING_OUTPUT=$(CROSSING_OUT) CROSSING_CORNERS='$(CHECK_CORNERS)' \
	      CROSSING_ROUTED=$(if $(filter final,$(CHECK_STAGE)),1,0) tclsh scripts/crossing_summary.tcl; then \
	   $(if $(filter final,$(CHECK_STAGE)),\
	     $(call handoff_record,crossings.rst,crossing-report,$(CROSSING_CORNERS),func,) && \
	     $(foreach corner,$(CHECK_CORNERS),\
	       $(call handoff_record,crossings_$(corner).tsv,crossing-report,$(call upper,$(corner)),func,) &&)) true; \
	 else status=1; fi; \
	 exit $$status

# ----------------------------------------------------------------------------
# SLVT share of each level's own standard cells
# ----------------------------------------------------------------------------

SLVT_LANE_NETLIST ?= $(FLAT_LANE_NET)
SLVT_TOP_NETLIST  ?= $(FLAT_TOP_NET)

slvt-share: $(SLVT_LANE_NETLIST) $(SLVT_TOP_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	 $(call check_session,$(CHECKS_DIR)/slvt_share_scrx_lane.log,\
	   SLVT_NETLIST=$(SLVT_LANE_NETLIST) SLVT_DESIGN=scrx_lane SLVT_LIBS='$(LIBS_SLOW)',scripts/slvt_share.tcl) \
	 $(call check_session,$(CHECKS_DIR)/slvt_share_scrx.log,\
	   SLVT_NETLIST=$(SLVT_TOP_NETLIST) SLVT_DESIGN=scrx SLVT_LIBS='$(LIBS_SLOW)',scripts/slvt_share.tcl) \
	 exit $$status

# ----------------------------------------------------------------------------
# Buffers and clock leaf changes on the top's scan hops
# ----------------------------------------------------------------------------
# A routed database, or a DEF read with the LEF files of the top's ECO

SCAN_HOP_DB      ?= $(CHECK_TOP_DB)

scan-hops: $(SCAN_HOP_DB)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	 $(call check_session,$(CHECKS_DIR)/scan_hops.log,\
	   SCAN_HOP_DB=$(SCAN_HOP_DB) SCAN_HOP_LEFS='$(TOP_ECO_LEFS)' SCAN_HOP_REPORT=$(CHECKS_DIR)/scan_hops.txt,\
	   scripts/scan_hop_report.tcl) \
	 exit $$status

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

checks:
	@status=0; \
	 for target in flat-timing clock-report crossing-report slvt-share scan-hops; do \
	   $(MAKE) --no-print-directory $$target || status=1; \
	 done; \
	 exit $$status

# ----------------------------------------------------------------------------
# Self-test: every check fails on a bad input
# ----------------------------------------------------------------------------
# The flat cases keep the clocks ideal, so that they hold with or without
# clock trees.

CHECK_SELFTEST   := $(CHECKS_DIR)/selftest

# A run that must fail and print the given line
#   $(call expect_failure,LOG,PATTERN,SETTINGS,SCRIPT)
expect_failure    = if $(3) $(PNR_RUN) $(4) > $(1) 2>&1; then echo "$(notdir $(4)) passed a bad input, see $(1)"; exit 1; fi; \
                    grep -E '$(2)' $(1) || { echo "$(notdir $(4)) printed no line '$(2)', see $(1)"; exit 1; };

checks-selftest: $(FLAT_INPUTS) $(CHECK_TOP_DB) $(TOP_FP)
	@mkdir -p $(CHECK_SELFTEST)
	@$(call expect_failure,$(CHECK_SELFTEST)/flat_timing_missing.log,^FAIL input FLAT_LANE_NET,\
	   $(call flat_env,ss,func) FLAT_LANE_NET=$(CHECK_SELFTEST)/missing.v,scripts/flat_timing.tcl)
	@$(call expect_failure,$(CHECK_SELFTEST)/flat_timing_late_lane.log,^FAIL hold func ss clk_q: .* at g_lane\[3\]\.u_lane/,\
	   $(call flat_env,ss,func) FLAT_CLOCKS=ideal FLAT_CASE=tests/cases/late_lane_clock.tcl,scripts/flat_timing.tcl)
	@$(call expect_failure,$(CHECK_SELFTEST)/clock_report_late_lane.log,^FAIL crossing lane 3 clk_q ss,\
	   $(call flat_env,ss,func) FLAT_CLOCKS=ideal FLAT_CASE=tests/cases/late_lane_clock.tcl \
	   CLOCK_REPORT_DIR=$(CHECK_SELFTEST),scripts/clock_report.tcl)
	@grep -E '^FAIL skew clk_q ss' $(CHECK_SELFTEST)/clock_report_late_lane.log || \
	 { echo "clock_report.tcl passed the clk_q skew of a late lane"; exit 1; }
	@grep -qE '^PASS crossing lane 2 clk_q ss' $(CHECK_SELFTEST)/clock_report_late_lane.log || \
	 { echo "clock_report.tcl failed a lane other than the late one"; exit 1; }
	@$(call expect_failure,$(CHECK_SELFTEST)/slvt_share_heavy.log,^FAIL slvt share slvt_heavy,\
	   SLVT_NETLIST=tests/cases/slvt_heavy.v SLVT_DESIGN=slvt_heavy SLVT_LIBS='$(LIBS_SLOW)',scripts/slvt_share.tcl)
	@$(call expect_failure,$(CHECK_SELFTEST)/channels_tight.log,^FAIL channels scrx_lane,\
	   FLOORPLAN_DB=$(CHECK_TOP_DB) FLOORPLAN_RULES=tests/cases/floorplan_tight_channels.tcl,scripts/check_floorplan.tcl)
	@$(call expect_failure,$(CHECK_SELFTEST)/scan_hops_unstitched.log,^FAIL scan hops: no chain found,\
	   SCAN_HOP_DB=$(TOP_FP),scripts/scan_hop_report.tcl)
	@echo "checks-selftest: every check failed on its bad input as expected"
