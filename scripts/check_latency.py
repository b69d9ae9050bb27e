#!/usr/bin/env python3

import argparse
import collections
import gzip
import itertools
import re
import sys


class CheckError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "macro"          # or combinational, register, latch, clock_gate
        self.directions = {}
        self.functions = {}
        self.next_state = None
        self.clock_gating = False


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as stream:
        for line in stream:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif kind == "ff" and cell is not None:
                    cell.kind = "register"
                elif kind == "latch" and cell is not None:
                    cell.kind = "latch"
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    pins = [name for kind, name in stack if kind in ("pin", "bus")]
                    if key == "direction" and pins:
                        cell.directions.setdefault(pins[0], value)
                    elif key == "function" and pins:
                        cell.functions[pins[0]] = value
                    elif key == "next_state" and stack[-1][0] == "ff":
                        cell.next_state = value
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gating = True
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None
    for cell in cells.values():
        if cell.kind == "macro":
            if cell.clock_gating:
                cell.kind = "clock_gate"
            elif cell.functions:
                cell.kind = "combinational"


# DATA PINS OF A FLIP-FLOP
# The pins on which next_state depends with the scan enable held at 0, so
# that a stitched chain is never taken for a data path.
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def expression_pins(text):
    return sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", text)))


def evaluate(text, values):
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = conjunction()
            value = (value != other) if operator == "^" else (value or other)
        return value

    return disjunction()


def data_pins(cell, scan_enable_pins):
    if cell.next_state is None:
        raise CheckError(f"register cell {cell.name} has no next_state")
    pins = expression_pins(cell.next_state)
    held = [pin for pin in pins if pin in scan_enable_pins]
    free = [pin for pin in pins if pin not in scan_enable_pins]
    support = []
    for pin in free:
        for rest in itertools.product((False, True), repeat=len(free) - 1):
            values = dict(zip([p for p in free if p != pin], rest))
            values.update({p: False for p in held})
            values[pin] = False
            low = evaluate(cell.next_state, values)
            values[pin] = True
            if evaluate(cell.next_state, values) != low:
                support.append(pin)
                break
    return support


# VERILOG NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []               # (name, direction, bits)
        self.ranges = {}
        self.instances = []           # (master, name, {pin: [bit nets]})
        self.assigns = []             # (left bits, right bits)


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return VERILOG_TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(open(path).read())
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                index += 1
                continue
            module, index = parse_module(tokens, index + 1)
            modules[module.name] = module
    return modules


def parse_range(tokens, index):
    if tokens[index] != "[":
        return None, index
    msb = int(tokens[index + 1])
    lsb = int(tokens[index + 3])
    return (msb, lsb), index + 5


