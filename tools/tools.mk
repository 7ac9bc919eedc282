# Tool names, options and command lines, included by the top Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Installed commands that the build needs
TOOL_COMMANDS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)

SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 8
EQUIV_WALL_S := 1800

# Kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_SS := $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
LIB_FF := $(subst _SS_,_FF_,$(LIB_SS))
LIB_SS_SLVT := $(subst _LVT_,_SLVT_,$(LIB_SS))
LIB_FF_SLVT := $(subst _LVT_,_SLVT_,$(LIB_FF))
LIB_MACRO := $(LIB_DIR)/fakeram_256x128.lib

# Synthesis
# $(call synth_run,OUT_DIR,SOURCES,SDC) writes OUT_DIR/cse_top.v and OUT_DIR/stages.
SYNTH_SCRIPT := tools/synth.tcl
synth_run = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(LIB_SS)" SYNTH_MACRO_LIB=$(LIB_MACRO) \
  SYNTH_SDC=$(3) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2)

# Layout
# $(call pnr_script,SCRIPT) runs one stage script of flow/ in a fresh session. It stops at anything
# dropped or guessed (a constraint that matches nothing, say) and fails unless the checks named for
# its stage pass. Setup and hold wait for the clock tree, and the scan inputs float until the
# chains are stitched, so the floorplan is not held to timed endpoints.
PNR_CHECKS_floorplan := clocked power_grid
PNR_CHECKS_place := placement power_grid clocked timed
PNR_CHECKS_cts := placement power_grid clocked
PNR_CHECKS_groute := placement power_grid clocked
PNR_CHECKS_route := placement power_grid clocked routed route_violations
PNR_CHECKS_hold := placement power_grid clocked routed route_violations limits
PNR_CHECKS_final := placement power_grid clocked routed route_violations limits

# From the clock tree on, a session holds the slow and the fast corner, and the end checks call
# the timer without naming one (STA-1556). The 27 unread inputs that the sign-off configuration
# lists then count as unconstrained (STA-9764), because their input delays name a reference pin
# of the tree. The count is part of the pattern, so that any other such endpoint still stops.
PNR_ALLOW_AFTER_TREE := 'STA-1556' 'STA-9764:*27 unconstrained endpoint*'
PNR_ALLOW_cts := $(PNR_ALLOW_AFTER_TREE)
PNR_ALLOW_groute := $(PNR_ALLOW_AFTER_TREE)
# The technology LEF gives M5 and Pad density rules that no step of the router holds (DRT-9890),
# both in routing and in the end check of the routes. The kit's KLayout deck has no density
# check for them either.
PNR_ALLOW_route := $(PNR_ALLOW_AFTER_TREE) 'DRT-9890'
PNR_ALLOW_hold := $(PNR_ALLOW_route)
PNR_ALLOW_final := $(PNR_ALLOW_AFTER_TREE) 'DRT-9890'
# The timing ECO round (eco/round.tcl) ends as the final stage does.
PNR_CHECKS_round := $(PNR_CHECKS_final)
PNR_ALLOW_round := $(PNR_ALLOW_final)

# SLVT cells are barred by name before timing repair reads their Liberty, so that one pattern
# matches nothing until then and is let pass.
PNR_STAGE_SCRIPT := tools/pnr_stage.tcl
PNR_SETTINGS := tools/pnr_settings.tcl
PNR_TOOL_FILES := $(PNR_STAGE_SCRIPT) $(PNR_SETTINGS)
pnr_script = PNR_STAGE=$(1) PNR_SETTINGS=$(PNR_SETTINGS) PNR_CHECKS="$(PNR_CHECKS_$(basename $(notdir $(1))))" \
  $(PNR) -exit -no_splash -threads $(PNR_THREADS) --no-guess --allow 'STA-0101:*_SL' \
  $(foreach code,$(PNR_ALLOW_$(basename $(notdir $(1)))),--allow $(code)) $(PNR_STAGE_SCRIPT)

# Reference for the equivalence check
# $(call equiv_ref,OUT,SOURCES,REMOVED_PORTS) writes the RTL as a flat word-level reference.
equiv_ref = $(SYNTH) ref --top cse_top $(foreach lib,$(LIB_SS) $(LIB_MACRO),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) -o $(1) $(2)

# Equivalence check
# $(call equiv_run,WORK_DIR) runs the job file WORK_DIR/job.yaml from the real folder. The checker
# refuses paths through a symbolic link, and build/ is one.
EQUIV_JOB := python3 tools/equiv_job.py
equiv_run = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml
