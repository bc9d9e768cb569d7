# ============================================================================
# tools.mk : tool commands, options and platform libraries
# ============================================================================

comma            := ,
space            := $() $()

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

# Every run uses the same thread count, so that results repeat exactly.
THREADS          ?= 4

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB     := $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF     := $(PLATFORM_DIR)/lef

# Liberty of one corner, LVT first
#   $(call corner_libs,SS|TT|FF)
corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(PLATFORM_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(PLATFORM_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

LIBS_SLOW        := $(call corner_libs,SS)
LIBS_TYPICAL     := $(call corner_libs,TT)
LIBS_FAST        := $(call corner_libs,FF)

TECH_LEF         := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS        := $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH            := /usr/local/bin/gatesyn
SYNTH_LANE       := $(SYNTH) tools/synth_lane.tcl
SYNTH_VERSION    := $(shell $(SYNTH) --version 2>/dev/null)

# Cells, registers and area from a run's report folder
#   $(call synth_summary,REPORT DIR)
synth_summary     = grep -E '^(cells|registers|area) ' $(1)/results.rpt

# Plain synthesis of a copy of the lane, for a check of a changed RTL
#   $(call synth_plain,TOP,LIBERTY FILES,OUTPUT,SOURCES)
synth_plain       = $(SYNTH) --top $(1) $(addprefix --lib ,$(2)) --threads $(THREADS) --same-polarity -o $(3) $(4)

# Reference of the RTL for the equivalence check
#   $(call synth_reference,TOP,LIBERTY FILES,OUTPUT,SOURCES)
synth_reference   = $(SYNTH) ref --threads $(THREADS) --top $(1) $(addprefix --lib ,$(2)) \
                    -o $(3) --findings $(3).findings $(4)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The OpenROAD flow scripts run on this executable (OPENROAD_EXE).
PNR              := /usr/local/bin/laypnr
PNR_RUN          := $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION      := $(shell $(PNR) --version 2>/dev/null)

# Lane flow settings that only laypnr takes. CTS_ARGS replaces the flow's
# own options of the tree builder, so it repeats the configuration's buffer
# list (expanded in the flow's make). -max_skew keeps the tree from spending
# skew on timing, which would move the clock offsets that the lane is
# balanced for, and the LMS clock gate is not copied. After detailed
# routing, a hook repairs timing on extracted wires.
PNR_LANE_SETTINGS = CTS_ARGS='-buf_list {$$(CTS_BUF_LIST)} -root_buf $$(firstword $$(CTS_BUF_LIST)) -max_skew 20 -no_gate_clones' \
                    POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/lane_post_route.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM              := /usr/local/bin/poppy
SIM_THREADS      ?= 1
SIM_RUN          := $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Two-state build of a bench, as the sign-off bench check makes it, and its
# run with the clock period that the check adds
#   $(call verilate_bench,FILE LIST,TOP,OUTPUT FOLDER)
VERILATOR        ?= verilator
verilate_bench    = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    --x-initial unique --x-assign unique -j $(THREADS) --Mdir $(3) -o $(2) \
                    --top-module $(2) -f $(1)
VERILATED_ARGS   := +period_ns=0.8889

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV            := /usr/local/bin/eqcheck
EQUIV_WALL_S     := 1800
EQUIV_VERSION    := $(shell $(EQUIV) --version 2>/dev/null)

# The lane's job, with the Liberty files filled in
#   $(call equiv_lane_job,LIBERTY FILES,JOB)
equiv_lane_job    = sed -e "s|@LIBERTY@|[$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(1),'$(lib)')))]|" \
                        -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
                        tools/eqcheck_lane.yaml > $(2)

# Sequential job of the lane against a changed copy, from the domain resets
#   $(call equiv_mutant_job,LIBERTY FILES,JOB)
equiv_mutant_job  = sed -e "s|@LIBERTY@|[$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(1),'$(lib)')))]|" \
                        -e "s|@WALL@|$(EQUIV_MUTANT_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
                        tools/eqcheck_mutant.yaml > $(2)
EQUIV_MUTANT_WALL_S ?= 900

# Register-by-register job of the lane against an earlier release's lane,
# both synthesized alike, with library clock gates read as enables
#   $(call equiv_release_job,LIBERTY FILES,JOB)
equiv_release_job = sed -e "s|@LIBERTY@|[$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(1),'$(lib)')))]|" \
                        -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
                        tools/eqcheck_release.yaml > $(2)

# A check run in its own folder. Only exit 0 is a pass.
#   $(call equiv_run,FOLDER,JOB)
equiv_run         = cd $(1) && $(EQUIV) --config $(2)
equiv_verdict     = grep -E 'Verdict' $(1)
