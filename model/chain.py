from .arith import shoup_mul
from .orders import (BEATS, LANES, STAGES, ENTRY_LANES, ENTRY_BEAT, EXIT_LANES, EXIT_BEAT)
from .ntt import twiddle_forward, twiddle_inverse


def stage_layouts():
    """Position bit held by each stream index bit at the input of every chain stage.

    A layout maps 'l1', 'l0', 'c5'..'c0' to position bits.
    """
    layout = {"l1": ENTRY_LANES[0], "l0": ENTRY_LANES[1]}
    for index, bit in enumerate(ENTRY_BEAT):
        layout[f"c{5 - index}"] = bit
    layouts = []
    for pair in range(4):
        layouts.append(dict(layout))
        layout["l1"], layout["l0"] = layout["l0"], layout["l1"]
        layouts.append(dict(layout))
        if pair < 3:
            layout["l0"], layout[f"c{pair}"] = layout[f"c{pair}"], layout["l0"]
            layout["l1"], layout[f"c{5 - pair}"] = layout[f"c{5 - pair}"], layout["l1"]
    exit_layout = {"l1": EXIT_LANES[0], "l0": EXIT_LANES[1]}
    for index, bit in enumerate(EXIT_BEAT):
        exit_layout[f"c{5 - index}"] = bit
    assert layout == exit_layout, "exchange rules do not reach the exit order"
    return layouts


def group_bits(stage, inverse):
    """Position bits of the twiddle group index, LSB first."""
    if not inverse:
        return [8 - stage + i for i in range(stage)]
    return [6 - stage - i for i in range(7 - stage)]


def split_stage(stage, inverse):
    """True when the two butterflies of the stage take alternate groups."""
    return (stage % 2 == 1) != bool(inverse)


def page_address_bits(stage, inverse):
    """Beat bits that form the page read address, LSB first, and the split flag."""
    layout = stage_layouts()[stage]
    where = {bit: name for name, bit in layout.items()}
    bits = group_bits(stage, inverse)
    split = split_stage(stage, inverse)
    if split:
        assert where[bits[0]] == "l1", (stage, inverse)
        bits = bits[1:]
    names = [where[bit] for bit in bits]
    assert all(name.startswith("c") for name in names), (stage, inverse, names)
    return [int(name[1]) for name in names], split


def page_address(stage, inverse, beat):
    address_bits, _ = page_address_bits(stage, inverse)
    return sum(((beat >> bit) & 1) << i for i, bit in enumerate(address_bits))


def group_of(stage, inverse, butterfly, address):
    if split_stage(stage, inverse):
        return (address << 1) | butterfly
    return address


def twiddle_value(log2n, inverse, q, pass_index, block, stage, group):
    """Twiddle w for a chain stage and local group, or None in swap mode."""
    from .orders import mode_mask
    if not (mode_mask(log2n, inverse, pass_index) >> stage) & 1:
        return None
    if not inverse:
        if pass_index == 0:
            return twiddle_forward(q, log2n, (1 << stage) + group)
        full_stage = log2n - 8 + stage
        return twiddle_forward(q, log2n, (1 << full_stage) + (block << stage) + group)
    if pass_index == 0:
        groups = 1 << (log2n - stage - 1)
        return twiddle_inverse(q, log2n, groups + (block << (7 - stage)) + group)
    groups = 1 << (log2n - stage - 9)
    return twiddle_inverse(q, log2n, groups + (group & (groups - 1)))


def direct_pages(log2n, inverse, q, pass_index, block):
    """Page contents that the stream should deliver: pages[stage][butterfly][address] = w."""
    pages = []
    for stage in range(STAGES):
        depth = 1 << (len(group_bits(stage, inverse)) - (1 if split_stage(stage, inverse) else 0))
        per_butterfly = []
        for butterfly in range(2):
            words = []
            for address in range(depth):
                group = group_of(stage, inverse, butterfly, address)
                words.append(twiddle_value(log2n, inverse, q, pass_index, block, stage, group))
            per_butterfly.append(words)
        pages.append(per_butterfly)
    return pages


def _exchange(beats, lane_bit, beat_bit):
    result = [[0] * LANES for _ in range(BEATS)]
    for c in range(BEATS):
        for l in range(LANES):
            lane_value = (l >> lane_bit) & 1
            beat_value = (c >> beat_bit) & 1
            new_c = (c & ~(1 << beat_bit)) | (lane_value << beat_bit)
            new_l = (l & ~(1 << lane_bit)) | (beat_value << lane_bit)
            result[new_c][new_l] = beats[c][l]
    return result


def run_block(beats, q, inverse, mode, pages):
    """Cycle-free chain: 64 beats of 4 lanes in entry order in, exit order out.

    pages[stage][butterfly][address] gives the twiddle w (None where unused).
    """
    beats = [list(beat) for beat in beats]
    for stage in range(STAGES):
        if stage % 2 == 1:
            beats = [[beat[0], beat[2], beat[1], beat[3]] for beat in beats]
        if (mode >> stage) & 1:
            for c in range(BEATS):
                address = page_address(stage, inverse, c)
                for butterfly in range(2):
                    w = pages[stage][butterfly][address]
                    w_shoup = (w << 32) // q
                    a = beats[c][2 * butterfly]
                    b = beats[c][2 * butterfly + 1]
                    if not inverse:
                        t = shoup_mul(b, w, w_shoup, q)
                        beats[c][2 * butterfly] = (a + t) % q
                        beats[c][2 * butterfly + 1] = (a - t) % q
                    else:
                        beats[c][2 * butterfly] = (a + b) % q
                        beats[c][2 * butterfly + 1] = shoup_mul((a - b) % q, w, w_shoup, q)
        if stage % 2 == 1 and stage < 7:
            pair = stage // 2
            beats = _exchange(beats, 0, pair)
            beats = _exchange(beats, 1, 5 - pair)
    return beats
