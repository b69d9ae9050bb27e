import argparse
import random
import sys
import zlib
from collections import Counter
from functools import lru_cache
from pathlib import Path

from .arith import MODULI, STAND_IN_MODULI
from .bankmap import bank_of, row_of
from .constants import schedule_constants, check_constants, PackageError
from .ntt import forward_stages, inverse_stages, twiddle_tables
from .orders import BEATS, blocks, block_elements, entry_beats, input_order, output_order
from .protocol import config_word, data_word, flush_beat, parse_input, transform_beats
from .schedule import FRAME, Flush, Transform, build_frames, twiddle_stream, ScheduleError

FLIP_SINGLE_DATA = 1 << 5
FLIP_SINGLE_CHECK = 1 << 34
FLIP_DOUBLE_DATA = (1 << 3) | (1 << 17)
FLIP_DOUBLE_MIXED = (1 << 9) | (1 << 36)


@lru_cache(maxsize=None)
def tables(q, log2n):
    return twiddle_tables(q, log2n)


@lru_cache(maxsize=None)
def cached_input_order(log2n, inverse, size=2):
    return input_order(log2n, inverse, size)


@lru_cache(maxsize=None)
def cached_output_order(log2n, inverse, size=2):
    return output_order(log2n, inverse, size)


def transform_result(item):
    stages = inverse_stages if item.inverse else forward_stages
    return stages(list(item.data), item.q, item.log2n, 0, item.log2n, tables(item.q, item.log2n))


def pass1_result(item):
    stages = inverse_stages if item.inverse else forward_stages
    return stages(list(item.data), item.q, item.log2n, 0, 8, tables(item.q, item.log2n))


class Scenario:
    """A bench case: what is sent on both inputs and what must leave."""

    def __init__(self, name, large=False, size=2):
        self.name = name
        self.large = large
        self.size = size
        self.random = random.Random(zlib.crc32(name.encode()))
        self.beats = []
        self.faults = []            # (transform number, pass-2 block, flip, lane or None)
        self.twid_tlast_moves = []  # (flush number, shift in beats)

    def transform(self, log2n, inverse, modulus, **errors):
        q = MODULI[modulus] if modulus < len(MODULI) else modulus
        data = [self.random.randrange(q) for _ in range(1 << log2n)]
        item = Transform(log2n, inverse, q, data)
        self.beats.extend(transform_beats(item, cached_input_order(log2n, inverse, self.size), **errors))
        return self

    def flush(self, tlast=1):
        self.beats.append(flush_beat(tlast))
        return self

    def raw(self, beats):
        self.beats.extend(beats)
        return self

    def fault(self, transform_number, block, flip, lane=None):
        self.faults.append((transform_number, block, flip, lane))
        return self

    def move_flush_tlast(self, flush_number, shift):
        self.twid_tlast_moves.append((flush_number, shift))
        return self


