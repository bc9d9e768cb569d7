# ============================================================================
# tests.mk : clock start and four-state reset simulations
# ============================================================================

TEST_DIR := $(BUILD_DIR)/tests

.PHONY: clock-start reset-x reset-x-selftest

# A run passes only when its last line is BENCH PASS.
define bench_pass
	@mkdir -p $(TEST_DIR)
	$(SIM_RUN) -f $(1) --top $(2) --seed 1 > $(TEST_DIR)/$(2).log 2>&1 || true
	@tail -n 3 $(TEST_DIR)/$(2).log
	@grep -qx 'BENCH PASS' $(TEST_DIR)/$(2).log
	@! grep -q '^BENCH FAIL' $(TEST_DIR)/$(2).log
endef

# The sources of both simulations, the project's own unless an ECO names
# its patched copy
TEST_SOURCES ?= .
test_list     = sed -E 's%(^|-y )(rtl|model|tests)/%\1$(TEST_SOURCES)/\2/%' $(1) > $(2)

clock-start:
	@mkdir -p $(TEST_DIR)
	@$(call test_list,tests/clock_start_tb.f,$(TEST_DIR)/clock_start_tb.f)
	$(call bench_pass,$(TEST_DIR)/clock_start_tb.f,clock_start_tb)

reset-x:
	@mkdir -p $(TEST_DIR)
	@$(call test_list,tests/reset_x_tb.f,$(TEST_DIR)/reset_x_tb.f)
	$(call bench_pass,$(TEST_DIR)/reset_x_tb.f,reset_x_tb)

# The same simulation on a copy of the RTL whose coarse offset register has
# lost its reset must fail.
reset-x-selftest:
	@rm -rf $(TEST_DIR)/selftest && mkdir -p $(TEST_DIR)/selftest/rtl
	cp -r rtl/common rtl/lane rtl/top $(TEST_DIR)/selftest/rtl/
	patch -s -d $(TEST_DIR)/selftest -p1 < tests/cases/offset_no_reset.patch
	sed 's|rtl/|$(TEST_DIR)/selftest/rtl/|' tests/reset_x_tb.f > $(TEST_DIR)/selftest/reset_x_tb.f
	$(SIM_RUN) -f $(TEST_DIR)/selftest/reset_x_tb.f --top reset_x_tb --seed 1 \
	  > $(TEST_DIR)/selftest/reset_x_tb.log 2>&1 || true
	@tail -n 2 $(TEST_DIR)/selftest/reset_x_tb.log
	@grep -q '^BENCH FAIL' $(TEST_DIR)/selftest/reset_x_tb.log
	@echo "reset-x fails on the faulty copy, as it must"

-include tests/scan.mk
-include tests/clock_phase.mk
-include tests/capture.mk
-include tests/pilot.mk
-include tests/loop_budgets.mk
-include tests/bench_selftest.mk
-include tests/seeds.mk
-include tests/mutants.mk
-include tests/release_equiv.mk
-include tests/port_cases.mk
