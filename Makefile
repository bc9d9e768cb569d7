# ============================================================================
# Makefile : SCRX build from RTL to placed lane and its views
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/top.mk

BUILD_DIR   ?= build
YOSYS       ?= $(shell command -v yosys)
KLAYOUT     ?= $(shell command -v klayout)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again when the content of its inputs or its settings change,
# not their dates. Each output has its stamp beside it (OUTPUT.sha256), which
# is rewritten only when the hash differs, and the output depends on it.
#
#   $(call stamp,STAMP,INPUT FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(strip $(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Stage runs
# ----------------------------------------------------------------------------
# A stage's output goes to its log. The wall time is added to the level's
# stage_times.txt, and the end of the log is shown if the stage fails.
#
#   $(call run,LEVEL DIR,STAGE,LOG,COMMAND)
define run
	@mkdir -p $(dir $(3))
	@echo "$(notdir $(1)): $(2)"
	@start=$$(date +%s); ( $(4) ) > $(3) 2>&1; status=$$?; \
	 echo "$(2) $$(( $$(date +%s) - start )) s" >> $(abspath $(1))/stage_times.txt; \
	 if [ $$status -ne 0 ]; then tail -n 40 $(3); echo "$(2) failed, see $(3)"; fi; \
	 exit $$status
endef

# ============================================================================
# Lane partition
# ============================================================================

