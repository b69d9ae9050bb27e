#!/usr/bin/env bash
# Scan shift of one level's netlist, given as SCAN_NETLIST or written from
# the saved database SCAN_DATABASE.
#   tests/scan/run.sh LEVEL OUT_DIR
# The make fragment scripts/flat.mk sets LEFS, LIBS, PNR_CMD and SCAN_SIM_CMD.
set -euo pipefail

level=$1
out=$2
repo=$(pwd)
mkdir -p "$out"

# NETLIST
if [ -z "${SCAN_NETLIST:-}" ]; then
  if [ ! -f "${SCAN_DATABASE:-}" ]; then
    echo "scan_shift: FAIL: missing database ${SCAN_DATABASE:-of $level}" >&2
    exit 1
  fi
  SCAN_NETLIST=$out/$level.v
  LEFS=$LEFS LIBS=$LIBS STAGE_DB=$SCAN_DATABASE NETLIST_OUT=$SCAN_NETLIST PARASITICS=none \
    $PNR_CMD "$repo/scripts/flat_export.tcl" > "$out/export.log" 2>&1
  echo "$SCAN_DATABASE $(date -u -r "$SCAN_DATABASE" '+%Y-%m-%d %H:%M UTC')" > "$out/database.txt"
fi
if [ ! -f "$SCAN_NETLIST" ]; then
  echo "scan_shift: FAIL: missing netlist $SCAN_NETLIST" >&2
  exit 1
fi

# CELL MODELS
# Written from the Liberty of every cell in the netlist's libraries. Each
# register's output changes 10 ps after its clock edge, because the clock
# tree has no delay here and a flop behind more buffers would otherwise
# take its neighbour's new value.
models=$out/cells.v
cells=()
for lib in $LIBS; do
  case $lib in
    */asap7sc7p5t_*) cells+=("$lib") ;;
  esac
done
script=$out/models.ys
: > "$script"
for lib in "${cells[@]}"; do
  echo "read_liberty -ignore_miss_func $lib" >> "$script"
done
echo "write_verilog -noattr $out/cells_raw.v" >> "$script"
yosys -q -s "$script" > "$out/models.log" 2>&1
{
  echo '`timescale 1ns / 10ps'
  sed -e 's/ <= / <= #0.01 /' "$out/cells_raw.v"
} > "$models"
if grep -q '^module ICG' "$models"; then
  echo "scan_shift: FAIL: the Liberty models now hold a clock gate" >&2
  exit 1
fi

# TESTBENCH SETUP
python3 "$repo/tests/scan/shift.py" prepare --netlist "$SCAN_NETLIST" --top "$level" \
  --setup "$out/scan_setup.svh" --stubs "$out/stubs.v" --summary "$out/summary.txt" \
  --stub fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64 ntt_stage_pair ntt_entry \
  --partition ntt_stage_pair ntt_entry

# SIMULATION
rm -f "$out/trace.txt"
$SCAN_SIM_CMD -I "$out" "$models" "$repo/tests/scan/clock_gates.v" "$out/stubs.v" "$SCAN_NETLIST" \
  "$repo/tests/scan/scan_shift_tb.sv" --top scan_shift_tb +trace="$out/trace.txt" > "$out/sim.log" 2>&1 || {
  tail -20 "$out/sim.log" >&2
  echo "scan_shift: FAIL: the simulation of $level stopped, see $out/sim.log" >&2
  exit 1
}

# CHECK
python3 "$repo/tests/scan/shift.py" check --summary "$out/summary.txt" --trace "$out/trace.txt" > "$out/report.txt" || status=$?
cat "$out/report.txt"
exit ${status:-0}
