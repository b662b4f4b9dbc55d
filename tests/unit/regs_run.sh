#!/usr/bin/env bash
# Register port unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${REGS_OUT:-$root/build/unit-regs}
seeds=${REGS_SEEDS:-5}

# Run the reset skew bench alone on the register port before the reset skew
# fix, which must fail it, with
#   git archive a8f5f9d rtl | tar -x -C /tmp/before
#   tests/unit/regs_run.sh edge /tmp/before/rtl
edge_rtl=$root/rtl
edge_options=()
if [ "${1:-}" = edge ]; then
  if [ $# -ne 2 ] || [ ! -f "$2/prx_regs.sv" ]; then
    echo "FAIL usage: regs_run.sh edge RTL_FOLDER"
    exit 1
  fi
  edge_rtl=$(cd "$2" && pwd)
  edge_options=(+define+RTL_BEFORE_MEND)
  out=${REGS_OUT:-$root/build/unit-regs-edge}
fi
mkdir -p "$out"

rtl=("$root/rtl/prx_regs.sv" "$root/rtl/prx_sync.sv" "$root/rtl/prx_reset_sync.sv"
     "$root/rtl/prx_clock_gate.sv")
# Coverage is on in every build: without it this simulator version emits
# C++ that does not compile for the fork inside the error test.
vflags=(--binary --timing --assert -j 2 -Wno-fatal --x-assign unique --x-initial unique
        --coverage-line --coverage-toggle)
status=0

# Build one bench
build() {
  local dir=$1
  shift
  echo "build $dir"
  if ! verilator "${vflags[@]}" -y "$root/sim" -Mdir "$out/$dir" "$@" > "$out/$dir.build.log" 2>&1; then
    echo "FAIL build $dir (see $out/$dir.build.log)"
    return 1
  fi
}

# Run one bench binary, which must print its PASS line
run() {
  local dir=$1 top=$2
  shift 2
  local log=$out/$dir.$(echo "$1" | tr -dc 'a-z0-9').log
  if "$out/$dir/V$top" "$@" > "$log" 2>&1 && grep -q "^PASS $top" "$log"; then
    echo "pass $dir $*"
    grep -E '^(seed|accept to|access period|accesses|mixed states)' "$log" | sed 's/^/  /' || true
  else
    echo "FAIL $dir $* (see $log)"
    grep -m5 FAIL "$log" || tail -3 "$log"
    status=1
  fi
}

# Reset skew bench
# Its coverage stays out of the summary: its many copies of the port only
# read, so their points would dilute the figures of the port bench.
run_edge() {
  build edge --top-module regs_reset_edge_tb "${edge_options[@]}" "$root/tests/unit/regs_reset_edge_tb.sv" \
    "$edge_rtl/prx_regs.sv" "$edge_rtl/prx_sync.sv" "$edge_rtl/prx_reset_sync.sv" \
    "$edge_rtl/prx_clock_gate.sv" || return 1
  for seed in 1 2 3; do
    run edge regs_reset_edge_tb +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      +verilator+coverage+file+"$out/edge.unmerged.$seed.dat"
  done
}

if [ "${1:-}" = edge ]; then
  echo "reset skew bench on $edge_rtl with ${edge_options[*]}"
  run_edge || status=1
  if [ $status -eq 0 ]; then
    echo "PASS regs reset skew bench"
  else
    echo "FAIL regs reset skew bench"
  fi
  exit $status
fi

# Lint each module on its own
for period in 16 8 4; do
  echo "lint prx_regs MAP_PERIOD $period"
  verilator --quiet --lint-only -Wall -GMAP_PERIOD=$period --top-module prx_regs \
    "$root/rtl/prx_regs.sv" "$root/rtl/prx_sync.sv" "$root/rtl/prx_clock_gate.sv" \
    "$root/sim/ICGx1_ASAP7_75t_L.sv" || status=1
done
for module in prx_sync prx_reset_sync; do
  echo "lint $module"
  verilator --quiet --lint-only -Wall --top-module $module "$root/rtl/$module.sv" \
    "$root/sim/INVx1_ASAP7_75t_L.sv" "$root/sim/AO22x1_ASAP7_75t_L.sv" || status=1
done
echo "lint prx_clock_gate"
verilator --quiet --lint-only -Wall --top-module prx_clock_gate "$root/rtl/prx_clock_gate.sv" \
  "$root/sim/ICGx1_ASAP7_75t_L.sv" || status=1

# Wrappers
rm -f "$out"/*.coverage.*.dat
build wrappers --top-module regs_wrappers_tb "$root/tests/unit/regs_wrappers_tb.sv" \
  "$root/rtl/prx_sync.sv" "$root/rtl/prx_reset_sync.sv" "$root/rtl/prx_clock_gate.sv" \
  "$root/sim/ICGx1_ASAP7_75t_L.sv" "$root/sim/INVx1_ASAP7_75t_L.sv" "$root/sim/AO22x1_ASAP7_75t_L.sv" || exit 1
run wrappers regs_wrappers_tb +seed=1 +verilator+coverage+file+"$out/wrappers.coverage.1.dat"

# Register port at each map period, with coverage at 16
build port16 --top-module regs_port_tb -GMAP_PERIOD=16 \
  "$root/tests/unit/regs_port_tb.sv" "${rtl[@]}" || exit 1
for seed in $(seq 1 "$seeds"); do
  run port16 regs_port_tb +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
    +verilator+coverage+file+"$out/port16.coverage.$seed.dat"
done
for period in 8 4; do
  build port$period --top-module regs_port_tb -GMAP_PERIOD=$period \
    "$root/tests/unit/regs_port_tb.sv" "${rtl[@]}" || exit 1
  for seed in 1 2; do
    run port$period regs_port_tb +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      +verilator+coverage+file+"$out/port$period.coverage.$seed.dat"
  done
done

run_edge || exit 1

# Coverage of the wrapper and port benches together
echo "coverage"
verilator_coverage --write "$out/coverage.dat" "$out"/*.coverage.*.dat
rm -rf "$out/annotate"
verilator_coverage --annotate-points --annotate "$out/annotate" --annotate-min 1 "$out/coverage.dat" > /dev/null
python3 "$root/tests/unit/regs_coverage.py" "$out/annotate" \
  prx_regs.sv prx_sync.sv prx_reset_sync.sv || status=1

if [ $status -eq 0 ]; then
  echo "PASS regs unit tests"
else
  echo "FAIL regs unit tests"
fi

exit $status
