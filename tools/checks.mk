# Project checks beyond sign-off, with Poppy and OpenROAD

ifndef CHECKS_RULES
CHECKS_RULES := 1

include tools/synth.mk
include tools/pnr.mk

.PHONY: checks fourstate fourstate-rtl fourstate-synth fourstate-placed fourstate-bad slvt-share slvt-share-bad \
  scan-netlist scan-shift scan-shift-bad rc-fit rc-fit-bad stage-margins stage-margins-bad stage-margins-derive ir-summary ir-summary-bad \
  output-drivers output-drivers-bad spares spares-bad

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD ?= openroad
CHECKS_THREADS := 4
CHECKS_SIM = poppy sim --seed 1 --timescale 1ns/1ps --threads $(CHECKS_THREADS)
CHECKS_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_MACRO_MODEL := sim/fakeregfile_128x64.sv

# Inputs from the flow, which any run can point elsewhere
# The layout checks take the routed DEF once there is one, else the placed DEF.
CHECKS_SYNTH_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).synth.v
# The RTL of the four-state run, which a patched copy can replace; the bad
# case always patches the released RTL
CHECKS_RTL_FILES ?= $(RTL_FILES)
CHECKS_SCAN_DEF ?= $(firstword $(wildcard $(PNR_DIR)/prx.final.def $(PNR_DIR)/route.def) $(PNR_DIR)/place.def)
CHECKS_SCAN_CHAINS ?= $(PNR_DIR)/reports/scan_chains.rpt
CHECKS_SLVT_DESIGN ?= $(CHECKS_SCAN_DEF)

# Fail at once when a flow input is missing
need = @for file in $(1); do test -s "$$file" || { echo "$@: FAIL, no input $$file"; exit 1; }; done

# Cell models for every threshold flavour, from the kit's RVT models
$(CHECKS_CELLS): scripts/scan_shift_cells.py
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) scripts/scan_shift_cells.py --out $@

# Four-state reset check on the RTL, the synthesized and placed netlists, and the bad RTL
CHECKS_FOURSTATE := $(CHECKS_DIR)/fourstate

fourstate: fourstate-bad fourstate-rtl fourstate-synth fourstate-placed

fourstate-rtl:
	@mkdir -p $(CHECKS_FOURSTATE)
	@printf '%s\n' sim/ICGx1_ASAP7_75t_L.sv sim/INVx1_ASAP7_75t_L.sv sim/AO22x1_ASAP7_75t_L.sv $(CHECKS_MACRO_MODEL) $(CHECKS_RTL_FILES) tb/fourstate_tb.sv > $(CHECKS_FOURSTATE)/rtl.f
	@echo "fourstate: RTL"
	set -o pipefail; $(CHECKS_SIM) -f $(CHECKS_FOURSTATE)/rtl.f --top fourstate_tb 2>&1 | tee $(CHECKS_FOURSTATE)/rtl.log
	@grep -q '^FOURSTATE PASS' $(CHECKS_FOURSTATE)/rtl.log || { echo "fourstate: RTL run gave no pass line"; exit 1; }

fourstate-synth: $(CHECKS_CELLS)
	$(call need,$(CHECKS_SYNTH_NETLIST))
	@mkdir -p $(CHECKS_FOURSTATE)
	@printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MACRO_MODEL) $(CHECKS_SYNTH_NETLIST) tb/fourstate_tb.sv > $(CHECKS_FOURSTATE)/synth.f
	@echo "fourstate: netlist $(CHECKS_SYNTH_NETLIST)"
	set -o pipefail; $(CHECKS_SIM) -nospecify -f $(CHECKS_FOURSTATE)/synth.f --top fourstate_tb 2>&1 | tee $(CHECKS_FOURSTATE)/synth.log
	@grep -q '^FOURSTATE PASS' $(CHECKS_FOURSTATE)/synth.log || { echo "fourstate: netlist run gave no pass line"; exit 1; }

