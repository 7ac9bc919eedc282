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

# SLVT cells are barred by name before timing repair reads their Liberty, so that one pattern
# matches nothing until then and is let pass.
pnr_script = PNR_STAGE=$(1) PNR_CHECKS="$(PNR_CHECKS_$(basename $(notdir $(1))))" \
  $(PNR) -exit -no_splash -threads $(PNR_THREADS) --no-guess --allow 'STA-0101:*_SL' tools/pnr_stage.tcl

# Reference for the equivalence check
# $(call equiv_ref,OUT,SOURCES,REMOVED_PORTS) writes the RTL as a flat word-level reference.
equiv_ref = $(SYNTH) ref --top cse_top $(foreach lib,$(LIB_SS) $(LIB_MACRO),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) -o $(1) $(2)

# Equivalence check
# $(call equiv_run,WORK_DIR) runs the job file WORK_DIR/job.yaml from the real folder. The checker
# refuses paths through a symbolic link, and build/ is one.
EQUIV_JOB := python3 tools/equiv_job.py
equiv_run = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml
