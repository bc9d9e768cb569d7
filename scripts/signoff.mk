# ============================================================================
# signoff.mk : full build, sign-off and project checks
# ============================================================================

SIGNOFF_OUT := $(BUILD_DIR)/signoff

.PHONY: signoff signoff-lane signoff-top signoff-checks signoff-1.0 signoff-eco1 signoff-eco1-checks

# ----------------------------------------------------------------------------
# Release 1.1: the lane, and the top after ECO 1
# ----------------------------------------------------------------------------
# One whole sign-off runs at a time: the lane first, since the top's
# levels check reads the lane's own report. The released 1.0 top is built
# on the way, as the ECO's start.

signoff: signoff-lane signoff-eco1 signoff-eco1-checks

signoff-lane: lane
	signoff run signoff/scrx_lane.toml --out $(SIGNOFF_OUT)/scrx_lane

signoff-eco1: eco1 signoff-lane
	signoff run signoff/scrx_eco1.toml --out $(SIGNOFF_OUT)/scrx_eco1

# The project's own checks on the ECO top and the patched sources, its
# equivalence with the patched RTL, and the hand-off from it. Each check
# runs even when one before it fails, and the hand-off follows only when
# all pass. The pilot handshake and loop budget runs cover the lane and the
# pilot memory, which the ECO leaves as released, and run on the project's
# own sources.
ECO1_CHECK_SETTINGS = CHECK_STAGE=final CHECK_TOP_OUT=$(ECO1_OUT) CHECKS_DIR=$(ECO1_DIR)/checks \
                      TEST_DIR=$(ECO1_DIR)/tests TEST_SOURCES=$(ECO1_SRC) \
                      SCAN_TOP_NETLIST=$(ECO1_OUT)/scrx.v CLOCK_PHASE_TOP_NETLIST=$(ECO1_OUT)/scrx.v \
                      CLOCK_PHASE_DIR=$(ECO1_DIR)/clock-phase \
                      TOP_FLOORPLAN_DB=$(ECO1_OUT)/scrx.odb TOP_FLOORPLAN_LOG=$(ECO1_DIR)/reports/check_floorplan.log
ECO1_HANDOFF_SETTINGS = HANDOFF_TOP_OUT=$(ECO1_OUT) HANDOFF_TOP_REPORT=$(SIGNOFF_OUT)/scrx_eco1/report.json

signoff-eco1-checks: signoff-eco1
	$(MAKE) -k --no-print-directory checks check-floorplan-final check-floorplan-top \
	  scan-shift clock-start reset-x clock-phase-netlist equiv-eco1 $(ECO1_CHECK_SETTINGS)
	$(MAKE) -k --no-print-directory pilot-handshake loop-budgets
	$(MAKE) --no-print-directory handoff $(ECO1_CHECK_SETTINGS) $(ECO1_HANDOFF_SETTINGS)

# ----------------------------------------------------------------------------
# Release 1.0 alone
# ----------------------------------------------------------------------------

signoff-1.0: signoff-lane signoff-top signoff-checks

signoff-top: top signoff-lane
	signoff run signoff/scrx.toml --out $(SIGNOFF_OUT)/scrx

signoff-checks: signoff-top
	$(MAKE) -k --no-print-directory checks check-floorplan-final check-floorplan-top \
	  scan-shift clock-start reset-x clock-phase-netlist pilot-handshake loop-budgets CHECK_STAGE=final
	$(MAKE) --no-print-directory handoff
