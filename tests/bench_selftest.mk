# ============================================================================
# bench_selftest.mk : failure case of the top bench's clearing-read run
# ============================================================================

# The clearing-read run on a copy of the sources whose counter loses an
# increment that meets a clear must fail.
BENCH_FAULT := $(TEST_DIR)/lost_event

.PHONY: bench-selftest

bench-selftest:
	@rm -rf $(BENCH_FAULT) && mkdir -p $(BENCH_FAULT)
	@mkdir -p $(BENCH_FAULT)/tests && cp -r rtl tb model $(BENCH_FAULT)/ && cp -r tests/cells $(BENCH_FAULT)/tests/
	@patch -s -d $(BENCH_FAULT) -p1 < tests/cases/lost_event.patch
	cd $(BENCH_FAULT) && $(SIM_RUN) -f tb/scrx_tb.f --top scrx_tb --seed 1 +test=read_clear > read_clear.log 2>&1 || true
	@tail -n 1 $(BENCH_FAULT)/read_clear.log
	@! grep -qx 'BENCH PASS' $(BENCH_FAULT)/read_clear.log
	@grep -q '^BENCH FAIL' $(BENCH_FAULT)/read_clear.log
	@echo "bench-selftest: read_clear fails on the lost event, as it must"
