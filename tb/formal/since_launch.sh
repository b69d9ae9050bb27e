#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mask=${MASK:-bf}                               # value kept where the count is saturated
size=${SIZE:-2}
work=${FORMAL_WORK:-build/formal}/since_launch_${size}_${mask}
rm -rf "$work"
mkdir -p "$work/src"

# CHANGED COPY
python3 - "$mask" "$work/src/ntt_sequencer_changed.sv" <<'PY'
import sys
mask, target = sys.argv[1], sys.argv[2]
text = open("rtl/ntt_sequencer.sv").read()
held = """          since_launch <= since_launch + 1'b1;
        end
"""
changed = f"""          since_launch <= since_launch + 1'b1;
        end else begin
          since_launch <= since_launch & 8'h{mask};
        end
"""
if text.count(held) != 1 or text.count("module ntt_sequencer\n") != 1:
    sys.exit("the sequencer no longer holds its saturated count where the change expects it")
text = text.replace(held, changed).replace("module ntt_sequencer\n", "module ntt_sequencer_changed\n")
open(target, "w").write(text)
PY

# PROOF
cat > "$work/since_launch.sby" <<SBY
[options]
mode prove
depth 3

[engines]
smtbmc z3

[script]
read_slang -DNTT_BUTTERFLIES=$size ntt_pkg.sv ntt_entry_pkg.sv ntt_sequencer.sv ntt_sequencer_changed.sv sequencer_miter.sv --top sequencer_miter
prep -top sequencer_miter

[files]
$root/rtl/ntt_pkg.sv
$root/rtl/ntt_entry_pkg.sv
$root/rtl/ntt_sequencer.sv
$root/$work/src/ntt_sequencer_changed.sv
$root/tb/formal/sequencer_miter.sv
SBY

status=0
timeout 600 sby -f "$work/since_launch.sby" > "$work/sby.log" 2>&1 || status=$?
grep -E 'summary: (engine|  failed)' "$work/sby.log" || tail -5 "$work/sby.log"
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$work/sby.log"; then
  echo "PROOF PASS: since_launch held at 8'h$mask, BUTTERFLIES = $size, every output equal"
else
  echo "PROOF FAIL: since_launch held at 8'h$mask, BUTTERFLIES = $size (log in $work/sby.log)"
  exit 1
fi
