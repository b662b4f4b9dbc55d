# Release 1.3: a metal-only ECO on the grade's routed layout, on its spare cells
# Synthesis with gatesyn, layout with laypnr, GDS with KLayout, parasitics
# with OpenROAD

ifndef ECO_1500_RULES
ECO_1500_RULES := 1

include tools/grade.mk

.PHONY: eco1-1500-src eco1-1500-synth bench-eco1-1500 eco1-1500-mutants eco1-1500 eco1-1500-patch eco1-1500-assign eco1-1500-connect \
  eco1-1500-route eco1-1500-layout eco1-1500-timing eco1-1500-masks frozen-except-eco1-1500 picture-eco1-1500 signoff-eco1-1500 \
  signoff-eco1-1500-release views-eco1-1500 views-check-eco1-1500 checks-eco1-1500

ECO13_DIR ?= $(GRADE_DIR)/eco1
ECO13_NAME = $(subst /,-,$(ECO13_DIR))
ECO13_SRC = $(ECO13_DIR)/src
ECO13_DESIGN := designs/prx_1500_eco1.json
ECO13_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# Thread counts are pinned, so that runs repeat exactly.
ECO13_THREADS := 8

# Patched copy of the RTL and the testbench
$(eval $(call stamp,$(ECO13_NAME)-src,$(ECO13_PATCHES) $(RTL_FILES) tb/prx_model.sv tb/prx_tb.sv))
$(BUILD)/stamps/$(ECO13_NAME)-src.md5: $(ECO13_PATCHES)

$(ECO13_SRC)/applied.txt: $(BUILD)/stamps/$(ECO13_NAME)-src.md5
	rm -rf $(ECO13_SRC)
	mkdir -p $(ECO13_SRC)
	cp -r rtl tb $(ECO13_SRC)/
	for patch in $(ECO13_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO13_SRC) < $$patch || exit 1; done
	md5sum $(ECO13_PATCHES) > $@

eco1-1500-src: $(ECO13_SRC)/applied.txt

# The patched RTL, synthesized with the grade's settings, as the reference
# netlist for equivalence
eco1-1500-synth: eco1-1500-src
	$(MAKE) synth DESIGN_JSON=$(ECO13_DESIGN) SYNTH_DIR=$(ECO13_DIR)/synth SYNTH_SDC=constraints/prx_1500_func.sdc SYNTH_CLOCK_LATENCY=1

# The patched testbench on the patched RTL
bench-eco1-1500: eco1-1500-src
	$(MAKE) bench BENCH_DESIGN=$(ECO13_DESIGN) BENCH_DIR=$(ECO13_DIR)/bench