# Only the placed netlist has the chains on scan_out
fourstate-placed: scan-netlist $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_FOURSTATE)
	@printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MACRO_MODEL) $(CHECKS_SCAN)/prx.layout.v tb/fourstate_tb.sv > $(CHECKS_FOURSTATE)/placed.f
	@echo "fourstate: netlist of $(CHECKS_SCAN_DEF)"
	set -o pipefail; $(CHECKS_SIM) -nospecify -f $(CHECKS_FOURSTATE)/placed.f --top fourstate_tb 2>&1 | tee $(CHECKS_FOURSTATE)/placed.log
	@grep -q '^FOURSTATE PASS' $(CHECKS_FOURSTATE)/placed.log || { echo "fourstate: placed netlist run gave no pass line"; exit 1; }

# The RTL with the reset of the register port's rclk request state taken out must fail
fourstate-bad:
	@rm -rf $(CHECKS_FOURSTATE)/bad
	@mkdir -p $(CHECKS_FOURSTATE)/bad
	cp -r rtl $(CHECKS_FOURSTATE)/bad/
	patch -s -d $(CHECKS_FOURSTATE)/bad -p1 < tests/cases/checks_fourstate_ack_reset.patch
	@printf '%s\n' sim/ICGx1_ASAP7_75t_L.sv sim/INVx1_ASAP7_75t_L.sv sim/AO22x1_ASAP7_75t_L.sv $(CHECKS_MACRO_MODEL) $(addprefix $(CHECKS_FOURSTATE)/bad/,$(RTL_FILES)) tb/fourstate_tb.sv \
	  > $(CHECKS_FOURSTATE)/bad/bad.f
	@echo "fourstate: RTL with tests/cases/checks_fourstate_ack_reset.patch, which must fail"
	@if $(CHECKS_SIM) -f $(CHECKS_FOURSTATE)/bad/bad.f --top fourstate_tb > $(CHECKS_FOURSTATE)/bad.log 2>&1; then \
	  echo "fourstate: the bad RTL passed"; exit 1; fi
	@grep '^FOURSTATE unknown reg_ack' $(CHECKS_FOURSTATE)/bad.log | head -3
	@grep -q '^FOURSTATE FAIL' $(CHECKS_FOURSTATE)/bad.log || { echo "fourstate: the bad run stopped without its verdict"; exit 1; }
	@echo "fourstate: the bad RTL failed, as it must"

# SLVT share of the placed design
slvt-share: slvt-share-bad
	$(call need,$(CHECKS_SLVT_DESIGN))
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/slvt_share.py $(CHECKS_SLVT_DESIGN) --limit $(TECH_SLVT_MAX_SHARE) --report $(CHECKS_DIR)/slvt_share.rpt

slvt-share-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "slvt-share: tests/cases/checks_slvt_over.def, which must fail"
	@if $(CHECKS_PYTHON) scripts/slvt_share.py tests/cases/checks_slvt_over.def --limit $(TECH_SLVT_MAX_SHARE) \
	  > $(CHECKS_DIR)/slvt_share_bad.log 2>&1; then echo "slvt-share: the bad case passed"; exit 1; fi
	@grep -q 'FAIL 40.0% SLVT' $(CHECKS_DIR)/slvt_share_bad.log || { echo "slvt-share: the bad case failed for another reason"; \
	  cat $(CHECKS_DIR)/slvt_share_bad.log; exit 1; }
	@echo "slvt-share: the bad case failed at 40.0%, as it must"

# Scan shift through every chain of the placed or routed netlist
CHECKS_SCAN := $(CHECKS_DIR)/scan
CHECKS_SCAN_LEFS = $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEF)

# Write the netlist again only when the DEF is newer. The DEF is no prerequisite,
# so that a check never starts the layout flow.
scan-netlist:
	$(call need,$(CHECKS_SCAN_DEF))
	@mkdir -p $(CHECKS_SCAN)
	@if [ $(CHECKS_SCAN)/prx.layout.v -nt $(CHECKS_SCAN_DEF) ] && cmp -s $(CHECKS_SCAN)/def.txt <(echo $(CHECKS_SCAN_DEF)); then \
	  echo "scan-shift: netlist of $(CHECKS_SCAN_DEF) is up to date"; \
	else \
	  set -o pipefail; CHECKS_LEFS="$(CHECKS_SCAN_LEFS)" CHECKS_DEF=$(CHECKS_SCAN_DEF) CHECKS_NETLIST=$(CHECKS_SCAN)/prx.layout.v.new \
	    $(CHECKS_OPENROAD) -no_init -threads 1 -exit scripts/scan_shift_netlist.tcl 2>&1 | tee $(CHECKS_SCAN)/netlist.log && \
	  mv $(CHECKS_SCAN)/prx.layout.v.new $(CHECKS_SCAN)/prx.layout.v && echo $(CHECKS_SCAN_DEF) > $(CHECKS_SCAN)/def.txt; \
	fi

