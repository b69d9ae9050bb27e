import argparse
import random
import sys
from pathlib import Path

from .arith import MODULI, check_moduli, shoup_mul, pack_pair
from .bankmap import check_bank_map, check_bijection, conflicting_bank_of
from .casecheck import check_case
from .chain import page_address_bits
from .constants import schedule_constants, check_constants, derived_frames, PackageError
from .engine import emulate_transform
from .ntt import (ntt_forward, ntt_inverse, reference_forward, reference_inverse,
                  recursive_forward, recursive_inverse)
from .orders import output_order, input_order
from .protocol import parse_input, transform_beats, flush_beat, config_word
from .schedule import (Flush, Transform, build_frames, twiddle_stream, pages_from_stream,
                       slot3_table, window_phase, ScheduleError)
from .secded import encode, decode


def natural_output(output, log2n, inverse, size=2):
    result = [None] * (1 << log2n)
    for beat, elements in zip(output, output_order(log2n, inverse, size)):
        for value, element in zip(beat, elements):
            result[element] = value
    return result


def check_moduli_list(full):
    ok, lines = check_moduli()
    for line in lines:
        print(f"  {line}")
    return [] if ok else ["a modulus is not a 28-bit prime with a 2^17-th root"]


def check_references(full):
    problems = []
    generator = random.Random(11)
    for log2n in range(8, 17 if full else 12):
        q = MODULI[log2n % len(MODULI)]
        values = [generator.randrange(q) for _ in range(1 << log2n)]
        spectrum = ntt_forward(values, q, log2n)
        if log2n <= (10 if full else 9):
            if spectrum != reference_forward(values, q, log2n):
                problems.append(f"forward differs from the plain reference at log2 N = {log2n}")
            if ntt_inverse(spectrum, q, log2n) != reference_inverse(spectrum, q, log2n):
                problems.append(f"inverse differs from the plain reference at log2 N = {log2n}")
        if spectrum != recursive_forward(values, q, log2n):
            problems.append(f"forward differs from the recursive reference at log2 N = {log2n}")
        if ntt_inverse(spectrum, q, log2n) != recursive_inverse(spectrum, q, log2n):
            problems.append(f"inverse differs from the recursive reference at log2 N = {log2n}")
        if ntt_inverse(spectrum, q, log2n) != [value * (1 << log2n) % q for value in values]:
            problems.append(f"INTT(NTT(x)) != N x at log2 N = {log2n}")
    return problems


def check_shoup(full):
    problems = []
    generator = random.Random(12)
    for q in MODULI:
        samples = [(0, 0), (q - 1, q - 1), (1, q - 1), (q - 1, 1)]
        samples += [(generator.randrange(q), generator.randrange(q)) for _ in range(20000 if full else 2000)]
        for w, b in samples:
            word = pack_pair(w, q)
            if shoup_mul(b, w, word >> 32, q) != w * b % q:
                problems.append(f"Shoup product wrong for q {q}, w {w}, b {b}")
                break
    return problems


def check_chain(full, size=2):
    problems = []
    generator = random.Random(13)
    lengths = range(8, 17) if full else (8, 9, 10, 11)
    for log2n in lengths:
        for inverse in (0, 1):
            q = MODULI[(log2n + inverse) % len(MODULI)]
            values = [generator.randrange(q) for _ in range(1 << log2n)]
            output, _ = emulate_transform(values, log2n, inverse, q, size=size)
            reference = (ntt_inverse if inverse else ntt_forward)(values, q, log2n)
            if natural_output(output, log2n, inverse, size) != reference:
                problems.append(f"chain run differs from the transform at log2 N = {log2n}, inverse {inverse}")
    return problems


def check_bank(full, size=2):
    problems = []
    conflicts = check_bank_map(size=size)
    if conflicts:
        problems.append(f"{len(conflicts)} beats with a bank conflict, first {conflicts[0]}")
    if not check_bijection():
        problems.append("bank map is not a bijection")
    bad = check_bank_map(conflicting_bank_of, size=size)
    print(f"  bank = e[4:0] gives {len(bad)} conflicting beats, first {bad[0][:6] if bad else None}")
    if not bad:
        problems.append("the check does not catch the conflicting map bank = e[4:0]")
    return problems


def _batch(generator, specification):
    items = []
    for entry in specification:
        if entry is None:
            items.append(Flush())
            continue
        log2n, inverse, modulus = entry
        q = MODULI[modulus]
        items.append(Transform(log2n, inverse, q, [generator.randrange(q) for _ in range(1 << log2n)]))
    return items


