MODEL_OUT := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16 -pthread

# Each run is one model file with a few constants changed. A run fails when
# the verifier reports an error or runs past the time limit.
MODEL_RUNS := messages messages_progress messages_victim pipeline pipeline_progress
MODEL_FAULTS := fault_no_timeout fault_recall_absent fault_issue_every_cycle

messages_SOURCE := model/messages.m
messages_EDIT := -e '/^liveness/,$$d'
messages_progress_SOURCE := model/messages.m
messages_progress_EDIT := -e 's/^  OUTSTANDING: 2;/  OUTSTANDING: 1;/'
messages_victim_SOURCE := model/messages.m
messages_victim_EDIT := -e 's/^  HOME0_LINES: 1;/  HOME0_LINES: 2;/' \
  -e 's/^  OUTSTANDING: 2;/  OUTSTANDING: 1;/' \
  -e 's/^  REMOTE_REQUESTS: true;/  REMOTE_REQUESTS: false;/'
pipeline_SOURCE := model/pipeline.m
pipeline_EDIT := -e '/^liveness/,$$d'
pipeline_progress_SOURCE := model/pipeline.m
pipeline_progress_EDIT := -e 's/^  CORES: 2;/  CORES: 1;/'
fault_no_timeout_SOURCE := model/messages.m
fault_no_timeout_EDIT := -e 's/^  TIMEOUT_RETRY: true;/  TIMEOUT_RETRY: false;/'
fault_recall_absent_SOURCE := model/messages.m
fault_recall_absent_EDIT := -e 's/^  RECALL_NEEDS_BOTH: true;/  RECALL_NEEDS_BOTH: false;/'
fault_issue_every_cycle_SOURCE := model/pipeline.m
fault_issue_every_cycle_EDIT := -e 's/^  ISSUE_EVERY_CYCLE: false;/  ISSUE_EVERY_CYCLE: true;/'

messages_DEADLOCK := stuck
messages_progress_DEADLOCK := stuck
messages_victim_DEADLOCK := stuck
fault_no_timeout_DEADLOCK := stuck
fault_recall_absent_DEADLOCK := stuck
pipeline_DEADLOCK := off
pipeline_progress_DEADLOCK := off
fault_issue_every_cycle_DEADLOCK := off

.PHONY: model model-faults model-ref

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.pass)

model-faults: $(MODEL_FAULTS:%=$(MODEL_OUT)/%.caught)

model-ref:
	python3 model/home_ref.py --selftest --replay tests/cases/*.txt

$(MODEL_OUT)/%.m: FORCE
	@mkdir -p $(MODEL_OUT)
	sed -e '' $($*_EDIT) $($*_SOURCE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) $(CURDIR)/$< -o $(CURDIR)/$@.c
	$(MODEL_CC) $@.c -o $@

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	@rm -f $@
	/usr/bin/time -f "%e s" -o $(MODEL_OUT)/$*.time timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 \
	  || { tail -n 30 $(MODEL_OUT)/$*.log; echo "$*: FAILED, see $(MODEL_OUT)/$*.log"; exit 1; }
	@grep -A2 "^State Space Explored" $(MODEL_OUT)/$*.log | tail -n 1 | sed "s/^\s*/$*: /" | tee $@

# A seeded fault passes only when its verifier reports an error in time.
$(MODEL_OUT)/%.caught: $(MODEL_OUT)/%.verifier
	@rm -f $@
	@timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$*: not caught (exit $$status)"; exit 1; fi
	@grep -A2 "error trace for the error" $(MODEL_OUT)/$*.log | tail -n 1 | tee $@

FORCE:
