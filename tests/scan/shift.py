import argparse
import re
import sys

MAX_CHAIN = 2500
MARGIN = 128            # bits compared on the longest chain
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|HB\dx|INV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV")


def read_netlist(path, top):
    text = open(path).read()
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not body:
        sys.exit("shift: no module %s in %s" % (top, path))
    body = body.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        instances.append((cell, name, pins))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return ports, instances, assigns


def bits(name, width):
    if not width:
        return [name]
    high, low = map(int, width[1:-1].split(":"))
    return ["%s[%d]" % (name, index) for index in range(low, high + 1)]


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net


def prepare(arguments):
    ports, instances, assigns = read_netlist(arguments.netlist, arguments.top)
    if "scan_in" not in ports or "scan_out" not in ports or "scan_en" not in ports or "clk" not in ports:
        sys.exit("shift: %s has no clk, scan_en, scan_in or scan_out" % arguments.top)
    scan_ports = len(bits("scan_in", ports["scan_in"][1]))

    # Chains that run into a partition are checked in the partition's own run.
    loads = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            for net in nets.strip("{}").split(","):
                loads.setdefault(normal(net), []).append((cell, name, pin))
    for target, source in assigns:
        loads.setdefault(normal(source), []).append(("assign", normal(target), ""))
    drivers_out = {}
    for cell, name, pins in instances:
        if PASS_THROUGH.match(cell):
            drivers_out[name] = normal(pins.get("Y", ""))
    partitions = set(arguments.partition)
    own = []
    for index in range(scan_ports):
        frontier = ["scan_in[%d]" % index]
        seen = set()
        into_partition = False
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in loads.get(net, []):
                if cell in partitions:
                    into_partition = True
                elif cell == "assign":
                    frontier.append(name)
                elif PASS_THROUGH.match(cell) and pin == "A":
                    frontier.append(drivers_out[name])
        if not into_partition:
            own.append(index)

    flops = sum(1 for cell, name, pins in instances if SCAN_FLOP.match(cell))
    cycles = MAX_CHAIN + MARGIN
    inputs = [name for name, (direction, width) in ports.items()
              if direction == "input" and name not in ("clk", "scan_en", "scan_in")]
    connections = [".clk(clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    connections += [".%s('0)" % name for name in sorted(inputs)]
    with open(arguments.setup, "w") as out:
        out.write("localparam int PORTS = %d;\n" % scan_ports)
        out.write("localparam int CYCLES = %d;\n" % cycles)
        out.write("`define SCAN_DUT %s dut (%s);\n" % (arguments.top, ", ".join(connections)))
    with open(arguments.summary, "w") as out:
        out.write("flops %d\n" % flops)
        out.write("chains %s\n" % " ".join(map(str, own)))

    # Empty modules for macros and partitions: their outputs float in shift.
    with open(arguments.stubs, "w") as out:
        for module in arguments.stub:
            pins = {}
            for cell, name, connections in instances:
                if cell != module:
                    continue
                for pin, net in connections.items():
                    count = net.count(",") + 1 if net.startswith("{") else 1
                    pins[pin] = max(pins.get(pin, 1), count)
            if not pins:
                continue
            declarations = []
            for pin, count in sorted(pins.items()):
                width = "[%d:0] " % (count - 1) if count > 1 else ""
                declarations.append("inout wire %s%s" % (width, pin))
            out.write("module %s (%s);\nendmodule\n\n" % (module, ", ".join(declarations)))


def check(arguments):
    summary = dict(line.split(" ", 1) for line in open(arguments.summary).read().splitlines())
    flops = int(summary["flops"])
    own = [int(index) for index in summary["chains"].split()]
    rows = [line.split() for line in open(arguments.trace).read().splitlines() if line.strip()]
    if not rows:
        sys.exit("shift: FAIL: the trace %s is empty" % arguments.trace)
    applied = ["".join(reversed(row[0])) for row in rows]
    seen = ["".join(reversed(row[1])) for row in rows]
    cycles = len(rows)
    failures = 0
    total = 0
    print("%-8s %8s %10s  %s" % ("scan_in", "length", "polarity", "result"))
    for index in own:
        sent = "".join(bit[index] for bit in applied)
        out = "".join(bit[index] for bit in seen)
        if set(sent) - set("01"):
            sys.exit("shift: FAIL: scan_in[%d] was not driven to 0 or 1" % index)
        found = None
        for length in range(1, MAX_CHAIN + 1):
            expected = sent[:cycles - length + 1]
            window = out[length - 1:]
            if window == expected:
                found = (length, "upright")
                break
            if window == expected.translate(str.maketrans("01", "10")):
                found = (length, "inverted")
                break
        if found is None:
            unknown = out[MAX_CHAIN - 1:].count("x") + out[MAX_CHAIN - 1:].count("z")
            reason = "X or Z on %d of the last %d bits" % (unknown, cycles - MAX_CHAIN + 1) if unknown \
                else "no shift of at most %d bits repeats scan_in" % MAX_CHAIN
            print("%-8s %8s %10s  FAIL: %s" % ("[%d]" % index, "-", "-", reason))
            failures += 1
            continue
        total += found[0]
        print("%-8s %8d %10s  pass" % ("[%d]" % index, found[0], found[1]))
    print("scan flops in the netlist: %d, on the chains that deliver: %d" % (flops, total))
    if not own:
        print("shift: FAIL: no chain of this level's own")
        return 1
    if failures:
        print("shift: FAIL: %d of %d chains do not deliver the pattern" % (failures, len(own)))
        return 1
    if total != flops:
        print("shift: FAIL: %d scan flops lie on no chain" % (flops - total))
        return 1
    print("shift: PASS: %d chains deliver the pattern" % len(own))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--setup", required=True)
    first.add_argument("--stubs", required=True)
    first.add_argument("--summary", required=True)
    first.add_argument("--stub", nargs="*", default=[])
    first.add_argument("--partition", nargs="*", default=[])
    second = commands.add_parser("check")
    second.add_argument("--summary", required=True)
    second.add_argument("--trace", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
