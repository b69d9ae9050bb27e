#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${BENCH_WORK:-build/bench/size1}
run_args="+test=size1 +seed=12"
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

status=0
"$work/obj/sim" $run_args +period_ns=0.714 > "$work/run.log" 2>&1 || status=$?
grep -m1 '^FIGURE cycles' "$work/run.log" || true
if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$work/run.log" | tail -1)" = "BENCH PASS" ] \
   && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$work/run.log"; then
  echo "SIZE1 PASS: $run_args"
else
  grep -E 'BENCH FAIL|%Error|Assertion failed' "$work/run.log" | head -12 || tail -12 "$work/run.log"
  echo "SIZE1 FAIL: $run_args (log in $work/run.log)"
  exit 1
fi
