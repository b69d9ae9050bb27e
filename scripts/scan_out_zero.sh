#!/usr/bin/env bash
# Usage: scripts/scan_out_zero.sh LEVEL NETLIST WORK LIBERTY...
# Proves that every scan output of a partition's netlist is 0 while scan_en
# is 0, which the top's functional-mode constraints take as given. Exits 0
# on a proof, 1 on a failed proof or any other fault.
set -uo pipefail

level=$1
netlist=$2
work=$3
shift 3

if [ ! -f "$netlist" ]; then
  echo "scan_out_zero: FAIL: no netlist at $netlist" >&2
  exit 1
fi
if ! grep -Eq "^\s*output\s.*\bscan_out\b" "$netlist"; then
  echo "scan_out_zero: FAIL: $netlist has no scan_out output" >&2
  exit 1
fi
mkdir -p "$work"

# The clock gates and the register files have no function in Liberty, so
# they leave the copy, and the nets that they drove take any value.
perl -0pe 's/^\s*(ICGx\w+|fakeregfile_\w+|fakeram7_\w+)\s+\S+\s*\([^;]*;\n//mg' "$netlist" > "$work/netlist.v"

# Registers hold any state at the one step, and undriven nets any value.
{
  for lib in "$@"; do
    case $lib in
      */fake*) ;;
      *) echo "read_liberty -ignore_miss_func -overwrite $lib" ;;
    esac
  done
  echo "read_verilog $work/netlist.v"
  echo "hierarchy -top $level"
  echo "flatten"
  echo "setundef -undriven -anyseq"
  echo "sat -seq 1 -set scan_en 0 -prove scan_out 0 -verify"
} > "$work/prove.ys"

if yosys -q "$work/prove.ys" > "$work/prove.log" 2>&1; then
  echo "scan_out_zero: PASS: scan_out of $level is 0 while scan_en is 0 ($netlist)"
  exit 0
fi
tail -5 "$work/prove.log" >&2
echo "scan_out_zero: FAIL: scan_out of $level is not proved 0 while scan_en is 0, see $work/prove.log" >&2
exit 1
