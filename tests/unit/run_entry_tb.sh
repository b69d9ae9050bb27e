#!/bin/sh
# Builds the entry testbench, runs it, and runs it once more with a conflicting bank map,
# which the entry's assertion must stop.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${UNIT_WORK:-build/unit/ntt_entry}
mkdir -p "$work"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module ntt_entry_tb \
  --Mdir "$work/obj" -o sim -f tests/unit/entry.f > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "UNIT FAIL: the testbench does not build"
  exit 1
}

"$work/obj/sim" +test=all > "$work/all.log" 2>&1 || true
if ! grep -q '^TEST PASS' "$work/all.log"; then
  grep 'FAIL\|Error' "$work/all.log" | head -10
  echo "UNIT FAIL: test all"
  exit 1
fi

"$work/obj/sim" +test=conflict > "$work/conflict.log" 2>&1 || true
if ! grep -q 'share a bank' "$work/conflict.log" || grep -q '^TEST PASS' "$work/conflict.log"; then
  tail -5 "$work/conflict.log"
  echo "UNIT FAIL: a conflicting bank map was not caught"
  exit 1
fi

grep '^TEST PASS' "$work/all.log"
echo "UNIT PASS"
