# Testbench build and runs

.PHONY: bench bench-poppy bench-four-state bench-coverage bench-faults bench-netlist

# Another design file (a patched copy) runs with BENCH_DESIGN and its own BENCH_DIR
BENCH_DESIGN ?= design.json
BENCH_DIR ?= $(BUILD)/bench
BENCH_THREADS := 2
bench_design = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print($(1))")
BENCH_RTL := $(call bench_design,' '.join(d['files']))
BENCH_SOURCES := $(call bench_design,' '.join(d['bench']['files']))
BENCH_MODELS := $(wildcard sim/*.sv)
BENCH_FILES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)
BENCH_PERIOD := $(call bench_design,d['clocks'][0]['period_ns'])
BENCH_VERILATOR := verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module prx_tb
BENCH_POPPY := poppy sim --seed 1 --threads $(BENCH_THREADS) --top prx_tb

# List the runs of the design file, one plusargs entry a line
$(BENCH_DIR)/runs.txt: $(BENCH_DESIGN)
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))" > $@

# Run each entry with the command in $(1), log to $(2)/NAME.log, and fail
# unless the last line of the bench's own output is BENCH PASS. Lines that
# start with "- " are the simulator's trailer after $finish. The entries come
# from $(3), else from the design file's list.
define bench_runs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-22s PASS  %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-22s FAIL  %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    failed=1; \
	  fi; \
	done < $(or $(3),$(BENCH_DIR)/runs.txt); \
	exit $$failed
endef

# Verilator, as at sign-off
$(BENCH_DIR)/obj/prx_tb: $(BENCH_FILES) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) -Mdir $(@D) -o prx_tb $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { grep '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/prx_tb $(BENCH_DIR)/runs.txt
	$(call bench_runs,$(BENCH_DIR)/obj/prx_tb,$(BENCH_DIR))

# The same runs in Poppy, four-state
bench-poppy: $(BENCH_DIR)/runs.txt
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/poppy/files.f
	$(call bench_runs,$(BENCH_POPPY) -f $(BENCH_DIR)/poppy/files.f,$(BENCH_DIR)/poppy)

# Line and branch coverage of the RTL over every run
$(BENCH_DIR)/cov/prx_tb: $(BENCH_FILES) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --coverage-line --coverage-user -Mdir $(@D) -o prx_tb $(BENCH_FILES) > $(BENCH_DIR)/cov/build.log 2>&1 || { grep '%Error' $(BENCH_DIR)/cov/build.log; exit 1; }

bench-coverage: $(BENCH_DIR)/cov/prx_tb $(BENCH_DIR)/runs.txt
	@rm -f $(BENCH_DIR)/cov/*.dat
	@n=0; while read -r args; do \
	  n=$$((n + 1)); \
	  $(BENCH_DIR)/cov/prx_tb $$args +period_ns=$(BENCH_PERIOD) +verilator+coverage+file+$(BENCH_DIR)/cov/run$$n.dat > $(BENCH_DIR)/cov/run$$n.log 2>&1; \
	done < $(BENCH_DIR)/runs.txt
	verilator_coverage --write $(BENCH_DIR)/cov/merged.dat $(BENCH_DIR)/cov/run*.dat
	python3 tb/coverage_summary.py $(BENCH_DIR)/cov/merged.dat $(BENCH_RTL)

# Each injected fault must fail its run with the expected message
bench-faults: $(BENCH_DIR)/obj/prx_tb
	@mkdir -p $(BENCH_DIR)/faults
	@failed=0; \
	while read -r fault run text; do \
	  case "$$fault" in ''|'#'*) continue;; esac; \
	  log=$(BENCH_DIR)/faults/$$fault.log; \
	  timeout 300 $< +test=$$run +fault=$$fault +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  line=$$(grep -m 1 'BENCH FAIL' $$log); \
	  if echo "$$line" | grep -q -F "$$text"; then \
	    printf '%-8s caught  %s\n' "$$fault" "$$line"; \
	  else \
	    printf '%-8s MISSED  %s\n' "$$fault" "$${line:-run passed}"; \
	    failed=1; \
	  fi; \
	done < tb/bench_faults.txt; \
	exit $$failed

# Tool-neutral name for the four-state runs
bench-four-state: bench-poppy

# The bench on a netlist in place of the RTL: Poppy, four-state from X, with
# the kit's cell models and the macro model, without timing. BENCH_RUNS
# names the tests to run (default: every entry of the design file), and
# BENCH_NETLIST the netlist. The cell models are made only when missing, so
# that a run never rewrites them.
BENCH_NETLIST ?=
BENCH_RUNS ?=
BENCH_NETLIST_FILES = $(CHECKS_CELLS) $(CHECKS_MACRO_MODEL) $(BENCH_NETLIST) $(BENCH_SOURCES)

bench-netlist: $(BENCH_DIR)/runs.txt
	@test -n "$(BENCH_NETLIST)" || { echo "bench-netlist: FAIL, BENCH_NETLIST is not set"; exit 1; }
	@test -s $(CHECKS_CELLS) || $(MAKE) $(CHECKS_CELLS)
	@for file in $(BENCH_NETLIST_FILES); do test -s $$file || { echo "bench-netlist: FAIL, no input $$file"; exit 1; }; done
	@mkdir -p $(BENCH_DIR)/netlist
	@printf '%s\n' $(BENCH_NETLIST_FILES) > $(BENCH_DIR)/netlist/files.f
	@if [ -z "$(BENCH_RUNS)" ]; then cp $(BENCH_DIR)/runs.txt $(BENCH_DIR)/netlist/runs.txt; else \
	  for test in $(BENCH_RUNS); do \
	    grep -E "^\+test=$$test( |$$)" $(BENCH_DIR)/runs.txt || { echo "bench-netlist: no run $$test in $(BENCH_DESIGN)" >&2; exit 1; }; \
	  done > $(BENCH_DIR)/netlist/runs.txt; fi
	@echo "bench-netlist: $(BENCH_NETLIST), runs of $(BENCH_DESIGN)"
	$(call bench_runs,$(BENCH_POPPY) --timescale 1ns/1ps -nospecify -f $(BENCH_DIR)/netlist/files.f,$(BENCH_DIR)/netlist,$(BENCH_DIR)/netlist/runs.txt)
