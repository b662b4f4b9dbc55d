# Synthesis with gatesyn

ifndef SYNTH_RULES
SYNTH_RULES := 1

include flow/tech/tech.mk

DESIGN_JSON ?= design.json
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/prx_func.sdc
MAP_PERIOD ?=
SYNTH_CLOCK_LATENCY ?=
SYNTH_THREADS := $(shell t=$(THREADS); echo $$(( t < 8 ? t : 8 )))

design_field = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('$(1)') or []))" 2>/dev/null)
SYNTH_TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])" 2>/dev/null)
SYNTH_FILES := $(call design_field,files)
SYNTH_INCLUDES := $(call design_field,inc)
SYNTH_NAME := $(subst /,-,$(SYNTH_DIR))

# Settings that are not files go into the stamp through this file
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "top=$(SYNTH_TOP) map_period=$(MAP_PERIOD) clock_latency=$(SYNTH_CLOCK_LATENCY) threads=$(SYNTH_THREADS) files=$(SYNTH_FILES) include=$(SYNTH_INCLUDES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call stamp,$(SYNTH_NAME),$(SYNTH_FILES) $(DESIGN_JSON) $(SYNTH_DIR)/settings.txt tools/synth.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/tech.tcl))
$(BUILD)/stamps/$(SYNTH_NAME).md5: $(SYNTH_DIR)/settings.txt $(TECH_DIR)/tech.tcl

$(SYNTH_DIR)/$(SYNTH_TOP).synth.v $(SYNTH_DIR)/cells.rpt &: $(BUILD)/stamps/$(SYNTH_NAME).md5
	@test -n "$(SYNTH_TOP)" -a -n "$(SYNTH_FILES)" || { echo "synth: $(DESIGN_JSON) names no top or files"; exit 1; }
	@echo "synth: $(SYNTH_TOP) into $(SYNTH_DIR), $(SYNTH_THREADS) threads"
	set -o pipefail; gatesyn tools/synth.tcl top=$(SYNTH_TOP) "files=$(SYNTH_FILES)" "include=$(SYNTH_INCLUDES)" \
	  tech=$(TECH_DIR)/tech.tcl sdc=$(SYNTH_SDC) out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) map_period=$(MAP_PERIOD) clock_latency=$(SYNTH_CLOCK_LATENCY) \
	  2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells.rpt

synth: $(SYNTH_DIR)/$(SYNTH_TOP).synth.v $(SYNTH_DIR)/cells.rpt

endif