def expected(scenario, constants):
    """Engine items, frames, twiddle beats, output beats and fault list of a scenario."""
    size = scenario.size
    items, state = parse_input(scenario.beats, lambda log2n, inverse: cached_input_order(log2n, inverse, size))
    if state["incomplete"]:
        raise ValueError(f"{scenario.name}: the coefficient stream ends inside a transform")
    if not items or not isinstance(items[-1], Flush):
        raise ValueError(f"{scenario.name}: a scenario must end with a flush")
    frames = build_frames(items, constants)
    stream = twiddle_stream(items, frames, constants, size)

    # twiddle tlast misplaced on purpose
    mismatch = None
    flush_ends = [u for u, (_, tlast) in enumerate(stream) if tlast]
    for flush_number, shift in scenario.twid_tlast_moves:
        end = flush_ends[flush_number]
        words, _ = stream[end]
        stream[end] = (words, 0)
        moved = stream[end + shift]
        stream[end + shift] = (moved[0], 1)
        first = min(end, end + shift)
        mismatch = first if mismatch is None else min(mismatch, first)

    transforms = [item for item in items if isinstance(item, Transform)]
    launches = {}
    for index, frame in enumerate(frames):
        if frame.has_block and frame.final:
            launches[(frame.item, frame.block)] = index * FRAME

    # SEC-DED faults on pass-1 results
    writes = Counter()
    pass1 = {}
    for index, item in enumerate(items):
        if isinstance(item, Transform) and item.log2n > 8:
            pass1[index] = pass1_result(item)
            for element, value in enumerate(pass1[index]):
                writes[(row_of(element), value)] += 1
    block_flags = {}
    fault_words = []
    transform_index = [index for index, item in enumerate(items) if isinstance(item, Transform)]
    for transform_number, block, flip, lane in scenario.faults:
        index = transform_index[transform_number]
        item = items[index]
        candidates = block_elements(item.log2n, item.inverse, 1, block)
        if lane is not None:
            candidates = [beat[lane] for beat in entry_beats(item.log2n, item.inverse, 1, block, size)]
        for element in candidates:
            value = pass1[index][element]
            if writes[(row_of(element), value)] == 1:
                break
        else:
            raise ValueError(f"{scenario.name}: no unique scratchpad word in block {block}")
        writes[(row_of(element), value)] += 1
        single = bin(flip).count("1") == 1
        corrected, uncorrectable = block_flags.get((index, block), (0, 0))
        block_flags[(index, block)] = (corrected | single, uncorrectable | (not single))
        fault_words.append((row_of(element), value, flip, bank_of(element), element, index, block))

    outputs = []
    for index, item in enumerate(items):
        if not isinstance(item, Transform):
            continue
        result = transform_result(item)
        order = cached_output_order(item.log2n, item.inverse, size)
        count = len(order)
        for beat_number, elements in enumerate(order):
            block = beat_number // BEATS
            corrected, uncorrectable = block_flags.get((index, block), (0, 0))
            protocol = item.protocol_error
            if mismatch is not None and mismatch <= launches[(index, block)] + FRAME - 1:
                protocol = True
            tuser = (int(protocol) << 2) | (int(uncorrectable) << 1) | int(corrected)
            tlast = int(beat_number == count - 1)
            outputs.append((data_word([result[e] for e in elements]), tuser, tlast, int(not uncorrectable)))
    return items, frames, stream, outputs, fault_words


def write_scenario(scenario, constants, provisional, root):
    items, frames, stream, outputs, faults = expected(scenario, constants)
    folder = Path(root) / scenario.name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "coef_in.hex", "w") as handle:
        for tdata, tuser, tlast in scenario.beats:
            handle.write(f"{(tlast << 1) | tuser:01x}{tdata:032x}\n")
    with open(folder / "twid_in.hex", "w") as handle:
        for words, tlast in stream:
            tdata = sum(word << (64 * slot) for slot, word in enumerate(words))
            handle.write(f"{tlast:01x}{tdata:064x}\n")
    with open(folder / "coef_out.hex", "w") as handle:
        for tdata, tuser, tlast, check in outputs:
            handle.write(f"{(check << 4) | (tlast << 3) | tuser:02x}{tdata:032x}\n")
    with open(folder / "faults.hex", "w") as handle:
        for row, data, flip, *_ in faults:
            handle.write(f"{row:03x} {data:08x} {flip:010x}\n")
    transforms = [item for item in items if isinstance(item, Transform)]
    index = {
        "coef_in_beats": len(scenario.beats),
        "twid_in_beats": len(stream),
        "coef_out_beats": len(outputs),
        "faults": len(faults),
        "transforms": len(transforms),
        "flushes": sum(isinstance(item, Flush) for item in items),
        "frames": len(frames),
        "schedule_provisional": int(provisional),
    }
    with open(folder / "index.txt", "w") as handle:
        for key, value in index.items():
            handle.write(f"{key} {value}\n")
    with open(folder / "items.txt", "w") as handle:
        for number, item in enumerate(items):
            if isinstance(item, Flush):
                handle.write(f"{number} flush\n")
            else:
                handle.write(f"{number} transform log2n {item.log2n} {'inverse' if item.inverse else 'forward'} "
                             f"q {item.q} protocol_error {int(item.protocol_error)}\n")
        for row, data, flip, bank, element, item_number, block in faults:
            handle.write(f"fault item {item_number} block {block} element {element} bank {bank} "
                         f"row {row} data {data:#010x} flip {flip:#012x}\n")
    return index


