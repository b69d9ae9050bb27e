#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF; fails above the limit."""
import re
import sys

LIMIT = 0.25
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_(R|L|SL|SRAM))\b", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py NETLIST.v|LAYOUT.def")
        return 2
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    pattern = COMPONENT if path.endswith(".def") else CELL
    counts = {}
    for cell, vt in pattern.findall(text):
        if PHYSICAL.match(cell):
            continue
        counts[vt] = counts.get(vt, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAIL no standard cells found in {path}")
        return 1
    share = counts.get("SL", 0) / total
    table = " ".join(f"{vt}={counts.get(vt, 0)}" for vt in ("R", "L", "SL", "SRAM"))
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"slvt_share: {verdict} {share:.1%} SLVT of {total} cells ({table}), limit {LIMIT:.0%}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
