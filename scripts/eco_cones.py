#!/usr/bin/env python3
# Finds the registers and outputs whose next state a functional change alters, by
# simulating the released and the patched synthesized netlists on the same random
# register states and inputs, and writes the patched netlist's fan-in cones of those
# points as Tcl lists for the ECO script to build in the routed database.
#   eco_cones.py --base OLD.v --patched NEW.v --lib LIB ... --tcl OUT.tcl --report OUT.txt
# A point is taken as unchanged when its signature agrees on every pattern. That
# choice is not a proof: the sign-off equivalence check of the final netlist against
# the patched synthesis is.

import argparse
import gzip
import random
import re
import sys

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


# LIBERTY FUNCTIONS
def read_library(paths):
    cells = {"assign": {"sequential": False, "pins": {"A": ("input", None), "Y": ("output", "A")}}}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", chunk)) \
                or "clock_gating_integrated_cell" in chunk
            pins = {}
            for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = pin_chunk[:pin_chunk.index(")")].strip().strip('"')
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_chunk)
                pins[pin] = (direction.group(1) if direction else None,
                             function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def python_expression(function):
    if function.strip() in ("0", "1"):
        return "MASK" if function.strip() == "1" else "0"
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"unparsed Liberty function: {function}")
    return expression


# GATE NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    inputs, outputs = [], []
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        declaration = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            names = [declaration.group(5)]
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                names = [f"{declaration.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (inputs if declaration.group(1) == "input" else outputs).extend(names)
            continue
        alias = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if alias:
            aliases.append((net_name(alias.group(1)), net_name(alias.group(2))))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^)]*?)\s*\)", instance.group(3)):
            if net:
                pins[pin] = net_name(net)
        instances[net_name(instance.group(2))] = (instance.group(1), pins)
    # A port that an assign drives is a net of its own, fed by a buffer.
    for index, (target, source) in enumerate(aliases):
        instances[f"assign_{index}"] = ("assign", {"A": source, "Y": target})
    return inputs, outputs, instances


# SIGNATURES
def signatures(netlist, library, seed_values):
    inputs, outputs, instances = netlist
    values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
    for name in inputs:
        values[name] = seed_values(("port", name))
    drivers = {}
    sinks = {}
    for name, (cell, pins) in instances.items():
        info = library.get(cell)
        if info is None:
            raise ValueError(f"no Liberty cell {cell} for {name}")
        for pin, net in pins.items():
            direction, function = info["pins"].get(pin, (None, None))
            if direction is None:
                raise ValueError(f"{cell} has no pin {pin}")
            if direction == "output":
                drivers[net] = (name, pin)
                if info["sequential"]:
                    state = seed_values(("register", name))
                    values[net] = (~state & MASK) if pin.startswith("QN") else state
    # Combinational cells in order of their inputs
    pending = {name for name, (cell, _) in instances.items() if not library[cell]["sequential"]}
    compiled = {}
    while pending:
        progress = []
        for name in pending:
            cell, pins = instances[name]
            info = library[cell]
            ins = {pin: net for pin, net in pins.items() if info["pins"][pin][0] == "input"}
            if all(net in values for net in ins.values()):
                for pin, net in pins.items():
                    direction, function = info["pins"][pin]
                    if direction != "output":
                        continue
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = compile(python_expression(function), cell, "eval")
                    scope = {input_pin: values[input_net] for input_pin, input_net in ins.items()}
                    scope["MASK"] = MASK
                    values[net] = eval(compiled[key], {}, scope) & MASK
                progress.append(name)
        if not progress:
            raise ValueError(f"combinational loop or undriven net among {len(pending)} cells")
        pending.difference_update(progress)
    for name, (cell, pins) in instances.items():
        if library[cell]["sequential"]:
            for pin, net in pins.items():
                if library[cell]["pins"][pin][0] == "input" and pin != "CLK":
                    sinks[(name, pin)] = values.get(net)
    for name in outputs:
        sinks[("port", name)] = values.get(name)
    return sinks, values


