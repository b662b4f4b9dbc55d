# Hand-off views with laypnr and OpenROAD, read back in KLayout and OpenSTA

ifndef VIEWS_RULES
VIEWS_RULES := 1

include tools/route.mk

.PHONY: views views-check views-check-layout views-check-libs views-check-timing views-check-model views-check-bad

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_NAME = $(subst /,-,$(VIEWS_DIR))
VIEWS_PYTHON ?= python3
VIEWS_TCLSH ?= tclsh
VIEWS_STA ?= sta

# Thread counts are pinned, so that runs repeat exactly.
VIEWS_THREADS := 2

VIEWS_MODES := func shift
VIEWS_CORNERS := SS TT FF
VIEWS_MODEL_CORNERS := SS FF

# Working constraints of each mode
VIEWS_SDC_func ?= constraints/prx_func.sdc
VIEWS_SDC_shift ?= constraints/prx_shift.sdc

# The final layout as it lies. It is no prerequisite, so that the views never
# start the layout flow.
VIEWS_ODB ?= $(PNR_DIR)/prx.final.odb
VIEWS_DEF ?= $(PNR_DIR)/prx.final.def
VIEWS_GDS ?= $(PNR_DIR)/prx.final.gds
VIEWS_ARRIVALS ?= $(PNR_DIR)/reports/final_clock_arrivals.tsv
VIEWS_SOURCES := flow/power_sources.toml
VIEWS_LAYOUT := $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_ARRIVALS)
VIEWS_SCRIPTS := flow/views_sdc.tcl flow/views_layout.tcl flow/views_lef.py flow/views_pins.py flow/views_extract.tcl \
  flow/views_model.tcl tools/views.mk
VIEWS_INPUTS = $(VIEWS_LAYOUT) $(VIEWS_SOURCES) $(PNR_SDC_FILES) $(filter-out $(PNR_SDC_FILES),$(VIEWS_SDC_func) $(VIEWS_SDC_shift)) \
  $(VIEWS_SCRIPTS) $(TECH_DIR)/tech.tcl

VIEWS_FILES = $(VIEWS_DIR)/prx.gds $(VIEWS_DIR)/prx.lef $(VIEWS_DIR)/prx.v $(VIEWS_DIR)/prx.lvs.v $(VIEWS_DIR)/pins.rst \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/prx_$(corner).spef) \
  $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_DIR)/prx_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/prx_$(mode).sdc)

