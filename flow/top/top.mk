# ============================================================================
# top.mk : scrx top level from RTL to GDS
# ============================================================================

TOP_DIR       := $(BUILD_DIR)/top
TOP_ABS        = $(abspath $(TOP_DIR))
TOP_RTL       ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_SDC       := constraints/scrx_func.sdc
TOP_CONFIG    := flow/top/config.mk
TOP_HOOKS     := flow/top/floorplan.tcl flow/top/pins.tcl flow/top/scan_swap.tcl flow/top/pdn.tcl

# The lane's list, and SLVT nowhere: the top's paths are short enough for LVT
# and RVT, which keeps its share of SLVT cells at zero.
TOP_DONT_USE  := $(LANE_DONT_USE) *_ASAP7_75t_SL

# The lane enters as a macro with the views of the hardened lane.
TOP_LANE_VIEWS ?= $(LANE_VIEWS)
TOP_LANE_LEF   ?= $(TOP_LANE_VIEWS)/scrx_lane.lef
TOP_LANE_LIB   ?= $(TOP_LANE_VIEWS)/scrx_lane_slow.lib
TOP_LANE_FAST  ?= $(TOP_LANE_VIEWS)/scrx_lane_fast.lib
TOP_MEMORY_LIBS = $(PLATFORM_LIB)/fakeram7_256x32.lib $(PLATFORM_LIB)/fakeregfile_128x64.lib
TOP_MACRO_LIBS  = $(TOP_LANE_LIB) $(TOP_MEMORY_LIBS)

SYNTH_TOP     := $(SYNTH) tools/synth_top.tcl

# The platform's fakeregfile abstract puts its M4 obstruction 0.076 um and
# its M4 supply straps 0.024 um from its M4 signal pins. The technology LEF
# holds obstructions to the wide-metal spacing of 0.072 um, and a wire's
# end-of-line keep-out reaches 0.025 um past the pin, so no wire could end
# on a pin: detailed routing left some 1,500 markers there. The flow reads a
# copy whose obstruction starts 0.2 um and whose supply straps start 0.1 um
# from the pin edge.
TOP_REGFILE_LEF := $(TOP_DIR)/views/fakeregfile_128x64.lef

TOP_NET       := $(TOP_DIR)/synth/scrx.v
TOP_RESULTS   := $(TOP_DIR)/pnr/results/asap7/scrx/base
TOP_FP        := $(TOP_RESULTS)/2_floorplan.odb
TOP_GP        := $(TOP_RESULTS)/3_3_place_gp.odb
TOP_DP        := $(TOP_RESULTS)/3_place.odb
TOP_CTS       := $(TOP_RESULTS)/4_cts.odb
TOP_GRT       := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE     := $(TOP_RESULTS)/5_route.odb
TOP_ECO       := $(TOP_DIR)/eco/scrx.odb
TOP_FINAL     := $(TOP_RESULTS)/6_final.odb
TOP_GDS       := $(TOP_RESULTS)/6_final.gds
TOP_OUT       := $(TOP_DIR)/final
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
                 LANE_FAST_LIB=$(abspath $(TOP_LANE_FAST)) \
                 LANE_GDS=$(abspath $(LANE_GDS)) \
                 REGFILE_LEF=$(abspath $(TOP_REGFILE_LEF)) \
                 OPENROAD_EXE=$(PNR) \
                 YOSYS_EXE=$(YOSYS) \
                 NUM_CORES=$(THREADS) \
                 DONT_USE_CELLS='$(TOP_DONT_USE)' \
                 $(PNR_TOP_SETTINGS)

# Session variables of the top's own scripts
TOP_SESSION    = TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$(LIBS_SLOW) $(TOP_MACRO_LIBS)'

.PHONY: top synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top check-floorplan-top check-floorplan-top-selftest clean-top

top: final-top
synth-top: $(TOP_NET)
floorplan-top: $(TOP_FP)
place-top: $(TOP_DP) $(TOP_REPORTS)/place_timing.rpt
cts-top: $(TOP_CTS) $(TOP_REPORTS)/cts_timing.rpt
grt-top: $(TOP_GRT)
route-top: $(TOP_ROUTE)
eco-top: $(TOP_ECO)
final-top: $(TOP_OUT)/scrx.gds $(TOP_REPORTS)/final_timing_slow.rpt $(TOP_REPORTS)/final_timing_fast.rpt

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

$(TOP_REGFILE_LEF): $(PLATFORM_LEF)/fakeregfile_128x64.lef
	@mkdir -p $(dir $@)
	@sed -e '/^  OBS/,/^  END/ s/RECT 0.1 0 8.260 33.600/RECT 0.2 0 8.260 33.600/' \
	     -e '/^  PIN V[DS][DS]$$/,/^  END V[DS][DS]$$/ s/RECT 0.048 /RECT 0.100 /' $< > $@
	@grep -q 'RECT 0.2 0 8.260 33.600' $@ && ! grep -q 'RECT 0.048 ' $@

$(TOP_FP).sha256: $(TOP_NET) $(TOP_REGFILE_LEF) FORCE
	$(call stamp,$@,$(TOP_NET) $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_REGFILE_LEF),\
	  $(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_FP): $(TOP_FP).sha256
	$(call run,$(TOP_DIR),floorplan,$(TOP_LOGS)/floorplan.log,\
	  $(TOP_FLOW) do-yosys do-1_synth do-floorplan && $(call save_stage,$@,$(TOP_DIR)/floorplan/scrx))

# ----------------------------------------------------------------------------
# Placement: port buffers, global, then repair and detailed
# ----------------------------------------------------------------------------

$(TOP_GP).sha256: $(TOP_FP) FORCE
	$(call stamp,$@,$(TOP_FP) $(TOP_CONFIG) flow/top/place.tcl flow/top/scan_stitch.tcl,$(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_GP): $(TOP_GP).sha256
	$(call run,$(TOP_DIR),global placement,$(TOP_LOGS)/global_placement.log,\
	  $(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(call save_stage,$@,$(TOP_DIR)/place/scrx_gpl))

$(TOP_DP).sha256: $(TOP_GP) FORCE
	$(call stamp,$@,$(TOP_GP) $(TOP_CONFIG) flow/top/spares.tcl scripts/spares.tcl,$(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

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
# Clock tree: own trunk and leaf delays, register trees, repair
# ----------------------------------------------------------------------------

$(TOP_CTS).sha256: $(TOP_DP) FORCE
	$(call stamp,$@,$(TOP_DP) $(TOP_CONFIG) $(TOP_SDC) $(TOP_LANE_FAST) flow/top/clock_trunk.tcl flow/top/clock_balance.tcl tools/top_trunk_layers.tcl tools/top.mk,\
	  $(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_CTS): $(TOP_CTS).sha256
	$(call run,$(TOP_DIR),clock tree,$(TOP_LOGS)/clock_tree.log,\
	  $(TOP_FLOW) do-cts && $(call save_stage,$@,$(TOP_DIR)/cts/scrx))
	@cat $(TOP_REPORTS)/clock_tree.rpt

$(TOP_REPORTS)/cts_timing.rpt: $(TOP_CTS) flow/top/report_timing.tcl
	$(call run,$(TOP_DIR),clock tree timing,$@,\
	  TOP_DB=$(TOP_CTS) TOP_TREE=1 $(TOP_SESSION) $(PNR_RUN) flow/top/report_timing.tcl)
	@sed -n '/^Clock /,/^standard cells/p' $@

# ----------------------------------------------------------------------------
# Routing: global, then detailed and fill
# ----------------------------------------------------------------------------

$(TOP_GRT).sha256: $(TOP_CTS) FORCE
	$(call stamp,$@,$(TOP_CTS) $(TOP_CONFIG),$(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_GRT): $(TOP_GRT).sha256
	$(call run,$(TOP_DIR),global route,$(TOP_LOGS)/global_route.log,\
	  $(TOP_FLOW) do-5_1_grt && $(call save_stage,$@,$(TOP_DIR)/route/scrx_grt))

$(TOP_ROUTE).sha256: $(TOP_GRT) FORCE
	$(call stamp,$@,$(TOP_GRT) $(TOP_CONFIG) $(TOP_SDC) tools/top_post_route.tcl tools/top.mk,$(PNR_VERSION) $(TOP_DONT_USE) $(THREADS))

$(TOP_ROUTE): $(TOP_ROUTE).sha256
	$(call run,$(TOP_DIR),detailed route,$(TOP_LOGS)/detailed_route.log,\
	  $(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && $(call save_stage,$@,$(TOP_DIR)/route/scrx))

# ----------------------------------------------------------------------------
# ECO: repeaters and delay buffers where sign-off would find a miss
# ----------------------------------------------------------------------------
# Each round extracts the routed layout as sign-off does, times it one
# corner and mode a session, and lists the pins over a slew or load limit
# and the endpoints under the hold margin. The router then mends them and
# routes only what it touched. Two rounds are made and a third judgement is
# kept as the stage's report. The stage reads the routed database saved
# under route/ and leaves its result under eco/ and in place of the flow's
# routed database, which the final stage reads.

OPENROAD      ?= openroad
STA           ?= sta
TOP_ECO_DIR   := $(TOP_DIR)/eco
TOP_ECO_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x32.lef $(TOP_REGFILE_LEF) $(TOP_LANE_LEF)
TOP_FILL_CELLS = $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
                   $(cell)_ASAP7_75t_L $(cell)_ASAP7_75t_R)
TOP_LAYER      = $$(sed -n 's/^export $(1) *= *//p' $(TOP_CONFIG))

# Hold margin of the ECO, on sign-off's own extraction. Flat timing with
# both levels extracted that way read hold at a lane input 6.2 ps below
# what the top reads through the lane's timing view (run top-r11, -0.6 ps
# at lane 0's ki_shift register), so the margin is 12 ps.
TOP_ECO_HOLD_MARGIN = 12

# Output ports take more, by clock. Their budgets count from the mean
# arrival of the domain's registers, which flat timing takes over the lanes'
# registers too. Those outnumber the top's in clk_q (8,680 to 684) and
# arrive about 90 ps after them at FF, so flat timing read fe_offset[1] at
# -12.4 ps of hold in runs top-r16 and top-r17, where this judgement read
# over +52 ps. In clk_h the top's registers are the most, and flat timing
# read fec_data[232] at -0.3 ps in run top-r13, where this judgement read
# +12.3 ps. The clk_core outputs phase_q and phase_h start at the
# generator, whose leaf arrives about 45 ps before the lanes' registers at
# FF, and flat timing read phase_q at -0.3 ps in shift at 40 ps (run
# top-r23).
TOP_ECO_PORT_HOLD_EXTRA = clk_q 80 clk_core 80 * 40

# Mode, corner and Liberty role of each judgement session
TOP_ECO_CASES  = func:SS:slow func:TT:typical func:FF:fast shift:SS:slow shift:TT:typical shift:FF:fast
eco_libs       = $(LIBS_$(shell echo $(1) | tr a-z A-Z)) $(TOP_LANE_VIEWS)/scrx_lane_$(1).lib $(TOP_MEMORY_LIBS)

#   $(call eco_judge,ROUND,DIR,LOGS)
define eco_judge
	@echo "top: ECO judgement $(1)"
	@RC_LEFS='$(TOP_ECO_LEFS)' RC_DEF=$(2)/round$(1).def RC_SPEF=$(2)/round$(1).spef \
	  RC_VERILOG=$(2)/round$(1).v PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl \
	  > $(3)/eco_extract_$(1).log 2>&1 || { tail -n 20 $(3)/eco_extract_$(1).log; exit 1; }
	@pids=""; \
	 $(foreach case,$(TOP_ECO_CASES),$(call eco_session,$(1),$(subst :, ,$(case)),$(2),$(3))) \
	 status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	 grep -h '^eco judge' $(foreach case,$(TOP_ECO_CASES),$(3)/eco_judge_$(1)_$(subst :,_,$(case)).log); \
	 exit $$status
endef

#   $(call eco_session,ROUND,MODE CORNER ROLE,DIR,LOGS)
eco_session    = ECO_LIBS='$(call eco_libs,$(word 3,$(2)))' ECO_VERILOG=$(3)/round$(1).v \
                   ECO_SPEF=$(3)/round$(1).spef ECO_SDC=constraints/scrx_$(word 1,$(2)).sdc \
                   ECO_LIST=$(3)/round$(1)_$(word 1,$(2))_$(word 2,$(2)).txt \
                   ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_PORT_HOLD_EXTRA='$(TOP_ECO_PORT_HOLD_EXTRA)' \
                   SIGNOFF_MODE=$(word 1,$(2)) \
                   SIGNOFF_CORNER=$(word 2,$(2)) SIGNOFF_ROLE=$(word 3,$(2)) \
                   $(STA) -no_splash -exit scripts/eco_judge.tcl \
                   > $(4)/eco_judge_$(1)_$(word 1,$(2))_$(word 2,$(2))_$(word 3,$(2)).log 2>&1 & pids="$$pids $$!";

#   $(call eco_round,ROUND,NEXT,DIR,LEVEL DIR,LOGS)
define eco_round
	$(call run,$(4),ECO round $(2),$(5)/eco_$(2).log,\
	  ECO_INPUT=$(3)/round$(1).odb ECO_OUTPUT=$(3)/round$(2).odb \
	  ECO_OUTPUT_DEF=$(3)/round$(2).def ECO_LISTS="$$(ls $(3)/round$(1)_*.txt)" \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_FLOW_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ECO_SLOW_LIBS='$(LIBS_SLOW) $(TOP_MACRO_LIBS)' ECO_FAST_LIBS='$(LIBS_FAST) $(TOP_LANE_FAST) $(TOP_MEMORY_LIBS)' \
	  DONT_USE_CELLS='$(TOP_DONT_USE)' FILL_CELLS='$(strip $(TOP_FILL_CELLS))' \
	  MIN_ROUTING_LAYER=$(call TOP_LAYER,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call TOP_LAYER,MAX_ROUTING_LAYER) \
	  $(PNR_RUN) tools/top_eco.tcl)
	@grep -h 'FLW-060' $(5)/eco_$(2).log
endef

$(TOP_ECO).sha256: $(TOP_ROUTE) FORCE
	$(call stamp,$@,$(TOP_DIR)/route/scrx.odb $(TOP_SDC) constraints/scrx_shift.sdc $(TOP_CONFIG) $(TOP_MACRO_LIBS) \
	  $(TOP_LANE_FAST) tools/top_eco.tcl scripts/extract_rc.tcl scripts/eco_judge.tcl,\
	  $(PNR_VERSION) $(TOP_DONT_USE) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_PORT_HOLD_EXTRA) $(TOP_ECO_CASES) $(THREADS))

$(TOP_ECO): $(TOP_ECO).sha256
	@rm -f $(TOP_ECO_DIR)/round* && mkdir -p $(TOP_ECO_DIR)
	@cp $(TOP_DIR)/route/scrx.odb $(TOP_ECO_DIR)/round0.odb
	@cp $(TOP_DIR)/route/scrx.def $(TOP_ECO_DIR)/round0.def
	$(call eco_judge,0,$(TOP_ECO_DIR),$(TOP_LOGS))
	$(call eco_round,0,1,$(TOP_ECO_DIR),$(TOP_DIR),$(TOP_LOGS))
	$(call eco_judge,1,$(TOP_ECO_DIR),$(TOP_LOGS))
	$(call eco_round,1,2,$(TOP_ECO_DIR),$(TOP_DIR),$(TOP_LOGS))
	$(call eco_judge,2,$(TOP_ECO_DIR),$(TOP_LOGS))
	@cp $(TOP_ECO_DIR)/round2.odb $@
	@cp $@ $(TOP_ROUTE)

# ----------------------------------------------------------------------------
# Final: extraction, grid analysis, netlist and GDS
# ----------------------------------------------------------------------------
# The final database, DEF, netlist, SPEF and GDS go to final/ under stable
# names for sign-off and hand-off.

$(TOP_FINAL).sha256: $(TOP_ECO) FORCE
	$(call stamp,$@,$(TOP_ECO) $(TOP_CONFIG) flow/top/final_report.tcl $(wildcard $(LANE_GDS)),$(PNR_VERSION))

$(TOP_FINAL): $(TOP_FINAL).sha256
	$(call run,$(TOP_DIR),final report,$(TOP_LOGS)/final_report.log,\
	  $(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(TOP_GDS): $(TOP_FINAL)
	$(call run,$(TOP_DIR),GDS,$(TOP_LOGS)/gds.log,$(TOP_FLOW) do-gds)

$(TOP_OUT)/scrx.gds: $(TOP_GDS)
	@mkdir -p $(TOP_OUT)
	@for type in odb def v spef sdc; do cp $(TOP_RESULTS)/6_final.$$type $(TOP_OUT)/scrx.$$type; done
	@cp $(TOP_GDS) $@
	@echo "top: final views in $(TOP_OUT)"

# Slack of the final layout on its extracted parasitics, one corner a session
$(TOP_REPORTS)/final_timing_%.rpt: $(TOP_OUT)/scrx.gds flow/top/report_timing.tcl
	$(call run,$(TOP_DIR),final timing $*,$@,\
	  TOP_DB=$(TOP_OUT)/scrx.odb TOP_SPEF=$(TOP_OUT)/scrx.spef TOP_TREE=1 TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBS='$(LIBS_$(shell echo $* | tr a-z A-Z)) $(TOP_VIEWS_$*) $(TOP_MEMORY_LIBS)' $(PNR_RUN) flow/top/report_timing.tcl)
	@sed -n '/^Clock /,/^standard cells/p' $@

TOP_VIEWS_slow = $(TOP_LANE_LIB)
TOP_VIEWS_fast = $(TOP_LANE_FAST)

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

# The detailed placement by default. Global placement leaves some cells in
# the PLL keep-out and outside their regions, and only legalization moves
# them out, so the rules hold from detailed placement on.
TOP_FLOORPLAN_DB  ?= $(TOP_DP)
TOP_FLOORPLAN_LOG ?= $(TOP_REPORTS)/check_floorplan.log

check-floorplan-top: $(TOP_FLOORPLAN_DB) $(TOP_SETTINGS)
	@mkdir -p $(dir $(TOP_FLOORPLAN_LOG))
	@FLOORPLAN_DB=$(TOP_FLOORPLAN_DB) FLOORPLAN_RULES=flow/top/floorplan_rules.tcl TOP_SETTINGS=$(TOP_SETTINGS) \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(TOP_FLOORPLAN_LOG)

# The check must fail on a copy of that database with one cell moved into
# the PLL keep-out and one register port pin moved to the east edge. The
# copy is written afresh on every run, and the check runs on it through the
# target above.
TOP_SELFTEST      := $(TOP_DIR)/selftest
TOP_INTRUSION_DB  := $(TOP_SELFTEST)/pll_intrusion.odb

check-floorplan-top-selftest: $(TOP_FLOORPLAN_DB)
	@mkdir -p $(TOP_SELFTEST)
	@CASE_INPUT_DB=$(TOP_FLOORPLAN_DB) CASE_OUTPUT_DB=$(TOP_INTRUSION_DB) \
	  $(PNR_RUN) tests/cases/floorplan_pll_intrusion.tcl > $(TOP_SELFTEST)/pll_intrusion.log 2>&1 || \
	  { tail -n 20 $(TOP_SELFTEST)/pll_intrusion.log; exit 1; }
	@if $(MAKE) --no-print-directory check-floorplan-top TOP_FLOORPLAN_DB=$(TOP_INTRUSION_DB) \
	      TOP_FLOORPLAN_LOG=$(TOP_SELFTEST)/check_floorplan.log > /dev/null 2>&1; then \
	   echo "check-floorplan-top passed a cell in the PLL keep-out, see $(TOP_SELFTEST)/check_floorplan.log"; exit 1; fi
	@for line in '^FAIL keep-out pll: 1 cells inside' '^FAIL pins reg_\*: 1 of ' '^FAIL pin-free edges: pins on east: reg_ack$$' \
	             '^check_floorplan: 3 rule(s) failed$$'; do \
	   grep -q "$$line" $(TOP_SELFTEST)/check_floorplan.log || \
	   { echo "check-floorplan-top printed no line '$$line', see $(TOP_SELFTEST)/check_floorplan.log"; exit 1; }; \
	 done
	@grep -E '^FAIL|^check_floorplan: ' $(TOP_SELFTEST)/check_floorplan.log
	@echo "check-floorplan-top-selftest: the moved cell and pin failed as expected"

clean-top:
	rm -rf $(TOP_DIR)
