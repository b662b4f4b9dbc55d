# Equivalence of the synthesized and routed netlists with the RTL, by eqcheck

include tools/synth.mk
include tools/pnr.mk

.PHONY: eqcheck eqcheck-routed eqcheck-routed-bad equivalence

EQ_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).synth.v
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_MAP_PERIOD ?= $(MAP_PERIOD)
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= 4
EQ_REMOVED_PORTS := scan_out

# Named resets, such as "grst_n: 0, rrst_n: 0", start the netlist from reset.
# None are named by default, so that the claim covers every power-up state,
# but a fault deep in the logic can then end as no answer.
EQ_RESET ?=
EQ_RESET_CYCLES ?= 2

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below.
EQ_DIR ?= $(realpath $(BUILD))/eqcheck

# Prove the netlist $(2) in folder $(1) with the hints $(3), and pass on exit $(4)
define eq_prove
	@echo "eqcheck: reference from $(DESIGN_JSON)"
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(TECH_LIBS_SS) $(TECH_MACRO_LIB_TYPICAL)) \
	  $(if $(EQ_MAP_PERIOD),-G MAP_PERIOD=$(EQ_MAP_PERIOD)) $(addprefix -I ,$(SYNTH_INCLUDES)) \
	  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $(1)/in/ref.findings \
	  -o $(1)/in/ref.v $(SYNTH_FILES)
	@echo "eqcheck: netlist $(2)"
	python3 tools/eqcheck_ports.py --top $(SYNTH_TOP) $(addprefix --remove ,$(EQ_REMOVED_PORTS)) $(2) $(1)/in/net.v
	cp -r $(3) $(1)/in/hints
	@# Let an x of the reference take any value where the reference names one
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then \
	  golden_x=dont_care; echo "eqcheck: the reference has x values, so golden_x is dont_care"; fi; \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@LIBS@|$(shell echo $(TECH_LIBS_SS) $(TECH_MACRO_LIB_TYPICAL) | sed 's/\([^ ]*\)/'"'"'\1'"'"'/g; s/ /, /g')|" \
	  tools/eqcheck_job.yaml > $(1)/job.yaml
	$(if $(EQ_RESET),printf 'reset: {%s}\nreset_cycles: %s\n' "$(EQ_RESET)" $(EQ_RESET_CYCLES) >> $(1)/job.yaml)
	@echo "eqcheck: proving, at most $(EQ_BUDGET_S) s"
	cd $(1) && eqcheck --config job.yaml; status=$$?; \
	  echo "eqcheck: exit $$status"; \
	  python3 -c "import json; r = json.load(open('report.json'))['resources']; \
	    print(f\"eqcheck: wall {r['wall_s']:.0f} s, peak {r['peak_rss_mb']} MB\")" 2>/dev/null; \
	  test $$status -eq $(4) || { echo "eqcheck: exit $$status where $(4) was expected"; exit 1; }
endef

eqcheck: $(EQ_NETLIST) $(TECH_DIR)/tech.tcl
	@test -n "$(SYNTH_TOP)" || { echo "eqcheck: $(DESIGN_JSON) names no top"; exit 1; }
	@test -d "$(EQ_HINTS)" || { echo "eqcheck: no hints folder $(EQ_HINTS)"; exit 1; }
	@test -d "$(realpath $(BUILD))" -a "$(notdir $(EQ_DIR))" = eqcheck || { echo "eqcheck: no build folder for $(EQ_DIR)"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call eq_prove,$(EQ_DIR),$(EQ_NETLIST),$(EQ_HINTS),0)

# Routed netlist
# The layout is read as it lies, never rebuilt from here, and the synthesis
# hints still guide the proof.
EQ_ROUTED_DEF ?= $(PNR_DIR)/prx.final.def
EQ_ROUTED_HINTS ?= $(EQ_HINTS)
EQ_ROUTED_DIR ?= $(realpath $(BUILD))/eqcheck-routed
EQ_ROUTED_LEFS = $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEF)

# Write the netlist of the layout $(2) into folder $(1), without physical-only cells
define eq_routed_netlist
	@test -n "$(SYNTH_TOP)" || { echo "eqcheck: $(DESIGN_JSON) names no top"; exit 1; }
	@test -d "$(EQ_ROUTED_HINTS)" || { echo "eqcheck: no hints folder $(EQ_ROUTED_HINTS)"; exit 1; }
	@test -d "$(realpath $(BUILD))" || { echo "eqcheck: no build folder for $(1)"; exit 1; }
	@test -s "$(2)" || { echo "eqcheck: no routed layout $(2), make final writes it"; exit 1; }
	rm -rf $(1)/in $(1)/job.yaml $(1)/report.json $(1)/eqcheck.log $(1)/routed.v $(1)/netlist.log
	mkdir -p $(1)/in
	@echo "eqcheck: netlist from $(2)"
	set -o pipefail; EQ_LEFS="$(EQ_ROUTED_LEFS)" EQ_DEF=$(abspath $(2)) EQ_VERILOG=$(1)/routed.v \
	  $(PNR_OPENROAD) -no_init -no_splash -threads $(EQ_THREADS) -exit tools/eqcheck_netlist.tcl 2>&1 | tee $(1)/netlist.log
	@grep -q '^eqcheck_netlist: wrote' $(1)/netlist.log || { echo "eqcheck: no netlist from $(2)"; exit 1; }
endef

eqcheck-routed: $(TECH_DIR)/tech.tcl
	$(call eq_routed_netlist,$(EQ_ROUTED_DIR),$(EQ_ROUTED_DEF))
	$(call eq_prove,$(EQ_ROUTED_DIR),$(EQ_ROUTED_DIR)/routed.v,$(EQ_ROUTED_HINTS),0)

# Bad input: the routed netlist with the gate before reg_ack changed, which
# must end as a difference (exit 1) and not as no answer
EQ_BAD_DIR ?= $(realpath $(BUILD))/eqcheck-routed-bad
EQ_BAD_ARGS ?= --port reg_ack

eqcheck-routed-bad: $(TECH_DIR)/tech.tcl
	$(call eq_routed_netlist,$(EQ_BAD_DIR),$(EQ_ROUTED_DEF))
	python3 tests/cases/eq_routed_gate.py $(EQ_BAD_ARGS) $(EQ_BAD_DIR)/routed.v $(EQ_BAD_DIR)/changed.v
	$(call eq_prove,$(EQ_BAD_DIR),$(EQ_BAD_DIR)/changed.v,$(EQ_ROUTED_HINTS),1)
	@echo "eqcheck: the changed gate was found"

# Tool-neutral name for the proof, with the routed netlist where a layout exists
equivalence: eqcheck
	$(if $(wildcard $(EQ_ROUTED_DEF)),$(MAKE) eqcheck-routed,@echo "eqcheck: no routed layout $(EQ_ROUTED_DEF), so only the synthesized netlist is proved")
