#!/usr/bin/env bash
# The hand-off check's comparison with sign-off passes the case in
# tests/cases/handoff, whose fast functional setup is 0.03 ps from the run's,
# and fails each variant that breaks it, on the finding that the variant
# breaks. A figures line without its minimum period and pulse width is one.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
cases=$repo/tests/cases/handoff
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
logs="$cases/slow_func.log $cases/slow_shift.log $cases/fast_func.log $cases/fast_shift.log"

compare() {
  local report=$1 tolerance=$2
  shift 2
  python3 "$repo/scripts/handoff_compare.py" --report "$report" --tolerance "$tolerance" "$@"
}

# VARIANTS
report() {
  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); exec(sys.argv[3]); json.dump(report, open(sys.argv[2], "w"))' \
    "$cases/report.json" "$work/$1.json" "$2"
}
report doctored 'report["figures"]["hold_slack_func_FF_ns"] += 0.0002'
report missing 'del report["figures"]["setup_slack_shift_SS_ns"]'
report entry 'report["top"] = "ntt_entry"'
sed 's/setup 3062.815 ps/setup nan ps/' "$cases/slow_shift.log" > "$work/slow_shift.log"
grep -v 'handoff_check: PASS' "$cases/fast_shift.log" | sed 's/ mode: / mode:: /' > "$work/fast_shift.log"
sed 's/min period 252.936 ps/min period nan ps/' "$cases/fast_func.log" > "$work/fast_func.log"
sed 's/ min period .* ps at u_entry\/clk (low),//' "$cases/slow_func.log" > "$work/slow_func.log"

failures=0
if compare "$cases/report.json" 0.1 $logs > "$work/good.txt"; then
  echo "good: PASS as expected"
else
  echo "good: FAIL, expected PASS"
  cat "$work/good.txt"
  failures=$((failures + 1))
fi

expect() {
  local name=$1 finding=$2
  shift 2
  if compare "$@" > "$work/$name.txt"; then
    echo "$name: PASS, expected FAIL on: $finding"
    failures=$((failures + 1))
  elif grep '^handoff_compare: FAIL: ' "$work/$name.txt" | grep -qF "$finding"; then
    echo "$name: FAIL as expected"
    grep "FAIL" "$work/$name.txt" | sed 's/^/    /'
  else
    echo "$name: failed, but not on: $finding"
    cat "$work/$name.txt"
    failures=$((failures + 1))
  fi
}

expect tolerance "setup at the fast corner, func mode: 92.576 ps against 92.606 ps in sign-off, 0.030 ps apart" \
  "$cases/report.json" 0 $logs
expect doctored "hold at the fast corner, func mode: 10.109 ps against 10.309 ps in sign-off" \
  "$work/doctored.json" 0.1 $logs
expect missing "has no figure setup_slack_shift_SS_ns" "$work/missing.json" 0.1 $logs
expect entry "is a run of ntt_entry, not of falaise_ntt" "$work/entry.json" 0.1 $logs
expect no_report "cannot read $work/none.json" "$work/none.json" 0.1 $logs
expect no_session "the check gives no setup figure at the fast corner, shift mode" \
  "$cases/report.json" 0.1 "$cases/slow_func.log" "$cases/slow_shift.log" "$cases/fast_func.log"
expect unread_figure "$work/slow_shift.log: unread figure" \
  "$cases/report.json" 0.1 "$cases/slow_func.log" "$work/slow_shift.log" "$cases/fast_func.log" "$cases/fast_shift.log"
expect unread_line "$work/fast_shift.log: unread line" \
  "$cases/report.json" 0.1 "$cases/slow_func.log" "$cases/slow_shift.log" "$cases/fast_func.log" "$work/fast_shift.log"
expect unread_period "$work/fast_func.log: unread figure" \
  "$cases/report.json" 0.1 "$cases/slow_func.log" "$cases/slow_shift.log" "$work/fast_func.log" "$cases/fast_shift.log"
expect no_period "$work/slow_func.log: unread line" \
  "$cases/report.json" 0.1 "$work/slow_func.log" "$cases/slow_shift.log" "$cases/fast_func.log" "$cases/fast_shift.log"

exit $failures
