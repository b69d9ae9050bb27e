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

# A value is a plain integer or list, or one for each size: "BUTTERFLIES == 2 ? AT_TWO : AT_ONE".
INTEGER = r"\d+"
LIST = r"'\{[\d\s,]*\}"
SIZED = r"BUTTERFLIES\s*==\s*2\s*\?\s*({0})\s*:\s*({0})"
SCALAR = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*(?:(\d+)|" + SIZED.format(INTEGER) + r")\s*;\s*(//.*)?$")
ARRAY = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*\[\s*(\d+)\s*\]\s*=\s*(?:(" + LIST + r")|"
                   + SIZED.format(LIST) + r")\s*;\s*(//.*)?$")
SECTION = re.compile(r"^\s*//\s*([A-Z][A-Z0-9 ]+?)\s*$")


class PackageError(Exception):
    pass


def _list(text):
    return [int(item) for item in text.strip("'{}").split(",") if item.strip()]


def parse_package(path=PACKAGE, size=2):
    """Integer localparams of the schedule sections at a size; an unparsed localparam line is an error."""
    if size not in (1, 2):
        raise PackageError(f"BUTTERFLIES = {size} is outside 1 to 2")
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
            plain, at_two, at_one = scalar.group(2, 3, 4)
            values[scalar.group(1)] = int(plain if plain is not None else at_two if size == 2 else at_one)
        elif array:
            plain, at_two, at_one = array.group(3, 4, 5)
            items = _list(plain if plain is not None else at_two if size == 2 else at_one)
            if len(items) != int(array.group(2)):
                raise PackageError(f"{path}:{number}: {array.group(1)} has {len(items)} values, not {array.group(2)}")
            values[array.group(1)] = items
        else:
            raise PackageError(f"{path}:{number}: not a plain integer localparam: {line.strip()}")
    return values


def schedule_constants(overrides=None, path=PACKAGE, size=2):
    """Constants and, for each, where it came from: 'package', 'command line' or 'provisional'."""
    found = parse_package(path, size)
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
    # FRAME follows from BUTTERFLIES in the package's SIZE section: one block a frame.
    constants["FRAME"], sources["FRAME"] = 256 // (2 * size), "package"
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
    frame = constants.get("FRAME", 64)
    lead_in = max(1, -(-(frame + 2 - min(offsets)) // frame))
    direction_gap = -(-(max(offsets) - min(offsets)) // frame)
    flush = -(-constants["CHAIN_EXIT_LATENCY"] // frame) + 1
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