def bits_of(module, name):
    width = module.ranges.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_expression(module, tokens, index):
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(module, tokens, index)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        base = token.split("'")[1].lstrip("sS")[0].lower()
        digits = token.split("'")[1].lstrip("sS")[1:].replace("_", "")
        width = int(token.split("'")[0] or 32)
        if base == "b" and re.fullmatch(r"[01]+", digits):
            value = digits
        elif base == "h" and re.fullmatch(r"[0-9a-fA-F]+", digits):
            value = bin(int(digits, 16))[2:]
        elif base == "d":
            value = bin(int(digits))[2:]
        else:
            value = "x" * width
        value = value.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in value], index + 1
    name = net_name(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        first = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            second = int(tokens[index + 3])
            step = -1 if first >= second else 1
            return [f"{name}[{bit}]" for bit in range(first, second + step, step)], index + 5
        return [f"{name}[{first}]"], index + 3
    return bits_of(module, name), index


def parse_module(tokens, index):
    module = Module(net_name(tokens[index]))
    while tokens[index] != ";":
        index += 1
    index += 1
    directions = {}
    while tokens[index] != "endmodule":
        token = tokens[index]
        if token in ("input", "output", "inout", "wire"):
            index += 1
            width, index = parse_range(tokens, index)
            while True:
                name = net_name(tokens[index])
                if width:
                    module.ranges[name] = width
                if token != "wire":
                    directions[name] = token
                    module.ports.append(name)
                index += 1
                if tokens[index] == ",":
                    index += 1
                    continue
                break
            index += 1
        elif token == "assign":
            left, index = parse_expression(module, tokens, index + 1)
            right, index = parse_expression(module, tokens, index + 1)
            module.assigns.append((left, right))
            index += 1
        else:
            master = net_name(token)
            index += 1
            if tokens[index] == "#":
                depth = 0
                while True:
                    index += 1
                    depth += tokens[index] == "("
                    depth -= tokens[index] == ")"
                    if depth == 0:
                        break
                index += 1
            name = net_name(tokens[index])
            index += 2
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = net_name(tokens[index + 1])
                index += 3
                if tokens[index] == ")":
                    pins[pin] = []
                else:
                    pins[pin], index = parse_expression(module, tokens, index)
                index += 1
            module.instances.append((master, name, pins))
            index += 2
    module.directions = directions
    return module, index + 1


# GRAPH

class Graph:
    def __init__(self):
        self.ids = {}
        self.names = []
        self.edges = []
        self.registers = {}
        self.sinks = collections.defaultdict(list)

    def node(self, name):
        number = self.ids.get(name)
        if number is None:
            number = len(self.names)
            self.ids[name] = number
            self.names.append(name)
            self.edges.append([])
        return number

    def connect(self, source, target, weight, label=None):
        if source.startswith("1'b") or target.startswith("1'b"):
            return
        self.edges[self.node(source)].append((self.node(target), weight, label))


def build(graph, modules, cells, module, prefix, scan_enable_pins, unknown, pin_cache):
    def local(net):
        return net if net.startswith("1'b") else prefix + net

    for left, right in module.assigns:
        for target, source in zip(left, right):
            graph.connect(local(source), local(target), 0)

    for master, name, pins in module.instances:
        path = prefix + name
        if master in modules:
            child = modules[master]
            for pin, bits in pins.items():
                inner = bits_of(child, pin)
                if len(inner) != len(bits):
                    raise CheckError(f"{path}.{pin}: {len(bits)} bits against {len(inner)} in {master}")
                for outer, bit in zip(bits, inner):
                    if child.directions.get(pin) == "input":
                        graph.connect(local(outer), path + "/" + bit, 0)
                    else:
                        graph.connect(path + "/" + bit, local(outer), 0)
            build(graph, modules, cells, child, path + "/", scan_enable_pins, unknown, pin_cache)
            continue
        cell = cells.get(master)
        if cell is None:
            unknown[master] += 1
            continue
        inputs = [bit for pin, bits in pins.items() if cell.directions.get(pin) == "input" for bit in bits]
        outputs = [bit for pin, bits in pins.items() if cell.directions.get(pin) == "output" for bit in bits]
        if cell.kind == "combinational":
            for source in inputs:
                for target in outputs:
                    graph.connect(local(source), local(target), 0)
        elif cell.kind == "latch":
            raise CheckError(f"latch {path} ({master}) cannot be counted")
        elif cell.kind == "register":
            if master not in pin_cache:
                pin_cache[master] = data_pins(cell, scan_enable_pins)
            for pin in pin_cache[master]:
                for source in pins.get(pin, []):
                    for target in outputs:
                        graph.connect(local(source), local(target), 1, (path, master))
        elif cell.kind == "macro":
            for pin, bits in pins.items():
                for bit in bits:
                    graph.sinks[(master, pin)].append((path, local(bit)))


def shortest(graph, sources):
    distance = [None] * len(graph.names)
    before = [None] * len(graph.names)
    queue = collections.deque()
    for source in sources:
        distance[source] = 0
        queue.append(source)
    while queue:
        node = queue.popleft()
        for target, weight, label in graph.edges[node]:
            reach = distance[node] + weight
            if distance[target] is None or reach < distance[target]:
                distance[target] = reach
                before[target] = (node, label)
                if weight == 0:
                    queue.appendleft(target)
                else:
                    queue.append(target)
    return distance, before


def registers_on(before, node):
    found = []
    while before[node] is not None:
        node, label = before[node]
        if label is not None:
            found.append(label)
    return list(reversed(found))


# A count is the fewest registers that data cross from a start to the data
# pin of one macro, plus one for the macro's write edge, taken at the macro
# that needs the most.
def count_path(graph, title, sources, start_labels, sink, limit):
    if not sources:
        raise CheckError(f"{title}: no start point found")
    distance, before = shortest(graph, sources)
    master, pin = sink.split("/")
    targets = graph.sinks.get((master, pin))
    if not targets:
        raise CheckError(f"{title}: no {master} pin {pin} in the netlists")
    by_instance = collections.defaultdict(list)
    for instance, net in targets:
        number = graph.ids.get(net)
        if number is not None and distance[number] is not None:
            by_instance[instance].append((distance[number], number))
    missing = sorted({instance for instance, _ in targets} - set(by_instance))
    if missing:
        raise CheckError(f"{title}: {len(missing)} {master} instances not reached, such as {missing[0]}")
    nearest = {instance: min(reached) for instance, reached in by_instance.items()}
    farthest = max(nearest, key=lambda instance: (nearest[instance][0], instance))
    registers = registers_on(before, nearest[farthest][1])
    count = len(registers) + 1
    lines = [f"{title}: {count} of {limit} registers, to {farthest}/{pin} "
             f"(the farthest of {len(nearest)} {master} instances)"]
    node = nearest[farthest][1]
    while before[node] is not None:
        node = before[node][0]
    lines.append(f"  start  {start_labels.get(node, graph.names[node])}")
    for number, (instance, cell) in enumerate(registers, 1):
        lines.append(f"  {number:>5}  {instance} ({cell})")
    lines.append(f"  {count:>5}  {farthest} ({master}, write at the clock edge)")
    return count, lines


def main():
    parser = argparse.ArgumentParser(description="Register counts of the return and twiddle buses")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", default="falaise_ntt")
    parser.add_argument("--scan-enable-pin", nargs="*", default=["SE"])
    parser.add_argument("--return-from", default="u_stage_pair3")
    parser.add_argument("--return-stage", default=r"g_second\[\d+\]\.u_butterfly\.")
    parser.add_argument("--return-sink", default="fakeram7_2048x39/wd_in")
    parser.add_argument("--return-limit", type=int, default=7)
    parser.add_argument("--twiddle-port", default="s_twid_tdata")
    parser.add_argument("--twiddle-sink", default="fakeregfile_128x64/wdata_in")
    parser.add_argument("--twiddle-limit", type=int, default=6)
    options = parser.parse_args()

    cells = {}
    try:
        for path in options.lib:
            read_liberty(path, cells)
        modules = read_netlists(options.netlist)
    except OSError as error:
        raise CheckError(str(error))
    if options.top not in modules:
        raise CheckError(f"no module {options.top} in {' '.join(options.netlist)}")

    graph = Graph()
    unknown = collections.Counter()
    build(graph, modules, cells, modules[options.top], "", set(options.scan_enable_pin), unknown, {})
    if unknown:
        raise CheckError("cells without a library or module: " +
                         ", ".join(f"{name} ({count})" for name, count in unknown.most_common()))

    # RETURN BUS
    # Every register of the last stage's butterflies in the last pair is a
    # start. Their output registers are the ones nearest to the banks, so the
    # fewest-register path begins at one of them.
    stage = re.compile(options.return_stage)
    prefix = options.return_from + "/"
    starts = {}
    for node in range(len(graph.names)):
        for target, weight, label in graph.edges[node]:
            if label and label[0].startswith(prefix) and stage.search(label[0][len(prefix):]):
                starts[target] = label[0]
    return_count, return_lines = count_path(graph, "return bus", list(starts), starts,
                                            options.return_sink, options.return_limit)

    # TWIDDLE BUS
    twiddle = [graph.ids[name] for name in graph.names if re.fullmatch(re.escape(options.twiddle_port) + r"(\[\d+\])?", name)]
    twiddle_count, twiddle_lines = count_path(graph, "twiddle bus", twiddle, {},
                                              options.twiddle_sink, options.twiddle_limit)

    print("\n".join(return_lines))
    print("\n".join(twiddle_lines))
    failed = []
    if return_count > options.return_limit:
        failed.append(f"return bus {return_count} > {options.return_limit}")
    if twiddle_count > options.twiddle_limit:
        failed.append(f"twiddle bus {twiddle_count} > {options.twiddle_limit}")
    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
