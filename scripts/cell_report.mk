# ============================================================================
# cell_report.mk : cells and area by kind at both levels
# ============================================================================

CELL_REPORT          := $(BUILD_DIR)/checks/cell_report.txt
CELL_REPORT_SELFTEST := $(BUILD_DIR)/checks/selftest/cell_report

# The final DEF of each level, and the sign-off report of each where one
# exists. A report of an older layout fails the comparison.
CELL_REPORT_LANE_DEF     ?= $(LANE_DIR)/final/scrx_lane.def
CELL_REPORT_TOP_DEF      ?= $(TOP_OUT)/scrx.def
CELL_REPORT_LANE_SIGNOFF ?= $(wildcard $(BUILD_DIR)/signoff/scrx_lane/report.json)
CELL_REPORT_TOP_SIGNOFF  ?= $(wildcard $(BUILD_DIR)/signoff/scrx/report.json)
CELL_REPORT_LEFS          = $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x32.lef $(TOP_REGFILE_LEF) $(TOP_LANE_LEF)

# The lane's functional cells, spares aside, stay within the cell area goal
# of release 1.2. Sign-off's own goal counts the spares.
CELL_REPORT_LANE_LIMIT   := 3980

cell_report = python3 scripts/cell_report.py $(1)

.PHONY: cell-report cell-report-selftest

cell-report:
	@$(call cell_report,--lef $(CELL_REPORT_LEFS) --lane-limit $(CELL_REPORT_LANE_LIMIT) \
	  --lane-def $(CELL_REPORT_LANE_DEF) --lane-netlist $(LANE_NET) \
	  --top-def $(CELL_REPORT_TOP_DEF) --top-netlist $(TOP_NET) \
	  $(if $(CELL_REPORT_LANE_SIGNOFF),--lane-signoff $(CELL_REPORT_LANE_SIGNOFF)) \
	  $(if $(CELL_REPORT_TOP_SIGNOFF),--top-signoff $(CELL_REPORT_TOP_SIGNOFF)) \
	  --output $(CELL_REPORT))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The small layout in tests/cases stands in for both levels, with the
# kit's cell LEFs alone. Its cells
# without the spare pass a limit of 1.2 um2 that its cells with the spare
# would miss. It must fail a limit of 1.0 um2, a sign-off figure that
# differs, and a DEF that does not exist.

CELL_REPORT_CASE = --lef $(CELL_LEFS) --lane-def tests/cases/cell_report_tiny.def --lane-netlist tests/cases/cell_report_tiny.v \
                   --top-def tests/cases/cell_report_tiny.def --top-netlist tests/cases/cell_report_tiny.v

#   $(call cell_report_fails,NAME,PATTERN,OPTIONS)
cell_report_fails = if $(call cell_report,$(3) --output $(CELL_REPORT_SELFTEST)/$(1).txt) \
                      > $(CELL_REPORT_SELFTEST)/$(1).log 2>&1; then \
                      echo "cell_report.py passed $(1), see $(CELL_REPORT_SELFTEST)/$(1).log"; exit 1; fi; \
                    grep -E '$(2)' $(CELL_REPORT_SELFTEST)/$(1).log || \
                      { echo "cell_report.py printed no line '$(2)', see $(CELL_REPORT_SELFTEST)/$(1).log"; exit 1; };

cell-report-selftest:
	@mkdir -p $(CELL_REPORT_SELFTEST)
	@$(call cell_report,$(CELL_REPORT_CASE) --lane-limit 1.2 --output $(CELL_REPORT_SELFTEST)/within.txt) \
	   > $(CELL_REPORT_SELFTEST)/within.log 2>&1 || \
	 { echo "cell_report.py failed the small layout within its limit, see $(CELL_REPORT_SELFTEST)/within.log"; exit 1; }
	@for line in '^Clock tree buffers and inverters +1 ' '^Spare cells +1 +0\.0583$$' '^Cell area with spares +5 +1\.2247$$' \
	             '^  Taps +1 ' '^  Decap +1 '; do \
	   grep -qE "$$line" $(CELL_REPORT_SELFTEST)/within.log || \
	   { echo "cell_report.py printed no line '$$line', see $(CELL_REPORT_SELFTEST)/within.log"; exit 1; }; \
	 done
	@$(call cell_report_fails,over_limit,^FAIL lane functional cell area,$(CELL_REPORT_CASE) --lane-limit 1.0)
	@$(call cell_report_fails,signoff_differs,^FAIL lane cell area .* difference,\
	   $(CELL_REPORT_CASE) --lane-limit 1.2 --lane-signoff tests/cases/cell_report_signoff.json)
	@$(call cell_report_fails,missing,^FAIL input lane DEF,\
	   $(CELL_REPORT_CASE) --lane-limit 1.2 --lane-def $(CELL_REPORT_SELFTEST)/missing.def)
	@echo "cell-report-selftest: every bad input failed as expected"
