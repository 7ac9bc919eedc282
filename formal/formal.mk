# Formal proof of the totals queue room rule

SBY ?= sby
FORMAL_JOBS ?= 4
FORMAL_TIMEOUT ?= 300
FORMAL_BUILD := build/formal
FORMAL_SOURCE := $(FORMAL_BUILD)/src

# The mutants take longest, so they are started first
FORMAL_TASKS := \
  mutant_late \
  mutant_depth \
  prove_rules_lanes2 \
  prove_rules_lanes1 \
  prove_free_lanes2 \
  prove_free_lanes1 \
  cover_lanes2 \
  cover_lanes1 \
  reach_lanes2 \
  reach_lanes1

# A mutant must fail on this assertion. Every other task must pass.
mutant_late_expect := queue_store
mutant_depth_expect := queue_store

FORMAL_RTL := $(addprefix rtl/,cse_pkg.sv cse_clock_gate.sv cse_combine.sv cse_egress.sv \
  cse_ingress.sv cse_parent_link.sv cse_prefix_network.sv cse_scheduler.sv)
FORMAL_COPIES := $(FORMAL_SOURCE)/lanes2/cse_pkg.sv $(FORMAL_SOURCE)/lanes1/cse_pkg.sv \
  $(FORMAL_SOURCE)/mutant_depth/cse_scheduler.sv $(FORMAL_SOURCE)/mutant_late/cse_scheduler.sv

# Package copies with 4-bit elements, at two lanes and one
FORMAL_WIDTHS := -e 's/localparam int ELEMENT_WIDTH = 64;/localparam int ELEMENT_WIDTH = 4;/' \
  -e 's/localparam int FLIT_WIDTH = 128;/localparam int FLIT_WIDTH = 8;/'

$(FORMAL_SOURCE)/lanes2/cse_pkg.sv: rtl/cse_pkg.sv formal/formal.mk
	@mkdir -p $(dir $@)
	sed $(FORMAL_WIDTHS) $< > $@
	grep -q 'localparam int ELEMENT_WIDTH = 4;' $@
	grep -q 'localparam int FLIT_WIDTH = 8;' $@
	grep -q 'localparam int LANES = 2;' $@

$(FORMAL_SOURCE)/lanes1/cse_pkg.sv: rtl/cse_pkg.sv formal/formal.mk
	@mkdir -p $(dir $@)
	sed $(FORMAL_WIDTHS) -e 's/localparam int LANES = 2;/localparam int LANES = 1;/' $< > $@
	grep -q 'localparam int ELEMENT_WIDTH = 4;' $@
	grep -q 'localparam int FLIT_WIDTH = 8;' $@
	grep -q 'localparam int LANES = 1;' $@

# Scheduler mutants
# mutant_depth counts 17 slots, and mutant_late reads the credit count of the
# cycle before. Each edit's text is looked for in the copy, so that a change of
# the RTL that the edit no longer matches stops the run.
mutant_depth_edits := -e "s/'(TOTALS_QUEUE_SLOTS)$$/'(TOTALS_QUEUE_SLOTS + 1)/"
mutant_depth_texts := "'(TOTALS_QUEUE_SLOTS + 1)"
mutant_late_edits := -e "s/'(parent_credit_count)$$/'(credit_late)/" \
  -e 's/^  assign allowance = /  logic [CREDIT_WIDTH-1:0] credit_late;\n  always_ff @(posedge clk) credit_late <= parent_credit_count;\n  assign allowance = /'
mutant_late_texts := "'(credit_late)" "credit_late <= parent_credit_count;"

$(FORMAL_SOURCE)/mutant_%/cse_scheduler.sv: rtl/cse_scheduler.sv formal/formal.mk
	@mkdir -p $(dir $@)
	sed $(mutant_$*_edits) $< > $@
	@for text in $(mutant_$*_texts); do \
	  grep -qF "$$text" $@ || { echo "mutant_$*: the edit did not match ($$text)"; exit 1; }; \
	done
	@! cmp -s $< $@ || { echo "mutant_$*: the copy equals the RTL"; exit 1; }

.PHONY: formal formal-tasks formal-clean

# sby takes a job slot of this make for each solver, and every solver is
# single-threaded, so a run keeps to FORMAL_JOBS cores.
formal:
	@start=$$(date +%s); \
	status=0; \
	$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -O formal-tasks || status=$$?; \
	for task in $(FORMAL_TASKS); do \
	  if [ -f $(FORMAL_BUILD)/$$task.log ]; then tail -n 1 $(FORMAL_BUILD)/$$task.log; \
	  else echo "$$task: FAIL, see $(FORMAL_BUILD)/$$task.out"; fi; \
	done; \
	echo "formal: $$(( $$(date +%s) - start )) s with $(FORMAL_JOBS) jobs"; \
	exit $$status

formal-tasks: $(foreach task,$(FORMAL_TASKS),$(FORMAL_BUILD)/$(task).log)

# A run that fails, times out, ends undecided or fails on another assertion
# leaves no .log.
$(FORMAL_BUILD)/%.log: formal/room.sv formal/room.sby formal/formal.mk $(FORMAL_RTL) $(FORMAL_COPIES)
	@command -v $(SBY) > /dev/null || { echo "$(SBY) is not installed"; exit 1; }
	@rm -f $@
	@start=$$(date +%s); \
	status=0; \
	timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $(FORMAL_BUILD)/$* formal/room.sby $* > $(FORMAL_BUILD)/$*.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "exit $$status after $$seconds s" >> $(FORMAL_BUILD)/$*.out; \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(FORMAL_TIMEOUT) s"; exit 1; fi; \
	if [ -z '$($*_expect)' ]; then \
	  [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/$*.out \
	    || { echo "$*: did not pass (exit $$status), see $(FORMAL_BUILD)/$*.out"; exit 1; }; \
	  if grep -q 'successful proof by k-induction' $(FORMAL_BUILD)/$*.out; then \
	    result="proved by k-induction, $$(grep -c 'type="ASSERT"' $(FORMAL_BUILD)/$*/*.xml) assertions"; \
	  else \
	    result=$$(sed -nE 's/.* reached cover statement room_harness\.([a-z_]+) .* step ([0-9]+)$$/\1 at step \2/p' \
	      $(FORMAL_BUILD)/$*.out | paste -sd, | sed 's/,/, /g'); \
	  fi; \
	else \
	  [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/$*.out \
	    || { echo "$*: the mutant did not fail (exit $$status), see $(FORMAL_BUILD)/$*.out"; exit 1; }; \
	  others=$$(grep 'failed assertion' $(FORMAL_BUILD)/$*.out | grep -v 'room_harness\.$($*_expect) ' || true); \
	  [ -z "$$others" ] || { echo "$*: failed on another assertion than $($*_expect)"; exit 1; }; \
	  result=$$(sed -nE 's/.* failed assertion room_harness\.([a-z_]+) .* step ([0-9]+)$$/failed \1 at step \2/p' \
	    $(FORMAL_BUILD)/$*.out); \
	fi; \
	[ -n "$$result" ] || { echo "$*: no result in $(FORMAL_BUILD)/$*.out"; exit 1; }; \
	echo "$*: $$result, $$seconds s" | tee -a $(FORMAL_BUILD)/$*.out; \
	mv $(FORMAL_BUILD)/$*.out $@

formal-clean:
	rm -rf $(FORMAL_BUILD)
