# Equivalence of the last netlist with the RTL, by eqcheck

include tools/synth.mk

.PHONY: eqcheck equivalence

EQ_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).synth.v
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_MAP_PERIOD ?= $(MAP_PERIOD)
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= 4
EQ_REMOVED_PORTS := scan_out

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below.
EQ_DIR ?= $(realpath $(BUILD))/eqcheck

eqcheck: $(EQ_NETLIST) $(TECH_DIR)/tech.tcl
	@test -n "$(SYNTH_TOP)" || { echo "eqcheck: $(DESIGN_JSON) names no top"; exit 1; }
	@test -d "$(EQ_HINTS)" || { echo "eqcheck: no hints folder $(EQ_HINTS)"; exit 1; }
	@test -d "$(realpath $(BUILD))" -a "$(notdir $(EQ_DIR))" = eqcheck || { echo "eqcheck: no build folder for $(EQ_DIR)"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference from $(DESIGN_JSON)"
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(TECH_LIBS_SS) $(TECH_MACRO_LIB_TYPICAL)) \
	  $(if $(EQ_MAP_PERIOD),-G MAP_PERIOD=$(EQ_MAP_PERIOD)) $(addprefix -I ,$(SYNTH_INCLUDES)) \
	  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(SYNTH_FILES)
	@echo "eqcheck: netlist $(EQ_NETLIST)"
	python3 tools/eqcheck_ports.py --top $(SYNTH_TOP) $(addprefix --remove ,$(EQ_REMOVED_PORTS)) $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	@# Let an x of the reference take any value where the reference names one
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	  golden_x=dont_care; echo "eqcheck: the reference has x values, so golden_x is dont_care"; fi; \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@LIBS@|$(shell echo $(TECH_LIBS_SS) $(TECH_MACRO_LIB_TYPICAL) | sed 's/\([^ ]*\)/'"'"'\1'"'"'/g; s/ /, /g')|" \
	  tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	@echo "eqcheck: proving, at most $(EQ_BUDGET_S) s"
	cd $(EQ_DIR) && eqcheck --config job.yaml; status=$$?; \
	  echo "eqcheck: exit $$status"; test $$status -eq 0

# Tool-neutral name for the proof
equivalence: eqcheck
