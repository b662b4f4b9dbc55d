# Release ECO with laypnr on the routed release layout, parasitics with
# OpenROAD, GDS with KLayout

ifndef ECO_RULES
ECO_RULES := 1

include tools/route.mk

.PHONY: eco1 picture-eco1 views-eco1 views-check-eco1 checks-eco1 signoff-eco1 signoff-eco1-release

# Thread counts are pinned, so that runs repeat exactly.
ECO1_THREADS := 8

# The release layout that make final builds, and the ECO's folder beside it
ECO1_DIR ?= $(BUILD)/eco1
ECO1_NAME = $(subst /,-,$(ECO1_DIR))
ECO1_START_ODB ?= $(PNR_DIR)/prx.final.odb
ECO1_START_DEF ?= $(PNR_DIR)/prx.final.def
ECO1_LEFS = $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEF)
ECO1_SCRIPTS := flow/eco1.tcl flow/eco1_settings.tcl flow/eco1_report.tcl tools/eco_repair.tcl flow/views_extract.tcl
ECO1_INPUTS = $(ECO1_START_ODB) $(ECO1_START_DEF) $(ROUTE_COMMON) $(ECO1_SCRIPTS) flow/gds.py

# Parasitics of a DEF by OpenROAD's extraction, as for the hand-off views
# $(1) DEF, $(2) parasitics, $(3) log
define eco1_extract
	set -o pipefail; VIEWS_LEFS="$(ECO1_LEFS)" VIEWS_DEF=$(1) VIEWS_PLATFORM_RC=$(PNR_PLATFORM_RC) VIEWS_SPEF=$(2) \
	  $(PNR_OPENROAD) -no_init -threads $(ECO1_THREADS) -exit flow/views_extract.tcl 2>&1 | tee $(3)
endef

# Timing of a layout with its parasitics
# $(1) database, $(2) parasitics, $(3) report
define eco1_report
	set -o pipefail; PNR_THREADS=$(ECO1_THREADS) ECO_SETTINGS=flow/eco1_settings.tcl ECO_REPORT_ODB=$(abspath $(1)) \
	  ECO_REPORT_SPEF=$(abspath $(2)) ECO_REPORT=$(abspath $(3)) $(PNR_LAYPNR) -exit flow/eco1_report.tcl 2>&1 \
	  | tee $(ECO1_DIR)/logs/$(notdir $(3)).log
	@cat $(3)
endef

$(eval $(call stamp,$(ECO1_NAME),$(ECO1_INPUTS)))
$(BUILD)/stamps/$(ECO1_NAME).md5: $(ECO1_INPUTS)

# Extract the release, repair it, write the ECO layout and its GDS, extract
# it, and time both layouts the same way
$(ECO1_DIR)/prx.final.odb $(ECO1_DIR)/prx.final.def $(ECO1_DIR)/prx.final.v $(ECO1_DIR)/prx.final.gds \
  $(ECO1_DIR)/prx.final.spef &: $(BUILD)/stamps/$(ECO1_NAME).md5
	rm -rf $(ECO1_DIR)
	mkdir -p $(ECO1_DIR)/reports $(ECO1_DIR)/logs
	@echo "eco1: started $$(date -u +%H:%M:%S) from $(ECO1_START_ODB)"
	$(call eco1_extract,$(ECO1_START_DEF),$(ECO1_DIR)/release.spef,$(ECO1_DIR)/logs/extract_release.log)
	set -o pipefail; start=$$(date +%s); PNR_THREADS=$(ECO1_THREADS) ECO_SETTINGS=flow/eco1_settings.tcl \
	  ECO_START=$(abspath $(ECO1_START_ODB)) ECO_SPEF=$(abspath $(ECO1_DIR))/release.spef ECO_OUT=$(abspath $(ECO1_DIR)) \
	  $(PNR_LAYPNR) -exit flow/eco1.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1.log && \
	  echo "eco1 $$(( $$(date +%s) - start )) s" > $(ECO1_DIR)/reports/eco1_time.rpt
	@cat $(ECO1_DIR)/reports/eco1_summary.rpt
	set -o pipefail; $(ROUTE_KLAYOUT_PYTHON) flow/gds.py --def $(ECO1_DIR)/prx.final.def --lyt $(ROUTE_LYT) \
	  --lef $(ECO1_LEFS) --cells $(ROUTE_CELL_GDS) \
	  --allow-empty '$(ROUTE_EMPTY_CELLS)' --out $(ECO1_DIR)/prx.final.gds 2>&1 | tee $(ECO1_DIR)/logs/gds.log
	$(call eco1_extract,$(ECO1_DIR)/prx.final.def,$(ECO1_DIR)/prx.final.spef,$(ECO1_DIR)/logs/extract.log)
	$(call eco1_report,$(ECO1_START_ODB),$(ECO1_DIR)/release.spef,$(ECO1_DIR)/reports/eco1_release.rpt)
	$(call eco1_report,$(ECO1_DIR)/prx.final.odb,$(ECO1_DIR)/prx.final.spef,$(ECO1_DIR)/reports/eco1_after.rpt)
	cd $(ECO1_DIR) && sha256sum prx.final.def prx.final.odb > layout.sha256
	@echo "eco1: finished $$(date -u +%H:%M:%S)"

