# ============================================================================
# mutants.mk : lane equivalence with a held CORDIC busy flag
# ============================================================================

CORDIC_DIR := $(BUILD_DIR)/tests/cordic_busy

.PHONY: cordic-busy-equiv

# The phase CORDIC of the changed copy keeps iterating after its result. Its
# second result is overwritten before use, so the lanes should be equal from
# reset. Passes only on a proof.
cordic-busy-equiv:
	@rm -rf $(CORDIC_DIR) && mkdir -p $(CORDIC_DIR)/changed/rtl $(CORDIC_DIR)/check/in
	cp -r rtl/common rtl/lane $(CORDIC_DIR)/changed/rtl/
	patch -s -d $(CORDIC_DIR)/changed -p1 < tests/cases/phase_cordic_busy_held.patch
	$(call synth_reference,scrx_lane,$(LIBS_SLOW),$(CORDIC_DIR)/check/in/ref.v,rtl/common/*.v rtl/lane/*.v) \
	  > $(CORDIC_DIR)/reference.log 2>&1
	$(call synth_plain,scrx_lane,$(LIBS_SLOW),$(CORDIC_DIR)/check/in/net.v,$(CORDIC_DIR)/changed/rtl/common/*.v $(CORDIC_DIR)/changed/rtl/lane/*.v) \
	  > $(CORDIC_DIR)/synthesis.log 2>&1
	@$(call equiv_mutant_job,$(LIBS_SLOW),$(CORDIC_DIR)/check/job.yaml)
	$(call equiv_run,$$(realpath $(CORDIC_DIR)/check),job.yaml) > $(abspath $(CORDIC_DIR))/equivalence.log 2>&1; \
	  status=$$?; $(call equiv_verdict,$(abspath $(CORDIC_DIR))/equivalence.log); exit $$status