# Content stamp of the layout, which fails at once where a file is missing
$(BUILD)/stamps/$(VIEWS_NAME).md5: FORCE $(TECH_DIR)/tech.tcl
	@for file in $(VIEWS_INPUTS); do test -s "$$file" || { echo "views: no $$file (make final builds the layout)"; exit 1; }; done
	@mkdir -p $(@D)
	@{ md5sum $(VIEWS_INPUTS); $(foreach mode,$(VIEWS_MODES),echo "$(mode) $(VIEWS_SDC_$(mode))";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_FILES) &: $(BUILD)/stamps/$(VIEWS_NAME).md5
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)/logs
	@echo "views: from $(VIEWS_DEF), started $$(date -u +%H:%M:%S)"
	set -e; $(foreach mode,$(VIEWS_MODES),$(VIEWS_TCLSH) flow/views_sdc.tcl $(VIEWS_SDC_$(mode)) $(VIEWS_ARRIVALS) $(VIEWS_DIR)/prx_$(mode).sdc;)
	set -e; $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_TCLSH) flow/views_sdc.tcl $(VIEWS_SDC_func) $(VIEWS_ARRIVALS) \
	  $(VIEWS_WORK)/prx_func.model_$(corner).sdc -model $(TECH_LIBS_$(corner));)
	set -o pipefail; PNR_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
	  $(PNR_LAYPNR) -exit flow/views_layout.tcl 2>&1 | tee $(VIEWS_DIR)/logs/layout.log
	mv $(VIEWS_WORK)/prx.v $(VIEWS_WORK)/prx.lvs.v $(VIEWS_DIR)/
	$(VIEWS_PYTHON) flow/views_lef.py --raw $(VIEWS_WORK)/prx.raw.lef --def $(VIEWS_DEF) --straps $(VIEWS_WORK)/straps.tsv \
	  --sources $(VIEWS_SOURCES) --out $(VIEWS_DIR)/prx.lef
	$(VIEWS_PYTHON) flow/views_pins.py $(VIEWS_DEF) --out $(VIEWS_DIR)/pins.rst
	@# laypnr's extraction gave 8.8% more capacitance than sign-off's on the same layout, so OpenROAD extracts.
	set -o pipefail; VIEWS_LEFS="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEF)" VIEWS_DEF=$(VIEWS_DEF) \
	  VIEWS_PLATFORM_RC=$(PNR_PLATFORM_RC) VIEWS_SPEF=$(VIEWS_DIR)/prx_SS.spef \
	  $(PNR_OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit flow/views_extract.tcl 2>&1 | tee $(VIEWS_DIR)/logs/extract.log
	set -e; $(foreach corner,$(filter-out SS,$(VIEWS_CORNERS)),cp $(VIEWS_DIR)/prx_SS.spef $(VIEWS_DIR)/prx_$(corner).spef;)
	$(foreach corner,$(VIEWS_MODEL_CORNERS),set -eo pipefail; PNR_THREADS=$(VIEWS_THREADS) VIEWS_CORNER=$(corner) \
	  VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SDC=$(VIEWS_WORK)/prx_func.model_$(corner).sdc VIEWS_SPEF=$(VIEWS_DIR)/prx_$(corner).spef \
	  VIEWS_LIB=$(VIEWS_DIR)/prx_$(corner).lib $(PNR_LAYPNR) -exit flow/views_model.tcl 2>&1 | tee $(VIEWS_DIR)/logs/model_$(corner).log;)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/prx.gds
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) > views.sha256
	sha256sum $(VIEWS_LAYOUT) > $(VIEWS_DIR)/layout.sha256
	@echo "views: finished $$(date -u +%H:%M:%S), in $(VIEWS_DIR)"
	@grep -h '^views: .* worst setup' $(VIEWS_DIR)/logs/model_*.log

views: $(VIEWS_FILES)

# Read-back
VIEWS_CHECK ?= $(VIEWS_DIR)/check
VIEWS_SIGNOFF_REPORT ?= $(BUILD)/signoff/prx/report.json
VIEWS_TOLERANCE_PS := 5
VIEWS_LYT ?= $(ROUTE_LYT)

# The sequential libraries are read from run-time copies in which the enabled
# clock gates' arcs carry no condition, or OpenSTA leaves the gated registers
# untimed in shift.
VIEWS_SEQ_LIBS = $(foreach lib,$(foreach corner,$(VIEWS_CORNERS),$(TECH_LIBS_$(corner))),$(if $(findstring _SEQ_,$(lib)),$(lib)))
views_lib = $(if $(findstring _SEQ_,$(1)),$(VIEWS_CHECK)/libs/$(patsubst %.gz,%,$(notdir $(1))),$(1))
VIEWS_LIBS_SS = $(foreach lib,$(TECH_LIBS_SS),$(call views_lib,$(lib))) $(TECH_MACRO_LIB_TYPICAL)
VIEWS_LIBS_TT = $(foreach lib,$(TECH_LIBS_TT),$(call views_lib,$(lib))) $(TECH_MACRO_LIB_TYPICAL)
VIEWS_LIBS_FF = $(foreach lib,$(TECH_LIBS_FF),$(call views_lib,$(lib))) $(TECH_MACRO_LIB_TYPICAL)
VIEWS_CHECK_RUNS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)/$(corner)))
run_mode = $(firstword $(subst /, ,$(1)))
run_corner = $(lastword $(subst /, ,$(1)))
VIEWS_SAMPLE_PORTS := src0_valid src3_data[77] src7_data[0] src5_ready ras0_credit ras6_credit ras1_valid ras4_data[64] \
  ras7_side[3] reg_req reg_wdata[5] reg_ack reg_rdata[17] src2_data[100] scan_in[7]

