# Mahogany-CSE build, from RTL to the placed block and its checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include tools/tools.mk

PYTHON := python3
SIGNOFF := signoff
STAMP := $(PYTHON) scripts/stamp.py
STAMPS := build/stamps
CONFIG := signoff/cse.toml
FUNC_SDC := constraints/cse_func.sdc
SHIFT_SDC := constraints/cse_shift.sdc
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: FORCE installed synth synth-lanes1 breakdown equiv equiv-synth equiv-place equiv-final equiv-copies-case early so-bench bench bench-lanes1 ci clean signoff

# Installed tools
installed:
	@for command in $(TOOL_COMMANDS) $(SIGNOFF) openroad; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/cse_top.v
SYNTH_COMMAND = $(call synth_run,$(SYNTH_DIR),$(RTL),$(FUNC_SDC))

$(STAMPS)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) --value '$(SYNTH_COMMAND)'

$(SYNTH_NETLIST): $(STAMPS)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/breakdown.csv

# Cells by unit
BREAKDOWN = $(PYTHON) scripts/cell_breakdown.py $(1) $(foreach lib,$(LIB_SS) $(LIB_MACRO),--lib $(lib)) --csv $(2)

$(SYNTH_DIR)/breakdown.csv: $(SYNTH_NETLIST) scripts/cell_breakdown.py
	$(call BREAKDOWN,$<,$@)

# The same RTL at LANES = 1, from a copy of the package in build/
LANES1_DIR := build/synth_lanes1
LANES1_PKG := $(LANES1_DIR)/rtl/cse_pkg.sv
LANES1_RTL := $(LANES1_PKG) $(filter-out rtl/cse_pkg.sv,$(RTL))
LANES1_COMMAND = $(call synth_run,$(LANES1_DIR),$(LANES1_RTL),$(FUNC_SDC))

$(LANES1_PKG): rtl/cse_pkg.sv
	@mkdir -p $(dir $@)
	sed 's/localparam int LANES = 2;/localparam int LANES = 1;/' $< > $@
	grep -q 'localparam int LANES = 1;' $@

$(STAMPS)/synth_lanes1.stamp: $(LANES1_PKG) FORCE
	@$(STAMP) $@ $(LANES1_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) --value '$(LANES1_COMMAND)'

$(LANES1_DIR)/cse_top.v: $(STAMPS)/synth_lanes1.stamp
	rm -f $@
	$(LANES1_COMMAND) > $(LANES1_DIR)/synth.log 2>&1 || { tail -n 30 $(LANES1_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(LANES1_DIR)/synth.log

$(LANES1_DIR)/breakdown.csv: $(LANES1_DIR)/cse_top.v scripts/cell_breakdown.py
	$(call BREAKDOWN,$<,$@)

synth-lanes1: $(LANES1_DIR)/cse_top.v $(LANES1_DIR)/breakdown.csv

breakdown: $(SYNTH_DIR)/breakdown.csv $(LANES1_DIR)/breakdown.csv
	@paste -d, $^ | column -s, -t

# Floorplan, power grid, scan and placement
include flow/flow.mk

# Architecture model
include model/model.mk
include formal/formal.mk

# The project's own checks read the routed design
CHECK_NETLIST := $(LAYOUT_DIR)/final.v
CHECK_DEF := $(LAYOUT_DIR)/final.def
CLOCK_TREE_DEF := $(LAYOUT_DIR)/final.def
include checks/checks.mk

# Equivalence of a netlist with the RTL
# $(call equiv_stage,NAME,NETLIST,REMOVED_PORTS) checks NETLIST in build/equiv/NAME and leaves a
# file "passed" there only on the checker's exit 0.
EQUIV_DIR := build/equiv
EQUIV_LIBS := $(LIB_SS) $(LIB_SS_SLVT) $(LIB_MACRO)
equiv_command = $(EQUIV_JOB) $(EQUIV_DIR)/$(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  --clock clk --clock axi_aclk --const scan_en=0 \
  --stages --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS)

define equiv_stage
$(STAMPS)/equiv_$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ $(2) $$(RTL) tools/equiv_job.py scripts/drop_ports.py --value '$$(call equiv_command,$(1)) $(3)'

$(EQUIV_DIR)/$(1)/passed: $(STAMPS)/equiv_$(1).stamp
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(PYTHON) scripts/drop_ports.py $(2) $(EQUIV_DIR)/$(1)/in/net.v $(3)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	$$(call equiv_ref,$(EQUIV_DIR)/$(1)/in/ref.v,$$(RTL),$(3)) > $(EQUIV_DIR)/$(1)/ref.log 2>&1
	$$(call equiv_command,$(1))
	($$(call equiv_run,$(EQUIV_DIR)/$(1))) > $(EQUIV_DIR)/$(1)/run.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/$(1)/run.log; exit 1; }
	@tail -n 3 $(EQUIV_DIR)/$(1)/run.log
	touch $$@
endef

# The layout copies each clock gate to the leaves of its sinks, and the checker gives no answer on
# a netlist with the copies. A layout netlist is therefore proved in two parts: the netlist with
# each copy merged back into its gate against the RTL, and the copies' enables against their
# gates' enables, which the merge takes for granted, in two netlists compared register by register.
define equiv_copies_stage
$(STAMPS)/equiv_$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ $(2) $$(RTL) tools/equiv_job.py scripts/drop_ports.py scripts/gate_copies.py \
	  --value '$$(call equiv_command,$(1)) $(3)'

$(EQUIV_DIR)/$(1)/passed: $(STAMPS)/equiv_$(1).stamp
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/enables/in
	$(PYTHON) scripts/gate_copies.py merge $(2) $(EQUIV_DIR)/$(1)/merged.v
	$(PYTHON) scripts/drop_ports.py $(EQUIV_DIR)/$(1)/merged.v $(EQUIV_DIR)/$(1)/in/net.v $(3)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	$$(call equiv_ref,$(EQUIV_DIR)/$(1)/in/ref.v,$$(RTL),$(3)) > $(EQUIV_DIR)/$(1)/ref.log 2>&1
	$$(call equiv_command,$(1))
	($$(call equiv_run,$(EQUIV_DIR)/$(1))) > $(EQUIV_DIR)/$(1)/run.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/$(1)/run.log; exit 1; }
	@tail -n 3 $(EQUIV_DIR)/$(1)/run.log
	$(PYTHON) scripts/gate_copies.py enables $(2) $(EQUIV_DIR)/$(1)/enables/in/copy.v $(EQUIV_DIR)/$(1)/enables/in/gate.v
	$$(call equiv_command,$(1)/enables) --netlists gate.v copy.v
	($$(call equiv_run,$(EQUIV_DIR)/$(1)/enables)) > $(EQUIV_DIR)/$(1)/enables/run.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/$(1)/enables/run.log; exit 1; }
	@tail -n 3 $(EQUIV_DIR)/$(1)/enables/run.log
	touch $$@