# Mutants of the new logic, which the patched testbench must each fail. The
# sign-off's own draw of mutants may miss the few new lines.
eco1-1500-mutants: eco1-1500-src
	@mkdir -p $(ECO13_DIR)/mutants
	@printf '%s\n' $(wildcard sim/*.sv) $(RTL_FILES) tb/prx_model.sv tb/prx_tb.sv > $(ECO13_DIR)/mutants/files.txt
	python3 scripts/mutate_run.py --source $(ECO13_SRC) --mutants tests/cases/eco1_1500_mutants.tsv \
	  --files $(ECO13_DIR)/mutants/files.txt --simulator "poppy sim --seed 1 --threads 2 --top prx_tb" \
	  --plusargs "+test=credits +credit_status +period_ns=0.667" --work $(ECO13_DIR)/mutants/work \
	  2>&1 | tee $(ECO13_DIR)/mutants/mutants.log

# Layout of the ECO
ECO13_START = $(GRADE_DIR)/pnr
ECO13_PATCH = $(ECO13_DIR)/patch
ECO13_PNR = $(ECO13_DIR)/pnr
ECO13_LEFS = $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEF)
# Layers whose masks the ECO keeps, as the [frozen] table lists them beside M1
ECO13_KEPT_LAYERS := M6 M7 M8 M9
ECO13_ENV = PNR_THREADS=$(ECO13_THREADS) PNR_TECH_TCL=$(TECH_DIR)/tech.tcl PNR_SDC=constraints/prx_1500_flow.sdc \
  PNR_RC_TCL=$(abspath $(ECO13_START))/layer_rc.tcl PNR_FLOORPLAN_DIR=$(abspath $(ECO13_START))/floorplan

# The spare masters of the mix, without the flop, since no register is added
ECO13_MASTERS := $(shell python3 -c "import tomllib; mix = tomllib.load(open('flow/pnr.toml', 'rb'))['spares']['mix']; \
  print(' '.join(name for name in mix[0::2] if not name.startswith('DFF')))")

# run a layout script and keep its log
# $(1) step name, $(2) script, $(3) environment
define eco13_step
	@mkdir -p $(ECO13_PNR)/logs $(ECO13_PNR)/reports
	set -o pipefail; start=$$(date +%s); $(ECO13_ENV) $(3) $(PNR_LAYPNR) -exit $(2) 2>&1 | tee $(ECO13_PNR)/logs/$(1).log && \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO13_PNR)/reports/$(1)_time.rpt
endef

# Synthesize the patch onto the spare masters alone. With one NOR2x1 driving
# the word 7 decode to its nine loads, that net's edge took 406 ps over its
# 117 um, so no patch net drives more than three pins.
ECO13_MAX_FANOUT := 3
ECO13_PATCH_INPUTS := eco/prx_credit_patch.sv eco/prx_credit_patch.sdc tools/eco_patch_synth.tcl tools/eco_1500.mk flow/pnr.toml $(TECH_DIR)/tech.tcl
$(eval $(call stamp,$(ECO13_NAME)-patch,$(ECO13_PATCH_INPUTS)))
$(BUILD)/stamps/$(ECO13_NAME)-patch.md5: $(ECO13_PATCH_INPUTS)

$(ECO13_PATCH)/prx_credit_patch.v $(ECO13_PATCH)/masters.rpt &: $(BUILD)/stamps/$(ECO13_NAME)-patch.md5
	@mkdir -p $(ECO13_PATCH)
	set -o pipefail; gatesyn tools/eco_patch_synth.tcl top=prx_credit_patch files=eco/prx_credit_patch.sv \
	  tech=$(TECH_DIR)/tech.tcl "masters=$(ECO13_MASTERS)" max_fanout=$(ECO13_MAX_FANOUT) sdc=eco/prx_credit_patch.sdc out=$(ECO13_PATCH) 2>&1 | tee $(ECO13_PATCH)/synth.log
	@cat $(ECO13_PATCH)/masters.rpt

eco1-1500-patch: $(ECO13_PATCH)/prx_credit_patch.v

# Choose the spares by master and distance, before routing
ECO13_ASSIGN_INPUTS := $(ECO13_PATCH)/prx_credit_patch.v eco/credit_ports.tsv flow/eco_assign.py $(ECO13_START)/prx.final.def
$(eval $(call stamp,$(ECO13_NAME)-assign,$(ECO13_ASSIGN_INPUTS)))
$(BUILD)/stamps/$(ECO13_NAME)-assign.md5: $(ECO13_ASSIGN_INPUTS)

$(ECO13_PATCH)/assignment.tsv $(ECO13_PATCH)/connections.tsv &: $(BUILD)/stamps/$(ECO13_NAME)-assign.md5
	python3 flow/eco_assign.py --def $(ECO13_START)/prx.final.def --patch $(ECO13_PATCH)/prx_credit_patch.v \
	  --ports eco/credit_ports.tsv --table $(ECO13_PATCH)/assignment.tsv --connections $(ECO13_PATCH)/connections.tsv

eco1-1500-assign: $(ECO13_PATCH)/assignment.tsv

# Connect the spares on the release 1.2 database
ECO13_CONNECT_INPUTS := $(ECO13_START)/prx.final.odb $(ECO13_PATCH)/connections.tsv flow/eco_credit_connect.tcl flow/read_design.tcl
$(eval $(call stamp,$(ECO13_NAME)-connect,$(ECO13_CONNECT_INPUTS)))
$(BUILD)/stamps/$(ECO13_NAME)-connect.md5: $(ECO13_CONNECT_INPUTS)

$(ECO13_PNR)/connect.odb $(ECO13_PNR)/connect.def $(ECO13_PNR)/changed_nets.txt &: $(BUILD)/stamps/$(ECO13_NAME)-connect.md5
	$(call eco13_step,connect,flow/eco_credit_connect.tcl,ECO_START=$(ECO13_START)/prx.final.odb ECO_KEPT_LAYERS="$(ECO13_KEPT_LAYERS)" \
	  ECO_CONNECTIONS=$(ECO13_PATCH)/connections.tsv ECO_OUT=$(ECO13_PNR))

eco1-1500-connect: $(ECO13_PNR)/connect.odb

# Route the changed nets alone, every other net held
ECO13_ROUTE_INPUTS := $(ECO13_PNR)/connect.def $(ECO13_PNR)/changed_nets.txt flow/eco_credit_route.tcl
$(eval $(call stamp,$(ECO13_NAME)-route,$(ECO13_ROUTE_INPUTS)))
$(BUILD)/stamps/$(ECO13_NAME)-route.md5: $(ECO13_ROUTE_INPUTS)

$(ECO13_PNR)/route_scratch.def: $(BUILD)/stamps/$(ECO13_NAME)-route.md5
	$(call eco13_step,route,flow/eco_credit_route.tcl,ECO_LEFS="$(ECO13_LEFS)" ECO_DEF=$(ECO13_PNR)/connect.def \
	  ECO_CHANGED=$(ECO13_PNR)/changed_nets.txt ECO_OUT=$(ECO13_PNR))

eco1-1500-route: $(ECO13_PNR)/route_scratch.def

# Splice the new wiring into the connected layout, write the layout and its GDS
ECO13_LAYOUT_INPUTS := $(ECO13_PNR)/route_scratch.def $(ECO13_PNR)/connect.def flow/eco_splice.py flow/eco_credit_final.tcl flow/gds.py
$(eval $(call stamp,$(ECO13_NAME)-layout,$(ECO13_LAYOUT_INPUTS)))
$(BUILD)/stamps/$(ECO13_NAME)-layout.md5: $(ECO13_LAYOUT_INPUTS)

$(ECO13_PNR)/prx.final.odb $(ECO13_PNR)/prx.final.def $(ECO13_PNR)/prx.final.v $(ECO13_PNR)/prx.final.gds &: \
  $(BUILD)/stamps/$(ECO13_NAME)-layout.md5
	python3 flow/eco_splice.py --connected $(ECO13_PNR)/connect.def --routed $(ECO13_PNR)/route_scratch.def \
	  --changed $(ECO13_PNR)/changed_nets.txt --out $(ECO13_PNR)/spliced.def
	$(call eco13_step,final,flow/eco_credit_final.tcl,ECO_DEF=$(ECO13_PNR)/spliced.def ECO_OUT=$(ECO13_PNR))
	set -o pipefail; $(ROUTE_KLAYOUT_PYTHON) flow/gds.py --def $(ECO13_PNR)/prx.final.def --lyt $(ROUTE_LYT) \
	  --lef $(ECO13_LEFS) --cells $(ROUTE_CELL_GDS) \
	  --allow-empty '$(ROUTE_EMPTY_CELLS)' --out $(ECO13_PNR)/prx.final.gds 2>&1 | tee $(ECO13_PNR)/logs/gds.log
	cd $(ECO13_PNR) && sha256sum prx.final.def prx.final.odb > layout.sha256

eco1-1500-layout: $(ECO13_PNR)/prx.final.gds

eco1-1500: eco1-1500-synth eco1-1500-layout

# Parasitics of both layouts by OpenROAD's extraction, and their timing
# $(1) DEF, $(2) parasitics, $(3) log
define eco13_extract
	set -o pipefail; VIEWS_LEFS="$(ECO13_LEFS)" VIEWS_DEF=$(1) VIEWS_PLATFORM_RC=$(PNR_PLATFORM_RC) VIEWS_SPEF=$(2) \
	  $(PNR_OPENROAD) -no_init -threads $(ECO13_THREADS) -exit flow/views_extract.tcl 2>&1 | tee $(3)
endef

# $(1) database, $(2) parasitics, $(3) report
define eco13_report
	set -o pipefail; $(ECO13_ENV) ECO_SETTINGS=flow/eco1_settings.tcl ECO_REPORT_ODB=$(abspath $(1)) \
	  ECO_REPORT_SPEF=$(if $(filter placement,$(2)),placement,$(abspath $(2))) ECO_REPORT=$(abspath $(3)) ECO_REPORT_NETS=$(abspath $(ECO13_PNR))/changed_nets.txt \
	  $(PNR_LAYPNR) -exit flow/eco_credit_report.tcl 2>&1 | tee $(ECO13_PNR)/logs/$(notdir $(3)).log
	@cat $(3)
endef

$(ECO13_PNR)/release.spef: $(ECO13_START)/prx.final.def flow/views_extract.tcl
	@mkdir -p $(ECO13_PNR)/logs
	$(call eco13_extract,$(ECO13_START)/prx.final.def,$@,$(ECO13_PNR)/logs/extract_release.log)

$(ECO13_PNR)/prx.final.spef: $(ECO13_PNR)/prx.final.def flow/views_extract.tcl
	$(call eco13_extract,$(ECO13_PNR)/prx.final.def,$@,$(ECO13_PNR)/logs/extract.log)

$(ECO13_PNR)/reports/timing_after.rpt: $(ECO13_PNR)/release.spef $(ECO13_PNR)/prx.final.spef $(ECO13_PNR)/prx.final.odb \
  flow/eco_credit_report.tcl
	$(call eco13_report,$(ECO13_START)/prx.final.odb,$(ECO13_PNR)/release.spef,$(ECO13_PNR)/reports/timing_release.rpt)
	$(call eco13_report,$(ECO13_PNR)/connect.odb,placement,$(ECO13_PNR)/reports/timing_before.rpt)
	$(call eco13_report,$(ECO13_PNR)/prx.final.odb,$(ECO13_PNR)/prx.final.spef,$(ECO13_PNR)/reports/timing_after.rpt)

eco1-1500-timing: $(ECO13_PNR)/reports/timing_after.rpt

# The M1 mask of release 1.3 against release 1.2's, and a bad case that must
# differ: release 1.1 against release 1.2
ECO13_MASK_LAYERS := --layer M1=19/0
ECO13_BAD_GDS = $(BUILD)/eco1/prx.final.gds

$(ECO13_PNR)/reports/masks.rpt: $(ECO13_PNR)/prx.final.gds $(ECO13_START)/prx.final.gds scripts/mask_compare.py
	@mkdir -p $(ECO13_PNR)/reports
	@test -s $(ECO13_BAD_GDS) || { echo "masks: FAIL, no bad case $(ECO13_BAD_GDS)"; exit 1; }
	if $(ROUTE_KLAYOUT_PYTHON) scripts/mask_compare.py --start $(ECO13_START)/prx.final.gds --final $(ECO13_BAD_GDS) \
	  $(ECO13_MASK_LAYERS) --report $(ECO13_PNR)/reports/masks_bad.rpt; then echo "masks: the bad case passed"; exit 1; fi
	$(ROUTE_KLAYOUT_PYTHON) scripts/mask_compare.py --start $(ECO13_START)/prx.final.gds --final $(ECO13_PNR)/prx.final.gds \
	  $(ECO13_MASK_LAYERS) --report $@.new
	mv $@.new $@

eco1-1500-masks: $(ECO13_PNR)/reports/masks.rpt

# The nets whose VIA12 cuts the ECO adds or removes, written into the
# [frozen] except list of release 1.3's sign-off configuration
frozen-except-eco1-1500: $(ECO13_PNR)/prx.final.def
	python3 scripts/frozen_except.py $(ECO13_START)/prx.final.def $(ECO13_PNR)/prx.final.def --toml signoff/prx_1500_eco1.toml

# Pictures of release 1.2 and of the ECO layout, the changed nets highlighted
# $(1) DEF, $(2) picture
define eco13_picture
	set -o pipefail; QT_QPA_PLATFORM=offscreen PNR_TECH_TCL=$(TECH_DIR)/tech.tcl PNR_PICTURE_DEF=$(abspath $(1)) \
	  PNR_PICTURE=$(abspath $(2)) PNR_PICTURE_WIDTH=$(ROUTE_PICTURE_WIDTH) PNR_PICTURE_NETS=$(abspath $(ECO13_PNR))/changed_nets.txt \
	  $(PNR_OPENROAD) -exit flow/eco_picture.tcl 2>&1 | tee $(ECO13_PNR)/logs/$(notdir $(2)).log
	@test -s $(2) && test $$(stat -c %s $(2)) -lt 307200 || { echo "picture: $(2) missing or over 300 KB"; exit 1; }
endef

$(ECO13_PNR)/prx_routed.png $(ECO13_PNR)/release_routed.png &: $(ECO13_PNR)/prx.final.def flow/eco_picture.tcl
	$(call eco13_picture,$(ECO13_PNR)/prx.final.def,$(ECO13_PNR)/prx_routed.png)
	$(call eco13_picture,$(ECO13_START)/prx.final.def,$(ECO13_PNR)/release_routed.png)

picture-eco1-1500: $(ECO13_PNR)/prx_routed.png

# Hand-off views of release 1.3 and their read-back against its sign-off.
# The clock tree is release 1.2's, so the port budgets keep its arrivals.
ECO13_VIEWS = VIEWS_DIR=$(ECO13_DIR)/views VIEWS_ODB=$(ECO13_PNR)/prx.final.odb VIEWS_DEF=$(ECO13_PNR)/prx.final.def \
  VIEWS_GDS=$(ECO13_PNR)/prx.final.gds VIEWS_ARRIVALS=$(ECO13_START)/reports/final_clock_arrivals.tsv \
  VIEWS_SDC_func=constraints/prx_1500_func.sdc VIEWS_SDC_shift=constraints/prx_shift.sdc \
  VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/prx_1500_eco1/report.json

views-eco1-1500:
	$(MAKE) views $(ECO13_VIEWS)

views-check-eco1-1500:
	$(MAKE) views-check $(ECO13_VIEWS)

# The project's checks on release 1.3, with the patched RTL, against its
# sign-off run. The stage tables and scan chains are release 1.2's, and the
# output check's bad case is the release 1.0 layout. The ECO routes without
# global routes, so the RC fit estimates from release 1.2's, which release
# 1.3 keeps for every net but the changed ones.
checks-eco1-1500: eco1-1500-src
	$(MAKE) checks $(GRADE_VARS) CHECKS_RTL_FILES="$(addprefix $(ECO13_SRC)/,$(RTL_FILES))" CHECKS_DIR=$(BUILD)/checks-eco1-1500 \
	  CHECKS_LIST="$(CHECKS_LIST) output-drivers spares" CHECKS_SYNTH_NETLIST=$(ECO13_DIR)/synth/prx.synth.v \
	  CHECKS_SCAN_DEF=$(ECO13_PNR)/prx.final.def CHECKS_ROUTED_DEF=$(ECO13_PNR)/prx.final.def \
	  CHECKS_ROUTED_ODB=$(ECO13_START)/prx.final.odb CHECKS_RC_SOURCE="release 1.3, with release 1.2's global routes" \
	  CHECKS_SLVT_DESIGN=$(ECO13_PNR)/prx.final.def CHECKS_SIGNOFF_DIR=$(BUILD)/signoff/prx_1500_eco1 \
	  CHECKS_SIGNOFF_CONFIG=signoff/prx_1500_eco1.toml OUTPUTS_DEF=$(ECO13_PNR)/prx.final.def \
	  OUTPUTS_SPEF=$(ECO13_DIR)/views/prx_SS.spef OUTPUTS_SDC=constraints/prx_1500_func.sdc \
	  OUTPUTS_BAD_DEF=$(BUILD)/pnr/prx.final.def OUTPUTS_BAD_SPEF=$(BUILD)/views/prx_SS.spef CHECKS_STRICT=$(CHECKS_STRICT)

# The whole sign-off of release 1.3, and its release bars
signoff-eco1-1500:
	@mkdir -p $(ECO13_DIR)/logs
	rm -f $(ECO13_DIR)/logs/signoff.status
	set -o pipefail; $(SIGNOFF) run signoff/prx_1500_eco1.toml -j $(ROUTE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) 2>&1 \
	  | tee $(ECO13_DIR)/logs/signoff.log; echo $$? > $(ECO13_DIR)/logs/signoff.status

signoff-eco1-1500-release:
	set -o pipefail; $(SIGNOFF) run signoff/prx_1500_eco1.toml -j $(ROUTE_SIGNOFF_JOBS) --release \
	  --out $(BUILD)/signoff/release-eco1-1500 2>&1 | tee $(ECO13_DIR)/logs/signoff_release.log

endif
