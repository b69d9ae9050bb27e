#!/bin/sh
# Runs the four-state reset check. SIM_CMD is the simulator's run command (see tools/tools.mk),
# which must take -f FILE and --top-module NAME; RTL_DIR replaces rtl/ for a changed copy.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${FOURSTATE_WORK:-build/fourstate}
rtl=${RTL_DIR:-rtl}

if [ -z "${SIM_CMD:-}" ]; then
  echo "SIM_CMD is not set, so the four-state check cannot run"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$work"
{
  echo tests/models/ram_fault_pkg.sv
  ls tests/models/*.sv | grep -v ram_fault_pkg
  python3 -c 'import json; print("\n".join(json.load(open("designs/falaise_ntt.json"))["files"]))' | sed "s#^rtl/#$rtl/#"
  echo tests/fourstate/falaise_ntt_fourstate_tb.sv
} > "$work/files.f"

$SIM_CMD -f "$work/files.f" --top-module falaise_ntt_fourstate_tb > "$work/run.log" 2>&1
status=$?

grep '^CHECK ' "$work/run.log"
passed=$(grep -c '^CHECK .*: PASS' "$work/run.log")
failed=$(grep -c '^CHECK .*: FAIL' "$work/run.log")

# a run that ends early or reports no checks counts as one more failure
if [ $((passed + failed)) -eq 0 ] || { [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; }; then
  tail -20 "$work/run.log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
