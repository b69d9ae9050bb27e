#!/usr/bin/env bash
# Flat timing of the small case in tests/cases/flat: it meets as written,
# and must fail without a partition's SPEF and with a tightened clock.
# The make fragment scripts/flat.mk sets FLAT_SLOW_LIBS and PNR_CMD.
set -uo pipefail

repo=$(pwd)
case_dir=$repo/tests/cases/flat
out=$repo/build/flat/test
rm -rf "$out"
mkdir -p "$out"
status=0

session() {
  local dir=$1 sdc=$2 mode=${3:-func}
  FLAT_DIR=$dir TIMING_MODE=$mode CORNER_NAME=slow LIBS=$FLAT_SLOW_LIBS FLAT_SDC=$sdc FLAT_CLOCKS_BUILT=0 \
    $PNR_CMD "$repo/scripts/flat_timing.tcl" > "$dir/session.log" 2>&1
}

# GOOD CASE
# Both modes, since the scan segments are timed in the shift mode only.
for mode in func shift; do
  mkdir -p "$out/good_$mode"
  cp "$case_dir"/*.v "$case_dir"/*.spef "$out/good_$mode"
  if session "$out/good_$mode" "$repo/constraints/falaise_ntt.sdc" $mode; then
    echo "good case, $mode mode: passes"
  else
    echo "good case, $mode mode: FAIL, see $out/good_$mode/session.log"
    status=1
  fi
done

# MISSING SPEF
mkdir -p "$out/missing"
cp "$case_dir"/*.v "$case_dir"/*.spef "$out/missing"
rm "$out/missing/ntt_entry.spef"
if session "$out/missing" "$repo/constraints/falaise_ntt.sdc"; then
  echo "missing SPEF: passes, which it must not"
  status=1
elif grep -q 'FAIL: missing .*ntt_entry.spef' "$out/missing/session.log"; then
  echo "missing SPEF: fails as it must"
else
  echo "missing SPEF: fails for another reason, see $out/missing/session.log"
  status=1
fi

# TIGHTENED CLOCK
# 600 ps of setup uncertainty leaves less than the S0 to S1 segment needs.
mkdir -p "$out/tight"
cp "$case_dir"/*.v "$case_dir"/*.spef "$out/tight"
{
  echo "source $repo/constraints/falaise_ntt.sdc"
  echo "set_clock_uncertainty -setup 600 [get_clocks clk]"
} > "$out/tight/tight.sdc"
if session "$out/tight" "$out/tight/tight.sdc"; then
  echo "tightened clock: passes, which it must not"
  status=1
elif grep -q '^S0 to S1 .*setup .* FAIL$' "$out/tight/func_slow.txt"; then
  echo "tightened clock: fails as it must"
  grep '^S0 to S1 ' "$out/tight/func_slow.txt"
else
  echo "tightened clock: fails for another reason, see $out/tight/session.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "test-flat-timing: PASS"
else
  echo "test-flat-timing: FAIL"
fi
exit $status
