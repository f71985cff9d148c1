# Protocol models (rumur), run outside CI: make model
MODEL_DIR := build/model
MODEL_SOURCES := model/murphi/tpf_pipeline.m model/murphi/tpf_messages.m
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Each run: the model, sed edits of its constants, and the expected result. A run that
# expects a counterexample passes only when the model reports exactly that one.

# pipeline as specified, two entries, park of four
pipeline_source := model/murphi/tpf_pipeline.m
pipeline_edits := -e ''
pipeline_expect := pass

# pipeline as specified, one entry, so misses park for want of an entry
pipeline_one_entry_source := model/murphi/tpf_pipeline.m
pipeline_one_entry_edits := -e 's/^  ENTRIES : 2;/  ENTRIES : 1;/' -e 's/^  PARK : 4;/  PARK : 3;/'
pipeline_one_entry_expect := pass

# plan's first schedule: wake-up slots counted when the fill is scheduled
pipeline_plan_wake_source := model/murphi/tpf_pipeline.m
pipeline_plan_wake_edits := -e 's/^  FIXED_WAKE : true;/  FIXED_WAKE : false;/'
pipeline_plan_wake_expect := waiters beyond the reserved wake-up slots

# plan's first schedule: one free entry chosen from the valid bits of the cycle
pipeline_plan_select_source := model/murphi/tpf_pipeline.m
pipeline_plan_select_edits := -e 's/^  SELECT_AHEAD : true;/  SELECT_AHEAD : false;/'
pipeline_plan_select_expect := allocation overwrites a pending entry

# plan's first ready rule: lookups taken while the park buffer is not full
pipeline_plan_park_source := model/murphi/tpf_pipeline.m
pipeline_plan_park_edits := -e 's/^  ENTRIES : 2;/  ENTRIES : 1;/' -e 's/^  PARK : 4;/  PARK : 2;/' \
  -e 's/^  PARK_COUNTING : true;/  PARK_COUNTING : false;/'
pipeline_plan_park_expect := park buffer overflow

# messages as specified
messages_source := model/murphi/tpf_messages.m
messages_edits := -e ''
messages_expect := pass

# plan's first flush: no allocation at all while flushing
messages_plan_flush_source := model/murphi/tpf_messages.m
messages_plan_flush_edits := -e 's/^  FLUSH_LETS_ACCEPTED_ALLOCATE : true;/  FLUSH_LETS_ACCEPTED_ALLOCATE : false;/'
messages_plan_flush_expect := "every flush can end" violated

MODEL_RUNS := pipeline pipeline_one_entry pipeline_plan_wake pipeline_plan_select pipeline_plan_park \
  messages messages_plan_flush
MODEL_RESULTS := $(addprefix $(MODEL_DIR)/,$(addsuffix .result,$(MODEL_RUNS)))

.PHONY: model

model: $(MODEL_RESULTS)
	@echo "MODEL PASS all $(words $(MODEL_RUNS)) runs"

$(MODEL_DIR)/%.result: $(MODEL_SOURCES) mk/model.mk
	@mkdir -p $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "MODEL FAIL $*: rumur not found (apt-get install rumur)"; exit 1; }
	@rm -f $@
	sed $($*_edits) $($*_source) > $(MODEL_DIR)/$*.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL FAIL $*: time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ '$($*_expect)' = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    echo "MODEL PASS $*"; \
	  else \
	    echo "MODEL FAIL $*: see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF '$($*_expect)' $(MODEL_DIR)/$*.log; then \
	  echo 'MODEL PASS $* (counterexample: $($*_expect))'; \
	else \
	  echo 'MODEL FAIL $*: expected the counterexample $($*_expect), see $(MODEL_DIR)/$*.log'; exit 1; \
	fi
	@touch $@
