# Protocol models

BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_RUMUR := rumur --threads 2 --deadlock-detection stuck --pack-state off --set-capacity 1000000000
MODEL_CC := cc -O2 -mcx16
MODEL_LIMIT := 300

MODEL_PASS := window window-wide rob_pipeline
MODEL_FAIL := window-fault1 window-fault2 window-fault3 window-narrow \
              rob_pipeline-fault1 rob_pipeline-fault2 rob_pipeline-fault3 rob_pipeline-fault4

# Keep the generated sources and verifiers, and run one verifier at a time
.SECONDARY: $(foreach name,$(MODEL_PASS) $(MODEL_FAIL),$(addprefix $(MODEL_BUILD)/$(name),.m .c .verifier))
.NOTPARALLEL: model

.PHONY: model model-checker
model: model-checker $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)
	@echo "model: summary"
	@for name in $(MODEL_PASS) $(MODEL_FAIL); do \
	  printf '  %-22s %s\n' "$$name" "$$(cat $(MODEL_BUILD)/$$name.result)"; \
	done

# Install the model checker where it is missing
model-checker:
	@command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }

# Model sources for each run
$(MODEL_BUILD)/window.m: model/window.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/rob_pipeline.m: model/rob_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

# The wide run has neither stray copies nor WINDOW_SIZE writes, so the
# covers of those cases are taken out of it.
$(MODEL_BUILD)/window-wide.m: model/window.m
	@mkdir -p $(@D)
	sed -e 's/^  TOKENS: 8;/  TOKENS: 16;/' \
	    -e 's/^  SLOTS: 2;/  SLOTS: 4;/' \
	    -e 's/^  WINDOW_MAX: 2;/  WINDOW_MAX: 4;/' \
	    -e 's/^  STRAYS: true;/  STRAYS: false;/' \
	    -e 's/^  WINDOW_WRITES: true;/  WINDOW_WRITES: false;/' \
	    -e '/cover .*"\(stray\|issued copy\|copy dropped\|window reduced\)/d' $< > $@
	@grep -q '^  SLOTS: 4;' $@ && grep -q '^  STRAYS: false;' $@

# The narrow run keeps a window of four in eight tokens, where two drain
# pointers can be half the token space apart and have no serial order.
$(MODEL_BUILD)/window-narrow.m: model/window.m
	@mkdir -p $(@D)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 4;/' \
	    -e 's/^  WINDOW_MAX: 2;/  WINDOW_MAX: 4;/' \
	    -e 's/^  STRAYS: true;/  STRAYS: false;/' \
	    -e 's/^  WINDOW_WRITES: true;/  WINDOW_WRITES: false;/' $< > $@
	@grep -q '^  SLOTS: 4;' $@ && grep -q '^  TOKENS: 8;' $@

$(MODEL_BUILD)/window-fault%.m: model/window.m
	@mkdir -p $(@D)
	sed -e 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	@grep -q '^  FAULT: $*;' $@

$(MODEL_BUILD)/rob_pipeline-fault%.m: model/rob_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	@grep -q '^  FAULT: $*;' $@

# Verifiers
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Runs that must find no error and reach every cover
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (expected to pass)"
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -1); \
	grep '^	cover' $(MODEL_BUILD)/$*.log || true; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace\|violated\|not hit' $(MODEL_BUILD)/$*.log | head -20; \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "passed, $$states states, $$seconds s" > $(MODEL_BUILD)/$*.result; \
	echo "model: $* passed, $$states states, $$seconds s"; touch $@

# Runs of a faulty design that must end on an error trace
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (expected to fail)"
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* found no error, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	reason=$$(grep -A2 'error trace for the error\|violated' $(MODEL_BUILD)/$*.log \
	          | sed -n 's/^[[:space:]]*\([a-zA-Z].*\)/\1/p' | grep -v '^The following' | head -1); \
	if [ -z "$$reason" ]; then echo "model: $* ended without an error trace"; exit 1; fi; \
	steps=$$(grep -c '^Rule ' $(MODEL_BUILD)/$*.log); \
	echo "failed as expected after $$steps steps: $$reason" > $(MODEL_BUILD)/$*.result; \
	echo "model: $* failed as expected after $$steps steps: $$reason"; touch $@
