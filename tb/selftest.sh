#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
size=${SELFTEST_SIZE:-2}
if [ "$size" = 1 ]; then
  work=${BENCH_WORK:-build/bench/selftest_size1}
  test_args=${SELFTEST_ARGS:-+test=size1 +seed=12}
else
  work=${BENCH_WORK:-build/bench/selftest}
  test_args=${SELFTEST_ARGS:-+test=start +seed=1}
fi
models="tests/models/ram_fault_pkg.sv $(ls tests/models/*.sv | grep -v ram_fault_pkg)"
design=$(python3 -c 'import json; print(" ".join(json.load(open("designs/falaise_ntt.json"))["files"]))')
files=${BENCH_DUT_FILES:-"$models $design"}

mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_THREADS:-2}" \
  +define+NTT_BUTTERFLIES="$size" --top-module falaise_ntt_tb --Mdir "$work/obj" -o sim \
  $files tb/axis_hold_check.sv tb/falaise_ntt_tb.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "SELFTEST FAIL: the bench does not build"
  exit 1
}

# clean run first, so that the failure below can only come from the altered beat
"$work/obj/sim" $test_args +period_ns=0.714 > "$work/clean.log" 2>&1 || true
if [ "$(grep -v '^- ' "$work/clean.log" | tail -1)" != "BENCH PASS" ]; then
  grep 'BENCH FAIL' "$work/clean.log" | head -5 || true
  echo "SELFTEST FAIL: the unaltered run does not pass"
  exit 1
fi

"$work/obj/sim" $test_args +corrupt_beat=5 +period_ns=0.714 > "$work/corrupt.log" 2>&1 || true
if grep -q 'beat 5 .*expected' "$work/corrupt.log" && ! grep -q '^BENCH PASS' "$work/corrupt.log"; then
  grep -m1 'BENCH FAIL.*beat 5 ' "$work/corrupt.log"
  echo "SELFTEST PASS"
else
  tail -5 "$work/corrupt.log"
  echo "SELFTEST FAIL: an altered expected beat was not caught"
  exit 1
fi
