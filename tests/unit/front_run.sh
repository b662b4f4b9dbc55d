#!/usr/bin/env bash
# Front-half unit benches

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FRONT_OUT:-$root/build/unit-front}
mkdir -p "$out"

vflags=(--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style)
status=0

# Build one bench
build() {
  local dir=$1
  shift
  echo "build $dir"
  if ! verilator "${vflags[@]}" -y "$root/sim" -Mdir "$out/$dir" "$@" > "$out/$dir.build.log" 2>&1; then
    echo "FAIL build $dir (see $out/$dir.build.log)"
    exit 1
  fi
}

# Run one case, which must print its PASS line and trip no assertion
run() {
  local dir=$1 top=$2
  shift 2
  local log=$out/$dir.$(echo "$*" | tr -c 'a-zA-Z0-9=\n' '_').log
  "$out/$dir/V$top" "$@" > "$log" 2>&1
  if grep -q "^PASS $top" "$log" && ! grep -q "Assertion failed" "$log"; then
    echo "pass $dir $* $(grep -h '^FIGURE' "$log" || true)"
  else
    echo "FAIL $dir $* (see $log)"
    grep -m5 -E "FAIL|Assertion" "$log" || tail -3 "$log"
    status=1
  fi
}

# Run a case with a deliberate error, which the bench must report
run_bad() {
  local dir=$1 top=$2
  shift 2
  local log=$out/$dir.bad.log
  "$out/$dir/V$top" "$@" > "$log" 2>&1
  if grep -q "^FAIL $top" "$log"; then
    echo "pass $dir $* (the bench reports the planted error)"
  else
    echo "FAIL $dir $*: the planted error went unreported (see $log)"
    status=1
  fi
}

# Ownership at each map period
for period in 16 8 4; do
  build own$period --top-module front_own_tb -GMAP_PERIOD=$period "$root/tests/unit/front_own_tb.sv" \
    "$root/rtl/prx_own.sv" "$root/rtl/prx_clock_gate.sv" "$root/sim/ICGx1_ASAP7_75t_L.sv"
  run own$period front_own_tb +seed=1
  run own$period front_own_tb +seed=2
done
run_bad own16 front_own_tb +seed=1 +cycles=2000 +corrupt=1

# Hub admission and allocation
build hub --top-module front_hub_tb "$root/tests/unit/front_hub_tb.sv" "$root/rtl/prx_hub.sv" \
  "$root/rtl/prx_clock_gate.sv" "$root/sim/ICGx1_ASAP7_75t_L.sv"
run hub front_hub_tb
run_bad hub front_hub_tb +corrupt=1

# Whole block with the front half
build flow --top-module front_flow_tb -F "$root/tests/unit/front_flow.f"
run flow front_flow_tb +seed=1
run flow front_flow_tb +seed=2
run flow front_flow_tb +seed=3 +in_order=1
run flow front_flow_tb +seed=4 +multicast=1
run flow front_flow_tb +seed=5 +base=65400 +slow=0 +stall=900 +cycles=4000 +warmup=500 +late=10 +copies=10
run flow front_flow_tb +seed=6 +copies=50 +cycles=4000
run flow front_flow_tb +seed=7 +toggle=300 +cycles=4000
run flow front_flow_tb +seed=8 +window=1 +cycles=2000 +warmup=200
run flow front_flow_tb +seed=9 +window=5 +multicast=1 +copies=30 +stall=300 +cycles=3000
run flow front_flow_tb +seed=10 +late=20 +cycles=4000
run flow front_flow_tb +seed=11 +late=20 +copies=20 +multicast=1 +base=65500 +cycles=4000
run_bad flow front_flow_tb +seed=1 +cycles=1000 +warmup=100 +total=3000 +corrupt=1

exit $status
