# The project's own sign-off scripts, included by the top Makefile after tools/tools.mk and flow/flow.mk

include tools/checks.mk

CHECKS_DIR := build/checks
CHECK_LIMITS := checks/limits.toml
CHECK_MACROS := --macro fakeram_256x128

# Inputs from the layout. Each takes the latest stage that exists today. The route stage will
# point CHECK_DEF and CHECK_NETLIST at its own output, and CLOCK_TREE_DEF names the clock tree stage.
CHECK_NETLIST ?= $(LAYOUT_DIR)/3_place.v
CHECK_DEF ?= $(LAYOUT_DIR)/3_place.def
CHECK_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
CLOCK_TREE_DEF ?= $(LAYOUT_DIR)/4_cts.def

# Fails with a message when a file that a check reads is missing.
require = @for file in $(1); do test -f $$file || { echo "$@: $$file is missing, so the check cannot run" >&2; exit 1; }; done

# Runs a command that must fail, and fails unless it did and its output holds the text.
expect_failure = @if ( $(1) ) > $(2) 2>&1; then echo "$@: the check passed a bad input" >&2; cat $(2); exit 1; fi; \
  grep -q '$(3)' $(2) || { echo "$@: the check failed for another reason" >&2; cat $(2); exit 1; }; \
  echo "$@: fails as it must: $$(grep -m 1 '$(3)' $(2))"

OWN_CHECKS := check-xcheck-rtl check-xcheck-netlist check-xcheck-layout check-xcheck-case \
  check-slvt check-slvt-cases \
  check-clock-tree check-clock-tree-case \
  check-scan-shift check-scan-shift-case \
  check-downsweep check-downsweep-cases \
  check-handoff-sdc check-handoff-sdc-case

.PHONY: own-checks $(OWN_CHECKS) check-handoff-sdc-eco

# Kit cell models
# The kit ships its models under RVT names only, so they are copied under the LVT and SLVT names
# that the netlists use. The logic of the three is the same.
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v

$(CHECKS_DIR)/cells/asap7_%.v:
	@mkdir -p $(dir $@)
	cat $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
	grep -q 'module SDFHx1_ASAP7_75t_$* ' $@

# Four-state check of the control outputs after reset
XCHECK_RTL := $(abspath $(RTL) sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.v tb/xcheck_tb.sv)
XCHECK_NETLIST := $(SYNTH_NETLIST)

check-xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)/xcheck_rtl
	cd $(CHECKS_DIR)/xcheck_rtl && $(call check_sim,xcheck_tb,$(XCHECK_RTL)) > sim.log 2>&1 || { head -n 20 sim.log; exit 1; }
	@grep -E '^(xcheck|XCHECK)' $(CHECKS_DIR)/xcheck_rtl/sim.log
	@grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck_rtl/sim.log

# $(call xcheck_netlist,NETLIST,DIR) runs the same bench on a netlist with the kit's cell models.
define xcheck_netlist
	$(call require,$(1))
	@mkdir -p $(2)
	cd $(2) && $(call check_sim_netlist,xcheck_tb,$(abspath tb/xcheck_tb.sv $(1) sim/fakeram_256x128.sv $(CELL_MODELS))) \
	  > sim.log 2>&1 || { grep -m 20 -A 1 ERROR sim.log; tail -n 2 sim.log; exit 1; }
	@grep -E '^(xcheck|XCHECK)' $(2)/sim.log
	@grep -q '^XCHECK PASS' $(2)/sim.log
endef

check-xcheck-netlist: $(XCHECK_NETLIST) $(CELL_MODELS)
	$(call xcheck_netlist,$(XCHECK_NETLIST),$(CHECKS_DIR)/xcheck_netlist)

# The layout's netlist has its scan chains stitched.
check-xcheck-layout: $(CELL_MODELS)
	$(call xcheck_netlist,$(CHECK_NETLIST),$(CHECKS_DIR)/xcheck_layout)

# The receive buffer with its credit start counter left out of reset
XCHECK_CASE_DIR := $(CHECKS_DIR)/xcheck_case
XCHECK_CASE_RTL := $(abspath $(filter-out rtl/cse_ingress.sv,$(RTL)) $(XCHECK_CASE_DIR)/cse_ingress.sv \
  sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.v tb/xcheck_tb.sv)

check-xcheck-case:
	@mkdir -p $(XCHECK_CASE_DIR)
	sed -f tests/cases/checks_xcheck_no_reset.sed rtl/cse_ingress.sv > $(XCHECK_CASE_DIR)/cse_ingress.sv
	@if cmp -s rtl/cse_ingress.sv $(XCHECK_CASE_DIR)/cse_ingress.sv; then echo "$@: the case no longer changes the RTL" >&2; exit 1; fi
	$(call expect_failure,cd $(XCHECK_CASE_DIR) && $(call check_sim,xcheck_tb,$(XCHECK_CASE_RTL)),$(XCHECK_CASE_DIR)/sim.log,rx_credit is x)

