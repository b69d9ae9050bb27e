#!/bin/sh
# The range-check run of the patched testbench on the patched RTL, at both sizes, built as
# the sign-off command builds the bench. Runs from the project's root on the patched copy.
set -eu

src=build/eco/range_check/src
work=${BENCH_WORK:-build/eco/range_check/bench}
status=0

if [ ! -f "$src/designs/falaise_ntt.json" ]; then
  echo "RANGE FAIL: no patched copy in $src (make eco-range_check-src)"
  exit 1
fi
models="$src/tests/models/ram_fault_pkg.sv $(ls $src/tests/models/*.sv | grep -v ram_fault_pkg)"
design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/designs/falaise_ntt.json"))["files"]))' "$src")

for size in 2 1; do
  out=$work/size$size
  cases=eco/range_check/tests/cases
  if [ "$size" -eq 1 ]; then
    cases=$cases/size1
  fi
  run_args="+test=range_check +seed=13 +case_dir=$cases"
  mkdir -p "$out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_THREADS:-2}" \
       +define+NTT_BUTTERFLIES=$size --top-module falaise_ntt_tb --Mdir "$out/obj" -o sim \
       $models $design "$src/tb/axis_hold_check.sv" "$src/tb/falaise_ntt_tb.sv" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "RANGE FAIL: the bench does not build at BUTTERFLIES = $size"
    status=1
    continue
  fi
  run=0
  "$out/obj/sim" $run_args +period_ns=0.714 > "$out/run.log" 2>&1 || run=$?
  grep -m1 '^FIGURE cycles' "$out/run.log" || true
  if [ "$run" -eq 0 ] && [ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$out/run.log"; then
    echo "RANGE PASS: BUTTERFLIES = $size, $run_args"
  else
    grep -E 'BENCH FAIL|%Error|Assertion failed' "$out/run.log" | head -12 || tail -12 "$out/run.log"
    echo "RANGE FAIL: BUTTERFLIES = $size, $run_args (log in $out/run.log)"
    status=1
  fi
done
exit $status