def check_stream(full, constants, size=2):
    problems = []
    generator = random.Random(14)
    specification = [(8, 0, 0), (10, 0, 1), (9, 1, 2), (8, 1, 3), (11, 0, 0), None, (9, 1, 1),
                     (8, 0, 2), (10, 1, 3), None, None, (8, 1, 0), None]
    if full:
        specification = [(13, 0, 0), (12, 1, 1)] + specification + [(14, 1, 2), (16, 0, 3), None]
    items = _batch(generator, specification)
    frames = build_frames(items, constants)
    stream = twiddle_stream(items, frames, constants, size)
    for number, item in enumerate(items):
        if isinstance(item, Flush):
            continue
        positions = {(frame.pass_index, frame.block): index for index, frame in enumerate(frames)
                     if frame.has_block and frame.item == number}
        output, _ = emulate_transform(item.data, item.log2n, item.inverse, item.q,
                                      lambda p, b: pages_from_stream(stream, frames, constants, positions[(p, b)], size),
                                      size)
        reference = (ntt_inverse if item.inverse else ntt_forward)(item.data, item.q, item.log2n)
        if natural_output(output, item.log2n, item.inverse, size) != reference:
            problems.append(f"item {number}: pages rebuilt from the stream give a wrong transform")
    flushes = sum(isinstance(item, Flush) for item in items)
    ends = [u for u, (_, tlast) in enumerate(stream) if tlast]
    if len(ends) != flushes:
        problems.append(f"{len(ends)} twiddle tlast beats for {flushes} flushes")

    # the schedule checks must refuse short gaps
    for name, value in (("DIR_GAP_FRAMES", constants["DIR_GAP_FRAMES"] - 1),
                        ("LEAD_IN_FRAMES", constants["LEAD_IN_FRAMES"] - 1)):
        shortened = dict(constants, **{name: value})
        try:
            twiddle_stream(items, build_frames(items, shortened), shortened, size)
            problems.append(f"{name} = {value} was not refused")
        except ScheduleError as error:
            print(f"  {name} = {value} refused: {str(error).splitlines()[0]}")
    return problems


def check_secded(full):
    problems = []
    generator = random.Random(15)
    for _ in range(300 if full else 50):
        data = generator.getrandbits(32)
        word = encode(data)
        if decode(word) != (data, False, False):
            problems.append("clean word not clean")
        for bit in range(39):
            if decode(word ^ (1 << bit)) != (data, True, False):
                problems.append(f"single error in bit {bit} not corrected")
        first, second = generator.sample(range(39), 2)
        result = decode(word ^ (1 << first) ^ (1 << second))
        if not result[2] or result[1]:
            problems.append(f"double error in bits {first}, {second} not detected")
    return problems[:5]


def check_protocol(full):
    problems = []
    generator = random.Random(16)
    q = MODULI[0]
    good = Transform(8, 0, q, [generator.randrange(q) for _ in range(256)])
    order = input_order(8, 0)
    cases = {
        "clean": (transform_beats(good, order) + [flush_beat()], [0]),
        "tlast early": (transform_beats(good, order, tlast_at=10) + transform_beats(good, order), [1, 0]),
        "tlast late": (transform_beats(good, order, extra=2) + transform_beats(good, order), [1, 1]),
        "data first": ([(5, 0, 0)] + transform_beats(good, order), [1]),
        "bad length": ([(config_word(17, 0, q), 1, 0), (0, 0, 1)] + transform_beats(good, order), [1]),
        "bad modulus": ([(config_word(8, 0, q + 1), 1, 0)] + transform_beats(good, order), [1]),
        "flush tlast": ([flush_beat(0)] + transform_beats(good, order), [1]),
        "config tlast": ([(config_word(8, 0, q), 1, 1)] + transform_beats(good, order)[1:], [1]),
    }
    for name, (beats, flags) in cases.items():
        items, _ = parse_input(beats, input_order)
        got = [int(item.protocol_error) for item in items if isinstance(item, Transform)]
        if got != flags:
            problems.append(f"{name}: flags {got}, expected {flags}")
    return problems


def check_scratchpad_timing(full, constants, size=2):
    problems = scratchpad_conflicts(full, constants, size)
    if "LOOP_GAP_FRAMES" in constants and not problems:
        shortened = dict(constants, LOOP_GAP_FRAMES=constants["LOOP_GAP_FRAMES"] - 1)
        found = scratchpad_conflicts(False, shortened, size)
        print(f"  LOOP_GAP_FRAMES = {shortened['LOOP_GAP_FRAMES']} gives {len(found)} problems, "
              f"first {found[0] if found else None}")
        if not found:
            problems.append("a loop gap one frame shorter is not refused")
    return problems


