# Floorplan and placement with laypnr, pictures with openroad

ifndef PNR_RULES
PNR_RULES := 1

include flow/tech/tech.mk

.PHONY: floorplan place picture check-floorplan power-sources

PNR_DIR ?= $(BUILD)/pnr
PNR_NAME = $(subst /,-,$(PNR_DIR))
PNR_LAYPNR ?= laypnr
PNR_OPENROAD ?= openroad
PNR_PYTHON ?= python3
PNR_PLATFORM_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Thread counts are pinned, so that runs repeat exactly.
PNR_FLOORPLAN_THREADS := 4
PNR_PLACE_THREADS := 8

export PNR_TOP ?= prx
export PNR_NETLIST ?= $(BUILD)/synth/$(PNR_TOP).synth.v
export PNR_SDC ?= constraints/prx_flow.sdc
export PNR_TECH_TCL := $(TECH_DIR)/tech.tcl
export PNR_TRACKS_TCL := $(TECH_DIR)/tracks.tcl
export PNR_RC_TCL ?= $(PNR_PLATFORM_RC)
export PNR_OUT := $(abspath $(PNR_DIR))
export PNR_FLOORPLAN_DIR := $(abspath $(PNR_DIR))/floorplan
export PNR_FLOW := $(abspath flow)

PNR_LEFS = $(TECH_CELL_LEFS) $(TECH_MACRO_LEF)
PNR_SDC_FILES := $(wildcard constraints/*.sdc)
PNR_COMMON := flow/pnr.toml flow/layout_data.py flow/read_design.tcl $(PNR_SDC_FILES) $(TECH_DIR)/tech.tcl $(PNR_RC_TCL)

# Settings that are not files go into the stamps through this file
$(PNR_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "top=$(PNR_TOP) floorplan_threads=$(PNR_FLOORPLAN_THREADS) place_threads=$(PNR_PLACE_THREADS) rc=$(PNR_RC_TCL)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Floorplan: outline, macros, pins, taps, grid and scan flops
PNR_FLOORPLAN_INPUTS := $(PNR_NETLIST) $(PNR_COMMON) $(PNR_DIR)/settings.txt $(TECH_DIR)/tracks.tcl \
  flow/size_outline.py flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/power_sources.py
$(eval $(call stamp,$(PNR_NAME)-floorplan,$(PNR_FLOORPLAN_INPUTS)))
$(BUILD)/stamps/$(PNR_NAME)-floorplan.md5: $(PNR_FLOORPLAN_INPUTS)

$(PNR_DIR)/floorplan.odb $(PNR_DIR)/floorplan.def $(PNR_DIR)/power_sources.toml &: $(BUILD)/stamps/$(PNR_NAME)-floorplan.md5
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs $(PNR_DIR)/scan
	$(PNR_PYTHON) flow/size_outline.py --netlist $(PNR_NETLIST) --top $(PNR_TOP) --lef $(PNR_LEFS) \
	  --tap $(TECH_TAP_CELL) --report $(PNR_DIR)/reports/outline.rpt
	$(PNR_PYTHON) flow/floorplan.py --netlist $(PNR_NETLIST) --top $(PNR_TOP) --lef $(PNR_LEFS) \
	  --tracks $(TECH_DIR)/tracks.tcl --out $(PNR_FLOORPLAN_DIR)
	set -o pipefail; PNR_THREADS=$(PNR_FLOORPLAN_THREADS) $(PNR_LAYPNR) -exit flow/floorplan.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/floorplan.log
	$(PNR_PYTHON) flow/power_sources.py --def $(PNR_DIR)/floorplan.def --out $(PNR_DIR)/power_sources.toml

floorplan: $(PNR_DIR)/floorplan.def

# The committed feed points follow the floorplan's M9 straps
power-sources: $(PNR_DIR)/power_sources.toml
	cp $< flow/power_sources.toml

# Placement: a first placement for scan stitching, then timing-driven placement and repair
PNR_PLACE_INPUTS := $(PNR_DIR)/floorplan.def $(PNR_COMMON) $(PNR_DIR)/settings.txt \
  flow/place_global.tcl flow/scan_stitch.py flow/scan_stitch.tcl flow/place.tcl flow/regions.py flow/floorplan.py
$(eval $(call stamp,$(PNR_NAME)-place,$(PNR_PLACE_INPUTS)))
$(BUILD)/stamps/$(PNR_NAME)-place.md5: $(PNR_PLACE_INPUTS)

$(PNR_DIR)/place.odb $(PNR_DIR)/place.def $(PNR_DIR)/reports/regions.rpt &: $(BUILD)/stamps/$(PNR_NAME)-place.md5
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs $(PNR_DIR)/scan
	set -o pipefail; PNR_THREADS=$(PNR_PLACE_THREADS) $(PNR_LAYPNR) -exit flow/place_global.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/place_global.log
	$(PNR_PYTHON) flow/scan_stitch.py --flops $(PNR_DIR)/scan/flops.tsv --tcl $(PNR_DIR)/scan/stitch.tcl \
	  --report $(PNR_DIR)/reports/scan_chains.rpt
	set -o pipefail; PNR_THREADS=$(PNR_PLACE_THREADS) $(PNR_LAYPNR) -exit flow/place.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/place.log
	$(PNR_PYTHON) flow/regions.py --def $(PNR_DIR)/place.def --lef $(PNR_LEFS) --report $(PNR_DIR)/reports/regions.rpt
	@cat $(PNR_DIR)/reports/place_summary.rpt

place: $(PNR_DIR)/place.def $(PNR_DIR)/reports/regions.rpt

# Picture of the placed design
$(eval $(call stamp,$(PNR_NAME)-picture,$(PNR_DIR)/place.def flow/picture.tcl))
$(BUILD)/stamps/$(PNR_NAME)-picture.md5: $(PNR_DIR)/place.def

$(PNR_DIR)/prx_place.png: $(BUILD)/stamps/$(PNR_NAME)-picture.md5
	set -o pipefail; QT_QPA_PLATFORM=offscreen PNR_PICTURE_DEF=$(abspath $(PNR_DIR))/place.def \
	  PNR_PICTURE=$(abspath $@) PNR_PICTURE_WIDTH=640 \
	  $(PNR_OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(PNR_DIR)/logs/picture.log
	@test -s $@ && test $$(stat -c %s $@) -lt 307200 || { echo "picture: $@ missing or over 300 KB"; exit 1; }

picture: $(PNR_DIR)/prx_place.png

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PNR_DIR)/place.def
	@mkdir -p $(PNR_DIR)/logs
	@echo "check-floorplan: tests/cases/floorplan_bad.def must be rejected"
	@if $(PNR_PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.def --lef $(PNR_LEFS) \
	  > $(PNR_DIR)/logs/check_floorplan_bad.log; then echo "check-floorplan: the bad floorplan passed"; exit 1; \
	  else echo "check-floorplan: the bad floorplan was rejected"; fi
	$(PNR_PYTHON) scripts/check_floorplan.py $(PNR_DIR)/place.def --lef $(PNR_LEFS)
	cmp -s $(PNR_DIR)/power_sources.toml flow/power_sources.toml || \
	  { echo "check-floorplan: flow/power_sources.toml differs from the floorplan's straps (make power-sources)"; exit 1; }

endif
