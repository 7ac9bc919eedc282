# Layout stages of cse, included by the top Makefile after tools/tools.mk
# pnr_script, from tools/tools.mk, runs one stage script.

LAYOUT_DIR := build/cse
PLACE_DEF := $(LAYOUT_DIR)/3_place.def
PLACE_NETLIST := $(LAYOUT_DIR)/3_place.v
PLACE_CHAINS := $(LAYOUT_DIR)/scan_chains.txt

# The clock tree's cells are SLVT, every other cell LVT.
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LAYOUT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(LIB_SS) $(LIB_SS_SLVT) $(LIB_MACRO)" \
  NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) OUT_DIR=$(LAYOUT_DIR)

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/outline.tcl flow/pin_order.txt flow/read_design.tcl \
  flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl flow/fences.tcl flow/place_pins.tcl \
  flow/pdn.tcl flow/supply_check.tcl flow/area.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/read_design.tcl flow/place.tcl flow/clock_leaves.tcl flow/macro_buffers.tcl flow/scan_stitch.tcl flow/fence_buffers.tcl \
  flow/supply_check.tcl flow/area.tcl flow/bumps.tcl

.PHONY: floorplan place outline pin-order check-floorplan check-floorplan-cases layout-picture

# Outline, frozen at RTL freeze; rerun by hand before that
outline: $(SYNTH_NETLIST)
	$(PYTHON) flow/outline.py --netlist $(SYNTH_NETLIST) --lef $(LAYOUT_LEFS) -o flow/outline.tcl

# Pin order, from the top module's ports and the outline
pin-order:
	$(PYTHON) flow/pin_order.py --top rtl/cse_top.sv -o flow/pin_order.txt

$(LAYOUT_DIR)/pin_order.txt: rtl/cse_top.sv flow/outline.tcl flow/settings.tcl flow/pin_order.py
	@mkdir -p $(LAYOUT_DIR)
	$(PYTHON) flow/pin_order.py --top rtl/cse_top.sv -o $@ > /dev/null
	@cmp -s $@ flow/pin_order.txt || { echo "flow/pin_order.txt is stale: run make pin-order" >&2; exit 1; }

# Floorplan
$(STAMPS)/floorplan.stamp: FORCE | $(SYNTH_NETLIST) $(LAYOUT_DIR)/pin_order.txt
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(PNR_TOOL_FILES) --value '$(LAYOUT_ENV)' --value '$(call pnr_script,)'

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.stamp | $(SYNTH_NETLIST) $(LAYOUT_DIR)/pin_order.txt
	@mkdir -p $(LAYOUT_DIR)
	rm -f $@
	$(LAYOUT_ENV) $(call pnr_script,flow/floorplan.tcl) > $(LAYOUT_DIR)/floorplan.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan swap|fence|pins|supply):" $(LAYOUT_DIR)/floorplan.log

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# Placement, scan stitching, repair, global route and supply drop
$(STAMPS)/place.stamp: FORCE | $(LAYOUT_DIR)/1_floorplan.odb
	@$(STAMP) $@ $(LAYOUT_DIR)/1_floorplan.def $(PLACE_SCRIPTS) $(PNR_TOOL_FILES) --value '$(LAYOUT_ENV)' --value '$(call pnr_script,)'

$(PLACE_DEF): $(STAMPS)/place.stamp | $(LAYOUT_DIR)/1_floorplan.odb
	rm -f $@
	$(LAYOUT_ENV) $(call pnr_script,flow/place.tcl) > $(LAYOUT_DIR)/place.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/place.log; exit 1; }
	@grep -E '^(clock leaves|scan chains|macro buffers|ports|supply|placement|global route|bumps):|GRT-9038|GRT-9011|Percentage drop' $(LAYOUT_DIR)/place.log | tail -n 16

$(PLACE_NETLIST) $(PLACE_CHAINS): $(PLACE_DEF)

place: $(PLACE_DEF)

# Floorplan and scan targets on the placed design, and the cases that must fail them
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --floorplan $(LAYOUT_DIR)/1_floorplan.def \
  --chains $(PLACE_CHAINS) --lef $(LAYOUT_LEFS)

check-floorplan: $(PLACE_DEF) check-floorplan-cases
	$(CHECK_FLOORPLAN) --placed $(PLACE_DEF)

check-floorplan-cases: $(PLACE_DEF)
	@mkdir -p $(LAYOUT_DIR)/cases
	$(PYTHON) tests/cases/floorplan_faults.py $(PLACE_DEF) $(LAYOUT_DIR)/cases/faulty.def
	@if $(CHECK_FLOORPLAN) --placed $(LAYOUT_DIR)/cases/faulty.def > $(LAYOUT_DIR)/cases/faulty.log; then \
	  echo "check_floorplan.py passed a layout with faults" >&2; exit 1; fi
	@grep -q 'wants MY' $(LAYOUT_DIR)/cases/faulty.log && grep -q 'pins off their edge' $(LAYOUT_DIR)/cases/faulty.log \
	  && grep -q 'chains broken' $(LAYOUT_DIR)/cases/faulty.log \
	  || { echo "check_floorplan.py missed a fault" >&2; cat $(LAYOUT_DIR)/cases/faulty.log; exit 1; }
	@if $(CHECK_FLOORPLAN) --placed $(PLACE_DEF) --settings flow/settings.tcl --settings tests/cases/settings_faulty.tcl > $(LAYOUT_DIR)/cases/settings.log; then \
	  echo "check_floorplan.py passed faulty settings" >&2; exit 1; fi
	@grep -q 'signal layers' $(LAYOUT_DIR)/cases/settings.log || { cat $(LAYOUT_DIR)/cases/settings.log; exit 1; }
	@echo "check_floorplan.py fails both faulty cases"

# Picture of the placement, drawn by the open tools
# Cells are only drawn when several pixels wide, so the picture is drawn large and then shrunk.
layout-picture: $(PLACE_DEF)
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$(LAYOUT_DIR)/layout_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	convert $(LAYOUT_DIR)/layout_full.png -resize 640x -colors 32 $(LAYOUT_DIR)/layout.png

# Clock trees and repair behind them; from here on hold is repaired at the fast corner too
# The timer refuses a second library of one name, so the fast corner reads a copy of the
# bank's typical view under a name of its own.
FAST_MACRO_LIB := $(LAYOUT_DIR)/fakeram_256x128_fast.lib
LAYOUT_FAST_ENV = FAST_LIB_FILES="$(LIB_FF) $(LIB_FF_SLVT) $(FAST_MACRO_LIB)"

$(FAST_MACRO_LIB): $(LIB_MACRO)
	@mkdir -p $(LAYOUT_DIR)
	sed '1s/^library(fakeram_256x128)/library(fakeram_256x128_fast)/' $< > $@
	grep -q '^library(fakeram_256x128_fast)' $@
CTS_DEF := $(LAYOUT_DIR)/4_cts.def
CTS_SCRIPTS := flow/settings.tcl flow/read_design.tcl flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_offset.tcl \
  flow/timing_summary.tcl flow/fence_buffers.tcl flow/supply_check.tcl flow/area.tcl

.PHONY: cts

$(STAMPS)/cts.stamp: FORCE | $(PLACE_DEF)
	@$(STAMP) $@ $(PLACE_DEF) $(CTS_SCRIPTS) $(PNR_TOOL_FILES) --value '$(LAYOUT_ENV) $(LAYOUT_FAST_ENV)' --value '$(call pnr_script,)'

$(CTS_DEF): $(STAMPS)/cts.stamp | $(PLACE_DEF) $(FAST_MACRO_LIB)
	rm -f $@
	$(LAYOUT_ENV) $(LAYOUT_FAST_ENV) $(call pnr_script,flow/cts.tcl) > $(LAYOUT_DIR)/cts.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/cts.log; exit 1; }
	@grep -E '^(clock trunk|clock tree|clock balance|tree|repair|cts|supply):' $(LAYOUT_DIR)/cts.log | grep -v ' from its nearest register'

cts: $(CTS_DEF)

