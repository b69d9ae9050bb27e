import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "ntt_pkg.sv"
SECTIONS = ("STAGE PAIR SCHEDULE", "SEQUENCER SCHEDULE")
REQUIRED = ("TWID_READ_OFFSET", "LEAD_IN_FRAMES", "DIR_GAP_FRAMES", "LOOP_GAP_FRAMES", "FLUSH_FRAMES")

# Planning values, used only for a constant that the package does not define yet. A missing
# lead-in, direction gap or flush length is taken from its formula instead.
PROVISIONAL = {
    "TWID_READ_OFFSET": [2, 10, 54, 62, 91, 99, 122, 130],
    "CHAIN_EXIT_LATENCY": 139,
    "LOOP_GAP_FRAMES": 4,
}
FRAME_NAMES = ("LEAD_IN_FRAMES", "DIR_GAP_FRAMES", "LOOP_GAP_FRAMES", "FLUSH_FRAMES")

SCALAR = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;\s*(//.*)?$")
ARRAY = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*\[\s*(\d+)\s*\]\s*=\s*'\{([\d\s,]*)\}\s*;\s*(//.*)?$")
SECTION = re.compile(r"^\s*//\s*([A-Z][A-Z0-9 ]+?)\s*$")


class PackageError(Exception):
    pass


def parse_package(path=PACKAGE):
    """Plain integer localparams of the schedule sections; an unparsed localparam line is an error."""
    values = {}
    if not Path(path).exists():
        raise PackageError(f"{path} not found")
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        heading = SECTION.match(line)
        if heading:
            section = heading.group(1) if heading.group(1) in SECTIONS else None
            continue
        if line.strip().startswith("endpackage"):
            section = None
        if section is None or "localparam" not in line:
            continue
        scalar = SCALAR.match(line)
        array = ARRAY.match(line)
        if scalar:
            values[scalar.group(1)] = int(scalar.group(2))
        elif array:
            items = [int(item) for item in array.group(3).split(",") if item.strip()]
            if len(items) != int(array.group(2)):
                raise PackageError(f"{path}:{number}: {array.group(1)} has {len(items)} values, not {array.group(2)}")
            values[array.group(1)] = items
        else:
            raise PackageError(f"{path}:{number}: not a plain integer localparam: {line.strip()}")
    return values


def schedule_constants(overrides=None, path=PACKAGE):
    """Constants and, for each, where it came from: 'package', 'command line' or 'provisional'."""
    found = parse_package(path)
    constants = {}
    sources = {}
    overrides = overrides or {}
    for name in ("TWID_READ_OFFSET", "CHAIN_EXIT_LATENCY") + FRAME_NAMES:
        if overrides.get(name) is not None:
            constants[name], sources[name] = overrides[name], "command line"
        elif name in found:
            constants[name], sources[name] = found[name], "package"
        elif name in PROVISIONAL:
            constants[name], sources[name] = PROVISIONAL[name], "provisional"
    formula = derived_frames(constants)
    for name, value in formula.items():
        if name not in constants:
            constants[name], sources[name] = value, "provisional (formula)"
    for name, value in found.items():
        if name not in constants:
            constants[name], sources[name] = value, "package"
    return constants, sources


def derived_frames(constants):
    """Frame counts that follow from the stage read offsets and the exit latency."""
    offsets = constants["TWID_READ_OFFSET"]
    lead_in = max(1, -(-(66 - min(offsets)) // 64))
    direction_gap = -(-(max(offsets) - min(offsets)) // 64)
    flush = -(-constants["CHAIN_EXIT_LATENCY"] // 64) + 1
    return {"LEAD_IN_FRAMES": lead_in, "DIR_GAP_FRAMES": direction_gap, "FLUSH_FRAMES": flush}


def check_constants(constants):
    problems = []
    offsets = constants["TWID_READ_OFFSET"]
    if len(offsets) != 8 or sorted(offsets) != offsets or len(set(offsets)) != 8:
        problems.append(f"TWID_READ_OFFSET must rise strictly over the eight stages: {offsets}")
    for name, value in derived_frames(constants).items():
        if constants[name] < value:
            problems.append(f"{name} = {constants[name]} is below its formula value {value}")
    if constants["CHAIN_EXIT_LATENCY"] <= max(offsets):
        problems.append("CHAIN_EXIT_LATENCY must exceed the last stage's read offset")
    return problems
