#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${BENCH_WORK:-build/bench/size1}
models="tests/models/ram_fault_pkg.sv $(ls tests/models/*.sv | grep -v ram_fault_pkg)"
design=$(python3 -c 'import json; print(" ".join(json.load(open("designs/falaise_ntt.json"))["files"]))')

# Built as the sign-off command builds the bench, with the size set through the package's define.
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_THREADS:-2}" \
  +define+NTT_BUTTERFLIES=1 --top-module falaise_ntt_tb --Mdir "$work/obj" -o sim \
  $models $design tb/axis_hold_check.sv tb/falaise_ntt_tb.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "SIZE1 FAIL: the bench does not build at BUTTERFLIES = 1"
  exit 1
}

# The 65,536-point scenarios are not committed, so they are written afresh for every run.
python3 -m model.vectors --size 1 --set large > "$work/vectors.log" 2>&1 || {
  tail -5 "$work/vectors.log"
  echo "SIZE1 FAIL: the large size-1 scenarios cannot be written"
  exit 1
}

failed=0
bench_run() {
  log=$1
  shift
  status=0
  "$work/obj/sim" "$@" +period_ns=0.714 > "$log" 2>&1 || status=$?
  grep -m1 '^FIGURE cycles' "$log" || true
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "SIZE1 PASS: $*"
  else
    grep -E 'BENCH FAIL|%Error|Assertion failed' "$log" | head -12 || tail -12 "$log"
    echo "SIZE1 FAIL: $* (log in $log)"
    failed=1
  fi
}

bench_run "$work/run.log" +test=size1 +seed=12

# direction changes with every stream ready
for name in inv256_fwd256 inv65536_fwd256 fwd256_inv256 fwd65536_inv256; do
  bench_run "$work/$name.log" +test=case +case=$name +coef_gap=0 +twid_gap=0 +sink_gap=0 +burst_max=0
done
exit $failed