LANE_DIR      := $(BUILD_DIR)/lane
LANE_ABS       = $(abspath $(LANE_DIR))
LANE_RTL      ?= $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/common/*.v))
LANE_SDC      := constraints/scrx_lane_func.sdc
LANE_CONFIG   := flow/lane/config.mk
LANE_HOOKS    := flow/lane/cell_rules.tcl flow/lane/floorplan.tcl flow/lane/pins.tcl \
                 flow/lane/scan_swap.tcl flow/lane/pdn.tcl

# The platform's own list, plus the sequential cells of every threshold but
# LVT, so that flops stay LVT through every repair. The flow takes the list
# on its command line, since the platform sets the variable over the design's.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
                 DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL

LANE_NET      := $(LANE_DIR)/synth/scrx_lane.v
LANE_RESULTS  := $(LANE_DIR)/pnr/results/asap7/scrx_lane/base
LANE_FP       := $(LANE_RESULTS)/2_floorplan.odb
LANE_GP       := $(LANE_RESULTS)/3_3_place_gp.odb
LANE_DP       := $(LANE_RESULTS)/3_place.odb
LANE_CTS      := $(LANE_RESULTS)/4_cts.odb
LANE_GRT      := $(LANE_RESULTS)/5_1_grt.odb
LANE_ROUTE    := $(LANE_RESULTS)/5_route.odb
LANE_FINAL    := $(LANE_DIR)/final/scrx_lane.odb
LANE_GDS      := $(LANE_DIR)/final/scrx_lane.gds
LANE_LOGS     := $(LANE_DIR)/logs
LANE_REPORTS  := $(LANE_DIR)/reports

LANE_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) \
                 WORK_HOME=$(LANE_ABS)/pnr \
                 FLOW_VARIANT=base \
                 LANE_BUILD=$(LANE_ABS) \
                 OPENROAD_EXE=$(PNR) \
                 YOSYS_EXE=$(YOSYS) \
                 NUM_CORES=$(THREADS) \
                 DONT_USE_CELLS='$(LANE_DONT_USE)' \
                 $(PNR_LANE_SETTINGS)

# Session variables of the lane's own scripts
LANE_SESSION   = LANE_SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

# Each stage's database and its DEF, also under a stable name for sign-off
# and the top
#   $(call save_stage,ODB,STEM)
save_stage = mkdir -p $(dir $(2)) && cp $(1) $(2).odb && \
             ODB_FILE=$(1) DEF_FILE=$(1:.odb=.def) $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl && \
             cp $(1:.odb=.def) $(2).def

.PHONY: lane synth-lane floorplan-lane place-lane cts-lane route-lane final-lane ci-lane equiv-lane \
        views-lane abstract-lane clean-lane

synth-lane: $(LANE_NET)
floorplan-lane: $(LANE_FP)
place-lane: $(LANE_DP) $(LANE_REPORTS)/place_timing.rpt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(LANE_NET).sha256: FORCE
	$(call stamp,$@,$(LANE_RTL) $(LANE_SDC) tools/synth_lane.tcl tools/tools.mk,\
	  $(SYNTH_VERSION) $(LIBS_SLOW) $(LANE_DONT_USE) $(THREADS))

$(LANE_NET): $(LANE_NET).sha256
	@rm -rf $(LANE_DIR)/synth/stages
	@mkdir -p $(LANE_DIR)/synth/report
	$(call run,$(LANE_DIR),synthesis,$(LANE_LOGS)/synthesis.log,\
	  LANE_RTL='$(LANE_RTL)' LANE_SDC=$(LANE_SDC) SYNTH_LIBS='$(LIBS_SLOW)' \
	  SYNTH_DONT_USE='$(LANE_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_LANE) $@ $(LANE_DIR)/synth/stages $(LANE_DIR)/synth/report)
	@$(call synth_summary,$(LANE_DIR)/synth/report)

# ----------------------------------------------------------------------------
# Floorplan: netlist import, outline, pins, scan swap, taps and grid
# ----------------------------------------------------------------------------

$(LANE_FP).sha256: $(LANE_NET) FORCE
	$(call stamp,$@,$(LANE_NET) $(LANE_SDC) $(LANE_CONFIG) $(LANE_HOOKS),\
	  $(PNR_VERSION) $(LANE_DONT_USE) $(THREADS))

$(LANE_FP): $(LANE_FP).sha256
	$(call run,$(LANE_DIR),floorplan,$(LANE_LOGS)/floorplan.log,\
	  $(LANE_FLOW) do-yosys do-1_synth do-floorplan && $(call save_stage,$@,$(LANE_DIR)/floorplan/scrx_lane))

# ----------------------------------------------------------------------------
# Placement: global, then repair and detailed
# ----------------------------------------------------------------------------

$(LANE_GP).sha256: $(LANE_FP) FORCE
	$(call stamp,$@,$(LANE_FP) $(LANE_CONFIG),$(PNR_VERSION) $(LANE_DONT_USE) $(THREADS))

$(LANE_GP): $(LANE_GP).sha256
	$(call run,$(LANE_DIR),global placement,$(LANE_LOGS)/global_placement.log,\
	  $(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(call save_stage,$@,$(LANE_DIR)/place/scrx_lane_gpl))

$(LANE_DP).sha256: $(LANE_GP) FORCE
	$(call stamp,$@,$(LANE_GP) $(LANE_CONFIG) flow/lane/scan_stitch.tcl flow/lane/spares.tcl scripts/spares.tcl,\
	  $(PNR_VERSION) $(LANE_DONT_USE) $(THREADS))

$(LANE_DP): $(LANE_DP).sha256
	$(call run,$(LANE_DIR),detailed placement,$(LANE_LOGS)/detailed_placement.log,\
	  $(LANE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && $(call save_stage,$@,$(LANE_DIR)/place/scrx_lane))

$(LANE_REPORTS)/place_timing.rpt.sha256: $(LANE_DP) FORCE
	$(call stamp,$@,$(LANE_DP) $(LANE_SDC) flow/lane/report_timing.tcl,$(PNR_VERSION) $(LIBS_SLOW))

$(LANE_REPORTS)/place_timing.rpt: $(LANE_REPORTS)/place_timing.rpt.sha256
	$(call run,$(LANE_DIR),placed timing,$@,\
	  LANE_DB=$(LANE_DP) LIBS='$(LIBS_SLOW)' $(LANE_SESSION) $(PNR_RUN) flow/lane/report_timing.tcl)
	@sed -n '/^Clock /,/^$$/p' $@

# ----------------------------------------------------------------------------
# Clock tree: trees, root delays, then repair in both modes
# ----------------------------------------------------------------------------

cts-lane: $(LANE_CTS) $(LANE_REPORTS)/cts_timing.rpt

LANE_MODES    := $(LANE_SDC) constraints/scrx_lane_shift.sdc flow/lane/scenes.tcl

$(LANE_CTS).sha256: $(LANE_DP) FORCE
	$(call stamp,$@,$(LANE_DP) $(LANE_CONFIG) $(LANE_MODES) flow/lane/post_cts.tcl tools/tools.mk,\
	  $(PNR_VERSION) $(LANE_DONT_USE) $(THREADS))

$(LANE_CTS): $(LANE_CTS).sha256
	$(call run,$(LANE_DIR),clock tree,$(LANE_LOGS)/clock_tree.log,\
	  $(LANE_FLOW) do-4_1_cts do-4_cts && $(call save_stage,$@,$(LANE_DIR)/cts/scrx_lane))

# ----------------------------------------------------------------------------
# Routing: global with repair, detailed, then filler cells
# ----------------------------------------------------------------------------

route-lane: $(LANE_ROUTE) $(LANE_REPORTS)/grt_timing.rpt

$(LANE_GRT).sha256: $(LANE_CTS) FORCE
	$(call stamp,$@,$(LANE_CTS) $(LANE_CONFIG) $(LANE_MODES),$(PNR_VERSION) $(LANE_DONT_USE) $(THREADS))

$(LANE_GRT): $(LANE_GRT).sha256
	$(call run,$(LANE_DIR),global route,$(LANE_LOGS)/global_route.log,\
	  $(LANE_FLOW) do-5_1_grt && $(call save_stage,$@,$(LANE_DIR)/route/scrx_lane_grt))

$(LANE_ROUTE).sha256: $(LANE_GRT) FORCE
	$(call stamp,$@,$(LANE_GRT) $(LANE_CONFIG) $(LANE_MODES) tools/lane_post_route.tcl,$(PNR_VERSION) $(THREADS))

$(LANE_ROUTE): $(LANE_ROUTE).sha256
	$(call run,$(LANE_DIR),detailed route,$(LANE_LOGS)/detailed_route.log,\
	  $(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(call save_stage,$@,$(LANE_DIR)/route/scrx_lane))

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and GDS
# ----------------------------------------------------------------------------
# The flow's last step writes the database, DEF, netlist and parasitics,
# and the GDS merge streams that DEF with the cells' layouts. The pin shapes
# are then copied onto the drawn metal, so that the top's wires meet metal
# in the merged GDS.

final-lane: $(LANE_FINAL) $(LANE_GDS) $(LANE_REPORTS)/final_timing.rpt

$(LANE_FINAL).sha256: $(LANE_ROUTE) FORCE
	$(call stamp,$@,$(LANE_ROUTE) $(LANE_CONFIG) flow/lane/gds_pins.py,$(PNR_VERSION) $(THREADS))

$(LANE_FINAL): $(LANE_FINAL).sha256
	$(call run,$(LANE_DIR),final,$(LANE_LOGS)/final.log,\
	  $(LANE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  mkdir -p $(dir $@) && \
	  cp $(LANE_RESULTS)/6_final.def $(LANE_DIR)/final/scrx_lane.def && \
	  cp $(LANE_RESULTS)/6_final.v $(LANE_DIR)/final/scrx_lane.v && \
	  $(KLAYOUT) -b -r flow/lane/gds_pins.py -rd input=$(LANE_RESULTS)/6_final.gds -rd output=$(LANE_GDS) && \
	  cp $(LANE_RESULTS)/6_final.odb $@)

$(LANE_GDS): $(LANE_FINAL)

# ----------------------------------------------------------------------------
# Reports after the tree: slack by mode, corner and clock, clock insertion
# and crossing offsets, cells by threshold voltage
# ----------------------------------------------------------------------------

LANE_STAGE_SESSION = LIBS_SLOW='$(LIBS_SLOW)' LIBS_FAST='$(LIBS_FAST)' PLATFORM_DIR=$(PLATFORM_DIR) \
                     LANE_BUILD=$(LANE_ABS) LANE_FUNC_SDC=$(LANE_SDC) LANE_SHIFT_SDC=constraints/scrx_lane_shift.sdc

LANE_STAGE_REPORTS := $(foreach stage,cts grt final,$(LANE_REPORTS)/$(stage)_timing.rpt)

.SECONDARY: $(addsuffix .sha256,$(LANE_STAGE_REPORTS))

$(LANE_REPORTS)/cts_timing.rpt.sha256: $(LANE_CTS)
$(LANE_REPORTS)/grt_timing.rpt.sha256: $(LANE_GRT)
$(LANE_REPORTS)/final_timing.rpt.sha256: $(LANE_FINAL)

$(LANE_REPORTS)/%_timing.rpt.sha256: FORCE
	$(call stamp,$@,$(filter %.odb,$^) $(LANE_MODES) flow/lane/report_stage.tcl,$(PNR_VERSION) $(LIBS_SLOW) $(LIBS_FAST))

$(LANE_REPORTS)/cts_timing.rpt: LANE_STAGE_DB = $(LANE_CTS)
$(LANE_REPORTS)/cts_timing.rpt: LANE_STAGE_PARASITICS = placement
$(LANE_REPORTS)/grt_timing.rpt: LANE_STAGE_DB = $(LANE_GRT)
$(LANE_REPORTS)/grt_timing.rpt: LANE_STAGE_PARASITICS = global_route
$(LANE_REPORTS)/final_timing.rpt: LANE_STAGE_DB = $(LANE_FINAL)
$(LANE_REPORTS)/final_timing.rpt: LANE_STAGE_PARASITICS = extracted

$(LANE_REPORTS)/%_timing.rpt: $(LANE_REPORTS)/%_timing.rpt.sha256
	$(call run,$(LANE_DIR),$* timing,$@,\
	  LANE_DB=$(LANE_STAGE_DB) LANE_PARASITICS=$(LANE_STAGE_PARASITICS) LANE_GUIDES=$(LANE_RESULTS)/route.guide \
	  $(LANE_STAGE_SESSION) $(PNR_RUN) flow/lane/report_stage.tcl)
	@sed -n '/^Cells /,/^Worst /p' $@ | grep -v '^\[\|^read \|^wrote \|^Worst '

# ----------------------------------------------------------------------------
# Continuous integration: synthesis through global placement
# ----------------------------------------------------------------------------

ci-lane: $(LANE_GP)
	$(call run,$(LANE_DIR),integration checks,$(LANE_REPORTS)/ci_check.log,\
	  LANE_DB=$(LANE_GP) LIBS='$(LIBS_SLOW)' $(LANE_SESSION) $(PNR_RUN) flow/lane/ci_check.tcl)
	@grep -E '^(PASS|FAIL|ci-lane)' $(LANE_REPORTS)/ci_check.log

# ----------------------------------------------------------------------------
# Equivalence of the last netlist of the CI flow with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.

LANE_EQ       := $(LANE_DIR)/equivalence
LANE_EQ_NET   := $(LANE_EQ)/in/net.v
LANE_EQ_REF   := $(LANE_EQ)/in/ref.v

$(LANE_EQ_NET).sha256: $(LANE_GP) FORCE
	$(call stamp,$@,$(LANE_GP) flow/lane/equivalence_netlist.tcl,$(PNR_VERSION))

$(LANE_EQ_NET): $(LANE_EQ_NET).sha256
	$(call run,$(LANE_DIR),netlist for equivalence,$(LANE_LOGS)/equivalence_netlist.log,\
	  LANE_DB=$(LANE_GP) LANE_NETLIST=$@ $(PNR_RUN) flow/lane/equivalence_netlist.tcl)

$(LANE_EQ_REF).sha256: FORCE
	$(call stamp,$@,$(LANE_RTL),$(SYNTH_VERSION) $(LIBS_SLOW))

$(LANE_EQ_REF): $(LANE_EQ_REF).sha256
	$(call run,$(LANE_DIR),reference for equivalence,$(LANE_LOGS)/equivalence_reference.log,\
	  $(call synth_reference,scrx_lane,$(LIBS_SLOW),$@,$(LANE_RTL)))

equiv-lane: $(LANE_EQ_NET) $(LANE_EQ_REF) $(LANE_NET)
	@rm -rf $(LANE_EQ)/in/stages
	@cp -r $(LANE_DIR)/synth/stages $(LANE_EQ)/in/stages
	@$(call equiv_lane_job,$(LIBS_SLOW),$(LANE_EQ)/job.yaml)
	$(call run,$(LANE_DIR),equivalence,$(LANE_REPORTS)/equivalence.log,\
	  $(call equiv_run,$(realpath $(LANE_EQ)),job.yaml))
	@$(call equiv_verdict,$(LANE_REPORTS)/equivalence.log)

# ----------------------------------------------------------------------------
# Whole lane from a clean checkout
# ----------------------------------------------------------------------------

lane: place-lane cts-lane route-lane final-lane views-lane

# ----------------------------------------------------------------------------
# Views of the routed lane for the top
# ----------------------------------------------------------------------------
# One session per corner: with several corners loaded, every view would take
# the slow corner's clock-to-output. The SDC leaves the driver out for them.

LANE_VIEWS    := $(LANE_DIR)/abstract
LANE_VIEW_LIBS = $(foreach role,slow typical fast,$(LANE_VIEWS)/scrx_lane_$(role).lib)

views-lane: $(LANE_VIEWS)/scrx_lane.lef $(LANE_VIEW_LIBS)
abstract-lane: views-lane

.SECONDARY: $(addsuffix .sha256,$(LANE_VIEWS)/scrx_lane.lef $(LANE_VIEW_LIBS))

$(LANE_VIEWS)/%.sha256: $(LANE_FINAL) FORCE
	$(call stamp,$@,$(LANE_FINAL) $(LANE_SDC) flow/lane/abstract.tcl,$(PNR_VERSION))

$(LANE_VIEWS)/scrx_lane.lef: $(LANE_VIEWS)/scrx_lane.lef.sha256
	$(call run,$(LANE_DIR),LEF view,$(LANE_LOGS)/abstract_lef.log,\
	  LANE_DB=$(LANE_FINAL) LANE_LEF=$@ $(PNR_RUN) flow/lane/abstract.tcl)

$(LANE_VIEWS)/scrx_lane_%.lib: $(LANE_VIEWS)/scrx_lane_%.lib.sha256
	$(call run,$(LANE_DIR),$* timing view,$(LANE_LOGS)/abstract_$*.log,\
	  LANE_DB=$(LANE_FINAL) LANE_VIEW=$@ LANE_TIMING_VIEW=1 SIGNOFF_ROLE=$* \
	  LIBS='$(LIBS_$(shell echo $* | tr a-z A-Z))' $(LANE_SESSION) $(PNR_RUN) flow/lane/abstract.tcl)

clean-lane:
	rm -rf $(LANE_DIR)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

FLOORPLAN_DB    ?= $(LANE_GP)
FLOORPLAN_RULES ?= flow/lane/floorplan_rules.tcl

.PHONY: check-floorplan check-floorplan-final check-floorplan-selftest

# A DEF needs the LEF files too, which a database carries within it.
check-floorplan: $(FLOORPLAN_DB)
	@FLOORPLAN_DB=$(FLOORPLAN_DB) FLOORPLAN_RULES=$(FLOORPLAN_RULES) FLOORPLAN_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
	  $(PNR_RUN) scripts/check_floorplan.tcl | grep -E '^(PASS|FAIL|check_floorplan)'

# The routed lane, with its chains
check-floorplan-final: $(LANE_FINAL)
	@FLOORPLAN_DB=$(LANE_FINAL) FLOORPLAN_RULES=flow/lane/floorplan_rules_final.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl | grep -E '^(PASS|FAIL|check_floorplan)'

# The check has to fail on rules that the lane does not meet (a wrong pin
# side and utilization), and on a database that does not exist.
check-floorplan-selftest: $(LANE_GP)
	@mkdir -p $(LANE_REPORTS)
	@if FLOORPLAN_DB=$(LANE_GP) FLOORPLAN_RULES=tests/cases/floorplan_wrong_side.tcl \
	      $(PNR_RUN) scripts/check_floorplan.tcl > $(LANE_REPORTS)/selftest_rules.log 2>&1; then \
	   echo "check-floorplan passed wrong rules"; exit 1; fi
	@grep -q '^FAIL pins fe_data\*' $(LANE_REPORTS)/selftest_rules.log
	@grep -q '^FAIL utilization' $(LANE_REPORTS)/selftest_rules.log
	@grep -q '^FAIL unscanned scan cells' $(LANE_REPORTS)/selftest_rules.log
	@if FLOORPLAN_DB=$(LANE_DIR)/missing.odb FLOORPLAN_RULES=$(FLOORPLAN_RULES) \
	      $(PNR_RUN) scripts/check_floorplan.tcl > $(LANE_REPORTS)/selftest_missing.log 2>&1; then \
	   echo "check-floorplan passed a missing database"; exit 1; fi
	@grep -q '^FAIL input FLOORPLAN_DB' $(LANE_REPORTS)/selftest_missing.log
	@grep -E '^FAIL' $(LANE_REPORTS)/selftest_rules.log $(LANE_REPORTS)/selftest_missing.log
	@echo "check-floorplan-selftest: both bad inputs failed as expected"

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci

ci:
	bash scripts/ci.sh

# ============================================================================
# Top level
# ============================================================================

-include flow/top/top.mk
-include scripts/image.mk
-include tests/tests.mk
-include scripts/checks.mk
-include scripts/cell_report.mk
-include scripts/ci.mk
-include scripts/signoff.mk
-include scripts/handoff.mk
