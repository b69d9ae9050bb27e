#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
change=${CHANGE:-none}                         # none, row or east
sizes=${SIZES:-2 1}
failed=0

for size in $sizes; do
  work=${FORMAL_WORK:-build/formal}/read_switch_${size}_${change}
  rm -rf "$work"
  mkdir -p "$work/src"

  # SWITCH COPY
  # The copy runs from the section label to the switch register. The checks below stop the
  # proof where the entry no longer drives the switch register there alone, or where the bank
  # and lane order of the switch inputs is not the one that the check assumes.
  python3 - "$change" "$work/src/ntt_read_switch.sv" <<'PY'
import sys
change, target = sys.argv[1], sys.argv[2]
text = open("rtl/ntt_entry.sv").read()
label = "  // READ SWITCH\n"
register = "  always_ff @(posedge select_clk) begin\n    switch_q <= switch_next;\n  end\n"
inputs = [
    "    assign read_data_q[bank*BANK_WORD_W +: BANK_WORD_W] = read_q;\n",
    "        read_select_q[lane*BANKS + bank] <= (read_bank_q[SELECT_STAGES-1][lane*BANK_W +: BANK_W] == BANK_W'(bank));\n",
]
problems = []
if text.count(label) != 1:
    problems.append("no single READ SWITCH section")
if text.count(register) != 1 or text.count("switch_q <=") != 1 or text.count("switch_q =") != 0:
    problems.append("the switch register is not loaded from switch_next alone")
for line in inputs:
    if text.count(line) != 1:
        problems.append("the switch input no longer reads: " + line.strip())
if not problems and text.index(label) > text.index(register):
    problems.append("the switch register comes before its section")
if problems:
    sys.exit("rtl/ntt_entry.sv: " + "; ".join(problems))
section = text[text.index(label):text.index(register) + len(register)]

# Self-test copies: north-row height 3 takes the south row's banks, or south-row height 5
# loses its east bank.
changes = {
    "none": ("", ""),
    "row": ("    west = 4 * (height / 2) + 2 * row + height % 2;",
            "    west = 4 * (height / 2) + 2 * ((row == 1 && height == 3) ? 0 : row) + height % 2;"),
    "east": ("    return ((place + height) % 2 == 1) ? west + BANKS / 2 : west;",
             "    return ((place + height) % 2 == 1 && !(row == 0 && height == 5)) ? west + BANKS / 2 : west;"),
}
if change not in changes:
    sys.exit(f"unknown CHANGE={change} (none, row or east)")
old, new = changes[change]
if old:
    if section.count(old) != 1:
        sys.exit(f"CHANGE={change}: the section no longer holds the line that it changes")
    section = section.replace(old, new)

with open(target, "w") as copy:
    copy.write("// Read switch of rtl/ntt_entry.sv, copied by tb/formal/read_switch.sh.\n")
    copy.write("module ntt_read_switch\n")
    copy.write("  import ntt_pkg::*;\n  import ntt_entry_pkg::*;\n(\n")
    copy.write("  input  logic                         select_clk,\n")
    copy.write("  input  logic [BANKS*BANK_WORD_W-1:0] read_data_q,\n")
    copy.write("  input  logic [LANES*BANKS-1:0]       read_select_q,\n")
    copy.write("  output logic [LANES*BANK_WORD_W-1:0] switch_word\n);\n\n")
    copy.write(section)
    copy.write("\n  assign switch_word = switch_q;\nendmodule\n")
PY

  # PROOF
  cat > "$work/read_switch.sby" <<SBY
[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang -DNTT_BUTTERFLIES=$size ntt_pkg.sv ntt_entry_pkg.sv ntt_read_switch.sv read_switch_check.sv --top read_switch_check
prep -top read_switch_check

[files]
$root/rtl/ntt_pkg.sv
$root/rtl/ntt_entry_pkg.sv
$root/$work/src/ntt_read_switch.sv
$root/tb/formal/read_switch_check.sv
SBY

  status=0
  timeout 600 sby -f "$work/read_switch.sby" > "$work/sby.log" 2>&1 || status=$?
  if ! grep -E 'summary: (engine|  failed)|Assert failed' "$work/sby.log"; then
    tail -5 "$work/sby.log"
  fi
  if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$work/sby.log"; then
    echo "PROOF PASS: read switch, BUTTERFLIES = $size, change $change, every lane takes the one bank it selects, and 0 with none"
  else
    echo "PROOF FAIL: read switch, BUTTERFLIES = $size, change $change (log in $work/sby.log)"
    failed=1
  fi
done

exit $failed
