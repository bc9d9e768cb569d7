# ============================================================================
# port_cases.mk : port fault runs on earlier releases and the working tree
# ============================================================================

PORT_CASE_DIR         := $(BUILD_DIR)/port_cases
PORT_CASE_RUNS        := frame_phase reset_retake scan_exit_port divided_phase
PORT_CASE_RELEASE     := 29db94b
PORT_CASE_TREE        := $(PORT_CASE_DIR)/release_1.3
PORT_CASE_RUNS_1_4    := reset_cut_read
PORT_CASE_RELEASE_1_4 := 4abe7a5
PORT_CASE_TREE_1_4    := $(PORT_CASE_DIR)/release_1.4

# A release's RTL and macro models with the working tree's bench
#   $(call port_case_tree,RELEASE,FOLDER)
port_case_tree = rm -rf $(2) && mkdir -p $(2)/tests \
                 && git archive $(1) rtl model/macros | tar -x -C $(2) \
                 && cp -r tb $(2)/ && cp model/*.sv $(2)/model/ && cp -r tests/cells $(2)/tests/

.PHONY: port-cases port-cases-release-1.3 port-cases-release-1.4

# Every run passes on the working tree.
port-cases:
	@rm -rf $(PORT_CASE_DIR)/current && mkdir -p $(PORT_CASE_DIR)/current
	@failed=0; \
	for run in $(PORT_CASE_RUNS) $(PORT_CASE_RUNS_1_4); do \
	  $(SIM_RUN) -f tb/scrx_tb.f --top scrx_tb --seed 1 +test=$$run > $(PORT_CASE_DIR)/current/$$run.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(PORT_CASE_DIR)/current/$$run.log \
	     && ! grep -q '^BENCH FAIL' $(PORT_CASE_DIR)/current/$$run.log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL, see $(PORT_CASE_DIR)/current/$$run.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed = 0 ]

# Every run fails on the RTL of release 1.3, with the line that shows its
# fault. The release has no phase ports, so the three runs that do not use
# them are built from a copy of the bench without those two connections,
# and divided_phase is built from the bench itself and must not build.
port-cases-release-1.3:
	$(call port_case_tree,$(PORT_CASE_RELEASE),$(PORT_CASE_TREE))
	sed '/^ *\.phase_[hq] *(/d' tb/scrx_tb.sv > $(PORT_CASE_TREE)/tb/scrx_tb_release.sv
	sed 's|^tb/scrx_tb.sv|tb/scrx_tb_release.sv|' tb/scrx_tb.f > $(PORT_CASE_TREE)/tb/scrx_tb_release.f
	cd $(PORT_CASE_TREE) && for run in frame_phase reset_retake scan_exit_port; do \
	  $(SIM_RUN) -f tb/scrx_tb_release.f --top scrx_tb --seed 1 +test=$$run > $$run.log 2>&1; \
	done; true
	cd $(PORT_CASE_TREE) && $(SIM_RUN) -f tb/scrx_tb.f --top scrx_tb --seed 1 +test=divided_phase \
	  > divided_phase.log 2>&1; true
	@for run in $(PORT_CASE_RUNS); do \
	  ! grep -qx 'BENCH PASS' $(PORT_CASE_TREE)/$$run.log || { echo "$$run passes on release 1.3"; exit 1; }; \
	done
	@echo "frame_phase:" && grep -m 1 'never delivered' $(PORT_CASE_TREE)/frame_phase.log
	@echo "reset_retake:" && grep -m 1 'after the COMB_CTRL read' $(PORT_CASE_TREE)/reset_retake.log
	@echo "scan_exit_port:" && grep -m 1 'after the scan exit left a write pending' $(PORT_CASE_TREE)/scan_exit_port.log \
	  && grep -m 1 'held through the scan exit returned' $(PORT_CASE_TREE)/scan_exit_port.log
	@echo "divided_phase:" && ! grep -q '^run divided_phase' $(PORT_CASE_TREE)/divided_phase.log \
	  && grep -m 2 'phase_[hq]' $(PORT_CASE_TREE)/divided_phase.log
	@echo "port-cases-release-1.3: every run fails on release 1.3, as it must"

# The run fails on the RTL of release 1.4 because a repeated read returns
# fewer slips than occurred since the read that rst_reg_n cut was performed.
port-cases-release-1.4:
	$(call port_case_tree,$(PORT_CASE_RELEASE_1_4),$(PORT_CASE_TREE_1_4))
	cd $(PORT_CASE_TREE_1_4) && for run in $(PORT_CASE_RUNS_1_4); do \
	  $(SIM_RUN) -f tb/scrx_tb.f --top scrx_tb --seed 1 +test=$$run > $$run.log 2>&1; \
	done; true
	@for run in $(PORT_CASE_RUNS_1_4); do \
	  ! grep -qx 'BENCH PASS' $(PORT_CASE_TREE_1_4)/$$run.log || { echo "$$run passes on release 1.4"; exit 1; }; \
	done
	@echo "reset_cut_read:" && grep -m 1 'fewer than the slips since the cut read' $(PORT_CASE_TREE_1_4)/reset_cut_read.log \
	  && grep '^clk_reg .* failed$$' $(PORT_CASE_TREE_1_4)/reset_cut_read.log
	@echo "port-cases-release-1.4: every run fails on release 1.4, as it must"
