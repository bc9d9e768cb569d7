# ============================================================================
# signoff.mk : full build, sign-off and project checks
# ============================================================================

SIGNOFF_OUT := $(BUILD_DIR)/signoff

.PHONY: signoff signoff-lane signoff-top signoff-checks

# ----------------------------------------------------------------------------
# The release: both levels to GDS, sign-off of each, the project's checks
# ----------------------------------------------------------------------------
# One whole sign-off runs at a time: the lane first, since the top's
# levels check reads the lane's own report. Each project check runs even
# when one before it fails, and the hand-off follows only when all pass.

signoff: signoff-lane signoff-top signoff-checks

signoff-lane: lane
	signoff run signoff/scrx_lane.toml --out $(SIGNOFF_OUT)/scrx_lane

signoff-top: top signoff-lane
	signoff run signoff/scrx.toml --out $(SIGNOFF_OUT)/scrx

signoff-checks: signoff-top
	$(MAKE) -k --no-print-directory checks check-floorplan-final check-floorplan-top \
	  cell-report scan-shift scan-capture scan-capture-selftest clock-start reset-x clock-phase-netlist \
	  pilot-handshake loop-budgets CHECK_STAGE=final
	$(MAKE) --no-print-directory handoff
