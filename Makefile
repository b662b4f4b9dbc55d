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

clean:
	rm -rf $(BUILD)/*
