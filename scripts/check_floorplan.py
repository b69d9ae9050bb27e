#!/usr/bin/env python3
"""Holds a level's placed DEF and its flow settings to the floorplan targets.

    check_floorplan.py --level falaise_ntt --def placed.def \
        --config flow/falaise_ntt/config.mk --lef A.lef B.lef ...

Checks utilization, keep-outs around macros, pin sides, macro orientation,
routing layers, channel widths and scan chains, prints one line a check and
exits 1 when any target is missed or any input can't be read. With
--scan-def, the scan chains are traced on that DEF (a final layout, say)
and the other targets on --def.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# TARGETS
# Pin sides are matched in order; "in" and "out" match by direction.
TARGETS = {
    "falaise_ntt": {
        "utilization": None,
        "signal_layers": "M7",
        "supply_layers": "M9",
        "pins": [("clk", "S"), ("rst_n", "S"), ("scan_*", "S"),
                 ("s_coef_*", "W"), ("s_twid_*", "W"), ("m_coef_*", "E")],
        "channel_um": 12.0,
        "scan_ports": 42,
        "partitions": ("ntt_stage_pair", "ntt_entry"),
    },
    "ntt_stage_pair": {
        "utilization": 0.62,
        "signal_layers": "M6",
        "supply_layers": "M6",
        "pins": [("clk", "S"), ("rst_n", "S"), ("advance*", "S"), ("position*", "S"), ("scan_*", "S"),
                 ("in", "W"), ("out", "E")],
        "channel_um": None,
        "scan_ports": 8,
        "partitions": (),
    },
    "ntt_entry": {
        "utilization": 0.60,
        "signal_layers": "M6",
        "supply_layers": "M6",
        # The bank ports leave on both long edges, toward their half-field.
        "pins": [("clk", "S"), ("rst_n", "S"), ("advance*", "S"), ("out_room", "S"), ("status*", "S"),
                 ("scan_*", "S"), ("in", "WE"), ("out", "WE")],
        "channel_um": None,
        "scan_ports": 6,
        "partitions": (),
    },
}
UTILIZATION_BELOW = 0.05   # placed utilization may lie this far under the target
UTILIZATION_ABOVE = 0.08   # and this far over it (taps, repair buffers)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


class CheckError(Exception):
    pass


# INPUTS
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) > 1:
                name = None
                site = words[1]
                continue
            if words[0] == "SIZE" and name is None and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "CORE", "pin_x": []}
            elif name is None:
                continue
            elif words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin:
                if words[1] in ("POWER", "GROUND"):
                    pin = None
            elif words[0] == "RECT" and pin:
                x0, x1 = float(words[1]), float(words[3])
                masters[name]["pin_x"].append((x0 + x1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    masters[".sites"] = sites
    return masters


def statements(section):
    for part in section.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part


def read_def(path):
    text = open(path).read()

    def section(name):
        start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
        if not start:
            return None
        end = text.index("END " + name, start.end())
        return text[start.end():end]

    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site = match.group(1)
        x, y, nx, ny, sx, sy = (int(v) for v in match.groups()[1:])
        design["rows"].append((site, x / scale, y / scale, nx, ny))

    components = section("COMPONENTS")
    if components is None:
        raise CheckError("no COMPONENTS section")
    design["components"] = {}
    for part in statements(components):
        words = part.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", part)
        if placed:
            design["components"][name] = (master, int(placed.group(2)) / scale, int(placed.group(3)) / scale,
                                          placed.group(4))
        else:
            design["components"][name] = (master, None, None, None)

    pins = section("PINS")
    if pins is None:
        raise CheckError("no PINS section")
    design["pins"] = {}
    for part in statements(pins):
        words = part.split()
        name = words[1]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", part)
        use = re.search(r"\+\s+USE\s+(\w+)", part)
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "box": pin_box(placed, layer, scale) if placed and layer else None,
        }

    design["nets"] = {}
    design["signal_wire_layers"] = set()
    nets = section("NETS")
    for part in statements(nets or ""):
        words = part.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part.split("+")[0])
        design["nets"][words[1]] = [(c, p) for c, p in connections if not re.match(r"^-?\d+$", c)]
        design["signal_wire_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d)", part))

    design["supply_layers"] = set()
    special = section("SPECIALNETS")
    for part in statements(special or ""):
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d)", part))

    design["blockages"] = []
    blockages = section("BLOCKAGES")
    for part in statements(blockages or ""):
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part):
            design["blockages"].append([int(v) / scale for v in box])
    return design


# GEOMETRY
def pin_box(placed, layer, scale):
    """Pin shape on the die, for the orientations that pins on an edge take."""
    x, y = int(placed.group(2)), int(placed.group(3))
    x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
    orient = re.search(r"\)\s*(\S+)\s*$", placed.group(0))
    if orient and orient.group(1) in ("S", "FN", "FS"):
        x0, x1 = (-x1, -x0) if orient.group(1) in ("S", "FN") else (x0, x1)
        y0, y1 = (-y1, -y0) if orient.group(1) in ("S", "FS") else (y0, y1)
    elif orient and orient.group(1) in ("E", "W", "FE", "FW"):
        x0, y0, x1, y1 = -y1, x0, -y0, x1
    return ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)


def bbox(master_info, x, y, orient):
    width, height = master_info["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(master_info, orient):
    """West or east edge of a macro that has its signal pins on one vertical edge."""
    xs = master_info["pin_x"]
    width = master_info["size"][0]
    if not xs:
        return None
    if all(x < 0.5 for x in xs):
        local = "W"
    elif all(x > width - 0.5 for x in xs):
        local = "E"
    else:
        return None
    flipped = orient in ("FN", "S")   # MY and R180 swap west and east
    if flipped:
        return "E" if local == "W" else "W"
    return local


def side_of(box, die):
    touching = []
    if abs(box[0] - die[0]) < 1e-3:
        touching.append("W")
    if abs(box[2] - die[2]) < 1e-3:
        touching.append("E")
    if abs(box[1] - die[1]) < 1e-3:
        touching.append("S")
    if abs(box[3] - die[3]) < 1e-3:
        touching.append("N")
    return touching[0] if len(touching) == 1 else None


# CHECKS
def check_utilization(design, masters, target, halo, results):
    """Standard cells (taps, fill and decap aside) over the core outside the macro column.

    This is the partitions' own definition (doc/floorplan.rst): the core is
    the box of the placement rows, and the macro column is as wide as the
    widest macro and one halo, over the core's full height.
    """
    box = None
    for site, x, y, nx, ny in design["rows"]:
        if site not in masters[".sites"]:
            raise CheckError(f"no LEF size for site {site}")
        width, height = masters[".sites"][site]
        row = (x, y, x + nx * width, y + ny * height)
        box = row if box is None else (min(box[0], row[0]), min(box[1], row[1]),
                                       max(box[2], row[2]), max(box[3], row[3]))
    if box is None:
        raise CheckError("no placement rows")
    cell_area = 0.0
    macro_width = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        info = masters[master]
        if info["class"] == "BLOCK":
            turned = orient in ("R90", "R270", "MXR90", "MYR90")
            macro_width = max(macro_width, info["size"][1] if turned else info["size"][0])
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            cell_area += info["size"][0] * info["size"][1]
    column = macro_width + halo[0] if macro_width > 0 and target is not None else 0.0
    logic = (box[2] - box[0] - column) * (box[3] - box[1])
    if logic <= 0:
        raise CheckError("the macro column fills the core")
    utilization = cell_area / logic
    detail = (f"standard cells {cell_area:.0f} um2 over {logic:.0f} um2 of core outside a "
              f"{column:.2f} um macro column: {100 * utilization:.1f}%")
    if target is None:
        results.append(("utilization", True, detail + " (no target at this level)"))
        return
    ok = target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE
    results.append(("utilization", ok, detail + f", target {100 * target:.0f}% "
                    f"(-{100 * UTILIZATION_BELOW:.0f}/+{100 * UTILIZATION_ABOVE:.0f} points)"))


def check_keepouts(design, masters, halo, results):
    macros = []
    cells = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            continue
        info = masters[master]
        box = bbox(info, x, y, orient)
        (macros if info["class"] == "BLOCK" else cells).append((name, box))
    bins = defaultdict(list)
    size = 20.0
    for name, box in macros:
        for bx in range(int((box[0] - halo[0]) // size), int((box[2] + halo[0]) // size) + 1):
            for by in range(int((box[1] - halo[1]) // size), int((box[3] + halo[1]) // size) + 1):
                bins[(bx, by)].append((name, box))
    offenders = []
    for name, box in cells:
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for macro, mbox in bins.get((int(cx // size), int(cy // size)), ()):
            if (box[0] < mbox[2] + halo[0] - 1e-3 and box[2] > mbox[0] - halo[0] + 1e-3 and
                    box[1] < mbox[3] + halo[1] - 1e-3 and box[3] > mbox[1] - halo[1] + 1e-3):
                offenders.append(f"{name} in the keep-out of {macro}")
                break
    unplaced = [name for name, (master, x, y, orient) in design["components"].items() if x is None]
    ok = not offenders and not unplaced
    detail = f"{len(cells)} cells, {len(macros)} macros, halo {halo[0]} x {halo[1]} um"
    if offenders:
        detail += f"; {len(offenders)} cells in a keep-out, first: {offenders[0]}"
    if unplaced:
        detail += f"; {len(unplaced)} unplaced, first: {unplaced[0]}"
    results.append(("keep-outs", ok, detail))


def check_pins(design, rules, results):
    die = design["die"]
    wrong = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        base = re.sub(r"\[\d+\]$", "", name)
        direction = "out" if pin["direction"] == "OUTPUT" else "in"
        allowed = None
        for pattern, sides in rules:
            if pattern in ("in", "out"):
                if pattern == direction:
                    allowed = sides
                    break
            elif fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern):
                allowed = sides
                break
        if pin["box"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(pin["box"], die)
        if allowed is None or side is None or side not in allowed:
            wrong.append(f"{name} on {side or 'no edge'}, wanted {allowed or 'a planned edge'}")
    detail = f"{count} signal pins"
    if wrong:
        detail += f"; {len(wrong)} misplaced, first: {wrong[0]}"
    results.append(("pin sides", not wrong and count > 0, detail))


def check_orientation(design, masters, target, results):
    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        info = masters[master]
        if info["class"] == "BLOCK" and x is not None:
            macros.append((name, master, bbox(info, x, y, orient), orient, pin_edge(info, orient)))
    if not macros:
        results.append(("macro orientation", True, "no macros"))
        return
    wrong = []
    partitions = target["partitions"]
    field = [m for m in macros if m[1] not in partitions]
    centre = None
    if partitions and field:
        centre = (min(m[2][1] for m in field) + max(m[2][3] for m in field)) / 2
    for name, master, box, orient, edge in macros:
        if master in partitions:
            if orient != "N":
                wrong.append(f"{name} is {orient}, partitions stay R0")
            continue
        if edge is None:
            continue
        # Pins face a channel or logic, never the die edge or a macro's back.
        x = box[0] if edge == "W" else box[2]
        facing = [m for m in macros if m[0] != name and m[2][1] < box[3] and m[2][3] > box[1] and
                  ((edge == "W" and m[2][2] <= x + 1e-3) or (edge == "E" and m[2][0] >= x - 1e-3))]
        nearest = min(facing, key=lambda m: abs(x - (m[2][2] if edge == "W" else m[2][0])), default=None)
        gap = (abs(x - (nearest[2][2] if edge == "W" else nearest[2][0])) if nearest
               else abs(x - (design["die"][0] if edge == "W" else design["die"][2])))
        if gap < 1.0:
            wrong.append(f"{name} ({orient}) has its pins {gap:.2f} um from the next edge")
        elif centre is not None:
            # In the field, the banks of a pair face each other across their channel.
            partner = nearest is not None and nearest[1] == master and nearest[4] == ("E" if edge == "W" else "W")
            if not partner:
                wrong.append(f"{name} ({orient}) does not face its pair partner")
        if centre is not None:
            south_row = (box[1] + box[3]) / 2 < centre
            # Address pins sit near the top of an unflipped bank, so the
            # south row is R0 or MY and the north row MX or R180.
            if south_row and orient not in ("N", "FN"):
                wrong.append(f"{name} in the south row is {orient}")
            if not south_row and orient not in ("FS", "S"):
                wrong.append(f"{name} in the north row is {orient}")
    detail = f"{len(macros)} macros"
    if wrong:
        detail += f"; {len(wrong)} wrong, first: {wrong[0]}"
    results.append(("macro orientation", not wrong, detail))


def check_layers(design, settings, target, results):
    problems = []
    top_signal = LAYERS.index(target["signal_layers"])
    top_supply = LAYERS.index(target["supply_layers"])
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(key)
        if value not in LAYERS:
            problems.append(f"{key} is {value!r}")
        elif LAYERS.index(value) > top_signal:
            problems.append(f"{key} {value} is above {target['signal_layers']}")
    for name, pin in design["pins"].items():
        layer = pin["layer"]
        if pin["use"] in ("POWER", "GROUND") or layer is None:
            continue
        if layer not in LAYERS or LAYERS.index(layer) > top_signal:
            problems.append(f"pin {name} on {layer}")
            break
    for layer in design["signal_wire_layers"]:
        if LAYERS.index(layer) > top_signal:
            problems.append(f"signal wires on {layer}")
    for layer in design["supply_layers"]:
        if LAYERS.index(layer) > top_supply:
            problems.append(f"supply wires on {layer}")
    detail = (f"signals to {target['signal_layers']}, supplies to {target['supply_layers']}; "
              f"flow routes {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}, "
              f"supply wires on {', '.join(sorted(design['supply_layers'])) or 'none'}")
    if problems:
        detail += f"; {len(problems)} faults, first: {problems[0]}"
    results.append(("routing layers", not problems, detail))


def check_channels(design, masters, limit, results):
    boxes = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is not None and masters[master]["class"] == "BLOCK":
            boxes.append((name, bbox(masters[master], x, y, orient)))
    die = design["die"]
    widest = (0.0, "")
    faults = []
    for name, box in boxes:
        # Gap to the nearest macro or die edge east of this macro and north of it
        east = [b[0] for n, b in boxes if b[0] >= box[2] - 1e-3 and b[1] < box[3] and b[3] > box[1]]
        north = [b[1] for n, b in boxes if b[1] >= box[3] - 1e-3 and b[0] < box[2] and b[2] > box[0]]
        gaps = [(min(east, default=die[2]) - box[2], f"east of {name}"),
                (min(north, default=die[3]) - box[3], f"north of {name}")]
        if not any(b[2] <= box[0] + 1e-3 and b[1] < box[3] and b[3] > box[1] for n, b in boxes):
            gaps.append((box[0] - die[0], f"west of {name}"))
        if not any(b[3] <= box[1] + 1e-3 and b[0] < box[2] and b[2] > box[0] for n, b in boxes):
            gaps.append((box[1] - die[1], f"south of {name}"))
        for gap, where in gaps:
            if gap > widest[0]:
                widest = (gap, where)
            if gap > limit + 1e-3:
                faults.append(f"{gap:.3f} um {where}")
    detail = f"widest {widest[0]:.3f} um ({widest[1]}), limit {limit} um"
    if faults:
        detail += f"; {len(faults)} over, first: {faults[0]}"
    results.append(("channel widths", not faults and bool(boxes), detail))


def check_scan(design, settings, target, results):
    scan_in = sorted(n for n in design["pins"] if re.match(r"scan_in(\[\d+\])?$", n))
    scan_out = sorted(n for n in design["pins"] if re.match(r"scan_out(\[\d+\])?$", n))
    expected = target["scan_ports"]
    problems = []
    if len(scan_in) != expected or len(scan_out) != expected:
        problems.append(f"{len(scan_in)} scan_in and {len(scan_out)} scan_out bits, wanted {expected}")

    # Chains by net: from each flop's SI back to the previous flop's output
    driver = {}
    sinks = defaultdict(list)
    for net, pins in design["nets"].items():
        for component, pin in pins:
            if component == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (component, pin)
            else:
                sinks[net].append((component, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    scan_flops = [name for name, (master, *_rest) in design["components"].items() if master.startswith("SDF")]
    stitched = [name for name in scan_flops if (name, "SI") in net_of]
    if not design["nets"]:
        results.append(("scan chains", not problems,
                        f"{len(scan_in)} chain ports; the DEF has no nets, so chains are not traced"
                        + (f"; {problems[0]}" if problems else "")))
        return
    if not stitched:
        results.append(("scan chains", not problems,
                        f"{len(scan_in)} chain ports, {len(scan_flops)} scan flops, not stitched yet"
                        + (f"; {problems[0]}" if problems else "")))
        return
    own = int(settings.get("SCAN_CHAINS", "0") or 0)
    limit = int(settings.get("SCAN_MAX_LENGTH", "2500") or 2500)
    if len(stitched) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(stitched)} of {len(scan_flops)} scan flops have no SI net")
    chains = []
    for port in scan_out:
        net = next((n for n, pins in design["nets"].items() if ("PIN", port) in pins), None)
        length = 0
        seen = set()
        while net is not None and net in driver and net not in seen:
            seen.add(net)
            component, pin = driver[net]
            master = design["components"][component][0]
            if master.startswith("SDF"):
                length += 1
                net = net_of.get((component, "SI"))
            elif master.startswith(("BUF", "INV", "HB")):
                net = net_of.get((component, "A"))
            elif master.startswith("AND2") and component.startswith("scan_out_gate"):
                # the gate that holds the port at 0 in the functional mode; A is the chain
                net = net_of.get((component, "A"))
            else:
                break
        if length:
            chains.append((port, length))
    if len(chains) != own:
        problems.append(f"{len(chains)} stitched chains, the flow sets {own}")
    longest = max((length for port, length in chains), default=0)
    if longest > limit:
        problems.append(f"a chain of {longest} flops, over {limit}")
    detail = (f"{len(scan_in)} chain ports, {len(chains)} stitched chains of "
              f"{', '.join(str(length) for port, length in chains)} flops")
    if problems:
        detail += f"; {problems[0]}"
    results.append(("scan chains", not problems, detail))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-def")
    args = parser.parse_args()

    target = TARGETS[args.level]
    results = []
    try:
        settings = read_settings(args.config)
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        scan_design = read_def(args.scan_def) if args.scan_def else design
        for layout in (design, scan_design):
            missing = sorted({c[0] for c in layout["components"].values()} - set(masters) - {".sites"})
            if missing:
                raise CheckError(f"no LEF for {len(missing)} masters, first: {missing[0]}")
        utilization = target["utilization"]
        for key in ("SLICE_UTILIZATION", "CORE_UTILIZATION"):
            if utilization is not None and key in settings:
                value = float(settings[key])
                utilization = value / 100 if value > 1 else value
                if abs(utilization - target["utilization"]) > 1e-6:
                    results.append(("settings", False,
                                    f"{key} {settings[key]} differs from the target {target['utilization']}"))
        halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()[:2]]
        check_utilization(design, masters, utilization, halo, results)
        check_keepouts(design, masters, halo, results)
        check_pins(design, target["pins"], results)
        check_orientation(design, masters, target, results)
        check_layers(design, settings, target, results)
        if target["channel_um"] is not None:
            limit = float(settings.get("TOP_CHANNEL", target["channel_um"]))
            check_channels(design, masters, min(limit, target["channel_um"]), results)
        check_scan(scan_design, settings, target, results)
        if args.scan_def:
            name, ok, detail = results[-1]
            results[-1] = (name, ok, f"{detail}; traced on {args.scan_def}")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        results.append(("inputs", False, f"{type(error).__name__}: {error}"))

    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:<18} {detail}")
    failed = [name for name, ok, detail in results if not ok]
    print(f"floorplan {args.level}: {'FAIL (' + ', '.join(failed) + ')' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
