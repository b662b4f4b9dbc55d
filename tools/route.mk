# Clock tree, routing and final layout with laypnr, GDS with KLayout, sign-off

ifndef ROUTE_RULES
ROUTE_RULES := 1

include tools/pnr.mk

.PHONY: cts route-global route eco final picture-final signoff signoff-1.0 signoff-1.1 signoff-release

# Thread counts are pinned, so that runs repeat exactly.
ROUTE_THREADS := 8
ROUTE_SIGNOFF_JOBS := 4
# --record renews runs/signoff.csv from the run. A release run compares
# with that file instead and takes no --record.
SIGNOFF_RECORD ?=

ROUTE_KLAYOUT_PYTHON ?= python3
ROUTE_PLATFORM := $(FLOW_HOME)/platforms/asap7
ROUTE_LYT ?= $(ROUTE_PLATFORM)/KLayout/asap7.lyt
ROUTE_CELL_GDS ?= $(ROUTE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ROUTE_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
# The register file macro has no layout in the kit, so it stays an empty cell.
ROUTE_EMPTY_CELLS ?= fakeregfile_.*
export PNR_RCX_RULES ?= $(ROUTE_PLATFORM)/rcx_patterns.rules

ROUTE_COMMON := $(PNR_COMMON) $(PNR_DIR)/settings.txt flow/stage_report.tcl flow/macro_pins.tcl tools/layout_queries.tcl

# Run one layout stage and keep its log and wall time.
# $(1) stage name, $(2) script
define route_stage
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@echo "$(1): started $$(date -u +%H:%M:%S)"
	set -o pipefail; start=$$(date +%s); PNR_THREADS=$(ROUTE_THREADS) $(PNR_LAYPNR) -exit $(2) 2>&1 \
	  | tee $(PNR_DIR)/logs/$(1).log && \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(PNR_DIR)/reports/$(1)_time.rpt
	@cat $(PNR_DIR)/reports/$(1)_time.rpt
endef

# Clock tree: both trees, the constraints read again, repair and legalization
ROUTE_CTS_INPUTS := $(PNR_DIR)/place.odb $(ROUTE_COMMON) flow/cts.tcl flow/clock_report.py
$(eval $(call stamp,$(PNR_NAME)-cts,$(ROUTE_CTS_INPUTS)))
$(BUILD)/stamps/$(PNR_NAME)-cts.md5: $(ROUTE_CTS_INPUTS)

$(PNR_DIR)/cts.odb $(PNR_DIR)/cts.def $(PNR_DIR)/reports/cts_clock.rpt &: $(BUILD)/stamps/$(PNR_NAME)-cts.md5
	$(call route_stage,cts,flow/cts.tcl)
	@cat $(PNR_DIR)/reports/cts_summary.rpt
	$(PNR_PYTHON) flow/clock_report.py $(PNR_DIR)/reports/cts_clock_arrivals.tsv \
	  --report $(PNR_DIR)/reports/cts_clock.rpt || echo "cts: port registers outside the window, see cts_clock.rpt"

cts: $(PNR_DIR)/cts.odb

# Global route: layer adjustments, repair, congestion and the ROB 3 to ROB 4 cut
ROUTE_GRT_INPUTS := $(PNR_DIR)/cts.odb $(ROUTE_COMMON) flow/route_global.tcl flow/cut_report.py
$(eval $(call stamp,$(PNR_NAME)-route-global,$(ROUTE_GRT_INPUTS)))
$(BUILD)/stamps/$(PNR_NAME)-route-global.md5: $(ROUTE_GRT_INPUTS)

$(PNR_DIR)/route_global.odb $(PNR_DIR)/route_global.def $(PNR_DIR)/reports/grt_cut_rob3_rob4.rpt &: \
  $(BUILD)/stamps/$(PNR_NAME)-route-global.md5
	$(call route_stage,route_global,flow/route_global.tcl)
	mv $(PNR_DIR)/reports/grt_estimate_slow.spef $(PNR_DIR)/reports/grt_estimate.spef
	rm -f $(PNR_DIR)/reports/grt_estimate_fast.spef
	@cat $(PNR_DIR)/reports/grt_summary.rpt
	$(PNR_PYTHON) flow/cut_report.py --crossings $(PNR_DIR)/reports/grt_cut_rob3_rob4.tsv \
	  --def $(PNR_DIR)/route_global.def --lef $(TECH_MACRO_LEF) --tracks $(TECH_DIR)/tracks.tcl \
	  --report $(PNR_DIR)/reports/grt_cut_rob3_rob4.rpt

route-global: $(PNR_DIR)/route_global.odb

# Detailed route on M1 to M7
ROUTE_DRT_INPUTS := $(PNR_DIR)/route_global.odb $(ROUTE_COMMON) flow/route.tcl
$(eval $(call stamp,$(PNR_NAME)-route,$(ROUTE_DRT_INPUTS)))
$(BUILD)/stamps/$(PNR_NAME)-route.md5: $(ROUTE_DRT_INPUTS)

$(PNR_DIR)/route.odb $(PNR_DIR)/route.def &: $(BUILD)/stamps/$(PNR_NAME)-route.md5
	$(call route_stage,route,flow/route.tcl)
	@cat $(PNR_DIR)/reports/route_summary.rpt

route: $(PNR_DIR)/route.odb

# ECO on the routed database: extracted timing, and repair where it misses
ROUTE_ECO_INPUTS := $(PNR_DIR)/route.odb $(ROUTE_COMMON) flow/eco.tcl tools/eco_repair.tcl
$(eval $(call stamp,$(PNR_NAME)-eco,$(ROUTE_ECO_INPUTS)))
$(BUILD)/stamps/$(PNR_NAME)-eco.md5: $(ROUTE_ECO_INPUTS)

$(PNR_DIR)/route_eco.odb &: $(BUILD)/stamps/$(PNR_NAME)-eco.md5
	$(call route_stage,eco,flow/eco.tcl)
	@cat $(PNR_DIR)/reports/eco_summary.rpt

eco: $(PNR_DIR)/route_eco.odb

# Final layout: fill, DEF, ODB and netlist, extracted timing, then the GDS
ROUTE_FINAL_INPUTS := $(PNR_DIR)/route_eco.odb $(ROUTE_COMMON) flow/final.tcl flow/gds.py flow/clock_report.py
$(eval $(call stamp,$(PNR_NAME)-final,$(ROUTE_FINAL_INPUTS)))
$(BUILD)/stamps/$(PNR_NAME)-final.md5: $(ROUTE_FINAL_INPUTS)

# The stage endpoint tables are kept beside the layout that they led to, with
# their dates, so that they stay older than its DEF. The list of checksums ties
# them to that DEF once the layout is copied elsewhere.
ROUTE_STAGE_TABLES = $(foreach stage,place cts grt,$(PNR_DIR)/reports/$(stage)_endpoints.tsv)
ROUTE_ENDPOINTS := $(PNR_DIR)/endpoints

$(PNR_DIR)/prx.final.odb $(PNR_DIR)/prx.final.def $(PNR_DIR)/prx.final.v $(PNR_DIR)/prx.final.gds &: \
  $(BUILD)/stamps/$(PNR_NAME)-final.md5
	rm -rf $(ROUTE_ENDPOINTS)
	mkdir -p $(ROUTE_ENDPOINTS)
	cp -p $(ROUTE_STAGE_TABLES) $(ROUTE_ENDPOINTS)/
	$(call route_stage,final,flow/final.tcl)
	cp -p $(PNR_DIR)/reports/final_endpoints.tsv $(ROUTE_ENDPOINTS)/
	cd $(PNR_DIR) && sha256sum prx.final.def prx.final.odb $(patsubst $(PNR_DIR)/%,%,$(ROUTE_STAGE_TABLES)) \
	  endpoints/*.tsv > endpoints/layout.sha256
	@cat $(PNR_DIR)/reports/final_summary.rpt
	$(PNR_PYTHON) flow/clock_report.py $(PNR_DIR)/reports/final_clock_arrivals.tsv \
	  --report $(PNR_DIR)/reports/final_clock.rpt || echo "final: port registers outside the window, see final_clock.rpt"
	set -o pipefail; $(ROUTE_KLAYOUT_PYTHON) flow/gds.py --def $(PNR_DIR)/prx.final.def --lyt $(ROUTE_LYT) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEF) --cells $(ROUTE_CELL_GDS) \
	  --allow-empty '$(ROUTE_EMPTY_CELLS)' --out $(PNR_DIR)/prx.final.gds 2>&1 | tee $(PNR_DIR)/logs/gds.log

final: $(PNR_DIR)/prx.final.gds

# Picture of the routed design, narrower than the placement's, since the
# wires fill it and the file must stay under 300 KB
ROUTE_PICTURE_WIDTH := 400
$(eval $(call stamp,$(PNR_NAME)-picture-final,$(PNR_DIR)/prx.final.def flow/picture.tcl))
$(BUILD)/stamps/$(PNR_NAME)-picture-final.md5: $(PNR_DIR)/prx.final.def

$(PNR_DIR)/prx_routed.png: $(BUILD)/stamps/$(PNR_NAME)-picture-final.md5
	set -o pipefail; QT_QPA_PLATFORM=offscreen PNR_PICTURE_DEF=$(abspath $(PNR_DIR))/prx.final.def \
	  PNR_PICTURE=$(abspath $@) PNR_PICTURE_WIDTH=$(ROUTE_PICTURE_WIDTH) \
	  $(PNR_OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(PNR_DIR)/logs/picture_final.log
	@test -s $@ && test $$(stat -c %s $@) -lt 307200 || { echo "picture: $@ missing or over 300 KB"; exit 1; }

# Overview of the floorplan: outline, notch, macros and pins by group
$(PNR_DIR)/prx_overview.png: $(BUILD)/stamps/$(PNR_NAME)-picture-final.md5 flow/overview.py
	$(PNR_PYTHON) flow/overview.py --def $(PNR_DIR)/prx.final.def --macro-lef $(TECH_MACRO_LEF) --out $@

picture-final: $(PNR_DIR)/prx_routed.png $(PNR_DIR)/prx_overview.png

# Both grades from synthesis to GDS, each with its whole sign-off and the
# project's own checks: release 1.4 (the 1.35 GHz grade, make final and then
# its ECO) and release 1.5 (the 1.5 GHz grade). The layouts are built one after
# another, since two makes side by side would rewrite the same content stamps.
# The sign-offs then run side by side, each in its own folder. With --record
# they run one at a time, because each rewrites runs/signoff.csv. Every step
# runs even when an earlier one fails, and the summary at the end gives each
# result.
SIGNOFF_STATUS = $(BUILD)/signoff-status
SIGNOFF_PARALLEL ?= $(if $(SIGNOFF_RECORD),1,2)
SIGNOFF_STEPS := release-1.4 checks-1.4 release-1.5 checks-1.5

signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) signoff-layouts
	-$(MAKE) -j$(SIGNOFF_PARALLEL) signoff-run-1.4 signoff-run-1.5
	$(MAKE) signoff-checks
	@echo "signoff: results"
	@for step in $(SIGNOFF_STEPS); do \
	  printf '  %-12s %s\n' $$step "$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo 'not run')"; done
	@! grep -qv '^pass$$' $(SIGNOFF_STATUS)/* && test $$(ls $(SIGNOFF_STATUS) | wc -l) -eq 4

.PHONY: signoff-layouts signoff-run-1.4 signoff-run-1.5 signoff-checks signoff-1.4 signoff-1.5

signoff-layouts:
	@mkdir -p $(PNR_DIR)/logs $(SIGNOFF_STATUS)
	$(MAKE) synth
	$(MAKE) final picture-final views check-floorplan
	$(MAKE) eco1 picture-eco1 views-eco1
	$(MAKE) synth-1500
	$(MAKE) final-1500 picture-1500 views-1500 check-floorplan-1500

# A run counts as a pass only with the verdict SIGNOFF PASS: SIGNOFF OPEN also
# exits 0, with the failed items on the pending list.
# $(1) log, $(2) step
define signoff_verdict
	if grep -q '^SIGNOFF PASS' $(1); then echo pass > $(SIGNOFF_STATUS)/$(2); \
	elif grep -q '^SIGNOFF OPEN' $(1); then echo open > $(SIGNOFF_STATUS)/$(2); else echo fail > $(SIGNOFF_STATUS)/$(2); fi
endef

signoff-run-1.4:
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) signoff-eco1
	$(call signoff_verdict,$(ECO1_DIR)/logs/signoff.log,release-1.4)

signoff-run-1.5:
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) signoff-1500-run
	$(call signoff_verdict,$(GRADE_DIR)/logs/signoff.log,release-1.5)

signoff-checks:
	@mkdir -p $(SIGNOFF_STATUS)
	if $(MAKE) checks-eco1 CHECKS_STRICT=1; then echo pass > $(SIGNOFF_STATUS)/checks-1.4; else echo fail > $(SIGNOFF_STATUS)/checks-1.4; fi
	if $(MAKE) checks-1500 CHECKS_STRICT=1; then echo pass > $(SIGNOFF_STATUS)/checks-1.5; else echo fail > $(SIGNOFF_STATUS)/checks-1.5; fi

# Release 1.5: the 1.5 GHz grade alone
signoff-1.5:
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) synth-1500
	$(MAKE) final-1500 picture-1500 views-1500 check-floorplan-1500
	$(MAKE) signoff-run-1.5
	if $(MAKE) checks-1500 CHECKS_STRICT=1; then echo pass > $(SIGNOFF_STATUS)/checks-1.5; else echo fail > $(SIGNOFF_STATUS)/checks-1.5; fi

# Release 1.4: the layout of the flow and its ECO
signoff-1.4:
	@mkdir -p $(PNR_DIR)/logs $(SIGNOFF_STATUS)
	$(MAKE) synth
	$(MAKE) final picture-final views check-floorplan
	$(MAKE) eco1 picture-eco1 views-eco1
	$(MAKE) signoff-run-1.4
	if $(MAKE) checks-eco1 CHECKS_STRICT=1; then echo pass > $(SIGNOFF_STATUS)/checks-1.4; else echo fail > $(SIGNOFF_STATUS)/checks-1.4; fi

# The release bars on the layout that make signoff built
signoff-release:
	set -o pipefail; $(SIGNOFF) run signoff/prx.toml -j $(ROUTE_SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release 2>&1 \
	  | tee $(PNR_DIR)/logs/signoff_release.log

endif