def scenarios(workload_transforms=4):
    cases = []

    # every length and direction, one transform per modulus, back to back
    for log2n in range(8, 17):
        for inverse in (0, 1):
            moduli = 3 if log2n <= 12 else 1
            case = Scenario(f"len{log2n:02d}_{'inv' if inverse else 'fwd'}", large=log2n >= 12)
            for modulus in range(moduli):
                case.transform(log2n, inverse, modulus)
            cases.append(case.flush())

    case = Scenario("mixed_b2b")
    for log2n, inverse, modulus in ((8, 0, 0), (10, 0, 1), (9, 1, 2), (8, 1, 3), (11, 0, 1),
                                    (10, 1, 0), (8, 0, 2), (9, 1, 3), (9, 0, 0)):
        case.transform(log2n, inverse, modulus)
    cases.append(case.flush())

    cases.append(Scenario("flush_first").flush().transform(10, 0, 0).flush())
    cases.append(Scenario("flush_between").transform(9, 0, 1).flush().transform(9, 1, 1).flush()
                 .flush().transform(8, 0, 2).flush())
    cases.append(Scenario("reset_fwd256").transform(8, 0, 0).flush())
    cases.append(Scenario("reset_inv256").transform(8, 1, 0).flush())
    cases.append(Scenario("two_pass_b2b").transform(10, 0, 0).transform(10, 0, 1)
                 .transform(9, 1, 2).transform(9, 1, 3).flush())

    cases.append(Scenario("secded").transform(10, 0, 0).transform(10, 1, 1).flush()
                 .fault(0, 1, FLIP_SINGLE_DATA).fault(0, 3, FLIP_DOUBLE_DATA)
                 .fault(1, 0, FLIP_SINGLE_CHECK).fault(1, 2, FLIP_DOUBLE_MIXED))

    # one single-bit error read through each lane of pass 2
    cases.append(Scenario("secded_lanes").transform(9, 1, 3).flush()
                 .fault(0, 0, FLIP_SINGLE_DATA, lane=0).fault(0, 0, FLIP_SINGLE_DATA, lane=1)
                 .fault(0, 1, FLIP_SINGLE_DATA, lane=2).fault(0, 1, FLIP_SINGLE_DATA, lane=3))

    case = Scenario("odd_moduli")
    for q in STAND_IN_MODULI:
        for log2n, inverse in ((8, 0), (8, 1), (9, 0), (9, 1)):
            case.transform(log2n, inverse, q)
    cases.append(case.flush())

    cases.append(Scenario("err_tlast_early").transform(9, 0, 0, tlast_at=100).transform(8, 0, 1).flush())
    cases.append(Scenario("err_tlast_late").transform(9, 1, 0, extra=1).transform(8, 1, 1)
                 .transform(8, 1, 2).flush())
    cases.append(Scenario("err_data_without_config").raw([(0x1234, 0, 0), (0x5678, 0, 0), (0, 0, 1)])
                 .transform(8, 0, 0).transform(8, 0, 1).flush())
    # a configuration beat inside a transform is taken as data; its lanes stay below q
    case = Scenario("err_config_mid_transform").transform(9, 0, 0, tlast_at=200)
    del case.beats[1 + 64:]
    case.transform(8, 0, 1).transform(8, 0, 2).flush()
    cases.append(case)
    # The bad configurations follow a 256-point transform, whose last data beat has the
    # next beat examined as a configuration at the frame boundary.
    cases.append(Scenario("err_length_range").transform(8, 0, 2)
                 .raw([(config_word(17, 1, MODULI[0]), 1, 0), (2, 0, 1)])
                 .raw([(config_word(7, 0, MODULI[0]), 1, 0)] + [(1, 0, int(i == 31)) for i in range(32)])
                 .transform(8, 0, 0).transform(8, 1, 1).flush())
    cases.append(Scenario("err_modulus_range").transform(8, 0, 2)
                 .raw([(config_word(8, 0, MODULI[0] - 1), 1, 0)] + [(3, 0, int(i == 63)) for i in range(64)])
                 .raw([(config_word(8, 0, 0x07FF_FFFF), 1, 0)] + [(4, 0, int(i == 63)) for i in range(64)])
                 .transform(8, 0, 0).transform(9, 0, 1).flush())
    cases.append(Scenario("err_flush_tlast").transform(8, 0, 0).flush(tlast=0).transform(8, 0, 1).flush())
    cases.append(Scenario("err_twid_tlast").transform(8, 0, 0).flush().transform(8, 0, 1).flush()
                 .move_flush_tlast(0, -1))

    case = Scenario("workload_fwd", large=True)
    for number in range(workload_transforms):
        case.transform(16, 0, number % len(MODULI))
    cases.append(case.flush())
    case = Scenario("workload_alt", large=True)
    for number in range(workload_transforms):
        case.transform(16, number % 2, number % len(MODULI))
    cases.append(case.flush())
    return cases


