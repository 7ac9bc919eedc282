# Model checking of the context protocol and the scheduler pipeline

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_BUILD ?= build/model
MODEL_SOURCE := model/murphi
PYTHON ?= python3

# Each run: name, source model, sed edits of its constants, and the message
# that the run must end with. The variants must fail with their message, so
# every property is seen to catch the fault that it is there for.
MODEL_RUNS := \
  messages \
  messages_clear_at_once \
  messages_clear_sent_totals \
  messages_clear_in_network \
  messages_clear_with_beats_in_flight \
  messages_no_room \
  messages_short_queue \
  pipeline \
  pipeline_no_network_count \
  pipeline_d1_same_cycle \
  pipeline_short_queue \
  pipeline_room_extra_credit

messages_source := messages
messages_edits := -e ''
messages_expect := No error found

messages_clear_at_once_source := messages
messages_clear_at_once_edits := -e 's/^  CLEAR_RULE: 2;/  CLEAR_RULE: 0;/' -e 's/^  STOP_LATE: 0;/  STOP_LATE: 1;/' -e 's/^  DROP_UNEXPECTED: 0;/  DROP_UNEXPECTED: 1;/'
messages_clear_at_once_expect := result combines an offset of another scan

messages_clear_sent_totals_source := messages
messages_clear_sent_totals_edits := -e 's/^  CLEAR_RULE: 2;/  CLEAR_RULE: 1;/' -e 's/^  STOP_LATE: 0;/  STOP_LATE: 2;/' -e 's/^  DROP_UNEXPECTED: 0;/  DROP_UNEXPECTED: 1;/'
messages_clear_sent_totals_expect := total leaves for a context that is already free

messages_clear_in_network_source := messages
messages_clear_in_network_edits := -e 's/^  CLEAR_RULE: 2;/  CLEAR_RULE: 1;/'
messages_clear_in_network_expect := context freed while its scan is in the network

messages_clear_with_beats_in_flight_source := messages
messages_clear_with_beats_in_flight_edits := -e 's/^  QUIET_CLEAR: 1;/  QUIET_CLEAR: 0;/'
messages_clear_with_beats_in_flight_expect := first beat of a scan is not beat 0

messages_no_room_source := messages
messages_no_room_edits := -e 's/^  ROOM_CHECK: 1;/  ROOM_CHECK: 0;/'
messages_no_room_expect := total lost at a full totals queue

messages_short_queue_source := messages
messages_short_queue_edits := -e 's/^  QUEUE_SLOTS: 2;/  QUEUE_SLOTS: 1;/'
messages_short_queue_expect := deadlock

pipeline_source := pipeline
pipeline_edits := -e ''
pipeline_expect := No error found

pipeline_no_network_count_source := pipeline
pipeline_no_network_count_edits := -e 's/^  COUNT_IN_NETWORK: 1;/  COUNT_IN_NETWORK: 0;/'
pipeline_no_network_count_expect := total lost at a full totals queue

pipeline_d1_same_cycle_source := pipeline
pipeline_d1_same_cycle_edits := -e 's/^  D1_LOOKS_AHEAD: 1;/  D1_LOOKS_AHEAD: 0;/'
pipeline_d1_same_cycle_expect := offset bank accessed twice in one cycle

pipeline_short_queue_source := pipeline
pipeline_short_queue_edits := -e 's/^  QUEUE_SLOTS: 2;/  QUEUE_SLOTS: 1;/' -e 's/^  ROOM_CREDITS: 1;/  ROOM_CREDITS: 0;/'
pipeline_short_queue_expect := deadlock

pipeline_room_extra_credit_source := pipeline
pipeline_room_extra_credit_edits := -e 's/^  ROOM_CREDITS: 1;/  ROOM_CREDITS: 2;/'
pipeline_room_extra_credit_expect := total lost at a full totals queue

.PHONY: model model-test model-cases model-clean

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).log)
	@for run in $(MODEL_RUNS); do grep -H "states, " $(MODEL_BUILD)/$$run.log; done

# A run that fails, times out or ends with another message leaves no .log.
$(MODEL_BUILD)/%.log: model/model.mk $(MODEL_SOURCE)/messages.m $(MODEL_SOURCE)/pipeline.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed $($*_edits) $(MODEL_SOURCE)/$($*_source).m > $(MODEL_BUILD)/$*.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@rm -f $@
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.out 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(MODEL_BUILD)/$*.out; \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ '$($*_expect)' = 'No error found' ]; then \
	  [ $$status -eq 0 ] || { echo "$*: a property failed, see $(MODEL_BUILD)/$*.out"; exit 1; }; \
	else \
	  [ $$status -eq 1 ] || { echo "$*: expected a failure, exit $$status"; exit 1; }; \
	fi; \
	grep -qF '$($*_expect)' $(MODEL_BUILD)/$*.out || { echo "$*: did not end with: $($*_expect)"; exit 1; }; \
	mv $(MODEL_BUILD)/$*.out $@; \
	echo "$*: $($*_expect)"

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

model-cases:
	$(PYTHON) model/gen_cases.py

model-clean:
	rm -rf $(MODEL_BUILD)