# Global route with repair, then detailed route once setup is near enough
ROUTE_DEF := $(LAYOUT_DIR)/5_2_route.def
ROUTE_SCRIPTS := flow/settings.tcl flow/read_design.tcl flow/route.tcl flow/clock_offset.tcl flow/timing_summary.tcl flow/fence_buffers.tcl \
  flow/supply_check.tcl flow/area.tcl

.PHONY: route final gds routed-picture clock-picture

$(STAMPS)/route.stamp: FORCE | $(CTS_DEF)
	@$(STAMP) $@ $(CTS_DEF) $(ROUTE_SCRIPTS) $(PNR_TOOL_FILES) --value '$(LAYOUT_ENV) $(LAYOUT_FAST_ENV)' --value '$(call pnr_script,)'

$(ROUTE_DEF): $(STAMPS)/route.stamp | $(CTS_DEF) $(FAST_MACRO_LIB)
	rm -f $@
	$(LAYOUT_ENV) $(LAYOUT_FAST_ENV) $(call pnr_script,flow/route.tcl) > $(LAYOUT_DIR)/route.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/route.log; exit 1; }
	@grep -E '^(groute_first|groute|global route|repair|supply):|GRT-9038|GRT-9011' $(LAYOUT_DIR)/route.log | tail -n 12

route: $(ROUTE_DEF)

# Hold repair on the routed database, with the flow's extraction
HOLD_DEF := $(LAYOUT_DIR)/5_3_hold.def
HOLD_SCRIPTS := flow/settings.tcl flow/read_design.tcl flow/hold.tcl flow/clock_routed.tcl flow/timing_summary.tcl \
  flow/supply_check.tcl flow/area.tcl

.PHONY: hold

$(STAMPS)/hold.stamp: FORCE | $(ROUTE_DEF)
	@$(STAMP) $@ $(ROUTE_DEF) $(HOLD_SCRIPTS) $(PNR_TOOL_FILES) --value '$(LAYOUT_ENV) $(LAYOUT_FAST_ENV)' --value '$(call pnr_script,)'

$(HOLD_DEF): $(STAMPS)/hold.stamp | $(ROUTE_DEF) $(FAST_MACRO_LIB)
	rm -f $@
	$(LAYOUT_ENV) $(LAYOUT_FAST_ENV) $(call pnr_script,flow/hold.tcl) > $(LAYOUT_DIR)/hold.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/hold.log; exit 1; }
	@grep -E '^(hold_start|hold|supply):' $(LAYOUT_DIR)/hold.log

hold: $(HOLD_DEF)

# Fill, extracted timing and the final database for sign-off
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_SCRIPTS := flow/settings.tcl flow/read_design.tcl flow/final.tcl flow/timing_summary.tcl flow/supply_check.tcl \
  flow/area.tcl

$(STAMPS)/final.stamp: FORCE | $(HOLD_DEF)
	@$(STAMP) $@ $(HOLD_DEF) $(FINAL_SCRIPTS) $(PNR_TOOL_FILES) --value '$(LAYOUT_ENV) $(LAYOUT_FAST_ENV)' --value '$(call pnr_script,)'

$(FINAL_DEF): $(STAMPS)/final.stamp | $(HOLD_DEF) $(FAST_MACRO_LIB)
	rm -f $@
	$(LAYOUT_ENV) $(LAYOUT_FAST_ENV) $(call pnr_script,flow/final.tcl) > $(LAYOUT_DIR)/final.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/final.log; exit 1; }
	@grep -E '^(final|supply):' $(LAYOUT_DIR)/final.log

final: $(FINAL_DEF)

# GDS of the final database with the kit's cell layouts, streamed by KLayout
# The platform has no layout of the bank, so its cell stays empty and sign-off takes it as a black box.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FINAL_GDS := $(LAYOUT_DIR)/final.gds

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	rm -f $@
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
	  --gds $(LAYOUT_GDS) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --top cse_top --empty 'fakeram_*' -o $@ > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@grep '^gds:' $(LAYOUT_DIR)/gds.log

gds: $(FINAL_GDS)

