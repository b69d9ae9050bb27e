#!/usr/bin/env bash
# Scan shift of the small case in tests/cases/scan: its two chains deliver
# the pattern as written, and must fail once a copy breaks the first chain.
set -uo pipefail

repo=$(pwd)
out=$repo/build/scan/test
rm -rf "$out"
mkdir -p "$out/good" "$out/broken"
status=0

if SCAN_NETLIST=$repo/tests/cases/scan/scan_case.v bash "$repo/tests/scan/run.sh" scan_case "$out/good" > "$out/good.log" 2>&1 \
   && grep -q '^shift: PASS: 2 chains' "$out/good/report.txt"; then
  echo "good case: passes"
else
  echo "good case: FAIL, see $out/good.log"
  status=1
fi

# The second flop of chain 0 takes its scan input from rst_n in the copy.
sed 's/\.SI(a)/.SI(rst_n)/' "$repo/tests/cases/scan/scan_case.v" > "$out/broken/scan_case.v"
if SCAN_NETLIST=$out/broken/scan_case.v bash "$repo/tests/scan/run.sh" scan_case "$out/broken" > "$out/broken.log" 2>&1; then
  echo "broken chain: passes, which it must not"
  status=1
elif grep -q '^\[0\] .*FAIL' "$out/broken/report.txt"; then
  echo "broken chain: fails as it must"
  grep '^\[0\]' "$out/broken/report.txt"
else
  echo "broken chain: fails for another reason, see $out/broken.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "test-scan-shift: PASS"
else
  echo "test-scan-shift: FAIL"
fi
exit $status