# Run a prepared shift bench in one folder and judge its log
define scan_run
	@printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MACRO_MODEL) $(2) $(1)/scan_shift_tb.sv > $(1)/shift.f
	@echo "scan-shift: simulating $(2)"
	-$(CHECKS_SIM) -nospecify -f $(1)/shift.f --top scan_shift_tb > $(1)/shift.log 2>&1; echo "exit $$?" > $(1)/shift.status
	@grep -v '^SHIFT ' $(1)/shift.log | tail -25
endef

scan-shift: scan-shift-bad scan-netlist $(CHECKS_CELLS)
	$(call need,$(CHECKS_SCAN_CHAINS))
	$(CHECKS_PYTHON) scripts/scan_shift.py prepare --netlist $(CHECKS_SCAN)/prx.layout.v --chains $(CHECKS_SCAN_CHAINS) \
	  --out $(CHECKS_SCAN)
	$(call scan_run,$(CHECKS_SCAN),$(CHECKS_SCAN)/prx.layout.v)
	$(CHECKS_PYTHON) scripts/scan_shift.py judge --out $(CHECKS_SCAN) --log $(CHECKS_SCAN)/shift.log --report $(CHECKS_SCAN)/scan_shift.rpt
	@grep -qx 'exit 0' $(CHECKS_SCAN)/shift.status || { echo "scan-shift: FAIL, the simulator stopped with an error"; exit 1; }

# The same netlist with one chain cut and one macro enable on scan_en must fail
scan-shift-bad: scan-netlist $(CHECKS_CELLS)
	$(call need,$(CHECKS_SCAN_CHAINS))
	@rm -rf $(CHECKS_DIR)/scan-cut
	@mkdir -p $(CHECKS_DIR)/scan-cut
	@echo "scan-shift: cut of tests/cases/checks_scan_cut.txt, which must fail"
	$(CHECKS_PYTHON) scripts/scan_shift.py prepare --netlist $(CHECKS_SCAN)/prx.layout.v --chains $(CHECKS_SCAN_CHAINS) \
	  --out $(CHECKS_DIR)/scan-cut --cut tests/cases/checks_scan_cut.txt
	$(call scan_run,$(CHECKS_DIR)/scan-cut,$(CHECKS_DIR)/scan-cut/prx.cut.v)
	@if $(CHECKS_PYTHON) scripts/scan_shift.py judge --out $(CHECKS_DIR)/scan-cut --log $(CHECKS_DIR)/scan-cut/shift.log \
	  --report $(CHECKS_DIR)/scan-cut/scan_shift.rpt > $(CHECKS_DIR)/scan-cut/judge.log; then \
	  echo "scan-shift: the cut netlist passed"; exit 1; fi
	@grep -E '^ +5 .*FAIL .*cut after' $(CHECKS_DIR)/scan-cut/scan_shift.rpt || { echo "scan-shift: the cut chain did not fail"; exit 1; }
	@grep -E '^macros watched 24, enable errors in shift [1-9]' $(CHECKS_DIR)/scan-cut/scan_shift.rpt || \
	  { echo "scan-shift: the macro written in shift was not seen"; exit 1; }
	@echo "scan-shift: the cut chain and the macro written in shift failed, as they must"

