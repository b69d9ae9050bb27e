#!/usr/bin/env python3
"""Placeholder LEF of a partition, with its pins where the bus plan puts them.

Stands in for a partition until its own flow writes views. The ports come
from the module's declaration in its own synthesized netlist, the size from
the command line. Supply straps on M6 follow the
partition grid, and M1 to M6 are obstructed over the whole block.
"""
import argparse
import re
import sys

PITCH = 0.048            # M4 and M5 tracks
SPACING = 3 * PITCH      # pins of one group
END_MARGIN = 1.5         # first pin from a corner
BANK_PORTS = {"bank_enable": 1, "bank_write": 1, "bank_address": 11,
              "bank_write_data": 39, "bank_read_data": 39}


def module_ports(path, module):
    text = open(path).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"estimate_view: no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    if not ports:
        sys.exit(f"estimate_view: module {module} in {path} declares no ports")
    return ports


def bits(ports, name):
    direction, width = ports[name]
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def north_bit(name):
    """Twiddle slots 0 and 1 and the frame start run in the north channel."""
    bit = int(re.search(r"\[(\d+)\]", name).group(1))
    return bit < 128 or bit == 256


def stage_pair_plan(ports, height):
    """Pins as {edge: [(y or x, name)]}."""
    twiddle = bits(ports, "twid_in")
    north_twiddle = [name for name in twiddle if north_bit(name)]
    south_twiddle = [name for name in twiddle if not north_bit(name)]
    top = height - END_MARGIN
    plan = {"west": [], "east": [], "south": []}
    plan["west"] += down_from(top, north_twiddle)
    chain_top = top - len(north_twiddle) * SPACING - 1.0
    plan["west"] += down_from(chain_top, bits(ports, "chain_in"))
    plan["east"] += down_from(chain_top, bits(ports, "chain_out"))
    plan["west"] += up_from(END_MARGIN, list(reversed(south_twiddle)))
    south = [n for n in ports if n not in ("twid_in", "chain_in", "chain_out")]
    plan["south"] = south_names(ports, south)
    return plan


