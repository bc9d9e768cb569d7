# ============================================================================
# release_equiv.mk : lane RTL against the lane of release 1.1
# ============================================================================

RELEASE_EQUIV_COMMIT := e025b98
RELEASE_EQUIV_DIR    := $(BUILD_DIR)/tests/release_equiv

.PHONY: equiv-release equiv-release-selftest

# The clock gates of release 1.2 replace load enables, so the lane must be
# equal to that of release 1.1 register by register, with each gate read as
# the enable of its flops and test_mode and scan_en held at 0. Both lanes
# are synthesized alike; the earlier RTL comes from the repository's
# history. Passes only on a proof.
#   $(call release_equiv,FOLDER,LANE SOURCES)
define release_equiv
	@rm -rf $(1) && mkdir -p $(1)/release $(1)/check/in
	git archive $(RELEASE_EQUIV_COMMIT) rtl/common rtl/lane | tar -x -C $(1)/release
	$(call synth_plain,scrx_lane,$(LIBS_SLOW),$(1)/check/in/release.v,$(1)/release/rtl/lane/*.v $(1)/release/rtl/common/*.v) \
	  > $(1)/release_synthesis.log 2>&1
	$(call synth_plain,scrx_lane,$(LIBS_SLOW),$(1)/check/in/net.v,$(2)) > $(1)/synthesis.log 2>&1
	@$(call equiv_release_job,$(LIBS_SLOW),$(1)/check/job.yaml)
endef

equiv-release:
	$(call release_equiv,$(RELEASE_EQUIV_DIR),$(LANE_RTL))
	$(call equiv_run,$$(realpath $(RELEASE_EQUIV_DIR)/check),job.yaml) > $(abspath $(RELEASE_EQUIV_DIR))/equivalence.log 2>&1; \
	  status=$$?; $(call equiv_verdict,$(abspath $(RELEASE_EQUIV_DIR))/equivalence.log); exit $$status

# The same check on a copy whose frequency word gate has lost its reset
# term must not pass.
equiv-release-selftest:
	@rm -rf $(RELEASE_EQUIV_DIR)-fault && mkdir -p $(RELEASE_EQUIV_DIR)-fault/changed
	cp -r rtl $(RELEASE_EQUIV_DIR)-fault/changed/
	patch -s -d $(RELEASE_EQUIV_DIR)-fault/changed -p1 < tests/cases/freq_word_gate_no_reset.patch
	$(call release_equiv,$(RELEASE_EQUIV_DIR)-fault/check_run,$(RELEASE_EQUIV_DIR)-fault/changed/rtl/lane/*.v $(RELEASE_EQUIV_DIR)-fault/changed/rtl/common/*.v)
	$(call equiv_run,$$(realpath $(RELEASE_EQUIV_DIR)-fault/check_run/check),job.yaml) > $(abspath $(RELEASE_EQUIV_DIR))-fault/equivalence.log 2>&1; \
	  status=$$?; $(call equiv_verdict,$(abspath $(RELEASE_EQUIV_DIR))-fault/equivalence.log); \
	  if [ $$status -eq 1 ]; then echo "equiv-release-selftest: the lost reset term is found, as it must be"; else exit 1; fi