# Per-layer R and C fitted to extraction on the routed layout's global routes,
# and the estimate from those routes against extraction
CHECKS_RC := $(CHECKS_DIR)/rc
CHECKS_RC_CASE := tests/cases/checks_rc_fit
CHECKS_ROUTED_DEF ?= $(firstword $(wildcard $(PNR_DIR)/prx.final.def) $(PNR_DIR)/route.def)
CHECKS_ROUTED_ODB ?= $(patsubst %.def,%.odb,$(CHECKS_ROUTED_DEF))
CHECKS_GRT_SPEF ?= $(PNR_DIR)/reports/grt_estimate.spef
CHECKS_FLOW_RC ?= $(PNR_RC_TCL)
CHECKS_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
CHECKS_RC_SOURCE ?=

# The global route stage's own estimate is reported where it exists. Its nets
# can differ from the routed ones after the ECO, so the check judges the
# estimate made again from the global routes that the routed layout keeps.
rc-fit: rc-fit-bad
	$(call need,$(CHECKS_ROUTED_DEF) $(CHECKS_ROUTED_ODB) $(CHECKS_FLOW_RC) $(CHECKS_RCX_RULES))
	@mkdir -p $(CHECKS_RC)
	rm -f $(CHECKS_RC)/global_routes.txt $(CHECKS_RC)/estimate_*.spef
	set -o pipefail; $(CHECKS_OPENROAD) -python -no_init -threads $(CHECKS_THREADS) -exit scripts/rc_fit.py extract \
	  $(addprefix --lef ,$(CHECKS_SCAN_LEFS)) --def $(CHECKS_ROUTED_DEF) --rules $(CHECKS_RCX_RULES) \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_RC) 2>&1 | tee $(CHECKS_RC)/extract.log
	set -o pipefail; PNR_THREADS=$(CHECKS_THREADS) PNR_RCX_RULES=$(CHECKS_RCX_RULES) RC_LAYOUT=$(abspath $(CHECKS_ROUTED_ODB)) \
	  RC_OUT=$(abspath $(CHECKS_RC)) $(PNR_LAYPNR) -exit scripts/rc_estimate.tcl 2>&1 | tee $(CHECKS_RC)/estimate.log
	$(CHECKS_PYTHON) scripts/rc_fit.py routes --segments $(CHECKS_RC)/global_routes.txt --out $(CHECKS_RC)/routes.tsv
	$(CHECKS_PYTHON) scripts/rc_fit.py fit --wires $(CHECKS_RC)/wires.tsv --routes $(CHECKS_RC)/routes.tsv \
	  --extracted $(CHECKS_RC)/extracted.spef --estimate $(CHECKS_RC)/estimate_slow.spef \
	  $(if $(wildcard $(CHECKS_GRT_SPEF)),--stage-estimate $(CHECKS_GRT_SPEF)) --flow-rc $(CHECKS_FLOW_RC) \
	  $(if $(CHECKS_RC_SOURCE),--source "$(CHECKS_RC_SOURCE)") --layer-rc $(CHECKS_RC)/layer_rc.tcl --report $(CHECKS_RC)/rc_fit.rpt

# $(1) case, $(2) extraction, $(3) estimate
CHECKS_RC_FIT_CASE = $(CHECKS_PYTHON) scripts/rc_fit.py fit --wires $(CHECKS_RC_CASE)/wires.tsv \
  --routes $(CHECKS_RC_CASE)/routes.tsv --extracted $(CHECKS_RC_CASE)/$(2) --estimate $(CHECKS_RC_CASE)/$(3) \
  --flow-rc $(CHECKS_RC_CASE)/flow_rc.tcl --layer-rc $(CHECKS_DIR)/rc-case/layer_rc_$(1).tcl \
  --report $(CHECKS_DIR)/rc-case/$(1).rpt > $(CHECKS_DIR)/rc-case/$(1).log

