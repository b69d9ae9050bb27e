#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD_DIR:-$root/build/unit}
models="$root/tests/models/fakeregfile_128x64.sv $root/tests/models/fakeregfile_64x64.sv $root/tests/models/ICGx1_ASAP7_75t_R.sv"
stage_pair="$root/rtl/ntt_pkg.sv $root/rtl/ntt_clock_gate.sv $root/rtl/ntt_ram_twiddle.sv $root/rtl/ntt_ram_delay.sv
  $root/rtl/ntt_carry_save_pkg.sv $root/rtl/ntt_carry_save.sv $root/rtl/ntt_sparse_register.sv $root/rtl/ntt_butterfly.sv $root/rtl/ntt_delay_line.sv $root/rtl/ntt_lane_exchange.sv $root/rtl/ntt_twiddle_pages.sv
  $root/rtl/ntt_stage_pair.sv"
failed=0
for bench in ntt_butterfly_tb ntt_stage_pair_tb; do
  mkdir -p "$work/$bench"
  verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module $bench -Mdir "$work/$bench" \
    $stage_pair $models "$root/tests/unit/$bench.sv" > "$work/$bench/build.log" 2>&1
  if ! "$work/$bench/V$bench" +verilator+seed+${SEED:-1} > "$work/$bench/run.log" 2>&1; then
    failed=$((failed + 1))
  elif ! grep -q "^1 passed, 0 failed" "$work/$bench/run.log"; then
    failed=$((failed + 1))
  fi
  grep -E "checked|MISMATCH" "$work/$bench/run.log" | head -5
done
echo "$((2 - failed)) passed, $failed failed"
test $failed -eq 0