eco1: $(ECO1_DIR)/prx.final.gds

# Picture of the ECO layout
$(ECO1_DIR)/prx_routed.png: $(ECO1_DIR)/prx.final.def flow/picture.tcl
	set -o pipefail; QT_QPA_PLATFORM=offscreen PNR_PICTURE_DEF=$(abspath $(ECO1_DIR))/prx.final.def \
	  PNR_PICTURE=$(abspath $@) PNR_PICTURE_WIDTH=$(ROUTE_PICTURE_WIDTH) \
	  $(PNR_OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(ECO1_DIR)/logs/picture.log
	@test -s $@ && test $$(stat -c %s $@) -lt 307200 || { echo "picture: $@ missing or over 300 KB"; exit 1; }

picture-eco1: $(ECO1_DIR)/prx_routed.png

# Hand-off views of the ECO layout, and their read-back against its sign-off.
# The clock tree is the release's, so the port budgets keep its arrivals.
ECO1_VIEWS = VIEWS_DIR=$(ECO1_DIR)/views VIEWS_ODB=$(ECO1_DIR)/prx.final.odb VIEWS_DEF=$(ECO1_DIR)/prx.final.def \
  VIEWS_GDS=$(ECO1_DIR)/prx.final.gds VIEWS_ARRIVALS=$(PNR_DIR)/reports/final_clock_arrivals.tsv \
  VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/prx_eco1/report.json

views-eco1:
	$(MAKE) views $(ECO1_VIEWS)

views-check-eco1:
	$(MAKE) views-check $(ECO1_VIEWS)

# The project's checks on the ECO layout, with the output drivers, against
# its sign-off run. The stage tables and scan chains are the release's, and
# the output check's bad case is the release layout.
checks-eco1:
	$(MAKE) checks CHECKS_DIR=$(BUILD)/checks-eco1 CHECKS_LIST="$(CHECKS_LIST) output-drivers" \
	  CHECKS_SCAN_DEF=$(ECO1_DIR)/prx.final.def CHECKS_ROUTED_DEF=$(ECO1_DIR)/prx.final.def \
	  CHECKS_SLVT_DESIGN=$(ECO1_DIR)/prx.final.def CHECKS_SIGNOFF_DIR=$(BUILD)/signoff/prx_eco1 \
	  CHECKS_SIGNOFF_CONFIG=signoff/prx_eco1.toml OUTPUTS_DEF=$(ECO1_DIR)/prx.final.def \
	  OUTPUTS_SPEF=$(ECO1_DIR)/prx.final.spef OUTPUTS_BAD_SPEF=$(ECO1_DIR)/release.spef CHECKS_STRICT=$(CHECKS_STRICT)

# The whole sign-off of the ECO layout, and its release bars
signoff-eco1:
	@mkdir -p $(ECO1_DIR)/logs
	rm -f $(ECO1_DIR)/logs/signoff.status
	set -o pipefail; $(SIGNOFF) run signoff/prx_eco1.toml -j $(ROUTE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) 2>&1 \
	  | tee $(ECO1_DIR)/logs/signoff.log; echo $$? > $(ECO1_DIR)/logs/signoff.status

signoff-eco1-release:
	set -o pipefail; $(SIGNOFF) run signoff/prx_eco1.toml -j $(ROUTE_SIGNOFF_JOBS) --release \
	  --out $(BUILD)/signoff/release-eco1 2>&1 | tee $(ECO1_DIR)/logs/signoff_release.log

endif