# SLVT share
check-slvt:
	$(call require,$(CHECK_DEF))
	$(PYTHON) checks/slvt_share.py $(CHECK_DEF) --limits $(CHECK_LIMITS) $(CHECK_MACROS)

check-slvt-cases:
	@mkdir -p $(CHECKS_DIR)/slvt
	$(call expect_failure,$(PYTHON) checks/slvt_share.py tests/cases/checks_slvt_over.def --limits $(CHECK_LIMITS) $(CHECK_MACROS),$(CHECKS_DIR)/slvt/over.log,SLVT FAIL)
	$(call expect_failure,$(PYTHON) checks/slvt_share.py tests/cases/checks_slvt_short.def --limits $(CHECK_LIMITS) $(CHECK_MACROS),$(CHECKS_DIR)/slvt/short.log,cannot run)

# Clock trees
CLOCK_TREE = $(PYTHON) checks/clock_tree.py --def $(CLOCK_TREE_DEF) --sdc $(FUNC_SDC) --lef $(LAYOUT_LEFS) \
  --lib $(LIB_SS) $(LIB_SS_SLVT) $(LIB_MACRO) --rcx-rules $(PLATFORM_DIR)/rcx_patterns.rules --set-rc $(PLATFORM_DIR)/setRC.tcl \
  --threads $(CHECK_THREADS)

check-clock-tree:
	$(call require,$(CLOCK_TREE_DEF))
	@mkdir -p $(CHECKS_DIR)/clock_tree
	$(CLOCK_TREE) --limits $(CHECK_LIMITS) --log $(CHECKS_DIR)/clock_tree/timer.log

check-clock-tree-case:
	$(call require,$(CLOCK_TREE_DEF))
	@mkdir -p $(CHECKS_DIR)/clock_tree
	$(call expect_failure,$(CLOCK_TREE) --limits tests/cases/checks_clock_tree_tight.toml --log $(CHECKS_DIR)/clock_tree/tight_timer.log,$(CHECKS_DIR)/clock_tree/tight.log,CLOCK TREE FAIL)

# Scan shift through every chain
SCAN_DIR := $(CHECKS_DIR)/scan_shift

check-scan-shift: $(CELL_MODELS)
	$(call require,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) checks/scan_shift.py bench --chains $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) --bench $(SCAN_DIR)/scan_shift_tb.sv
	cd $(SCAN_DIR) && $(call check_sim_netlist,scan_shift_tb,$(abspath $(SCAN_DIR)/scan_shift_tb.sv $(CHECK_NETLIST) sim/fakeram_256x128.sv $(CELL_MODELS))) \
	  > sim.log 2>&1 && status=0 || status=$$?; \
	  $(PYTHON) $(CURDIR)/checks/scan_shift.py judge --chains $(CURDIR)/$(CHECK_CHAINS) --log sim.log --status $$status

