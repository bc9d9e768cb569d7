# ============================================================================
# eco1.mk : failure case of the ECO 1 bench
# ============================================================================

# The clearing-read run on a copy of the patched sources whose counter
# loses an increment that meets a clear must fail.
ECO1_BENCH_FAULT := $(TEST_DIR)/eco1_lost_event

.PHONY: eco1-bench-selftest

eco1-bench-selftest: $(ECO1_DIR)/src.applied
	@rm -rf $(ECO1_BENCH_FAULT) && mkdir -p $(ECO1_BENCH_FAULT)
	@cp -r $(ECO1_SRC)/. $(ECO1_BENCH_FAULT)/
	@patch -s -d $(ECO1_BENCH_FAULT) -p1 < tests/cases/eco1_lost_event.patch
	cd $(ECO1_BENCH_FAULT) && $(SIM_RUN) -f tb/scrx_tb.f --top scrx_tb --seed 1 +test=read_clear > read_clear.log 2>&1 || true
	@tail -n 1 $(ECO1_BENCH_FAULT)/read_clear.log
	@! grep -qx 'BENCH PASS' $(ECO1_BENCH_FAULT)/read_clear.log
	@grep -q '^BENCH FAIL' $(ECO1_BENCH_FAULT)/read_clear.log
	@echo "eco1-bench-selftest: read_clear fails on the lost event, as it must"