def size1_scenarios():
    """The short set at BUTTERFLIES = 1, written into tests/cases/size1."""
    cases = [
        Scenario("fwd256", size=1).transform(8, 0, 0).flush(),
        Scenario("inv256", size=1).transform(8, 1, 1).flush(),
        Scenario("fwd1024", size=1).transform(10, 0, 2).flush(),
        Scenario("inv512", size=1).transform(9, 1, 3).flush(),
        Scenario("mixed_b2b", size=1).transform(8, 0, 0).transform(8, 0, 1).transform(9, 0, 2)
        .transform(8, 1, 3).transform(10, 1, 0).transform(9, 0, 1).flush(),
        Scenario("flush_between", size=1).flush().transform(9, 0, 0).flush().transform(8, 1, 2).flush(),
        Scenario("secded", size=1).transform(10, 0, 0).transform(9, 1, 1).flush()
        .fault(0, 1, FLIP_SINGLE_DATA).fault(0, 3, FLIP_DOUBLE_DATA)
        .fault(1, 0, FLIP_SINGLE_CHECK).fault(1, 1, FLIP_DOUBLE_MIXED),
        Scenario("err_twid_tlast", size=1).transform(8, 0, 0).flush().transform(8, 0, 1).flush()
        .move_flush_tlast(0, -1),

        # direction change after reset
        Scenario("inv256_fwd256", size=1).transform(8, 1, 0).transform(8, 0, 1).flush(),
        Scenario("fwd256_inv256", size=1).transform(8, 0, 0).transform(8, 1, 1).flush(),
        Scenario("inv65536_fwd256", large=True, size=1).transform(16, 1, 2).transform(8, 0, 3).flush(),
        Scenario("fwd65536_inv256", large=True, size=1).transform(16, 0, 2).transform(8, 1, 3).flush(),
    ]
    return cases


def parse_arguments(argv):
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
    parser.add_argument("--size", type=int, choices=(1, 2), default=2,
                        help="butterflies per stage; the set at 1 goes into tests/cases/size1")
    parser.add_argument("--out")
    parser.add_argument("--set", choices=("small", "large", "all"), default="small")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--workload-transforms", type=int, default=4)
    parser.add_argument("--twid-read-offset", type=lambda s: [int(v) for v in s.split(",")])
    parser.add_argument("--chain-exit-latency", type=int)
    parser.add_argument("--lead-in-frames", type=int)
    parser.add_argument("--dir-gap-frames", type=int)
    parser.add_argument("--loop-gap-frames", type=int)
    parser.add_argument("--flush-frames", type=int)
    return parser.parse_args(argv)


def main(argv=None):
    arguments = parse_arguments(argv)
    overrides = {
        "TWID_READ_OFFSET": arguments.twid_read_offset,
        "CHAIN_EXIT_LATENCY": arguments.chain_exit_latency,
        "LEAD_IN_FRAMES": arguments.lead_in_frames,
        "DIR_GAP_FRAMES": arguments.dir_gap_frames,
        "LOOP_GAP_FRAMES": arguments.loop_gap_frames,
        "FLUSH_FRAMES": arguments.flush_frames,
    }
    if arguments.out is None:
        arguments.out = "tests/cases" if arguments.size == 2 else "tests/cases/size1"
    try:
        constants, sources = schedule_constants(overrides, size=arguments.size)
    except PackageError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for name in ("TWID_READ_OFFSET", "CHAIN_EXIT_LATENCY", "LEAD_IN_FRAMES", "DIR_GAP_FRAMES",
                 "LOOP_GAP_FRAMES", "FLUSH_FRAMES"):
        print(f"{name} = {constants[name]} ({sources[name]})")
    problems = check_constants(constants)
    if problems:
        for problem in problems:
            print(f"error: {problem}", file=sys.stderr)
        return 1
    provisional = any(source != "package" for name, source in sources.items())
    selected = []
    cases = scenarios(arguments.workload_transforms) if arguments.size == 2 else size1_scenarios()
    for case in cases:
        if arguments.only and case.name not in arguments.only:
            continue
        if not arguments.only and arguments.size == 2 and arguments.set != "all" \
                and case.large != (arguments.set == "large"):
            continue
        selected.append(case)
    if not arguments.only and arguments.size == 1 and arguments.set != "all":
        selected = [case for case in selected if case.large == (arguments.set == "large")]
    if arguments.only and len(selected) != len(arguments.only):
        print("error: unknown scenario in --only", file=sys.stderr)
        return 1
    for case in selected:
        if arguments.list:
            print(case.name)
            continue
        try:
            index = write_scenario(case, constants, provisional, arguments.out)
        except (ScheduleError, ValueError) as error:
            print(f"error: {case.name}: {error}", file=sys.stderr)
            return 1
        print(f"{case.name}: " + ", ".join(f"{key} {value}" for key, value in index.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
