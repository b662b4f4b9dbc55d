# The 1.5 GHz grade: the same flow with the grade's constraints and settings,
# in build folders of its own, on a copy of the RTL and testbench with the
# credit status patches applied

ifndef GRADE_RULES
GRADE_RULES := 1

include tools/route.mk

.PHONY: src-1500 synth-1500 place-1500 cts-1500 route-global-1500 route-1500 eco-1500 final-1500 check-floorplan-1500 \
  picture-1500 checks-1500 signoff-1500-run signoff-1500-release

GRADE_DIR ?= $(BUILD)/1500
# --record for the grade alone, so that make signoff can record it while the
# three sign-offs run side by side
SIGNOFF_RECORD_1500 ?= $(SIGNOFF_RECORD)
GRADE_SRC = $(GRADE_DIR)/src
GRADE_DESIGN := designs/prx_1500.json
GRADE_PATCHES := eco/rtl.patch eco/tb.patch

# Patched copy of the RTL and the testbench
$(eval $(call stamp,grade-src,$(GRADE_PATCHES) $(RTL_FILES) tb/prx_model.sv tb/prx_tb.sv))
$(BUILD)/stamps/grade-src.md5: $(GRADE_PATCHES)

$(GRADE_SRC)/applied.txt: $(BUILD)/stamps/grade-src.md5
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; done
	md5sum $(GRADE_PATCHES) > $@

src-1500: $(GRADE_SRC)/applied.txt

GRADE_VARS = DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=constraints/prx_1500_func.sdc SYNTH_CLOCK_LATENCY=1 \
  PNR_DIR=$(GRADE_DIR)/pnr PNR_NETLIST=$(GRADE_DIR)/synth/prx.synth.v PNR_SDC=constraints/prx_1500_flow.sdc \
  PNR_RC_TCL=$(abspath $(GRADE_DIR)/pnr)/layer_rc.tcl PNR_SETTINGS=flow/pnr_1500.toml PNR_MARGIN_SECTION='Stage margins of the 1.5 GHz grade'

synth-1500 place-1500 cts-1500 route-global-1500 route-1500 eco-1500 final-1500 check-floorplan-1500: src-1500
	$(MAKE) $(patsubst %-1500,%,$@) $(GRADE_VARS)

picture-1500:
	$(MAKE) $(GRADE_DIR)/pnr/prx_routed.png $(GRADE_VARS)

# The project's checks on the grade's layout, with the output drivers, against
# its sign-off run. The output check's bad case is the release 1.0 layout.
checks-1500:
	$(MAKE) checks $(GRADE_VARS) CHECKS_DIR=$(BUILD)/checks-1500 CHECKS_LIST="$(CHECKS_LIST) output-drivers spares" \
	  CHECKS_SIGNOFF_DIR=$(BUILD)/signoff/prx_1500 CHECKS_SIGNOFF_CONFIG=signoff/prx_1500.toml \
	  OUTPUTS_DEF=$(GRADE_DIR)/pnr/prx.final.def OUTPUTS_SPEF=$(GRADE_DIR)/views/prx_SS.spef \
	  OUTPUTS_SDC=constraints/prx_1500_func.sdc OUTPUTS_BAD_DEF=$(BUILD)/pnr/prx.final.def \
	  OUTPUTS_BAD_SPEF=$(BUILD)/views/prx_SS.spef CHECKS_STRICT=$(CHECKS_STRICT)

# The whole sign-off of the grade, and its release bars
signoff-1500-run:
	@mkdir -p $(GRADE_DIR)/logs
	rm -f $(GRADE_DIR)/logs/signoff.status
	set -o pipefail; $(SIGNOFF) run signoff/prx_1500.toml -j $(ROUTE_SIGNOFF_JOBS) $(SIGNOFF_RECORD_1500) 2>&1 \
	  | tee $(GRADE_DIR)/logs/signoff.log; echo $$? > $(GRADE_DIR)/logs/signoff.status

signoff-1500-release:
	set -o pipefail; $(SIGNOFF) run signoff/prx_1500.toml -j $(ROUTE_SIGNOFF_JOBS) --release \
	  --out $(BUILD)/signoff/release-1500 2>&1 | tee $(GRADE_DIR)/logs/signoff_release.log

endif
