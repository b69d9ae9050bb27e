#!/usr/bin/env python3
"""Run-time copies of Liberty views whose clock gates time as sign-off times them.

The kit's integrated clock gate (ICGx*) gives its CLK to GCLK timing arc a
condition, `when : "(ENA) + (!ENA * SE)"`. The timer reads it as a state:
where ENA or SE is held at 1 by a tie or by case analysis (scan enable in
the shift mode), the gate passes no clock edge and every register behind it
is left untimed, and the registers' mean clock arrival, from which the port
budgets count, moves. Sign-off times those arcs without the condition. This
writes a copy of each view given with the condition taken out of the
gates' CLK to GCLK arcs only (their pulse width checks and power groups
keep it), and prints the copy's path; a view without clock gates is printed
unchanged.

    clock_gate_libs.py OUT_DIR VIEW...

Fails when a view cannot be read or a gate's arc has no condition to take
out (the kit's views changed).
"""
import gzip
import os
import re
import sys

CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines(keepends=True)


def strip(lines):
    """Blanks the condition of the gates' combinational arcs; returns the lines and the count.

    The condition of the minimum pulse width check and of the power groups
    stays. The line is kept, emptied, so that line numbers still agree."""
    out, dropped = [], 0
    for number, line in enumerate(lines):
        if CONDITION.match(line):
            group = lines[max(0, number - 8):number]
            opened = [i for i, text in enumerate(group) if text.rstrip().endswith("{")]
            header = group[opened[-1]:] if opened else []
            if (header and header[0].strip().startswith("timing ()")
                    and any("timing_type : combinational" in text for text in header)):
                out.append(line[:len(line) - len(line.lstrip())].rstrip("\n") + "\n")
                dropped += 1
                continue
        out.append(line)
    return out, dropped


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    out_dir, views = argv[1], argv[2:]
    os.makedirs(out_dir, exist_ok=True)
    for view in views:
        lines = read(view)
        if not any("ICGx" in line and "cell (" in line for line in lines):
            print(view)
            continue
        kept, dropped = strip(lines)
        if dropped == 0:
            sys.exit(f"clock_gate_libs: FAIL: {view} has clock gates but no conditioned arc to take out")
        name = os.path.basename(view)
        name = name[:-3] if name.endswith(".gz") else name
        copy = os.path.join(out_dir, name)
        with open(copy + ".new", "w") as handle:
            handle.writelines(kept)
        os.replace(copy + ".new", copy)
        print(f"clock_gate_libs: {name}: {dropped} conditions taken out", file=sys.stderr)
        print(copy)


if __name__ == "__main__":
    main(sys.argv)
