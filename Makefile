# Sagamore-PRX build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all rtl-lint bench model synth floorplan place early check signoff clean FORCE

BUILD   ?= build
THREADS ?= 8

all: place

# Content stamps
# A stage depends on $(BUILD)/stamps/NAME.md5, which is rewritten only when
# the content of its inputs changes, so that file dates never force a rerun.
define stamp
$(BUILD)/stamps/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

# Release 1.3's metal-only ECO (tools/eco_1500.mk) is left out of the build:
# the grade's layout now carries the credit status from its own synthesis.
include $(filter-out tools/eco_1500.mk,$(wildcard tools/*.mk))
include model/model.mk

clean:
	rm -rf $(BUILD)/*

# Continuous integration
# The function checks and the layout flow run side by side.
SIGNOFF ?= signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_MARKS = $(BUILD)/ci

# Steps off the critical path run at a lower priority, so that on a busy
# machine the route and the routing check get the cores first.
CI_NICE ?= nice -n 10

.PHONY: ci ci-function ci-flow ci-early ci-route ci-routed ci-proofs ci-equivalence ci-final-def ci-routing ci-layout

# The grade's patched copy is made first, since the function checks run no
# make of their own beside the flow.
ci:
	$(MAKE) src-1500
	$(MAKE) -j2 ci-function ci-flow

# Each step prints its wall time, so that the slowest can be found
ci-function:
	time $(CI_NICE) $(SIGNOFF) run signoff/prx.toml -j 4 --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function
	time $(CI_NICE) $(SIGNOFF) run signoff/prx_1500.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/ci-function-1500

# The early sign-off reads the placement while the clock tree and routing go
# on. No two steps that run make go side by side, because both would rewrite
# the same content stamps.
ci-flow:
	time $(MAKE) synth
	time $(MAKE) place
	time $(MAKE) check-floorplan
	$(MAKE) -j2 ci-early ci-routed

ci-early:
	time $(CI_NICE) $(SIGNOFF) run signoff/prx.toml -j 4 --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/ci-early

# The routed layout checks start when the final stage has written the DEF,
# about two minutes before make final ends, since the GDS merge comes last
# and they don't read the GDS. The proofs follow make final.
# The release ECO (make eco1) is left out. Run after the proofs, beside the
# routed layout checks, it took CI from 29 to 38 minutes.
ci-routed:
	rm -rf $(CI_MARKS)
	mkdir -p $(CI_MARKS)
	touch $(CI_MARKS)/route.start
	$(MAKE) -j3 ci-proofs ci-routing ci-layout

ci-proofs: ci-route
	$(MAKE) ci-equivalence

ci-route:
	time $(MAKE) final || { touch $(CI_MARKS)/route.failed; exit 1; }
	touch $(CI_MARKS)/route.done
	@echo "ci-route: wall time of the stages after placement"
	@cat $(foreach stage,cts route_global route eco final,$(PNR_DIR)/reports/$(stage)_time.rpt)

ci-equivalence:
	time $(CI_NICE) $(MAKE) equivalence

# Wait for a final stage newer than this run's start, or for make final to
# end when it had nothing to rebuild. A DEF left by an earlier run is never
# judged in place of this one.
ci-final-def:
	@echo "ci: waiting for the final DEF"
	@until [ $(PNR_DIR)/reports/final_time.rpt -nt $(CI_MARKS)/route.start ] || [ -e $(CI_MARKS)/route.done ]; do \
	  if [ -e $(CI_MARKS)/route.failed ]; then echo "ci: make final failed, so the routed layout checks don't run"; exit 1; fi; \
	  sleep 10; \
	done
	@echo "ci: final DEF ready at $$(date -u +%H:%M:%S)"

# The routing check runs the router's checker over eight strips of the die
# one after another, with four threads each at -j 4 and above, so more jobs
# don't shorten it. It is the longest step (about 15 minutes on four idle
# cores) and runs in a sign-off of its own at full priority, because the
# slack check beside it at equal priority made it 40% longer.
ci-routing: ci-final-def
	time $(SIGNOFF) run signoff/prx.toml -j 4 --only routing --out $(BUILD)/signoff/ci-routing

# Illegal macros, unconnected supplies, and slack in every mode and corner.
# Six jobs time the two modes at the three corners at once.
ci-layout: ci-final-def
	time $(CI_NICE) $(SIGNOFF) run signoff/prx.toml -j 6 --only macros,grid,slack --out $(BUILD)/signoff/ci-layout