rc-fit-bad:
	@mkdir -p $(CHECKS_DIR)/rc-case
	@echo "rc-fit: $(CHECKS_RC_CASE) with estimate_pass.spef, which must pass"
	$(call CHECKS_RC_FIT_CASE,pass,extracted.spef,estimate_pass.spef)
	@grep -E '^(fit R|per-layer estimate|nets over)' $(CHECKS_DIR)/rc-case/pass.rpt
	@echo "rc-fit: $(CHECKS_RC_CASE) with estimate_bad.spef, which must fail"
	@if $(call CHECKS_RC_FIT_CASE,bad,extracted.spef,estimate_bad.spef); then \
	  echo "rc-fit: the bad estimate passed"; exit 1; fi
	@grep -q '^result FAIL' $(CHECKS_DIR)/rc-case/bad.rpt || { echo "rc-fit: the bad case stopped without its verdict"; \
	  cat $(CHECKS_DIR)/rc-case/bad.log; exit 1; }
	@grep '^nets over' $(CHECKS_DIR)/rc-case/bad.rpt
	@echo "rc-fit: $(CHECKS_RC_CASE) with extracted_bad_total.spef, which must fail"
	@if $(call CHECKS_RC_FIT_CASE,bad_total,extracted_bad_total.spef,estimate_pass.spef); then \
	  echo "rc-fit: an extraction whose totals leave out coupling passed"; exit 1; fi
	@grep 'but its ground and coupling capacitance add up to' $(CHECKS_DIR)/rc-case/bad_total.log || \
	  { echo "rc-fit: the bad total case failed for another reason"; cat $(CHECKS_DIR)/rc-case/bad_total.log; exit 1; }
	@echo "rc-fit: the bad cases failed, as they must"

# Stage setup margins against sign-off endpoint slack
CHECKS_SM_CASE := tests/cases/checks_stage_margins
CHECKS_SIGNOFF_DIR ?= $(BUILD)/signoff/prx
CHECKS_SIGNOFF_TIMING ?= $(CHECKS_SIGNOFF_DIR)/timing/func/SS/sta.tsv
CHECKS_STAGE_PLACE ?= $(PNR_DIR)/reports/place_endpoints.tsv
CHECKS_STAGE_CTS ?= $(PNR_DIR)/reports/cts_endpoints.tsv
CHECKS_STAGE_GRT ?= $(PNR_DIR)/reports/grt_endpoints.tsv
CHECKS_STAGE_REPORTS = $(CHECKS_STAGE_PLACE) $(CHECKS_STAGE_CTS) $(CHECKS_STAGE_GRT)
CHECKS_SM_SETTINGS ?= $(PNR_SETTINGS)
CHECKS_SM_SECTION ?= $(PNR_MARGIN_SECTION)

stage-margins: stage-margins-bad
	$(call need,$(CHECKS_STAGE_REPORTS) $(CHECKS_SIGNOFF_TIMING) $(CHECKS_ROUTED_DEF))
	$(CHECKS_PYTHON) scripts/stage_margins.py check --plan doc/plan.rst --settings $(CHECKS_SM_SETTINGS) --section "$(CHECKS_SM_SECTION)" \
	  --stage place=$(CHECKS_STAGE_PLACE) --stage cts=$(CHECKS_STAGE_CTS) --stage grt=$(CHECKS_STAGE_GRT) \
	  --signoff $(CHECKS_SIGNOFF_TIMING) --layout $(CHECKS_ROUTED_DEF) --report $(CHECKS_DIR)/stage_margins.rpt

# Loss from each stage to sign-off, and the margins that it gives
stage-margins-derive:
	$(call need,$(CHECKS_STAGE_REPORTS) $(CHECKS_SIGNOFF_TIMING))
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/stage_margins.py derive \
	  --stage place=$(CHECKS_STAGE_PLACE) --stage cts=$(CHECKS_STAGE_CTS) --stage grt=$(CHECKS_STAGE_GRT) \
	  --signoff $(CHECKS_SIGNOFF_TIMING) --run $(PNR_DIR) --report $(CHECKS_DIR)/stage_margins_derive.rpt

