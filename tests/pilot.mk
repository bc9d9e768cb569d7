# ============================================================================
# pilot.mk : pilot word handshake checks and their self-test
# ============================================================================

PILOT_DIR      := $(TEST_DIR)/pilot
PILOT_RUNS     := pilot_fetch reset_mid_fetch
PILOT_TOP_RUNS := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' design.json)

.PHONY: pilot-handshake pilot-handshake-selftest

# The lane's own bench, then every run of the top bench with the check bound
# into all eight lanes. A top run passes when each lane's check reports no
# error and the run itself passes.
pilot-handshake:
	@rm -rf $(PILOT_DIR) && mkdir -p $(PILOT_DIR)
	(cat tb/scrx_tb.f; echo tb/scrx_pilot_checker.sv; echo tests/pilot_handshake_bind.sv) > $(PILOT_DIR)/top.f
	@for run in $(PILOT_RUNS); do \
	  log=$(PILOT_DIR)/lane_$$run.log; \
	  $(SIM_RUN) -f tb/scrx_lane_tb.f --top scrx_lane_tb --seed 1 +test=$$run > $$log 2>&1; \
	  grep -E '^(handshake|BENCH)' $$log; \
	  grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	    || { echo "lane run $$run failed"; exit 1; }; \
	done
	@for run in $(PILOT_TOP_RUNS); do \
	  log=$(PILOT_DIR)/top_$$run.log; \
	  $(SIM_RUN) -f $(PILOT_DIR)/top.f --top scrx_tb --seed 1 +test=$$run > $$log 2>&1; \
	  grep -m 5 '^BENCH FAIL' $$log; \
	  lanes=$$(grep -c '^pilot handshake .*g_lane\[[0-7]\].* 0 errors$$' $$log); \
	  grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && [ "$$lanes" = 8 ] \
	    || { echo "top run $$run failed ($$lanes of 8 lanes checked clean)"; exit 1; }; \
	  echo "top run $$run: BENCH PASS, 8 lanes checked"; \
	done

# Copies of the RTL whose lanes request the second word early must fail
# the lane bench and the bound check.
pilot-handshake-selftest:
	@rm -rf $(PILOT_DIR)/selftest
	@for fault in pilot_spacing_seven pilot_spacing_held; do \
	  dir=$(PILOT_DIR)/selftest/$$fault; \
	  mkdir -p $$dir/rtl && cp -r rtl/common rtl/lane rtl/top $$dir/rtl/ || exit 1; \
	  patch -s -d $$dir -p1 < tests/cases/$$fault.patch || exit 1; \
	  sed "s|rtl/|$$dir/rtl/|" tb/scrx_lane_tb.f > $$dir/lane.f; \
	  (sed "s|rtl/|$$dir/rtl/|" tb/scrx_tb.f; echo tb/scrx_pilot_checker.sv; echo tests/pilot_handshake_bind.sv) > $$dir/top.f; \
	  $(SIM_RUN) -f $$dir/lane.f --top scrx_lane_tb --seed 1 +test=pilot_fetch > $$dir/lane.log 2>&1; \
	  $(SIM_RUN) -f $$dir/top.f --top scrx_tb --seed 1 +test=workload > $$dir/top.log 2>&1; \
	  echo "$$fault:"; grep -m 1 '^BENCH FAIL pilot handshake' $$dir/lane.log; grep -m 1 '^BENCH FAIL pilot handshake' $$dir/top.log; \
	  grep -q '^BENCH FAIL pilot handshake' $$dir/lane.log || { echo "$$fault passed the lane bench"; exit 1; }; \
	  grep -q '^BENCH FAIL pilot handshake' $$dir/top.log || { echo "$$fault passed the bound check"; exit 1; }; \
	done
	@echo "pilot-handshake fails on both faulty copies, as it must"