def scratchpad_conflicts(full, constants, size=2):
    """Bank write and read edges of back-to-back transforms: one access a bank an edge, reads after writes."""
    from .bankmap import bank_of
    from .orders import exit_beats, entry_beats
    needed = ("RETURN_LATENCY", "READ_LATENCY")
    if any(name not in constants for name in needed):
        return ["RETURN_LATENCY and READ_LATENCY are not in rtl/ntt_pkg.sv yet"]
    problems = []
    generator = random.Random(17)
    specification = [(9, 0, 0), (9, 0, 1), (8, 0, 0), (10, 1, 2), (9, 1, 3), (11, 0, 0), (8, 1, 1),
                     (9, 1, 2), None, (10, 0, 0)]
    if full:
        specification += [(16, 0, 0), (16, 1, 1), (12, 1, 2)]
    specification.append(None)
    items = _batch(generator, specification)
    frames = build_frames(items, constants)
    accesses = {}
    written = {}
    for index, frame in enumerate(frames):
        item = items[frame.item]
        if not frame.has_block or item.log2n == 8:
            continue
        launch = index * constants["FRAME"]
        if frame.pass_index == 0:
            for beat, elements in enumerate(exit_beats(item.log2n, item.inverse, 0, frame.block, size)):
                edge = launch + beat + constants["CHAIN_EXIT_LATENCY"] + constants["RETURN_LATENCY"]
                for element in elements:
                    accesses.setdefault((edge, bank_of(element)), []).append(("write", frame.item, element))
                    written[(frame.item, element)] = edge
        else:
            for beat, elements in enumerate(entry_beats(item.log2n, item.inverse, 1, frame.block, size)):
                edge = launch + beat - constants["READ_LATENCY"] + 1
                for element in elements:
                    accesses.setdefault((edge, bank_of(element)), []).append(("read", frame.item, element))
                    if written.get((frame.item, element), edge) >= edge:
                        problems.append(f"item {frame.item} element {element} read at edge {edge}, "
                                        f"written at {written.get((frame.item, element))}")
    for (edge, bank), users in accesses.items():
        if len(users) > 1:
            problems.append(f"bank {bank} at edge {edge}: {users}")
    return problems[:10]


def check_package(full, sources, constants):
    problems = []
    missing = [name for name, source in sources.items() if source != "package"]
    if missing:
        problems.append("not yet in rtl/ntt_pkg.sv, provisional values used: " + ", ".join(missing))
    problems += check_constants(constants)
    return problems


def check_cases(folder, constants, size=2):
    problems = []
    folders = sorted(path for path in Path(folder).iterdir() if (path / "index.txt").exists())
    if not folders:
        return [f"no scenarios in {folder}"]
    for path in folders:
        found = check_case(path, constants, size)
        print(f"  {path.name}: {'ok' if not found else found[0]}")
        problems += [f"{path.name}: {problem}" for problem in found]
    return problems


def print_tables(constants, size=2):
    offsets = constants["TWID_READ_OFFSET"]
    print(f"BUTTERFLIES = {size}, TWID_READ_OFFSET = {offsets}")
    for inverse in (0, 1):
        print(f"window start phase per stage, {'inverse' if inverse else 'forward'}:",
              [window_phase(offsets, stage, inverse, size) for stage in range(8)])
    packed = 3 if size == 2 else 1
    for inverse in (0, 1):
        print(f"slot {packed} phase table, {'inverse' if inverse else 'forward'} (phase: stage/group):")
        table = slot3_table(offsets, inverse, size)
        print("  " + " ".join(f"{phase}:{entry[0]}/{entry[1]}" if entry else f"{phase}:-"
                              for phase, entry in enumerate(table)))
    for inverse in (0, 1):
        for stage in range(8):
            bits, split = page_address_bits(stage, inverse, size)
            print(f"{'inverse' if inverse else 'forward'} stage {stage}: address "
                  f"{' '.join(f'c{bit}' for bit in reversed(bits)) or '0'}{', split' if split else ''}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check")
    parser.add_argument("--quick", action="store_true", help="short lengths only")
    parser.add_argument("--cases", nargs="?", const="tests/cases", help="also rebuild the vectors in this folder")
    parser.add_argument("--tables", action="store_true", help="print the packed slot and page address tables")
    parser.add_argument("--size", type=int, choices=(1, 2), default=2, help="butterflies per stage")
    arguments = parser.parse_args(argv)
    size = arguments.size
    try:
        constants, sources = schedule_constants(size=size)
    except PackageError as error:
        print(f"FAIL package: {error}")
        print("0 passed, 1 failed")
        return 1
    if arguments.tables:
        print_tables(constants, size)
        return 0
    full = not arguments.quick
    checks = [
        ("moduli", lambda: check_moduli_list(full)),
        ("references", lambda: check_references(full)),
        ("shoup", lambda: check_shoup(full)),
        ("chain", lambda: check_chain(full, size)),
        ("bank_map", lambda: check_bank(full, size)),
        ("stream", lambda: check_stream(full, constants, size)),
        ("scratchpad_timing", lambda: check_scratchpad_timing(full, constants, size)),
        ("secded", lambda: check_secded(full)),
        ("protocol", lambda: check_protocol(full)),
    ]
    if full:
        checks.append(("package_schedule", lambda: check_package(full, sources, constants)))
    if arguments.cases:
        checks.append(("cases", lambda: check_cases(arguments.cases, constants, size)))
    passed = failed = 0
    for name, function in checks:
        try:
            problems = function()
        except Exception as error:  # a crash is a failure, never a skip
            problems = [f"{type(error).__name__}: {error}"]
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
