ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/model
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
# One thread gives a breadth-first search, so each counterexample is a shortest one.
FAULT_FLAGS := --threads 1 --deadlock-detection off
CC_FLAGS := -O2 -mcx16

MODELS := protocol pipeline

PROTOCOL_FIXES := FIX_DRAIN_IDLE FIX_DRAIN_LINK FIX_LOOKUP_KEY FIX_COMPLETION
PIPELINE_FIXES := FIX_R3 FIX_R4 FIX_R5 FIX_R6 FIX_S1_REREAD FIX_S0_WAIT FIX_FILL_EDGE FIX_S5_REREAD \
                  FIX_OWNER FIX_EVICT_OWNER FIX_EMPTY_SWEEP FIX_FREEZE_PUSH

.PHONY: model faults test tools clean

model: tools $(MODELS:%=$(BUILD)/%.pass)

test:
	cd $(ROOT) && python3 -m pytest -q tests/test_model.py

tools:
	@command -v rumur >/dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	@command -v cc >/dev/null || { echo "no C compiler"; exit 1; }
	@mkdir -p $(BUILD)

# CHECKERS
# The checker is generated, compiled and run; the pass file exists only if it reported no error.
$(BUILD)/%.pass: $(ROOT)/model/%.m | tools
	@rm -f $@
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	cc $(CC_FLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s.%N); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log); \
	printf '%s: %s in %.1f s (exit %d)\n' $* "$$states" $$(echo "$$end - $$start" | bc) $$status; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -m3 'Assertion failed\|violated\|undefined value\|not hit' $(BUILD)/$*.log; \
	  echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

# FAULTS
# Each fix is switched off in a copy of its model. The run passes only if every copy fails.
faults: tools
	@fail=0; \
	for entry in $(PROTOCOL_FIXES:%=protocol:%) $(PIPELINE_FIXES:%=pipeline:%) \
	             pipeline:FIX_R6+CHECK_REPEATED_MISS pipeline:LIMIT pipeline:HOLD_MARGIN; do \
	  model=$${entry%%:*}; fix=$${entry#*:}; name=$$model-$$(echo $$fix | tr '+' '-'); \
	  cp $(ROOT)/model/$$model.m $(BUILD)/$$name.m; \
	  for f in $$(echo $$fix | tr '+' ' '); do \
	    if [ $$f = LIMIT ]; then sed -i 's/^  LIMIT: 4; /  LIMIT: 3; /' $(BUILD)/$$name.m; \
	    elif [ $$f = HOLD_MARGIN ]; then sed -i 's/^  HOLD_MARGIN: 2; /  HOLD_MARGIN: 1; /; s/^  SKID: 2;/  SKID: 1;/' $(BUILD)/$$name.m; \
	    else sed -i "s/^  $$f: true;/  $$f: false;/" $(BUILD)/$$name.m; fi; \
	  done; \
	  if cmp -s $(ROOT)/model/$$model.m $(BUILD)/$$name.m; then echo "$$name: switch not found"; fail=1; continue; fi; \
	  rumur $(FAULT_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || { fail=1; continue; }; \
	  cc $(CC_FLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || { fail=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: TIMED OUT after $(TIME_LIMIT) s"; fail=1; \
	  elif grep -q 'No error found' $(BUILD)/$$name.log; then \
	    echo "$$name: NOT FOUND"; fail=1; \
	  else \
	    steps=$$(grep -c '^Rule ' $(BUILD)/$$name.log); \
	    what=$$(grep -m1 -o 'Assertion failed: .*\|liveness property .* violated\|read of undefined value in [^ ]*' $(BUILD)/$$name.log | sed 's/Assertion failed: [^ ]* //'); \
	    echo "$$name: found after $$steps steps in $$seconds s: $$what"; \
	  fi; \
	done; \
	exit $$fail

clean:
	rm -rf $(BUILD)