# Each bad case must fail on its own rule, which the grep pattern names.
# $(1) case, $(2) sign-off table, $(3) settings, $(4) pattern
define stage_margins_case
	@echo "stage-margins: $(CHECKS_SM_CASE) with $(2) and $(3), which must fail"
	@if $(CHECKS_PYTHON) scripts/stage_margins.py check $(CHECKS_SM_ARGS) --settings $(CHECKS_SM_CASE)/$(3) \
	  --signoff $(CHECKS_SM_CASE)/$(2) --report $(CHECKS_DIR)/stage-case/$(1).rpt > $(CHECKS_DIR)/stage-case/$(1).log; then \
	  echo "stage-margins: the $(1) case passed"; exit 1; fi
	@grep -E '$(4)' $(CHECKS_DIR)/stage-case/$(1).rpt || { echo "stage-margins: the $(1) case failed for another reason"; \
	  cat $(CHECKS_DIR)/stage-case/$(1).log; exit 1; }
endef

CHECKS_SM_ARGS = --plan $(CHECKS_SM_CASE)/margins.rst $(foreach stage,place cts grt,--stage $(stage)=$(CHECKS_SM_CASE)/$(stage).tsv)

stage-margins-bad:
	@mkdir -p $(CHECKS_DIR)/stage-case
	@echo "stage-margins: $(CHECKS_SM_SETTINGS) against the specification's table"
	$(CHECKS_PYTHON) scripts/stage_margins.py table --plan doc/plan.rst --settings $(CHECKS_SM_SETTINGS) --section "$(CHECKS_SM_SECTION)"
	@echo "stage-margins: $(CHECKS_SM_CASE) with signoff_pass.tsv, which must pass"
	$(CHECKS_PYTHON) scripts/stage_margins.py check $(CHECKS_SM_ARGS) --settings $(CHECKS_SM_CASE)/pnr.toml \
	  --signoff $(CHECKS_SM_CASE)/signoff_pass.tsv --report $(CHECKS_DIR)/stage-case/pass.rpt > $(CHECKS_DIR)/stage-case/pass.log
	@grep -E '^(place|cts|grt) ' $(CHECKS_DIR)/stage-case/pass.rpt
	$(call stage_margins_case,loss,signoff_loss.tsv,pnr.toml,lost no more than)
	$(call stage_margins_case,fail,signoff_fail.tsv,pnr.toml,met the margin with)
	$(call stage_margins_case,few,signoff_few.tsv,pnr.toml,fewer than [0-9]+$$)
	$(call stage_margins_case,table,signoff_pass.tsv,pnr_mismatch.toml,table gives [0-9]+ ps for place)
	@echo "stage-margins: the bad cases failed, as they must"

# Static IR drop per rail from sign-off's voltage files
CHECKS_IR_DIR ?= $(CHECKS_SIGNOFF_DIR)/ir
CHECKS_SIGNOFF_CONFIG ?= signoff/prx.toml

ir-summary: ir-summary-bad
	$(call need,$(CHECKS_IR_DIR) $(TECH_DIR)/tech.json)
	$(CHECKS_PYTHON) scripts/ir_summary.py $(CHECKS_IR_DIR) --tech $(TECH_DIR)/tech.json --config $(CHECKS_SIGNOFF_CONFIG) \
	  --report $(CHECKS_DIR)/ir_summary.rpt

ir-summary-bad:
	$(call need,$(TECH_DIR)/tech.json)
	@mkdir -p $(CHECKS_DIR)/ir-case
	@echo "ir-summary: tests/cases/checks_ir/pass, which must pass"
	$(CHECKS_PYTHON) scripts/ir_summary.py tests/cases/checks_ir/pass --tech $(TECH_DIR)/tech.json --corner TT \
	  --report $(CHECKS_DIR)/ir-case/pass.rpt > $(CHECKS_DIR)/ir-case/pass.log
	@echo "ir-summary: tests/cases/checks_ir/over, which must fail"
	@if $(CHECKS_PYTHON) scripts/ir_summary.py tests/cases/checks_ir/over --tech $(TECH_DIR)/tech.json --corner TT \
	  --report $(CHECKS_DIR)/ir-case/over.rpt > $(CHECKS_DIR)/ir-case/over.log; then echo "ir-summary: the bad case passed"; exit 1; fi
	@grep -E '^VDD .*FAIL' $(CHECKS_DIR)/ir-case/over.rpt || { echo "ir-summary: the bad case failed for another reason"; \
	  cat $(CHECKS_DIR)/ir-case/over.log; exit 1; }
	@echo "ir-summary: the bad case failed, as it must"