# Lines of a constraint file that read another file
VIEWS_SOURCING := ^[[:space:]]*source[[:space:]]|[;[][[:space:]]*source[[:space:]]|/opt/signoff

# Fail at once when a view is missing
views_need = @for file in $(1); do test -s "$$file" || { echo "$@: FAIL, no view $$file"; exit 1; }; done

views-check: views-check-bad views-check-layout views-check-timing views-check-model
	@echo "views-check: the views of $(VIEWS_DIR) read back"

views-check-layout:
	$(call views_need,$(VIEWS_DIR)/prx.lef $(VIEWS_DIR)/prx.gds $(VIEWS_DEF))
	@mkdir -p $(VIEWS_CHECK)
	$(VIEWS_PYTHON) scripts/views_check.py layout --lef $(VIEWS_DIR)/prx.lef --tech-lef $(TECH_LEF) --gds $(VIEWS_DIR)/prx.gds \
	  --lyt $(VIEWS_LYT) --def $(VIEWS_DEF) --sources $(VIEWS_SOURCES) --report $(VIEWS_CHECK)/layout.rpt

views-check-libs:
	$(VIEWS_PYTHON) scripts/views_check.py libs --out $(VIEWS_CHECK)/libs $(VIEWS_SEQ_LIBS)

views-check-timing: views-check-libs
	$(call views_need,$(VIEWS_DIR)/prx.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/prx_$(corner).spef) \
	  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/prx_$(mode).sdc) $(VIEWS_SIGNOFF_REPORT))
	@mkdir -p $(VIEWS_CHECK)
	@if grep -nE '$(VIEWS_SOURCING)' $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/prx_$(mode).sdc); then \
	  echo "views-check: FAIL, a constraint file reads another file"; exit 1; fi
	@echo "views-check: the constraint files stand alone"
	$(foreach run,$(VIEWS_CHECK_RUNS),set -eo pipefail; VIEWS_MODE=$(call run_mode,$(run)) VIEWS_CORNER=$(call run_corner,$(run)) \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(call run_corner,$(run)))" VIEWS_NETLIST=$(VIEWS_DIR)/prx.v \
	  VIEWS_SPEF=$(VIEWS_DIR)/prx_$(call run_corner,$(run)).spef VIEWS_SDC=$(VIEWS_DIR)/prx_$(call run_mode,$(run)).sdc \
	  VIEWS_REPORT=$(VIEWS_CHECK)/$(subst /,_,$(run)).rpt VIEWS_RESULT=$(VIEWS_CHECK)/$(subst /,_,$(run)).tsv \
	  $(VIEWS_STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_check_timing.tcl 2>&1 \
	  | grep -v '^Warning 1212' | tee $(VIEWS_CHECK)/$(subst /,_,$(run)).log;)
	$(VIEWS_PYTHON) scripts/views_check.py compare --signoff $(VIEWS_SIGNOFF_REPORT) --results $(VIEWS_CHECK) \
	  --runs $(VIEWS_CHECK_RUNS) --tolerance $(VIEWS_TOLERANCE_PS) --report $(VIEWS_CHECK)/slack.rpt