endef

$(eval $(call equiv_stage,synth,$(SYNTH_NETLIST),))
$(eval $(call equiv_copies_stage,place,$(PLACE_NETLIST),scan_out))
$(LAYOUT_DIR)/final.v: $(FINAL_DEF)
$(eval $(call equiv_copies_stage,final,$(LAYOUT_DIR)/final.v,scan_out))

# The placed netlist's copy enables with one copy given another gate's enable
EQUIV_CASE_DIR := $(EQUIV_DIR)/copies_case
equiv-copies-case: $(EQUIV_DIR)/place/passed
	rm -rf $(EQUIV_CASE_DIR)
	mkdir -p $(EQUIV_CASE_DIR)/in
	cp $(EQUIV_DIR)/place/enables/in/gate.v $(EQUIV_CASE_DIR)/in/gate.v
	$(PYTHON) tests/cases/gate_copy_enable_swap.py $(EQUIV_DIR)/place/enables/in/copy.v $(EQUIV_CASE_DIR)/in/copy.v
	$(call equiv_command,copies_case) --netlists gate.v copy.v
	$(call expect_failure,$(call equiv_run,$(EQUIV_CASE_DIR)),$(EQUIV_CASE_DIR)/run.log,NOT-EQUIVALENT)

equiv-synth: $(EQUIV_DIR)/synth/passed
equiv-place: $(EQUIV_DIR)/place/passed
equiv-final: $(EQUIV_DIR)/final/passed

# The last netlist of the flow is the placed one, with its scan chains stitched.
equiv: equiv-place equiv-copies-case

# Constraints and taps on the placed design, every mode and corner
early: $(PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DEF) --out build/ci/early

# The design's files, the testbench, its coverage and its mutants
so-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/so_bench

# One testbench run in the simulator, at the kept lane setting or at LANES = 1
# (make bench TEST=stored_burst SEED=2). The testbench counts its failures rather than
# raising errors, so a run passes only on its closing BENCH PASS.
TEST := workload
SEED := 1
BENCH_DIR := build/bench
BENCH_MODELS := sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.v tb/cse_tb.sv

define bench_run
	@mkdir -p $(dir $(2))
	$(call check_sim,cse_tb,$(1) $(BENCH_MODELS),+test=$(TEST) +seed=$(SEED)) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
	@grep -E '^(FIGURE|FAIL|BENCH)' $(2)
	@tail -n 1 $(2) | grep -qx 'BENCH PASS'
endef

bench:
	$(call bench_run,$(RTL),$(BENCH_DIR)/lanes2/$(TEST)_$(SEED).log)

bench-lanes1: $(LANES1_PKG)
	$(call bench_run,$(LANES1_RTL),$(BENCH_DIR)/lanes1/$(TEST)_$(SEED).log)

# Continuous integration, in order, with the time of each step
CI_STEPS := installed check-eco-design check-eco-design-case so-bench model-test synth place equiv early check-floorplan

# A flow step that fails stops the flow steps after it, which are then counted as failed.
ci:
	@mkdir -p build/ci
	@rm -f build/ci/steps.txt
	@passed=0; failed=0; stopped=; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); \
	  if [ -n "$$stopped" ]; then result="skipped after $$stopped"; failed=$$((failed + 1)); \
	  elif $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); [ $$step = so-bench ] || stopped=$$step; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - begin )) s" | tee -a build/ci/steps.txt; \
	done; \
	echo "ci: total $$(( $$(date +%s) - start )) s" | tee -a build/ci/steps.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Timing ECO to 940 ps on the routed database
include eco/eco.mk

# Both revisions from the netlist up, with their hand-off views, each judged by its whole sign-off,
# the project's own checks and the project's equivalence of its routed netlist with the RTL. Every
# one of the six runs, and the target exits non-zero if any of them fails.
# Each whole run writes its figures to runs/signoff.csv. SIGNOFF_FLAGS=--release makes both release
# runs instead, which also fail on anything open and compare their figures with that record, so
# they write none.
SIGNOFF_FLAGS := --record
signoff: $(FINAL_GDS) $(ECO_GDS) $(VIEWS) $(ECO_VIEWS) check-eco-design
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for step in own-checks own-checks-eco equiv-final equiv-eco; do \
	  if $(MAKE) --no-print-directory $$step; then echo "signoff: $$step pass"; \
	  else echo "signoff: $$step FAIL"; status=1; fi; \
	done; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(LANES1_DIR) $(LAYOUT_DIR) $(ECO_DIR) $(EQUIV_DIR) build/ci $(STAMPS)
