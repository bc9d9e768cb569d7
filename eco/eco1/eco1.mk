# ============================================================================
# eco1.mk : ECO 1 on the released top, clearing counter reads
# ============================================================================
# Release 1.0 stays as the flow builds it. The ECO starts from its final
# database, adds the gates of the patched register file, and leaves its
# own final views under build/eco1/final.

ECO1_DIR      := $(BUILD_DIR)/eco1
ECO1_PATCH    := eco/eco1.patch
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_LOGS     := $(ECO1_DIR)/logs
ECO1_ROUNDS   := $(ECO1_DIR)/eco
ECO1_START    := $(TOP_OUT)/scrx.odb
ECO1_OUT      := $(ECO1_DIR)/final
ECO1_RESULTS  := $(TOP_DIR)/pnr/results/asap7/scrx/eco1
ECO1_FLOW      = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco1,$(TOP_FLOW))

.PHONY: eco1 eco1-src synth-eco1 edit-eco1 route-eco1 equiv-eco1 equiv-eco1-selftest clean-eco1

eco1: $(ECO1_OUT)/scrx.gds $(ECO1_DIR)/synth/scrx.v
eco1-src: $(ECO1_DIR)/src.applied
synth-eco1: $(ECO1_DIR)/synth/scrx.v
edit-eco1: $(ECO1_ROUNDS)/round0.odb
route-eco1: $(ECO1_ROUNDS)/scrx.odb

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A copy of the RTL, models and bench with the ECO's patch applied. The
# project's own sources stay those of release 1.0.

