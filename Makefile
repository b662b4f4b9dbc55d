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

include $(wildcard tools/*.mk)
include model/model.mk

clean:
	rm -rf $(BUILD)/*

# Continuous integration
# The function checks and the layout flow run side by side.
SIGNOFF ?= signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-flow ci-early ci-route ci-routed ci-equivalence ci-layout

ci:
	$(MAKE) -j2 ci-function ci-flow

# Each step prints its wall time, so that the slowest can be found
ci-function:
	time $(SIGNOFF) run signoff/prx.toml -j 4 --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function
	time $(SIGNOFF) run signoff/prx_1500.toml --only lock,design --out $(BUILD)/signoff/ci-function-1500

# The early sign-off reads the placement while the clock tree and routing go
# on, and the proofs and the routed layout checks start as soon as the route
# is done. The layout checks are the longest step (20 minutes in CI, most of
# it in the routing check). No two steps that run make go side by side,
# because both would rewrite the same content stamps.
ci-flow:
	time $(MAKE) synth
	time $(MAKE) place
	time $(MAKE) check-floorplan
	$(MAKE) -j2 ci-early ci-routed

# The release ECO (make eco1) is left out. Run after the proofs, beside the
# routed layout checks, it took CI from 29 to 38 minutes.
ci-routed: ci-route
	$(MAKE) -j2 ci-equivalence ci-layout

ci-route:
	time $(MAKE) final
	@echo "ci-route: wall time of the stages after placement"
	@cat $(foreach stage,cts route_global route eco final,$(PNR_DIR)/reports/$(stage)_time.rpt)

ci-equivalence:
	time $(MAKE) equivalence

ci-early:
	time $(SIGNOFF) run signoff/prx.toml -j 4 --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/ci-early

# Layout checks on the routed design: illegal macros, unconnected supplies,
# unrouted nets, router DRC and slack in every mode and corner. Six jobs time
# the two modes at the three corners at once.
ci-layout:
	time $(SIGNOFF) run signoff/prx.toml -j 6 --only macros,grid,routing,slack --out $(BUILD)/signoff/ci-layout
