#!/usr/bin/env python3
"""Wires and tracks at cut lines of the top's global route.

Reads the routed top's DEF (for the outline and the macros), the LEF
files (for the macros' sizes) and the global router's guides, and counts
the nets that cross each vertical cut line on the west-to-east layers in
the north and south channels (beside the field and beside the stage
pairs) and over both half-fields, and the nets that the router could only
take through a partition, where no west-to-east layer is free. The worst
cut of each region is printed against its track count, which is the
measure of the bus plan's track budget.
"""
import argparse
import re
import sys
from collections import defaultdict

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_layout(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for match in re.finditer(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        macros.append((name, master, x, y, x + width, y + height))
    return units, die, macros


def guides(path, units):
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(v) / units for v in words[:4])
            yield net, words[4], x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bank", default="fakeram7_2048x39")
    parser.add_argument("--entry", default="ntt_entry")
    parser.add_argument("--stage", default="ntt_stage_pair")
    parser.add_argument("--step", type=float, default=5.0, help="spacing of the cut lines, um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, macros = def_layout(args.def_file, sizes)
    banks = [m for m in macros if m[1] == args.bank]
    entries = [m for m in macros if m[1] == args.entry]
    stages = [m for m in macros if m[1] == args.stage]
    if len(banks) != 32 or len(entries) != 1 or len(stages) != 4:
        sys.exit(f"bus_tracks: expected 32 banks, 1 entry and 4 stage pairs, found {len(banks)}, {len(entries)}, {len(stages)}")
    entry = entries[0]
    field_y0 = min(m[3] for m in banks)
    field_y1 = max(m[5] for m in banks)
    west = [m for m in banks if m[4] <= entry[2]]
    east = [m for m in banks if m[2] >= entry[4]]
    stage_x0 = min(m[2] for m in stages)
    stage_x1 = max(m[4] for m in stages)
    regions = [
        ("north, field", ("M4", "M6"), die[0], stage_x0, field_y1, die[3]),
        ("north, stages", ("M4", "M6"), stage_x0, stage_x1, field_y1, die[3]),
        ("south, field", ("M4", "M6"), die[0], stage_x0, die[1], field_y0),
        ("south, stages", ("M4", "M6"), stage_x0, stage_x1, die[1], field_y0),
        ("west half-field", ("M6",), min(m[2] for m in west), max(m[4] for m in west), field_y0, field_y1),
        ("east half-field", ("M6",), min(m[2] for m in east), max(m[4] for m in east), field_y0, field_y1),
    ]

    # Horizontal guide boxes by layer
    boxes = defaultdict(list)
    for net, layer, x0, y0, x1, y1 in guides(args.guide, units):
        if layer in PITCH and x1 - x0 > y1 - y0:
            boxes[layer].append((net, x0, y0, x1, y1))

    # Horizontal guides inside a partition are routes that cannot be built.
    # The gcell row that straddles a partition's edge is left out, since its
    # tracks outside the partition are free.
    through = set()
    for layer in boxes:
        for net, x0, y0, x1, y1 in boxes[layer]:
            for m in stages + entries:
                if x0 < m[4] - 1.0 and x1 > m[2] + 1.0 and m[3] + 1.0 < (y0 + y1) / 2 < m[5] - 1.0:
                    through.add(net)
    print(f"nets routed west to east through a partition: {len(through)}")
    for net in sorted(through)[:12]:
        print(f"    {net}")

    print(f"{'region':<16} {'layers':<10} {'worst cut x':>11} {'wires':>6} {'tracks':>7} {'usage':>6}   wires by layer")
    failed = False
    for name, layers, x_low, x_high, y_low, y_high in regions:
        tracks = sum(int((y_high - y_low) / PITCH[layer]) for layer in layers)
        worst = None
        x = x_low + args.step / 2
        while x < x_high:
            crossing = {}
            for layer in layers:
                nets = {net for net, x0, y0, x1, y1 in boxes[layer]
                        if x0 < x < x1 and y_low <= (y0 + y1) / 2 <= y_high}
                crossing[layer] = nets
            count = len(set().union(*crossing.values()))
            if worst is None or count > worst[1]:
                worst = (x, count, {layer: len(nets) for layer, nets in crossing.items()})
            x += args.step
        if worst is None:
            failed = True
            print(f"{name:<16} no cut line fits")
            continue
        x, count, by_layer = worst
        detail = ", ".join(f"{layer} {n}" for layer, n in by_layer.items())
        print(f"{name:<16} {'+'.join(layers):<10} {x:11.1f} {count:6d} {tracks:7d} {100.0 * count / tracks:5.1f}%   {detail}")
    sys.exit(1 if failed or through else 0)


if __name__ == "__main__":
    main()