# The same netlist with one flop of chain 0 taken out of the chain
check-scan-shift-case: $(CELL_MODELS)
	$(call require,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@mkdir -p $(SCAN_DIR)/case
	$(PYTHON) tests/cases/checks_scan_skip.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(SCAN_DIR)/case/netlist.v
	$(PYTHON) checks/scan_shift.py bench --chains $(CHECK_CHAINS) --netlist $(SCAN_DIR)/case/netlist.v --bench $(SCAN_DIR)/case/scan_shift_tb.sv
	$(call expect_failure,cd $(SCAN_DIR)/case && $(call check_sim_netlist,scan_shift_tb,$(abspath $(SCAN_DIR)/case/scan_shift_tb.sv $(SCAN_DIR)/case/netlist.v sim/fakeram_256x128.sv $(CELL_MODELS))) \
	  > sim.log 2>&1 && status=0 || status=$$?; \
	  $(PYTHON) $(CURDIR)/checks/scan_shift.py judge --chains $(CURDIR)/$(CHECK_CHAINS) --log sim.log --status $$status,$(SCAN_DIR)/case/judge.log,SCAN SHIFT FAIL)

# Downsweep bound from the testbench's downsweep run
DOWNSWEEP_DIR := $(CHECKS_DIR)/downsweep
DOWNSWEEP_RTL := $(RTL) sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.v tb/cse_tb.sv

check-downsweep:
	@mkdir -p $(DOWNSWEEP_DIR)
	$(call check_sim,cse_tb,$(DOWNSWEEP_RTL),+test=downsweep +seed=1) > $(DOWNSWEEP_DIR)/bench.log 2>&1 || { tail -n 20 $(DOWNSWEEP_DIR)/bench.log; exit 1; }
	$(PYTHON) checks/downsweep_bound.py $(DOWNSWEEP_DIR)/bench.log --limits $(CHECK_LIMITS)

check-downsweep-cases:
	@mkdir -p $(DOWNSWEEP_DIR)
	$(call expect_failure,$(PYTHON) checks/downsweep_bound.py tests/cases/checks_downsweep_over.log --limits $(CHECK_LIMITS),$(DOWNSWEEP_DIR)/over.log,DOWNSWEEP FAIL)
	$(call expect_failure,$(PYTHON) checks/downsweep_bound.py tests/cases/checks_downsweep_missing.log --limits $(CHECK_LIMITS),$(DOWNSWEEP_DIR)/missing.log,no .FIGURE downsweep_cycles. line)

# Hand-off SDC against the constraints, every mode at every corner, one session a side
# The ECO twin runs the same check on the ECO layout's views with clk at 940 ps.
HANDOFF_LAYOUT_DIR ?= $(LAYOUT_DIR)
HANDOFF_VIEW_DIR ?= $(VIEW_DIR)
HANDOFF_VARS ?=
SIGNOFF_SDC_PROCS := /opt/signoff/sdc.tcl
HANDOFF_CHECK = $(PYTHON) checks/handoff_sdc.py --lef $(LAYOUT_LEFS) --signoff-procs $(SIGNOFF_SDC_PROCS) \
  --threads 1 --jobs $(CHECK_THREADS) $(foreach var,$(HANDOFF_VARS),--var $(var))
HANDOFF_NETLIST_ARGS = --netlist $(HANDOFF_LAYOUT_DIR)/final.v --spef $(HANDOFF_LAYOUT_DIR)/final.spef
handoff_corner_args = $(foreach corner,$(1),--corner $(corner) $(view_libs_$(corner)))

check-handoff-sdc: $(call handoff_sdcs,$(HANDOFF_VIEW_DIR))
	$(call require,$(HANDOFF_LAYOUT_DIR)/final.v $(HANDOFF_LAYOUT_DIR)/final.spef)
	$(HANDOFF_CHECK) $(HANDOFF_NETLIST_ARGS) $(call handoff_corner_args,$(HANDOFF_CORNERS)) \
	  --mode func $(FUNC_SDC) --mode shift $(SHIFT_SDC) --handoff '$(HANDOFF_VIEW_DIR)/cse_{mode}_{corner}.sdc' \
	  --work $(CHECKS_DIR)/handoff_sdc

check-handoff-sdc-eco:
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_LAYOUT_DIR=$(ECO_DIR) HANDOFF_VIEW_DIR=$(ECO_VIEW_DIR) \
	  HANDOFF_VARS=CLK_PERIOD_PS=$(ECO_PERIOD_PS) CHECKS_DIR=$(ECO_CHECKS_DIR)

# Copies of the slow functional file, one with an output delay 10 ps longer and one that sources
# a file, at the slow corner
HANDOFF_CASE_DIR := $(CHECKS_DIR)/handoff_sdc_case

check-handoff-sdc-case: $(HANDOFF_VIEW_DIR)/cse_func_slow.sdc
	$(call require,$(HANDOFF_LAYOUT_DIR)/final.v $(HANDOFF_LAYOUT_DIR)/final.spef)
	@mkdir -p $(HANDOFF_CASE_DIR)
	$(PYTHON) tests/cases/checks_handoff_sdc_faults.py $< $(HANDOFF_CASE_DIR)/delay/cse_func_slow.sdc \
	  $(HANDOFF_CASE_DIR)/source/cse_func_slow.sdc
	$(call expect_failure,$(HANDOFF_CHECK) $(HANDOFF_NETLIST_ARGS) $(call handoff_corner_args,slow) --mode func $(FUNC_SDC) \
	  --handoff '$(HANDOFF_CASE_DIR)/delay/cse_{mode}_{corner}.sdc' --work $(HANDOFF_CASE_DIR)/delay,$(HANDOFF_CASE_DIR)/delay.log,output setup at bus_out_valid)
	$(call expect_failure,$(HANDOFF_CHECK) $(HANDOFF_NETLIST_ARGS) $(call handoff_corner_args,slow) --mode func $(FUNC_SDC) \
	  --handoff '$(HANDOFF_CASE_DIR)/source/cse_{mode}_{corner}.sdc' --work $(HANDOFF_CASE_DIR)/source,$(HANDOFF_CASE_DIR)/source.log,holds .source.)

# Every check and case, each run even when an earlier one fails
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/summary.new
	@failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "own-checks: $$check $$result" | tee -a $(CHECKS_DIR)/summary.new; \
	done; \
	mv $(CHECKS_DIR)/summary.new $(CHECKS_DIR)/summary.txt; \
	echo "own-checks: $$failed failed"; \
	test $$failed -eq 0
