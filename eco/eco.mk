# Timing ECO of cse to 940 ps, a script on the routed base database, included by the top Makefile

ECO_DIR := build/eco
ECO_PERIOD_PS := 940
ECO_DEF := $(ECO_DIR)/final.def
ECO_NETLIST := $(ECO_DIR)/final.v
ECO_GDS := $(ECO_DIR)/final.gds
ECO_CONFIG := signoff/cse_eco.toml
ECO_SCRIPTS := eco/round.tcl eco/settings.tcl flow/settings.tcl flow/read_design.tcl flow/timing_summary.tcl flow/supply_check.tcl
ECO_ENV = $(LAYOUT_ENV) $(LAYOUT_FAST_ENV) OUT_DIR=$(ECO_DIR) ECO_PERIOD_PS=$(ECO_PERIOD_PS) \
  ECO_IN_ODB=$(LAYOUT_DIR)/final.odb ECO_SPEF=$(LAYOUT_DIR)/final.spef

.PHONY: eco eco-round eco-gds equiv-eco check-slvt-eco signoff-eco eco-design check-eco-design check-eco-design-case

# The ECO revision's design description is the base's with the ECO clocks, testbench entry included.
# It is committed, since the ECO revision's sign-off configuration names it.
ECO_DESIGN := eco/design.json

eco-design:
	$(PYTHON) scripts/eco_design.py design.json --period-ps $(ECO_PERIOD_PS) -o $(ECO_DESIGN)

check-eco-design:
	$(PYTHON) scripts/eco_design.py design.json --period-ps $(ECO_PERIOD_PS) -o $(ECO_DESIGN) --check

# The description that release 1.1's ECO revision was signed off with, whose testbench list had
# fallen behind the base's, must fail it
check-eco-design-case:
	@mkdir -p $(CHECKS_DIR)/eco_design
	$(call expect_failure,$(PYTHON) scripts/eco_design.py design.json --period-ps $(ECO_PERIOD_PS) -o tests/cases/eco_design_stale.json --check,$(CHECKS_DIR)/eco_design/stale.log,ECO DESIGN FAIL)

# Round on the base database
$(STAMPS)/eco.stamp: FORCE | $(FINAL_DEF)
	@$(STAMP) $@ $(FINAL_DEF) $(ECO_SCRIPTS) $(PNR_TOOL_FILES) --value '$(ECO_ENV)' --value '$(call pnr_script,)'

$(ECO_DEF): $(STAMPS)/eco.stamp | $(FINAL_DEF) $(FAST_MACRO_LIB)
	@mkdir -p $(ECO_DIR)
	rm -f $@
	$(ECO_ENV) $(call pnr_script,eco/round.tcl) > $(ECO_DIR)/round.log 2>&1 || { tail -n 30 $(ECO_DIR)/round.log; exit 1; }
	@grep -E '^(eco|supply):' $(ECO_DIR)/round.log

$(ECO_NETLIST): $(ECO_DEF)

eco-round: $(ECO_DEF)

# GDS with the LVT and SLVT cell layouts
$(ECO_GDS): $(ECO_DEF) flow/merge_gds.py
	rm -f $@
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO_DEF) --lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --top cse_top --empty 'fakeram_*' -o $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	@grep '^gds:' $(ECO_DIR)/gds.log

eco-gds: $(ECO_GDS)

# Equivalence with the frozen RTL, and the SLVT share
$(eval $(call equiv_copies_stage,eco,$(ECO_NETLIST),scan_out))

equiv-eco: $(EQUIV_DIR)/eco/passed

check-slvt-eco: $(ECO_DEF)
	$(PYTHON) checks/slvt_share.py $(ECO_DEF) --limits $(CHECK_LIMITS) $(CHECK_MACROS)

# Instances touched by the rounds, against the base's, and the cases that must fail it
check-eco-touched: $(ECO_DEF)
	$(PYTHON) checks/eco_touched.py $(FINAL_DEF) $(ECO_DEF) --limits $(CHECK_LIMITS)

check-eco-touched-cases:
	@mkdir -p $(CHECKS_DIR)/eco_touched
	$(call expect_failure,$(PYTHON) checks/eco_touched.py tests/cases/checks_eco_base.def tests/cases/checks_slvt_over.def --limits $(CHECK_LIMITS),$(CHECKS_DIR)/eco_touched/over.log,ECO TOUCHED FAIL)
	$(call expect_failure,$(PYTHON) checks/eco_touched.py tests/cases/checks_eco_base.def tests/cases/checks_slvt_short.def --limits $(CHECK_LIMITS),$(CHECKS_DIR)/eco_touched/short.log,cannot run)

eco: eco-gds equiv-eco check-slvt-eco check-eco-touched

# The project's own checks on the ECO layout: the four-state reset check and the scan shift on its
# netlist, the clock tree check on its trees (the base's), its SLVT share, the instances touched and
# its hand-off SDC
ECO_CHECKS_DIR := build/checks_eco
ECO_OWN_CHECKS := check-xcheck-layout check-scan-shift check-scan-shift-case check-clock-tree