def entry_plan(ports, height):
    plan = {"west": [], "east": [], "south": []}
    top = height - END_MARGIN

    # East edge: return, northern twiddle bits and chain at the north end,
    # the southern twiddle bits at the south end.
    twiddle = bits(ports, "twid_out")
    south_twiddle = [name for name in twiddle if not north_bit(name)]
    north = bits(ports, "ret_in") + [name for name in twiddle if north_bit(name)] + bits(ports, "chain_out")
    plan["east"] += down_from(top, north)
    plan["east"] += up_from(END_MARGIN, south_twiddle)
    east_low = END_MARGIN + len(south_twiddle) * SPACING + 2.0
    east_high = top - len(north) * SPACING - 2.0

    # West edge: the inputs from the west stations in the middle
    inputs = []
    for name in ports:
        if name.startswith(("coef_in", "twid_in")):
            inputs += bits(ports, name)
    middle = height / 2
    plan["west"] += down_from(middle + len(inputs) * SPACING / 2, inputs)
    west_low, west_high = END_MARGIN, top

    # Bank ports: banks 0 to 15 west, 16 to 31 east; south-row banks in the
    # south half of the edge, north-row banks in the north half.
    groups = {("west", 0): [], ("west", 1): [], ("east", 0): [], ("east", 1): []}
    for bank in range(32):
        edge = "west" if bank < 16 else "east"
        row = (bank // 2) % 2
        for name, width in BANK_PORTS.items():
            names = bits(ports, name)
            groups[(edge, row)] += names[bank * width:(bank + 1) * width]
    gap = len(inputs) * SPACING / 2 + 2.0
    spans = {("west", 0): (west_low, middle - gap), ("west", 1): (middle + gap, west_high),
             ("east", 0): (east_low, middle - 1.0), ("east", 1): (middle + 1.0, east_high)}
    for key, names in groups.items():
        plan[key[0]] += spread(spans[key], names)

    placed = set(BANK_PORTS) | {"twid_out", "ret_in", "chain_out"} | {n for n in ports if n.startswith(("coef_in", "twid_in"))}
    plan["south"] = south_names(ports, [n for n in ports if n not in placed])
    return plan


def down_from(top, names):
    return [(top - i * SPACING, name) for i, name in enumerate(names)]


def up_from(bottom, names):
    return [(bottom + i * SPACING, name) for i, name in enumerate(names)]


def spread(span, names):
    low, high = span
    step = max(SPACING, (high - low) / max(1, len(names)))
    step = max(SPACING, int(step / PITCH + 1e-6) * PITCH)
    if low + step * (len(names) - 1) > high + 1e-6:
        sys.exit(f"estimate_view: {len(names)} pins do not fit in {low:.2f} to {high:.2f} um")
    return [(low + i * step, name) for i, name in enumerate(names)]


def south_names(ports, names):
    result = []
    for name in names:
        result += bits(ports, name)
    return result


def snap(value):
    return 0.012 + round((value - 0.012) / PITCH) * PITCH


def write_lef(path, module, width, height, ports, plan):
    directions = {}
    for name, (direction, port_width) in ports.items():
        for bit in bits(ports, name):
            directions[bit] = direction.upper()
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {module}", "  CLASS BLOCK ;", f"  FOREIGN {module} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    seen = set()

    def pin(name, layer, rect):
        seen.add(name)
        lines.extend([f"  PIN {name}", f"    DIRECTION {directions[name]} ;", "    USE SIGNAL ;", "    PORT",
                      f"      LAYER {layer} ;", "        RECT %.3f %.3f %.3f %.3f ;" % rect,
                      "    END", f"  END {name}"])

    for y, name in plan["west"]:
        y = snap(y)
        pin(name, "M4", (0.0, y - 0.012, 0.084, y + 0.012))
    for y, name in plan["east"]:
        y = snap(y)
        pin(name, "M4", (width - 0.084, y - 0.012, width, y + 0.012))
    south = plan["south"]
    start = width / 2 - len(south) * 4 * PITCH / 2
    for i, name in enumerate(south):
        x = snap(start + i * 4 * PITCH)
        pin(name, "M5", (x - 0.012, 0.0, x + 0.012, 0.084))
    missing = set(directions) - seen
    if missing:
        sys.exit(f"estimate_view: no place for {len(missing)} pins, such as {sorted(missing)[0]}")
    ys = sorted(snap(y) for y, _ in plan["west"])
    ys += sorted(snap(y) for y, _ in plan["east"])
    for edge in ("west", "east"):
        placed = sorted(snap(y) for y, _ in plan[edge])
        if any(b - a < PITCH - 1e-6 for a, b in zip(placed, placed[1:])):
            sys.exit(f"estimate_view: pins overlap on the {edge} edge")
        if placed and (placed[0] < 0.1 or placed[-1] > height - 0.1):
            sys.exit(f"estimate_view: pins beyond the {edge} edge")

    # Supply straps on M6, as the partition grid draws them
    pitch, strap, spacing, offset = 5.4, 0.288, 0.096, 0.513
    straps = {"VDD": [], "VSS": []}
    y = offset
    while y + 2 * strap + spacing < height - 0.2:
        straps["VDD"].append(y)
        straps["VSS"].append(y + strap + spacing)
        y += pitch
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"])
        lines += ["        RECT %.3f %.3f %.3f %.3f ;" % (1.08, y, width - 1.08, y + strap) for y in straps[net]]
        lines.extend(["    END", f"  END {net}"])
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines.extend([f"    LAYER {layer} ;", "      RECT 0.000 0.000 %.3f %.3f ;" % (width, height)])
    lines.extend(["  END", f"END {module}", "", "END LIBRARY"])
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True, choices=["ntt_stage_pair", "ntt_entry"])
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    plan_of = {"ntt_stage_pair": stage_pair_plan, "ntt_entry": entry_plan}[args.module]
    plan = plan_of(ports, args.height)
    write_lef(args.out, args.module, args.width, args.height, ports, plan)
    print(f"estimate_view: {args.module} {args.width} x {args.height} um, "
          f"{sum(len(v) for v in plan.values())} signal pins, to {args.out}")


if __name__ == "__main__":
    main()
