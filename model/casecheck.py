from pathlib import Path

from .bankmap import row_of
from .engine import emulate_transform
from .ntt import forward_stages, inverse_stages
from .orders import BEATS, input_order
from .protocol import parse_input
from .schedule import FRAME, Flush, Transform, build_frames, pages_from_stream
from .secded import encode, decode


def read_hex(path, width_digits):
    lines = []
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        if len(line) != width_digits:
            raise ValueError(f"{path}:{number}: {len(line)} digits, expected {width_digits}")
        lines.append(int(line, 16))
    return lines


def check_case(folder, constants, size=2):
    """Rebuild a scenario's expected output from its input files alone; return a list of problems."""
    folder = Path(folder)
    problems = []
    index = {}
    for line in (folder / "index.txt").read_text().splitlines():
        key, value = line.split()
        index[key] = int(value)
    coef = read_hex(folder / "coef_in.hex", 33)
    twid = read_hex(folder / "twid_in.hex", 65)
    out = read_hex(folder / "coef_out.hex", 34)
    fault_words = (folder / "faults.hex").read_text().split()
    for key, count in (("coef_in_beats", len(coef)), ("twid_in_beats", len(twid)),
                       ("coef_out_beats", len(out)), ("faults", len(fault_words) // 3)):
        if index.get(key) != count:
            problems.append(f"{key}: index {index.get(key)}, file {count}")

    beats = [(word & ((1 << 128) - 1), (word >> 128) & 1, (word >> 129) & 1) for word in coef]
    items, state = parse_input(beats, lambda log2n, inverse: input_order(log2n, inverse, size))
    if state["incomplete"]:
        problems.append("coefficient stream ends inside a transform")
        return problems
    frames = build_frames(items, constants)
    if len(frames) * FRAME != len(twid):
        problems.append(f"{len(twid)} twiddle beats for {len(frames)} frames")
        return problems
    stream = [([(word >> (64 * slot)) & ((1 << 64) - 1) for slot in range(4)], (word >> 256) & 1)
              for word in twid]

    # twiddle tlast against the flush rule
    expected_tlast = [0] * len(stream)
    for position, frame in enumerate(frames):
        following = frames[position + 1] if position + 1 < len(frames) else None
        if frame.kind == "flush" and (following is None or following.kind != "flush"
                                      or following.item != frame.item):
            expected_tlast[position * FRAME + FRAME - 1] = 1
    mismatches = [u for u, (_, tlast) in enumerate(stream) if tlast != expected_tlast[u]]
    first_mismatch = mismatches[0] if mismatches else None

    # Shoup halves must match their w
    for u, (words, _) in enumerate(stream):
        for word in words:
            if word and (word >> 28) & 0xF:
                problems.append(f"twiddle beat {u}: bits 31:28 of a pair are not zero")
                return problems

    # faults: stored word is encode(data) ^ flip
    faults = []
    for position in range(0, len(fault_words), 3):
        row, data, flip = (int(word, 16) for word in fault_words[position:position + 3])
        faults.append((row, data, flip))

    expected = []
    for item_number, item in enumerate(items):
        if not isinstance(item, Transform):
            continue
        block_frames = {(frame.pass_index, frame.block): position
                        for position, frame in enumerate(frames)
                        if frame.has_block and frame.item == item_number}
        try:
            output, scratchpad = emulate_transform(
                item.data, item.log2n, item.inverse, item.q,
                lambda pass_index, block: pages_from_stream(stream, frames, constants,
                                                            block_frames[(pass_index, block)], size),
                size)
        except TypeError:
            problems.append(f"item {item_number}: a twiddle page was read before it was written")
            return problems
        flags = {}
        if scratchpad is not None:
            from .orders import block_elements, blocks
            for block in range(blocks(item.log2n)):
                for element in block_elements(item.log2n, item.inverse, 1, block):
                    for row, data, flip in faults:
                        if row_of(element) == row and scratchpad[element] == data:
                            _, corrected, uncorrectable = decode(encode(data) ^ flip)
                            old = flags.get(block, (0, 0))
                            flags[block] = (old[0] | corrected, old[1] | uncorrectable)
        last_launch = {block: block_frames[(max(p for p, _ in block_frames), block)] * FRAME
                       for _, block in block_frames}
        for beat_number, beat in enumerate(output):
            block = beat_number // BEATS
            corrected, uncorrectable = flags.get(block, (0, 0))
            protocol = item.protocol_error or (first_mismatch is not None
                                               and first_mismatch <= last_launch[block] + FRAME - 1)
            tuser = (int(protocol) << 2) | (int(uncorrectable) << 1) | int(corrected)
            expected.append((beat, tuser, int(beat_number == len(output) - 1), not uncorrectable))

    if len(expected) != len(out):
        problems.append(f"{len(out)} output beats in the file, {len(expected)} rebuilt")
        return problems
    for number, (word, (lanes, tuser, tlast, compare)) in enumerate(zip(out, expected)):
        data = [(word >> (32 * lane)) & 0xFFFF_FFFF for lane in range(4)]
        if (word >> 128) & 7 != tuser or (word >> 131) & 1 != tlast or (word >> 132) & 1 != int(compare):
            problems.append(f"output beat {number}: flags {word >> 128:#x}, rebuilt tuser {tuser} tlast {tlast}")
        elif compare and data != lanes:
            problems.append(f"output beat {number}: data differ from the chain run")
        if len(problems) > 5:
            break
    return problems
