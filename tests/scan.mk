# ============================================================================
# scan.mk : scan shift simulation of the lane and top netlists
# ============================================================================

SCAN_DIR          ?= $(TEST_DIR)/scan
SCAN_CELLS        := $(SCAN_DIR)/cells/cells.f
SCAN_MACROS       := $(sort $(wildcard model/macros/*.v))
SCAN_SEED         ?= 1

# Netlists and chain reports. Either may be named directly, for example a
# placed netlist before the level is routed.
SCAN_LANE_NETLIST ?= $(LANE_DIR)/final/scrx_lane.v
SCAN_LANE_CHAINS  ?= $(LANE_REPORTS)/scan_chains.rpt
SCAN_TOP_NETLIST  ?= $(TOP_OUT)/scrx.v
SCAN_TOP_CHAINS   ?= $(TOP_REPORTS)/scan_chains.rpt

$(LANE_DIR)/final/scrx_lane.v: $(LANE_FINAL)
$(LANE_REPORTS)/scan_chains.rpt: $(LANE_DP)
$(TOP_OUT)/scrx.v: $(TOP_OUT)/scrx.gds
$(TOP_REPORTS)/scan_chains.rpt: $(TOP_GP)

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-selftest

scan-shift: scan-shift-lane scan-shift-top

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(SCAN_CELLS): scripts/sim_cells.sh
	bash scripts/sim_cells.sh $(PLATFORM_DIR)/verilog/stdcell $(@D)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only when its log ends in BENCH PASS.
#
#   $(call scan_run,NAME,SOURCES,PLUSARGS)
define scan_run
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(2) > $(SCAN_DIR)/$(1).f
	@echo "scan shift: $(1)"
	@start=$$(date +%s); \
	 $(SIM_RUN) -f $(SCAN_DIR)/$(1).f --top scan_shift_tb --seed $(SCAN_SEED) $(3) > $(SCAN_DIR)/$(1).log 2>&1; \
	 echo "$(1): $$(( $$(date +%s) - start )) s, log in $(SCAN_DIR)/$(1).log"
	@grep -E '^(chain .* FAIL|[0-9]+ of [0-9]+ chains|BENCH )' $(SCAN_DIR)/$(1).log || tail -n 20 $(SCAN_DIR)/$(1).log
	@grep -qx 'BENCH PASS' $(SCAN_DIR)/$(1).log
	@! grep -q '^BENCH FAIL' $(SCAN_DIR)/$(1).log
endef

scan-shift-lane: $(SCAN_CELLS) $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS)
	$(call scan_run,lane,tests/scan_shift_tb.sv -f $(SCAN_CELLS) $(SCAN_LANE_NETLIST),\
	  +lane_chains=$(SCAN_LANE_CHAINS))

# Lane k carries top chains 32k to 32k+31, so the lane's netlist and chain
# report go in too.
scan-shift-top: $(SCAN_CELLS) $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)
	$(call scan_run,top,+define+SCAN_TOP tests/scan_shift_tb.sv -f $(SCAN_CELLS) $(SCAN_MACROS) \
	  $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),\
	  +lane_chains=$(SCAN_LANE_CHAINS) +top_chains=$(SCAN_TOP_CHAINS))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The same run on a copy of the lane netlist whose first two scan inputs
# are swapped must fail on chains 0 and 1, and on no other chain.

SCAN_BROKEN := $(SCAN_DIR)/selftest/scrx_lane.v

scan-shift-selftest: $(SCAN_CELLS) $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS)
	@mkdir -p $(dir $(SCAN_BROKEN))
	sed -f tests/cases/scan_swapped_inputs.sed $(SCAN_LANE_NETLIST) > $(SCAN_BROKEN)
	@test $$(diff $(SCAN_LANE_NETLIST) $(SCAN_BROKEN) | grep -c '^>') -eq 2 || \
	  { echo "scan-shift-selftest: the swap did not apply to $(SCAN_LANE_NETLIST)"; exit 1; }
	@printf '%s\n' tests/scan_shift_tb.sv -f $(SCAN_CELLS) $(SCAN_BROKEN) > $(SCAN_DIR)/selftest/lane.f
	$(SIM_RUN) -f $(SCAN_DIR)/selftest/lane.f --top scan_shift_tb --seed $(SCAN_SEED) +lane_chains=$(SCAN_LANE_CHAINS) \
	  > $(SCAN_DIR)/selftest/lane.log 2>&1 || true
	@grep -E '^(chain .* FAIL|[0-9]+ of [0-9]+ chains|BENCH )' $(SCAN_DIR)/selftest/lane.log || tail -n 20 $(SCAN_DIR)/selftest/lane.log
	@grep -q '^BENCH FAIL' $(SCAN_DIR)/selftest/lane.log
	@test $$(grep -c '^chain .* FAIL' $(SCAN_DIR)/selftest/lane.log) -eq 2
	@grep -q '^chain   0 .* FAIL' $(SCAN_DIR)/selftest/lane.log
	@grep -q '^chain   1 .* FAIL' $(SCAN_DIR)/selftest/lane.log
	@echo "scan-shift fails on the netlist with swapped chains, as it must"