# Output port drivers
# Slew and drive of every output port of the routed layout at the slow corner,
# timed by OpenROAD from the DEF. The router reads its own database faster,
# but it gives no slew to the constant outputs' buffers.
OUTPUTS_DIR ?= $(CHECKS_DIR)/outputs
OUTPUTS_DEF ?= $(CHECKS_ROUTED_DEF)
OUTPUTS_SPEF ?= $(BUILD)/views/prx_SS.spef
OUTPUTS_SDC ?= constraints/prx_func.sdc
OUTPUTS_LIBS = $(TECH_LIBS_SS) $(TECH_MACRO_LIB_TYPICAL)
OUTPUTS_LIMIT := 120

# The release 1.0 layout, whose kept INVx1 drivers miss the limit, with the
# parasitics of its hand-off views
OUTPUTS_BAD_DEF ?= $(PNR_DIR)/prx.final.def
OUTPUTS_BAD_SPEF ?= $(BUILD)/views/prx_SS.spef

# $(1) DEF, $(2) parasitics, $(3) folder
define output_drivers_table
	@mkdir -p $(3)
	rm -f $(3)/output_drivers.tsv
	set -o pipefail; CHECKS_LEFS="$(CHECKS_SCAN_LEFS)" CHECKS_DEF=$(1) CHECKS_LIBS="$(OUTPUTS_LIBS)" \
	  CHECKS_SPEF=$(2) CHECKS_SDC=$(OUTPUTS_SDC) CHECKS_TABLE=$(3)/output_drivers.tsv \
	  $(CHECKS_OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit scripts/output_drivers.tcl 2>&1 | \
	  tee $(3)/output_drivers.log | grep -E '^(output drivers|Error|\[ERROR)'
endef

# $(1) folder
OUTPUTS_JUDGE = $(CHECKS_PYTHON) scripts/output_drivers.py $(1)/output_drivers.tsv --liberty $(OUTPUTS_LIBS) \
  --port-buffer $(TECH_PORT_DRIVER) --limit $(OUTPUTS_LIMIT) --report $(1)/output_drivers.rpt

output-drivers: output-drivers-bad
	$(call need,$(OUTPUTS_DEF) $(OUTPUTS_SPEF) $(OUTPUTS_LIBS))
	@echo "output-drivers: $(OUTPUTS_DEF) with $(OUTPUTS_SPEF)"
	$(call output_drivers_table,$(OUTPUTS_DEF),$(OUTPUTS_SPEF),$(OUTPUTS_DIR))
	$(call OUTPUTS_JUDGE,$(OUTPUTS_DIR))

output-drivers-bad:
	$(call need,$(OUTPUTS_BAD_DEF) $(OUTPUTS_BAD_SPEF) $(OUTPUTS_LIBS))
	@echo "output-drivers: release 1.0 layout $(OUTPUTS_BAD_DEF), which must fail"
	$(call output_drivers_table,$(OUTPUTS_BAD_DEF),$(OUTPUTS_BAD_SPEF),$(OUTPUTS_DIR)/bad)
	@if $(call OUTPUTS_JUDGE,$(OUTPUTS_DIR)/bad) > $(OUTPUTS_DIR)/bad/judge.log; then \
	  echo "output-drivers: the bad layout passed"; exit 1; fi
	@grep -E '^ports over $(OUTPUTS_LIMIT) ps: [1-9]' $(OUTPUTS_DIR)/bad/output_drivers.rpt || \
	  { echo "output-drivers: the bad layout failed for another reason"; cat $(OUTPUTS_DIR)/bad/judge.log; exit 1; }
	@grep -E '^(worst transition|drivers weaker|result)' $(OUTPUTS_DIR)/bad/output_drivers.rpt
	@echo "output-drivers: the bad layout failed on transition, as it must"

# Spare cells of the layout, by kind and region, with a spare whose input is
# left open as the bad case
CHECKS_SPARES_DEF ?= $(CHECKS_ROUTED_DEF)
CHECKS_SPARES_LEFS = $(TECH_CELL_LEFS) $(TECH_MACRO_LEF)

spares: spares-bad
	$(call need,$(CHECKS_SPARES_DEF))
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/spares_report.py $(CHECKS_SPARES_DEF) --settings $(PNR_SETTINGS) --lef $(CHECKS_SPARES_LEFS) \
	  --report $(CHECKS_DIR)/spares.rpt

spares-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "spares: tests/cases/spares_untied.def, which must fail"
	@if $(CHECKS_PYTHON) scripts/spares_report.py tests/cases/spares_untied.def --settings $(PNR_SETTINGS) \
	  --lef $(CHECKS_SPARES_LEFS) > $(CHECKS_DIR)/spares_bad.log 2>&1; then echo "spares: the bad case passed"; exit 1; fi
	@grep -q 'spare_nor2_0/B: not tied' $(CHECKS_DIR)/spares_bad.log || { echo "spares: the bad case failed for another reason"; \
	  cat $(CHECKS_DIR)/spares_bad.log; exit 1; }
	@echo "spares: the bad case failed, as it must"

# All checks
# A check whose design input is missing is listed as not run. Its bad case still
# runs where it needs no design input. CHECKS_STRICT=1 fails on a check not run.
CHECKS_LIST := fourstate slvt-share scan-shift rc-fit stage-margins ir-summary
CHECKS_ALONE := fourstate slvt-share rc-fit stage-margins ir-summary
CHECKS_STRICT ?= 0
CHECKS_NEEDS_fourstate = $(CHECKS_SYNTH_NETLIST) $(CHECKS_SCAN_DEF)
CHECKS_NEEDS_slvt-share = $(CHECKS_SLVT_DESIGN)
CHECKS_NEEDS_scan-shift = $(CHECKS_SCAN_DEF) $(CHECKS_SCAN_CHAINS)
CHECKS_NEEDS_rc-fit = $(CHECKS_ROUTED_DEF) $(CHECKS_ROUTED_ODB)
CHECKS_NEEDS_stage-margins = $(CHECKS_STAGE_REPORTS) $(CHECKS_SIGNOFF_TIMING)
CHECKS_NEEDS_ir-summary = $(CHECKS_IR_DIR)
CHECKS_NEEDS_output-drivers = $(OUTPUTS_DEF) $(OUTPUTS_SPEF)
CHECKS_NEEDS_spares = $(CHECKS_SPARES_DEF)

missing_inputs = $(strip $(foreach file,$(1),$(if $(wildcard $(file)),,$(file))))

define checks_one
	@missing="$(call missing_inputs,$(CHECKS_NEEDS_$(1)))"; \
	if [ -z "$$missing" ]; then \
	  if $(MAKE) --no-print-directory $(1); then echo "$(1) PASS" >> $(CHECKS_DIR)/summary.txt; \
	  else echo "$(1) FAIL" >> $(CHECKS_DIR)/summary.txt; fi; \
	elif [ -n "$(filter $(1),$(CHECKS_ALONE))" ]; then \
	  if $(MAKE) --no-print-directory $(1)-bad; then echo "$(1) NOT-RUN (bad case failed as it must; no $$missing)" >> $(CHECKS_DIR)/summary.txt; \
	  else echo "$(1) FAIL (bad case)" >> $(CHECKS_DIR)/summary.txt; fi; \
	else echo "$(1) NOT-RUN (no $$missing)" >> $(CHECKS_DIR)/summary.txt; fi

endef

checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/summary.txt
	$(foreach check,$(CHECKS_LIST),$(call checks_one,$(check)))
	@echo "checks:"
	@sed 's/^/  /' $(CHECKS_DIR)/summary.txt
	@passed=$$(grep -c ' PASS' $(CHECKS_DIR)/summary.txt); failed=$$(grep -c ' FAIL' $(CHECKS_DIR)/summary.txt); \
	  unrun=$$(grep -c ' NOT-RUN' $(CHECKS_DIR)/summary.txt); \
	  echo "checks: $$passed passed, $$failed failed, $$unrun not run"; \
	  test $$failed -eq 0 && { test $(CHECKS_STRICT) -eq 0 || test $$unrun -eq 0; }

endif
