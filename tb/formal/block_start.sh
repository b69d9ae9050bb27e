#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
check=${CHECK:-records}                        # records, or strict to compare block starts too
work=${FORMAL_WORK:-build/formal}/block_start_$check
rm -rf "$work"
mkdir -p "$work/src"

# CHANGED COPY
python3 - "$work/src/ntt_stage_pair_changed.sv" <<'PY'
import sys
target = sys.argv[1]
text = open("rtl/ntt_stage_pair.sv").read()
read = "output_record[FIELD_BLOCK_START] <= aligned && beat == output_lead;"
if text.count(read) != 1 or text.count("module ntt_stage_pair\n") != 1:
    sys.exit("the stage pair no longer gates its output block start where the change expects it")
text = text.replace(read, "output_record[FIELD_BLOCK_START] <= 1'b1 && beat == output_lead;")
text = text.replace("module ntt_stage_pair\n", "module ntt_stage_pair_changed\n")
open(target, "w").write(text)
PY

# REGISTER FILE STUBS
# The macros' read data reach only the lanes, which the proof leaves out, so they are left free.
for size in 64:5 128:6; do
  depth=${size%:*}
  msb=${size#*:}
  cat > "$work/src/fakeregfile_${depth}x64.sv" <<SV
module fakeregfile_${depth}x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [$msb:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [$msb:0]  raddr_in,
  output logic [63:0] rdata_out
);
endmodule
SV
done

# CLOCK GATE
# With one clock every gate passes every edge, so the pairs advance in every cycle. A hold stops
# every register that the proof compares in the same cycle, so it only stretches the sequence.
cat > "$work/src/ICGx1_ASAP7_75t_R.sv" <<SV
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
SV

# PROOF
define=""
if [ "$check" = strict ]; then
  define="-DSTRICT"
fi
rtl="ntt_pkg.sv ntt_carry_save_pkg.sv ntt_clock_gate.sv ntt_ram_twiddle.sv ntt_ram_delay.sv ntt_delay_line.sv
  ntt_lane_exchange.sv ntt_carry_save.sv ntt_sparse_register.sv ntt_butterfly.sv ntt_twiddle_pages.sv ntt_stage_pair.sv"
stubs="ICGx1_ASAP7_75t_R.sv fakeregfile_64x64.sv fakeregfile_128x64.sv"
{
  if [ "$check" = strict ]; then
    printf '[options]\nmode bmc\ndepth 30\n\n'
  else
    printf '[options]\nmode prove\ndepth 12\n\n'
  fi
  printf '[engines]\nsmtbmc z3\n\n[script]\n'
  printf 'read_slang -DNTT_BUTTERFLIES=2 %s %s ntt_stage_pair_changed.sv stage_chain_miter.sv --top stage_chain_miter\n' \
    "$define" "$(echo $rtl $stubs)"
  printf 'prep -flatten -top stage_chain_miter\nsetundef -undriven -anyseq\n\n[files]\n'
  for file in $rtl; do
    echo "$root/rtl/$file"
  done
  for file in $stubs ntt_stage_pair_changed.sv; do
    echo "$root/$work/src/$file"
  done
  echo "$root/tb/formal/stage_chain_miter.sv"
} > "$work/block_start.sby"

status=0
timeout 600 sby -f "$work/block_start.sby" > "$work/sby.log" 2>&1 || status=$?
grep -E 'summary: (engine|  failed)' "$work/sby.log" || tail -5 "$work/sby.log"
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$work/sby.log"; then
  echo "PROOF PASS: output block start without the aligned gate, check $check, every record and data path control equal"
else
  echo "PROOF FAIL: output block start without the aligned gate, check $check (log in $work/sby.log)"
  exit 1
fi