# The model against the flat block, both under the model's constraints with
# the port delays counted from the clock port rather than a register. The
# wrapper's inputs get the same drivers as the flat block's, so the corner's
# libraries are read beside the model.
views-check-model: views-check-libs
	$(call views_need,$(VIEWS_DIR)/prx.v $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_DIR)/prx_$(corner).lib \
	  $(VIEWS_DIR)/prx_$(corner).spef $(VIEWS_WORK)/prx_func.model_$(corner).sdc))
	@mkdir -p $(VIEWS_CHECK)/model
	set -e; $(foreach corner,$(VIEWS_MODEL_CORNERS),sed 's/ -reference_pin \[get_pins {[^}]*}\]//' \
	  $(VIEWS_WORK)/prx_func.model_$(corner).sdc > $(VIEWS_CHECK)/model/ports_$(corner).sdc;)
	$(VIEWS_PYTHON) scripts/views_check.py wrapper --netlist $(VIEWS_DIR)/prx.v --out $(VIEWS_CHECK)/model/top.v
	$(foreach corner,$(VIEWS_MODEL_CORNERS),set -eo pipefail; VIEWS_LIBS="$(VIEWS_LIBS_$(corner))" VIEWS_NETLIST=$(VIEWS_DIR)/prx.v \
	  VIEWS_TOP=prx VIEWS_SPEF=$(VIEWS_DIR)/prx_$(corner).spef VIEWS_SDC=$(VIEWS_CHECK)/model/ports_$(corner).sdc \
	  VIEWS_PORTS="$(VIEWS_SAMPLE_PORTS)" VIEWS_RESULT=$(VIEWS_CHECK)/model/flat_$(corner).tsv \
	  $(VIEWS_STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_check_model.tcl 2>&1 \
	  | grep -v '^Warning 1212' | tee $(VIEWS_CHECK)/model/flat_$(corner).log; \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(corner)) $(VIEWS_DIR)/prx_$(corner).lib" VIEWS_NETLIST=$(VIEWS_CHECK)/model/top.v \
	  VIEWS_TOP=prx_model_top VIEWS_SPEF= VIEWS_SDC=$(VIEWS_CHECK)/model/ports_$(corner).sdc VIEWS_PORTS="$(VIEWS_SAMPLE_PORTS)" \
	  VIEWS_RESULT=$(VIEWS_CHECK)/model/model_$(corner).tsv \
	  $(VIEWS_STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_check_model.tcl 2>&1 \
	  | grep -v '^Warning 1212' | tee $(VIEWS_CHECK)/model/model_$(corner).log;)
	status=0; for corner in $(VIEWS_MODEL_CORNERS); do \
	  $(VIEWS_PYTHON) scripts/views_check.py model --flat $(VIEWS_CHECK)/model/flat_$$corner.tsv \
	    --model $(VIEWS_CHECK)/model/model_$$corner.tsv --lib $(VIEWS_DIR)/prx_$$corner.lib --tolerance $(VIEWS_TOLERANCE_PS) \
	    --report $(VIEWS_CHECK)/model_$$corner.rpt || status=1; \
	done; exit $$status

# A truncated abstract, a read-back 6 ps off sign-off and a constraint file
# that sources sign-off's helper must all fail
VIEWS_BAD := $(VIEWS_CHECK)/bad
views-check-bad:
	$(call views_need,$(VIEWS_DEF))
	@mkdir -p $(VIEWS_BAD)
	@echo "views-check: tests/cases/views_truncated.lef, which must fail"
	@if $(VIEWS_PYTHON) scripts/views_check.py layout --lef tests/cases/views_truncated.lef --tech-lef $(TECH_LEF) \
	  --lyt $(VIEWS_LYT) --def $(VIEWS_DEF) --sources $(VIEWS_SOURCES) --report $(VIEWS_BAD)/layout.rpt > $(VIEWS_BAD)/layout.log 2>&1; then \
	  echo "views-check: the truncated abstract passed"; exit 1; fi
	@grep -E 'FAIL LEF .* unreadable' $(VIEWS_BAD)/layout.rpt || { echo "views-check: the truncated abstract failed for another reason"; \
	  cat $(VIEWS_BAD)/layout.log; exit 1; }
	@echo "views-check: tests/cases/views_slack, which must fail"
	@if $(VIEWS_PYTHON) scripts/views_check.py compare --signoff tests/cases/views_slack/report.json \
	  --results tests/cases/views_slack --runs func/SS --tolerance $(VIEWS_TOLERANCE_PS) --report $(VIEWS_BAD)/slack.rpt \
	  > $(VIEWS_BAD)/slack.log 2>&1; then echo "views-check: the slack 6 ps off sign-off passed"; exit 1; fi
	@grep -E '^FAIL func +SS +setup' $(VIEWS_BAD)/slack.rpt || { echo "views-check: the slack case failed for another reason"; \
	  cat $(VIEWS_BAD)/slack.log; exit 1; }
	@echo "views-check: constraints/prx_common.sdc, which sources sign-off's helper and must be caught"
	@grep -nE '$(VIEWS_SOURCING)' constraints/prx_common.sdc || { echo "views-check: the sourcing file was not caught"; exit 1; }
	@echo "views-check: the three bad cases failed, as they must"

endif