.PHONY: own-checks-eco check-eco-touched check-eco-touched-cases
own-checks-eco: $(ECO_DEF)
	@failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(ECO_NETLIST) CHECK_DEF=$(ECO_DEF) \
	      CLOCK_TREE_DEF=$(ECO_DEF) CHECKS_DIR=$(ECO_CHECKS_DIR); then echo "own-checks-eco: $$check pass"; \
	  else echo "own-checks-eco: $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	for check in check-slvt-eco check-eco-touched check-eco-touched-cases check-handoff-sdc-eco; do \
	  if $(MAKE) --no-print-directory $$check; then echo "own-checks-eco: $$check pass"; \
	  else echo "own-checks-eco: $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks-eco: $$failed failed"; test $$failed -eq 0

# Hand-off views of the ECO revision, as those of the base, with the SLVT Liberty and at 940 ps
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEW_SDC := $(ECO_VIEW_DIR)/cse_func_views.sdc
eco_view_libs_slow = $(LIB_SS) $(LIB_SS_SLVT) $(LIB_MACRO)
eco_view_libs_typical = $(LIB_TT) $(subst _SS_,_TT_,$(LIB_SS_SLVT)) $(LIB_MACRO)
eco_view_libs_fast = $(LIB_FF) $(LIB_FF_SLVT) $(LIB_MACRO)

$(ECO_VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(ECO_VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(ECO_VIEW_DIR)/cse_top_%.lib: $(ECO_DEF) $(ECO_VIEW_SDC) flow/views.tcl
	$(LAYOUT_ENV) OUT_DIR=$(ECO_DIR) LIB_FILES="$(eco_view_libs_$*)" SDC_FILE=$(ECO_VIEW_SDC) VIEW_DIR=$(ECO_VIEW_DIR) \
	  VIEW_CORNER=$* VIEW_PERIOD_PS=$(ECO_PERIOD_PS) \
	  $(call pnr_script,flow/views.tcl) > $(ECO_VIEW_DIR)/views_$*.log 2>&1 || { tail -n 30 $(ECO_VIEW_DIR)/views_$*.log; exit 1; }
	@grep '^views:' $(ECO_VIEW_DIR)/views_$*.log

$(ECO_VIEW_DIR)/cse_top.lef: $(ECO_VIEW_DIR)/cse_top_slow.lib

# Stand-alone SDC for each mode and corner, with clk at 940 ps
ECO_HANDOFF_SDCS := $(call handoff_sdcs,$(ECO_VIEW_DIR))

$(ECO_HANDOFF_SDCS): $(ECO_VIEW_DIR)/cse_%.sdc: $(ECO_DEF) $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	$(call handoff_sdc,$(ECO_DIR),$*,VIEW_PERIOD_PS=$(ECO_PERIOD_PS))
	@grep '^handoff sdc:' $(basename $@).log

ECO_VIEWS := $(ECO_VIEW_DIR)/cse_top.odb $(ECO_VIEW_DIR)/cse_top.gds $(ECO_VIEW_DIR)/cse_top.lef \
  $(foreach corner,slow typical fast,$(ECO_VIEW_DIR)/cse_top_$(corner).lib) \
  $(ECO_VIEW_DIR)/cse_top.v $(ECO_VIEW_DIR)/cse_top.spef $(ECO_HANDOFF_SDCS) \
  $(ECO_VIEW_DIR)/slvt_cells.csv $(ECO_VIEW_DIR)/eco_cells.csv

$(ECO_VIEW_DIR)/cse_top.odb: $(ECO_DEF)
	@mkdir -p $(ECO_VIEW_DIR)
	cp $(ECO_DIR)/final.odb $@
# The SLVT cells of the ECO layout, and the instances that its round changed
$(ECO_VIEW_DIR)/slvt_cells.csv: $(ECO_DEF) scripts/cell_lists.py
	@mkdir -p $(ECO_VIEW_DIR)
	$(PYTHON) scripts/cell_lists.py slvt $(ECO_DEF) -o $@
$(ECO_VIEW_DIR)/eco_cells.csv: $(ECO_DEF) $(FINAL_DEF) scripts/cell_lists.py
	@mkdir -p $(ECO_VIEW_DIR)
	$(PYTHON) scripts/cell_lists.py eco $(ECO_DEF) --base $(FINAL_DEF) -o $@

$(ECO_VIEW_DIR)/cse_top.gds: $(ECO_GDS)
	@mkdir -p $(ECO_VIEW_DIR)
	cp $< $@
$(ECO_VIEW_DIR)/cse_top.v: $(ECO_DEF)
	@mkdir -p $(ECO_VIEW_DIR)
	cp $(ECO_NETLIST) $@
$(ECO_VIEW_DIR)/cse_top.spef: $(ECO_DEF)
	@mkdir -p $(ECO_VIEW_DIR)
	cp $(ECO_DIR)/final.spef $@

.PHONY: eco-views
eco-views: $(ECO_VIEWS)
	@ls -l $(ECO_VIEWS)

# Whole sign-off of the ECO revision
signoff-eco: $(ECO_GDS) check-eco-design
	$(SIGNOFF) run $(ECO_CONFIG)
