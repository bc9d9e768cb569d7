# ============================================================================
# release_equiv.mk : lane RTL against the lane of release 1.1
# ============================================================================

RELEASE_EQUIV_COMMIT := e025b98
RELEASE_EQUIV_DIR    := $(BUILD_DIR)/tests/release_equiv

.PHONY: equiv-release

# The clock gates of release 1.2 replace load enables, so the lane must be
# equal to that of release 1.1 at its ports from reset, with test_mode and
# scan_en held at 0. The earlier RTL comes from the repository's history.
# Passes only on a proof.
equiv-release:
	@rm -rf $(RELEASE_EQUIV_DIR) && mkdir -p $(RELEASE_EQUIV_DIR)/release $(RELEASE_EQUIV_DIR)/check/in
	git archive $(RELEASE_EQUIV_COMMIT) rtl/common rtl/lane | tar -x -C $(RELEASE_EQUIV_DIR)/release
	$(call synth_reference,scrx_lane,$(LIBS_SLOW),$(RELEASE_EQUIV_DIR)/check/in/ref.v,$(RELEASE_EQUIV_DIR)/release/rtl/common/*.v $(RELEASE_EQUIV_DIR)/release/rtl/lane/*.v) \
	  > $(RELEASE_EQUIV_DIR)/reference.log 2>&1
	$(call synth_plain,scrx_lane,$(LIBS_SLOW),$(RELEASE_EQUIV_DIR)/check/in/net.v,$(LANE_RTL)) \
	  > $(RELEASE_EQUIV_DIR)/synthesis.log 2>&1
	@$(call equiv_mutant_job,$(LIBS_SLOW),$(RELEASE_EQUIV_DIR)/check/job.yaml)
	$(call equiv_run,$$(realpath $(RELEASE_EQUIV_DIR)/check),job.yaml) > $(abspath $(RELEASE_EQUIV_DIR))/equivalence.log 2>&1; \
	  status=$$?; $(call equiv_verdict,$(abspath $(RELEASE_EQUIV_DIR))/equivalence.log); exit $$status