def cone(netlist, library, start_nets, carried=None):
    _, _, instances = netlist
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if library[cell]["pins"][pin][0] == "output":
                drivers[net] = name
    cells, leaves = set(), set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None or library[instances[driver][0]]["sequential"]:
            leaves.add(net)
            continue
        if carried is not None and net not in start_nets and carried(net):
            leaves.add(net)
            continue
        if driver in cells:
            continue
        cells.add(driver)
        cell, pins = instances[driver]
        stack.extend(net for pin, net in pins.items() if library[cell]["pins"][pin][0] == "input")
    return cells, leaves, drivers


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--database", help="final netlist of the released layout: a cone stops at a signal "
                                           "that it already carries")
    arguments = parser.parse_args()

    library = read_library(arguments.lib)
    base = read_netlist(arguments.base)
    patched = read_netlist(arguments.patched)

    chosen = {}

    def seed_values(key):
        if key not in chosen:
            chosen[key] = random.Random(repr(key)).getrandbits(PATTERNS)
        return chosen[key]

    base_sinks, _ = signatures(base, library, seed_values)
    patched_sinks, patched_values = signatures(patched, library, seed_values)

    # Signals of the released layout, by signature. Nearly constant ones are
    # left out, since few patterns tell them apart.
    carried_by = {}
    if arguments.database:
        _, database_values = signatures(read_netlist(arguments.database), library, seed_values)
        for net, value in database_values.items():
            ones = bin(value).count("1")
            if "'" not in net and 256 <= ones <= PATTERNS - 256:
                carried_by.setdefault(value, []).append(net)

    missing = sorted(set(base_sinks) - set(patched_sinks))
    added = sorted(set(patched_sinks) - set(base_sinks))
    changed = sorted(key for key in set(base_sinks) & set(patched_sinks) if base_sinks[key] != patched_sinks[key])
    if missing:
        print("eco cones: the patch removes points, which this ECO does not handle:", missing[:10], file=sys.stderr)
        return 1
    for instance, pin in added:
        if instance == "port" or not re.match(r"DFFHQNx\d_ASAP7_75t_\w+$", patched[2][instance][0]):
            print(f"eco cones: the patch adds {instance}/{pin}, which this ECO does not handle", file=sys.stderr)
            return 1
    if not changed:
        print("eco cones: no point changes", file=sys.stderr)
        return 1

    # Patched cones of the changed points
    _, _, patched_instances = patched
    changed = changed + added
    start = [patched_instances[instance][1][pin] if instance != "port" else pin for instance, pin in changed]
    cells, leaves, drivers = cone(patched, library, start,
                                  lambda net: patched_values.get(net) in carried_by)
    full_cells, _, _ = cone(patched, library, start)
    base_cells, _, _ = cone(base, library, [base[2][instance][1][pin] if instance != "port" else pin
                                            for instance, pin in changed if (instance, pin) not in added])

    # Cones of each point. A cell that the cones of several points share is
    # built once for each of them, so that each copy can stand beside its own
    # register: a shared inverter had been placed with one register and wired
    # 200 um to the other.
    start_set = set(start)
    carried_leaf = lambda net: net not in start_set and patched_values.get(net) in carried_by
    points = {}
    for (instance, pin), net in zip(changed, start):
        point_cells, _, _ = cone(patched, library, [net], carried_leaf)
        for cell in point_cells:
            points.setdefault(cell, []).append(instance)
    shared = {cell for cell, owners in points.items() if len(owners) > 1}

    def copy_of(cell, point):
        return (cell, point if cell in shared else None)

    copies = sorted((cell, point if cell in shared else None) for cell in cells
                    for point in (points[cell] if cell in shared else points[cell][:1]))

    # Net and cell names in the database
    new_registers = sorted({instance for instance, _ in added})
    internal = {}
    for name in new_registers:
        for pin, net in patched_instances[name][1].items():
            if library[patched_instances[name][0]]["pins"][pin][0] == "output":
                internal[net] = f"{arguments.prefix}net_{len(internal)}"
    for cell, point in copies:
        for pin, net in patched_instances[cell][1].items():
            if library[patched_instances[cell][0]]["pins"][pin][0] == "output":
                internal[(net, point)] = f"{arguments.prefix}net_{len(internal)}"
    cell_index = {name: index for index, name in enumerate(sorted(cells))}
    cell_names = {}
    for cell, point in copies:
        suffix = "" if point is None else f"_{points[cell].index(point)}"
        cell_names[(cell, point)] = f"{arguments.prefix}cell_{cell_index[cell]}{suffix}"

    def reference(net, point=None):
        if net in internal:
            return ["new", internal[net]]
        driver = drivers.get(net)
        if driver in cells:
            return ["new", internal[(net, point if driver in shared else None)]]
        if net in ("1'b0", "1'h0"):
            return ["tie", "0"]
        if net in ("1'b1", "1'h1"):
            return ["tie", "1"]
        if driver is None:
            return ["port", net]
        if library[patched_instances[driver][0]]["sequential"]:
            return ["register", driver, next(pin for pin, value in patched_instances[driver][1].items() if value == net)]
        if net not in start and patched_values.get(net) in carried_by:
            return ["database"] + sorted(carried_by[patched_values[net]])[:256]
        raise ValueError(f"cone leaf {net} is neither a register, a port nor a released signal")

    # The new register beside which a copy stands, where its cone is that
    # register's alone
    def owner(cell, point):
        register = point if point is not None else (points[cell][0] if len(points[cell]) == 1 else "")
        return register if register in new_registers else ""

    lines = ["# Generated by scripts/eco_cones.py from the released and the patched synthesized netlists.",
             f"set eco_cone_cells {{"]
    for cell, point in copies:
        master, pins = patched_instances[cell]
        # A copy reads the copies of its own point's cone
        reader = point if point is not None else points[cell][0]
        connections = " ".join("{" + pin + " " + " ".join(tcl_word(part) for part in reference(net, reader)) + "}"
                               for pin, net in sorted(pins.items()))
        lines.append(f"  {{{cell_names[(cell, point)]} {master} {tcl_word(cell)} {{{connections}}} "
                     f"{tcl_word(owner(cell, point))}}}")
    lines.append("}")
    # New registers, as scan flops, each with the released registers of its
    # clock, one of which lends it its clock net
    lines.append("set eco_new_registers {")
    for name in sorted({instance for instance, _ in added}):
        master, pins = patched_instances[name]
        scan_master = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        siblings = sorted(other for other, (other_master, other_pins) in patched_instances.items()
                          if other != name and other_pins.get("CLK") == pins["CLK"]
                          and re.match(r"DFFHQNx\d_", other_master) and other in base[2])
        outputs = " ".join("{" + pin + " " + " ".join(tcl_word(part) for part in reference(net)) + "}"
                           for pin, net in sorted(pins.items()) if library[master]["pins"][pin][0] == "output")
        # The released signals that its own cone reads
        _, register_leaves, _ = cone(patched, library, [pins["D"]], lambda net: patched_values.get(net) in carried_by)
        sources = " ".join("{" + " ".join(tcl_word(part) for part in reference(net)) + "}"
                           for net in sorted(register_leaves) if reference(net)[0] not in ("new", "tie"))
        lines.append(f"  {{{tcl_word(name)} {scan_master} {{{outputs}}} {{{' '.join(tcl_word(other) for other in siblings)}}} {{{sources}}}}}")
    lines.append("}")
    lines.append("set eco_cone_sinks {")
    for (instance, pin), net in zip(changed, start):
        lines.append("  {" + tcl_word(instance) + " " + pin + " " + " ".join(tcl_word(part) for part in reference(net, instance))
                     + "}")
    lines.append("}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = [f"patterns {PATTERNS}",
              f"points compared {len(base_sinks)}",
              f"points changed or added {len(changed)}"]
    report += [f"  {'added' if (instance, pin) in added else 'changed'} {instance}/{pin}" for instance, pin in changed]
    report += [f"patched cone cells {len(full_cells)}",
               f"patched cone cells not carried by the released layout {len(cells)}",
               f"of them shared by several points and built once for each {len(shared)}",
               f"cells built {len(copies)}",
               f"released cone cells (synthesized) {len(base_cells)}",
               f"cone leaves {len(leaves)}"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
