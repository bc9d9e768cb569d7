# ============================================================================
# capture.mk : scan capture through clock gates on the routed top
# ============================================================================

CAPTURE_DIR          ?= $(TEST_DIR)/capture
CAPTURE_CELLS        := $(CAPTURE_DIR)/cells/cells.f
CAPTURE_SEED         ?= 1
CAPTURE_LANE_NETLIST ?= $(LANE_DIR)/final/scrx_lane.v
CAPTURE_LANE_CHAINS  ?= $(LANE_REPORTS)/scan_chains.rpt
CAPTURE_TOP_NETLIST  ?= $(TOP_OUT)/scrx.v
CAPTURE_TOP_CHAINS   ?= $(TOP_REPORTS)/scan_chains.rpt

.PHONY: scan-capture scan-capture-selftest

$(CAPTURE_CELLS): scripts/sim_cells.sh
	bash scripts/sim_cells.sh $(PLATFORM_DIR)/verilog/stdcell $(@D)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The netlists and chain reports are not prerequisites, so that this check
# never starts the flow. A missing one fails the run.
#
#   $(call capture_run,NAME,LANE NETLIST)
define capture_run
	@mkdir -p $(CAPTURE_DIR)/$(1)
	@for file in $(2) $(CAPTURE_LANE_CHAINS) $(CAPTURE_TOP_NETLIST) $(CAPTURE_TOP_CHAINS); do \
	   test -f $$file || { echo "scan capture: no $$file"; exit 1; }; \
	 done
	tclsh tests/scan_capture_map.tcl $(2) $(CAPTURE_LANE_CHAINS) $(CAPTURE_TOP_NETLIST) $(CAPTURE_TOP_CHAINS) \
	  $(CAPTURE_DIR)/$(1)/scan_capture_map.svh
	@printf '%s\n' +incdir+$(CAPTURE_DIR)/$(1) -f tests/scan_capture_tb.f \
	  -f $(CAPTURE_CELLS) $(2) $(CAPTURE_TOP_NETLIST) > $(CAPTURE_DIR)/$(1)/bench.f
	@start=$$(date +%s); \
	 $(SIM_RUN) -f $(CAPTURE_DIR)/$(1)/bench.f --top scan_capture_tb --seed $(CAPTURE_SEED) \
	   > $(CAPTURE_DIR)/$(1)/bench.log 2>&1; \
	 echo "scan capture $(1): $$(( $$(date +%s) - start )) s, log in $(CAPTURE_DIR)/$(1)/bench.log"
	@grep -E '^(outside|enables|gate|[0-9]+ checks|BENCH )' $(CAPTURE_DIR)/$(1)/bench.log \
	  || tail -n 20 $(CAPTURE_DIR)/$(1)/bench.log
endef

scan-capture: $(CAPTURE_CELLS)
	$(call capture_run,netlist,$(CAPTURE_LANE_NETLIST))
	@grep -qx 'BENCH PASS' $(CAPTURE_DIR)/netlist/bench.log
	@! grep -q '^BENCH FAIL' $(CAPTURE_DIR)/netlist/bench.log

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The same run on a copy of the lane netlist whose LMS hold gate has its
# enable tied high must fail on that gate with the enable low, because its
# flops load, and on no other check.

CAPTURE_OPEN_GATE := $(CAPTURE_DIR)/selftest/scrx_lane.v

scan-capture-selftest: $(CAPTURE_CELLS)
	@mkdir -p $(dir $(CAPTURE_OPEN_GATE))
	@test -f $(CAPTURE_LANE_NETLIST) || { echo "scan capture: no $(CAPTURE_LANE_NETLIST)"; exit 1; }
	sed -f tests/cases/hold_gate_enable_high.sed $(CAPTURE_LANE_NETLIST) > $(CAPTURE_OPEN_GATE)
	@test $$(diff $(CAPTURE_LANE_NETLIST) $(CAPTURE_OPEN_GATE) | grep -c '^>') -eq 1 || \
	  { echo "scan-capture-selftest: the tie did not apply to $(CAPTURE_LANE_NETLIST)"; exit 1; }
	$(call capture_run,selftest,$(CAPTURE_OPEN_GATE))
	@grep -q '^BENCH FAIL' $(CAPTURE_DIR)/selftest/bench.log
	@test $$(grep -c '  FAIL  ' $(CAPTURE_DIR)/selftest/bench.log) -eq 1
	@grep -Eq '^gate a enable low +FAIL .* flops loaded their D' $(CAPTURE_DIR)/selftest/bench.log
	@echo "scan-capture fails on the lane whose hold gate enable is tied high, as it must"