# Picture of the routed layout, after its hold repair
routed-picture: $(HOLD_DEF)
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(HOLD_DEF) IMAGE_FILE=$(LAYOUT_DIR)/routed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1
	convert $(LAYOUT_DIR)/routed_full.png -resize 600x -colors 24 $(LAYOUT_DIR)/routed.png

# Picture of the clock trees' upper nets on the routed layout
clock-picture: $(HOLD_DEF)
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(HOLD_DEF) IMAGE_FILE=$(LAYOUT_DIR)/clock_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/clock_picture.tcl > $(LAYOUT_DIR)/clock_picture.log 2>&1
	convert $(LAYOUT_DIR)/clock_full.png -resize 640x -colors 32 $(LAYOUT_DIR)/clock_tree.png

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF, and SDC for each mode and corner
# The views are written from an SDC without the port driving cells, because the timing model
# would otherwise count the driver of the clock port into every arc.
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_SDC := $(VIEW_DIR)/cse_func_views.sdc
LIB_TT := $(subst _SS_,_TT_,$(LIB_SS))
view_libs_slow = $(LIB_SS) $(LIB_SS_SLVT) $(LIB_MACRO)
view_libs_typical = $(LIB_TT) $(subst _SS_,_TT_,$(LIB_SS_SLVT)) $(LIB_MACRO)
view_libs_fast = $(LIB_FF) $(LIB_FF_SLVT) $(LIB_MACRO)

$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(VIEW_DIR)/cse_top_%.lib: $(FINAL_DEF) $(VIEW_SDC) flow/views.tcl
	$(LAYOUT_ENV) LIB_FILES="$(view_libs_$*)" SDC_FILE=$(VIEW_SDC) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* \
	  $(call pnr_script,flow/views.tcl) > $(VIEW_DIR)/views_$*.log 2>&1 || { tail -n 30 $(VIEW_DIR)/views_$*.log; exit 1; }
	@grep '^views:' $(VIEW_DIR)/views_$*.log

$(VIEW_DIR)/cse_top.lef: $(VIEW_DIR)/cse_top_slow.lib

# Stand-alone SDC for each mode and corner
# The port delays name the register nearest the mean clock arrival, which is another register at
# each corner, so each corner gets a file of its own. The files are written by OpenROAD, the timer
# of sign-off, because the layout tool's timer picks other registers.
HANDOFF_CORNERS := slow typical fast
VIEW_THREADS := 4
handoff_sdcs = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(1)/cse_$(mode)_$(corner).sdc))

# $(call handoff_sdc,LAYOUT,MODE_CORNER,SETTINGS) writes $@ from LAYOUT/final.v and final.spef.
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_sdc = LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(view_libs_$(call handoff_corner,$(2)))" \
  HANDOFF_NETLIST=$(1)/final.v HANDOFF_SPEF=$(1)/final.spef \
  HANDOFF_CONSTRAINTS=constraints/cse_$(call handoff_mode,$(2)).sdc HANDOFF_MODE=$(call handoff_mode,$(2)) \
  HANDOFF_CORNER=$(call handoff_corner,$(2)) HANDOFF_SDC=$@ $(3) \
  openroad -no_splash -exit -threads $(VIEW_THREADS) flow/handoff_sdc.tcl > $(basename $@).log 2>&1 \
  || { tail -n 30 $(basename $@).log; exit 1; }

VIEW_HANDOFF_SDCS := $(call handoff_sdcs,$(VIEW_DIR))

$(VIEW_HANDOFF_SDCS): $(VIEW_DIR)/cse_%.sdc: $(FINAL_DEF) $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(VIEW_DIR)
	$(call handoff_sdc,$(LAYOUT_DIR),$*)
	@grep '^handoff sdc:' $(basename $@).log

VIEWS := $(VIEW_DIR)/cse_top.odb $(VIEW_DIR)/cse_top.gds $(VIEW_DIR)/cse_top.lef \
  $(foreach corner,slow typical fast,$(VIEW_DIR)/cse_top_$(corner).lib) \
  $(VIEW_DIR)/cse_top.v $(VIEW_DIR)/cse_top.spef $(VIEW_HANDOFF_SDCS) \
  $(VIEW_DIR)/slvt_cells.csv

