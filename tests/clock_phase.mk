# ============================================================================
# clock_phase.mk : divided clock phase on the routed netlists
# ============================================================================

CLOCK_PHASE_DIR          ?= $(BUILD_DIR)/clock-phase
CLOCK_PHASE_CELLS        := $(CLOCK_PHASE_DIR)/cells/cells.f
CLOCK_PHASE_SEED         ?= 1
CLOCK_PHASE_LANE_NETLIST ?= $(LANE_DIR)/final/scrx_lane.v
CLOCK_PHASE_TOP_NETLIST  ?= $(TOP_OUT)/scrx.v

.PHONY: clock-phase-netlist clock-phase-netlist-selftest

$(CLOCK_PHASE_CELLS): scripts/sim_cells.sh
	bash scripts/sim_cells.sh $(PLATFORM_DIR)/verilog/stdcell $(@D)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The netlists are not prerequisites, so that this check never starts the
# flow. A missing netlist fails the run.
#
#   $(call clock_phase_run,NAME,LANE NETLIST,TOP NETLIST)
define clock_phase_run
	@mkdir -p $(CLOCK_PHASE_DIR)/$(1)
	@test -f $(2) || { echo "clock phase: no lane netlist $(2)"; exit 1; }
	@test -f $(3) || { echo "clock phase: no top netlist $(3)"; exit 1; }
	tclsh scripts/clock_probes.tcl $(2) $(3) $(CLOCK_PHASE_DIR)/$(1)/clock_probes.svh
	@printf '%s\n' +incdir+$(CLOCK_PHASE_DIR)/$(1) -f tests/clock_phase_netlist_tb.f \
	  -f $(CLOCK_PHASE_CELLS) $(2) $(3) > $(CLOCK_PHASE_DIR)/$(1)/bench.f
	@start=$$(date +%s); \
	 $(SIM_RUN) -f $(CLOCK_PHASE_DIR)/$(1)/bench.f --top clock_phase_netlist_tb --seed $(CLOCK_PHASE_SEED) \
	   > $(CLOCK_PHASE_DIR)/$(1)/bench.log 2>&1; \
	 echo "clock phase $(1): $$(( $$(date +%s) - start )) s, log in $(CLOCK_PHASE_DIR)/$(1)/bench.log"
	@grep -E '^(FAIL|power-up|rst_n from|shift exit|failing copies|[0-9]+ clock pins|BENCH )' \
	  $(CLOCK_PHASE_DIR)/$(1)/bench.log || tail -n 20 $(CLOCK_PHASE_DIR)/$(1)/bench.log
endef

clock-phase-netlist: $(CLOCK_PHASE_CELLS)
	$(call clock_phase_run,netlist,$(CLOCK_PHASE_LANE_NETLIST),$(CLOCK_PHASE_TOP_NETLIST))
	@grep -qx 'BENCH PASS' $(CLOCK_PHASE_DIR)/netlist/bench.log
	@! grep -q '^BENCH FAIL' $(CLOCK_PHASE_DIR)/netlist/bench.log

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The same run on a copy of the top netlist whose lane 3 divider starts one
# clk_core edge late must fail on lane 3, and on no other copy.

CLOCK_PHASE_LATE := $(CLOCK_PHASE_DIR)/selftest/scrx.v

clock-phase-netlist-selftest: $(CLOCK_PHASE_CELLS)
	@mkdir -p $(dir $(CLOCK_PHASE_LATE))
	@test -f $(CLOCK_PHASE_TOP_NETLIST) || { echo "clock phase: no top netlist $(CLOCK_PHASE_TOP_NETLIST)"; exit 1; }
	tclsh tests/cases/late_lane_start.tcl $(CLOCK_PHASE_TOP_NETLIST) $(CLOCK_PHASE_LATE)
	$(call clock_phase_run,selftest,$(CLOCK_PHASE_LANE_NETLIST),$(CLOCK_PHASE_LATE))
	@grep -q '^BENCH FAIL' $(CLOCK_PHASE_DIR)/selftest/bench.log
	@grep -qx 'failing copies: lane 3 ([0-9]*)' $(CLOCK_PHASE_DIR)/selftest/bench.log
	@echo "clock-phase-netlist fails on lane 3 alone when its divider starts late, as it must"