ECO1_COPIED   = $(sort $(wildcard rtl/*/*.v model/*.sv model/macros/*.v tb/*.sv tb/*.f tests/cells/*.v \
                  tests/clock_start_tb.sv tests/reset_x_tb.sv))

$(ECO1_DIR)/src.applied.sha256: FORCE
	$(call stamp,$@,$(ECO1_COPIED) $(ECO1_PATCH),)

$(ECO1_DIR)/src.applied: $(ECO1_DIR)/src.applied.sha256
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new
	@cp --parents $(ECO1_COPIED) $(ECO1_SRC).new
	@patch -d $(ECO1_SRC).new -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	@rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC)
	@cp $< $@
	@echo "eco1: sources patched in $(ECO1_SRC)"

ECO1_RTL       = $(sort $(wildcard $(ECO1_SRC)/rtl/top/*.v)) $(sort $(wildcard $(ECO1_SRC)/rtl/common/*.v))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The reference for equivalence. The layout takes the change by the edit
# below, not from this netlist.

$(ECO1_DIR)/synth/scrx.v.sha256: $(ECO1_DIR)/src.applied FORCE
	$(call stamp,$@,$(ECO1_DIR)/src.applied $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth_top.tcl tools/tools.mk,\
	  $(SYNTH_VERSION) $(LIBS_SLOW) $(TOP_DONT_USE) $(THREADS))

$(ECO1_DIR)/synth/scrx.v: $(ECO1_DIR)/synth/scrx.v.sha256
	@mkdir -p $(ECO1_DIR)/synth/report
	@rm -rf $(ECO1_DIR)/synth/stages
	$(call run,$(ECO1_DIR),synthesis,$(ECO1_LOGS)/synthesis.log,\
	  TOP_RTL='$(ECO1_RTL)' TOP_SDC=$(TOP_SDC) SYNTH_LIBS='$(LIBS_SLOW)' \
	  TOP_MACRO_LIBS='$(TOP_MACRO_LIBS)' SYNTH_DONT_USE='$(TOP_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_TOP) $@ $(ECO1_DIR)/synth/stages $(ECO1_DIR)/synth/report)

# ----------------------------------------------------------------------------
# Edit, placement and routing of the new gates
# ----------------------------------------------------------------------------

ECO1_SESSION   = TOP_FLOW_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
                 ECO_SLOW_LIBS='$(LIBS_SLOW) $(TOP_MACRO_LIBS)' \
                 ECO_FAST_LIBS='$(LIBS_FAST) $(TOP_LANE_FAST) $(TOP_MEMORY_LIBS)' \
                 FILL_CELLS='$(strip $(TOP_FILL_CELLS))' \
                 MIN_ROUTING_LAYER=$(call TOP_LAYER,MIN_ROUTING_LAYER) \
                 MAX_ROUTING_LAYER=$(call TOP_LAYER,MAX_ROUTING_LAYER)

$(ECO1_ROUNDS)/round0.odb.sha256: $(TOP_OUT)/scrx.gds FORCE
	$(call stamp,$@,$(ECO1_START) $(TOP_SDC) $(TOP_CONFIG) $(TOP_MACRO_LIBS) $(TOP_LANE_FAST) flow/top/eco1_edit.tcl,\
	  $(PNR_VERSION) $(TOP_FILL_CELLS) $(THREADS))

$(ECO1_ROUNDS)/round0.odb: $(ECO1_ROUNDS)/round0.odb.sha256 $(TOP_OUT)/scrx.gds
	@mkdir -p $(ECO1_LOGS)
	$(call run,$(ECO1_DIR),edit,$(ECO1_LOGS)/edit.log,\
	  ECO_INPUT=$(ECO1_START) ECO_OUTPUT=$@ ECO_OUTPUT_DEF=$(@:.odb=.def) ECO_DRC_REPORT=$(ECO1_LOGS)/edit_drc.rpt \
	  $(ECO1_SESSION) \
	  $(PNR_RUN) flow/top/eco1_edit.tcl)
	@grep -h 'FLW-0611' $(ECO1_LOGS)/edit.log

# The rounds of release 1.0's ECO stage then mend what sign-off's
# extraction would find over a limit or under the hold margin.
$(ECO1_ROUNDS)/scrx.odb.sha256: $(ECO1_ROUNDS)/round0.odb FORCE
	$(call stamp,$@,$(ECO1_ROUNDS)/round0.odb $(TOP_SDC) constraints/scrx_shift.sdc $(TOP_MACRO_LIBS) \
	  $(TOP_LANE_FAST) tools/top_eco.tcl scripts/extract_rc.tcl scripts/eco_judge.tcl,\
	  $(PNR_VERSION) $(TOP_DONT_USE) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_CASES) $(THREADS))

$(ECO1_ROUNDS)/scrx.odb: $(ECO1_ROUNDS)/scrx.odb.sha256
	@rm -f $(ECO1_ROUNDS)/round[12]* $(ECO1_ROUNDS)/round0_*
	$(call eco_judge,0,$(ECO1_ROUNDS),$(ECO1_LOGS))
	$(call eco_round,0,1,$(ECO1_ROUNDS),$(ECO1_DIR),$(ECO1_LOGS))
	$(call eco_judge,1,$(ECO1_ROUNDS),$(ECO1_LOGS))
	$(call eco_round,1,2,$(ECO1_ROUNDS),$(ECO1_DIR),$(ECO1_LOGS))
	$(call eco_judge,2,$(ECO1_ROUNDS),$(ECO1_LOGS))
	@cp $(ECO1_ROUNDS)/round2.odb $@

# ----------------------------------------------------------------------------
# Final: extraction, grid analysis, netlist and GDS
# ----------------------------------------------------------------------------
# The flow's final steps run in a variant of their own, from the routed
# ECO database and the released top's routed constraints.

$(ECO1_RESULTS)/6_final.odb.sha256: $(ECO1_ROUNDS)/scrx.odb FORCE
	$(call stamp,$@,$(ECO1_ROUNDS)/scrx.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) flow/top/final_report.tcl $(wildcard $(LANE_GDS)),$(PNR_VERSION))

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_final.odb.sha256
	@rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS)
	@cp $(ECO1_ROUNDS)/scrx.odb $(ECO1_RESULTS)/5_route.odb
	@cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(call run,$(ECO1_DIR),final report,$(ECO1_LOGS)/final_report.log,\
	  $(ECO1_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(call run,$(ECO1_DIR),GDS,$(ECO1_LOGS)/gds.log,$(ECO1_FLOW) do-gds)

$(ECO1_OUT)/scrx.gds: $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(ECO1_OUT)
	@for type in odb def v spef sdc; do cp $(ECO1_RESULTS)/6_final.$$type $(ECO1_OUT)/scrx.$$type; done
	@cp $< $@
	@echo "eco1: final views in $(ECO1_OUT)"

clean-eco1:
	rm -rf $(ECO1_DIR) $(ECO1_RESULTS)

# ----------------------------------------------------------------------------
# Equivalence of the ECO's netlist with the patched RTL
# ----------------------------------------------------------------------------
# Both sides without scan outputs, with scan_en and test_mode held at 0.
# The lane and the memories are compared at their pins.

ECO1_EQ        := $(ECO1_DIR)/equivalence
ECO1_EQ_LIBS    = $(LIBS_SLOW) $(abspath $(TOP_MACRO_LIBS))

$(ECO1_EQ)/in/net.v: $(ECO1_OUT)/scrx.gds flow/top/eco1_equivalence_netlist.tcl
	@mkdir -p $(dir $@)
	$(call run,$(ECO1_DIR),netlist for equivalence,$(ECO1_LOGS)/equivalence_netlist.log,\
	  ECO_DB=$(ECO1_OUT)/scrx.odb ECO_NETLIST=$@ $(PNR_RUN) flow/top/eco1_equivalence_netlist.tcl)

$(ECO1_EQ)/in/ref.v: $(ECO1_DIR)/src.applied
	@mkdir -p $(dir $@)
	$(call run,$(ECO1_DIR),reference for equivalence,$(ECO1_LOGS)/equivalence_reference.log,\
	  $(call synth_reference,scrx,$(ECO1_EQ_LIBS),$@,$(ECO1_RTL)) --remove-port scan_out)

equiv-eco1: $(ECO1_EQ)/in/net.v $(ECO1_EQ)/in/ref.v
	@$(call equiv_top_job,$(ECO1_EQ_LIBS),$(ECO1_EQ)/job.yaml)
	$(call run,$(ECO1_DIR),equivalence,$(ECO1_DIR)/reports/equivalence.log,\
	  $(call equiv_run,"$$(realpath $(ECO1_EQ))",job.yaml))
	@$(call equiv_verdict,$(ECO1_DIR)/reports/equivalence.log)

# The same job on release 1.0's netlist, which lacks the edit, must find a
# difference.
ECO1_EQ_FAULT  := $(ECO1_DIR)/equivalence-selftest

equiv-eco1-selftest: $(ECO1_EQ)/in/ref.v $(TOP_OUT)/scrx.gds
	@rm -rf $(ECO1_EQ_FAULT) && mkdir -p $(ECO1_EQ_FAULT)/in
	@cp $(ECO1_EQ)/in/ref.v $(ECO1_EQ)/in/ref.v.boxes $(ECO1_EQ_FAULT)/in/
	$(call run,$(ECO1_DIR),netlist of release 1.0 for equivalence,$(ECO1_LOGS)/equivalence_selftest_netlist.log,\
	  ECO_DB=$(TOP_OUT)/scrx.odb ECO_NETLIST=$(ECO1_EQ_FAULT)/in/net.v $(PNR_RUN) flow/top/eco1_equivalence_netlist.tcl)
	@$(call equiv_top_job,$(ECO1_EQ_LIBS),$(ECO1_EQ_FAULT)/job.yaml)
	@( $(call equiv_run,"$$(realpath $(ECO1_EQ_FAULT))",job.yaml) ) > $(ECO1_EQ_FAULT)/equivalence.log 2>&1; status=$$?; \
	 $(call equiv_verdict,$(ECO1_EQ_FAULT)/equivalence.log); \
	 if [ $$status -ne 1 ]; then \
	   echo "equiv-eco1-selftest: exit $$status on release 1.0's netlist, where only 1 (a difference) passes"; exit 1; fi
	@echo "equiv-eco1-selftest: release 1.0's netlist differs from the patched RTL, as it must"