$(VIEW_DIR)/cse_top.odb: $(FINAL_DEF)
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/final.odb $@
$(VIEW_DIR)/slvt_cells.csv: $(FINAL_DEF) scripts/cell_lists.py
	@mkdir -p $(VIEW_DIR)
	$(PYTHON) scripts/cell_lists.py slvt $(FINAL_DEF) -o $@

$(VIEW_DIR)/cse_top.gds: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@
$(VIEW_DIR)/cse_top.v: $(FINAL_DEF)
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/final.v $@
$(VIEW_DIR)/cse_top.spef: $(FINAL_DEF)
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/final.spef $@

.PHONY: views
views: $(VIEWS)
	@ls -l $(VIEWS)

# Hold cells by class on the routed layout, read by sign-off's timer at each corner, and the layout
# timer's reading of the same ends at FF beside it (make hold-paths)
HOLD_PATHS_DIR := $(LAYOUT_DIR)/hold_paths
hold_paths_libs_slow = $(LIB_SS) $(LIB_SS_SLVT) $(LIB_MACRO)
hold_paths_libs_fast = $(LIB_FF) $(LIB_FF_SLVT) $(LIB_MACRO)

hold_paths_run = HOLD_LEFS="$(LAYOUT_LEFS)" HOLD_LIBS="$(hold_paths_libs_$(1))" HOLD_DEF=$(FINAL_DEF) \
  HOLD_SPEF=$(LAYOUT_DIR)/final.spef HOLD_SDC=$(FUNC_SDC) HOLD_SLACK_BOUND_PS=200 \
  HOLD_CSV=$(HOLD_PATHS_DIR)/$(1).csv HOLD_ALL_CSV=$(HOLD_PATHS_DIR)/$(1)_all.csv \
  openroad -no_splash -exit -threads $(VIEW_THREADS) scripts/hold_paths.tcl \
  > $(HOLD_PATHS_DIR)/$(1).log 2>&1 || { tail -n 20 $(HOLD_PATHS_DIR)/$(1).log; exit 1; }

.PHONY: hold-paths
hold-paths: $(FINAL_DEF)
	@mkdir -p $(HOLD_PATHS_DIR)
	$(call hold_paths_run,slow)
	$(call hold_paths_run,fast)
	@# The session's own end checks read every output's hold low (see the constraints) and can fail
	@# a layout that sign-off passes, so its verdict is not used; its closing line must be there.
	$(LAYOUT_ENV) $(LAYOUT_FAST_ENV) IN_ODB=$(LAYOUT_DIR)/final.odb HOLD_SPEF=$(LAYOUT_DIR)/final.spef \
	  HOLD_SCENE=fast HOLD_SLACK_BOUND_PS=200 HOLD_ALL_CSV=$(HOLD_PATHS_DIR)/layout_fast.csv \
	  $(call pnr_script,scripts/hold_slacks_flow.tcl) > $(HOLD_PATHS_DIR)/layout_fast.log 2>&1 || true
	@grep -q '^hold slacks:' $(HOLD_PATHS_DIR)/layout_fast.log || { tail -n 20 $(HOLD_PATHS_DIR)/layout_fast.log; exit 1; }
	@echo "slow corner"; $(PYTHON) scripts/hold_classes.py $(HOLD_PATHS_DIR)/slow.csv | grep -v '^FIGURE'
	@echo "fast corner"; $(PYTHON) scripts/hold_classes.py $(HOLD_PATHS_DIR)/fast.csv \
	  --every $(HOLD_PATHS_DIR)/fast_all.csv --flow $(HOLD_PATHS_DIR)/layout_fast.csv | grep -v '^FIGURE'

# Power of the layout by group, from the per-instance table of sign-off's power check
# (make power-groups POWER_TABLE=build/signoff/cse/power/instances.tsv)
POWER_TABLE := build/signoff/cse/power/instances.tsv
.PHONY: power-groups
power-groups:
	$(PYTHON) scripts/power_groups.py $(POWER_TABLE) --limits signoff/cse.limits.toml \
	  --csv $(dir $(POWER_TABLE))groups.csv | grep -v '^FIGURE'
