# ============================================================================
# seeds.mk : every bench run over eight seeds in both simulators
# ============================================================================

SEEDS_DIR     := $(BUILD_DIR)/seeds
SEEDS         := 1 2 3 4 5 6 7 8
SEED_RUNS     := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' design.json)
SEED_CASES    := $(foreach run,$(SEED_RUNS),$(foreach seed,$(SEEDS),$(run).$(seed)))
SEED_BENCH    := $(SEEDS_DIR)/verilated/scrx_tb

.PHONY: bench-seeds bench-seeds-runs

# The two-state build comes first, so that the runs alone share THREADS.
bench-seeds:
	@rm -rf $(SEEDS_DIR) && mkdir -p $(SEEDS_DIR)/four_state $(SEEDS_DIR)/two_state
	$(call verilate_bench,tb/scrx_tb.f,scrx_tb,$(dir $(SEED_BENCH))) > $(SEEDS_DIR)/verilate.log 2>&1
	$(MAKE) --no-print-directory -k -j $(THREADS) bench-seeds-runs || true
	@printf '%-18s %4s  %-10s %-10s\n' Run Seed Simulator Verilator > $(SEEDS_DIR)/summary.txt
	@failed=0; \
	for case in $(SEED_CASES); do \
	  run=$${case%.*}; seed=$${case##*.}; row=""; \
	  for kind in four_state two_state; do \
	    log=$(SEEDS_DIR)/$$kind/$$case.log; \
	    if [ -f $$log ] && grep -qx 'BENCH PASS' $$log && ! grep -q -e '^BENCH FAIL' -e '%Error' $$log; then \
	      row="$$row pass      "; \
	    else \
	      row="$$row FAIL      "; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  printf '%-18s %4s %s\n' $$run $$seed "$$row" >> $(SEEDS_DIR)/summary.txt; \
	done; \
	cat $(SEEDS_DIR)/summary.txt; \
	echo "$$failed of $(words $(SEED_CASES)) x 2 runs failed"; \
	[ $$failed = 0 ]

bench-seeds-runs: $(foreach case,$(SEED_CASES),$(SEEDS_DIR)/four_state/$(case).log $(SEEDS_DIR)/two_state/$(case).log)

$(SEEDS_DIR)/four_state/%.log:
	$(SIM_RUN) -f tb/scrx_tb.f --top scrx_tb --seed 1 +test=$(basename $*) +seed=$(subst .,,$(suffix $*)) \
	  > $@ 2>&1 || true

$(SEEDS_DIR)/two_state/%.log:
	$(SEED_BENCH) +test=$(basename $*) +seed=$(subst .,,$(suffix $*)) $(VERILATED_ARGS) > $@ 2>&1 || true
