#!/usr/bin/env bash
# The floorplan target script passes a planned top and fails each variant
# that breaks one target, on the check that the variant breaks.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lef=$FLOW_HOME/platforms/asap7/lef

python3 "$repo/tests/floorplan/make_case.py" "$work"

check() {
  python3 "$repo/scripts/check_floorplan.py" --level falaise_ntt --def "$work/$1.def" \
    --config "$repo/flow/falaise_ntt/config.mk" \
    --lef "$lef/asap7sc7p5t_28_R_1x_220121a.lef" "$lef/fakeram7_2048x39.lef" "$work/ntt_entry.lef"
}

failures=0
if check good > "$work/good.txt"; then
  echo "good: PASS as expected"
else
  echo "good: FAIL, expected PASS"
  cat "$work/good.txt"
  failures=$((failures + 1))
fi

for case in "pin:pin sides" "orientation:macro orientation" "channel:channel widths" "keepout:keep-outs"; do
  variant=${case%%:*}
  expected=${case#*:}
  if check "$variant" > "$work/$variant.txt"; then
    echo "$variant: PASS, expected FAIL on $expected"
    failures=$((failures + 1))
  elif grep -q "^FAIL  $expected " "$work/$variant.txt"; then
    echo "$variant: FAIL on $expected as expected"
    grep "^FAIL" "$work/$variant.txt" | sed 's/^/    /'
  else
    echo "$variant: failed, but not on $expected"
    cat "$work/$variant.txt"
    failures=$((failures + 1))
  fi
done

exit $failures
