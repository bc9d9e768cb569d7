# ============================================================================
# loop_budgets.mk : lane loop latency bench and its self-test
# ============================================================================

LOOP_DIR := $(TEST_DIR)/loop_budgets

.PHONY: loop-budgets loop-budgets-selftest

loop-budgets:
	$(call bench_pass,tests/loop_budget_tb.f,loop_budget_tb)

# The same bench on a copy of the RTL with one more register in the phase
# loop must fail.
loop-budgets-selftest:
	@rm -rf $(LOOP_DIR) && mkdir -p $(LOOP_DIR)/rtl
	cp -r rtl/common rtl/lane $(LOOP_DIR)/rtl/
	patch -s -d $(LOOP_DIR) -p1 < tests/cases/phase_loop_extra_stage.patch
	sed 's|rtl/|$(LOOP_DIR)/rtl/|' tests/loop_budget_tb.f > $(LOOP_DIR)/loop_budget_tb.f
	$(SIM_RUN) -f $(LOOP_DIR)/loop_budget_tb.f --top loop_budget_tb --seed 1 \
	  > $(LOOP_DIR)/loop_budget_tb.log 2>&1 || true
	@grep -E '^(derotator|NCO|pilot symbol|BENCH)' $(LOOP_DIR)/loop_budget_tb.log || tail -n 20 $(LOOP_DIR)/loop_budget_tb.log
	@grep -q '^BENCH FAIL derotator input to correction takes 9 ' $(LOOP_DIR)/loop_budget_tb.log
	@echo "loop-budgets fails on the copy with an extra phase loop stage, as it must"
