from functools import lru_cache

from .arith import shoup_mul
from .geometry import STAGES, geometry, layout_position, stage_layouts
from .ntt import twiddle_forward, twiddle_inverse


def group_bits(stage, inverse):
    """Position bits of the twiddle group index, LSB first."""
    if not inverse:
        return [8 - stage + i for i in range(stage)]
    return [6 - stage - i for i in range(7 - stage)]


def split_stage(stage, inverse, size=2):
    """True when the two butterflies of the stage take alternate groups."""
    return size == 2 and (stage % 2 == 1) != bool(inverse)


def full_stage(stage, inverse):
    """The stage that needs 128 pairs a block (forward 7, inverse 0)."""
    return stage == (0 if inverse else 7)


def beat_indexed(stage, inverse, size=2):
    """At BUTTERFLIES = 1 the 128-pair stage keeps one pair per beat, at the beat's own address."""
    return size == 1 and full_stage(stage, inverse)


def page_address_bits(stage, inverse, size=2):
    """Beat bits that form the page read address, LSB first, and the split flag."""
    layout = stage_layouts(size)[stage]
    where = {bit: name for name, bit in layout.items()}
    if beat_indexed(stage, inverse, size):
        return list(range(geometry(size).beat_bits)), False
    bits = group_bits(stage, inverse)
    split = split_stage(stage, inverse, size)
    if split:
        assert where[bits[0]] == "l1", (stage, inverse)
        bits = bits[1:]
    names = [where[bit] for bit in bits]
    assert all(name.startswith("c") for name in names), (stage, inverse, names)
    return [int(name[1]) for name in names], split


def page_address(stage, inverse, beat, size=2):
    address_bits, _ = page_address_bits(stage, inverse, size)
    return sum(((beat >> bit) & 1) << i for i, bit in enumerate(address_bits))


def group_at_beat(stage, inverse, beat, size=2):
    """Group of the pair that a one-butterfly stage uses on a beat."""
    layout = stage_layouts(size)[stage]
    position = layout_position(layout, beat, 0)
    return sum(((position >> bit) & 1) << i for i, bit in enumerate(group_bits(stage, inverse)))


def group_of(stage, inverse, butterfly, address, size=2):
    if beat_indexed(stage, inverse, size):
        return group_at_beat(stage, inverse, address, size)
    if split_stage(stage, inverse, size):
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


def page_depth(stage, inverse, size=2):
    if beat_indexed(stage, inverse, size):
        return geometry(size).beats
    return 1 << (len(group_bits(stage, inverse)) - (1 if split_stage(stage, inverse, size) else 0))


def direct_pages(log2n, inverse, q, pass_index, block, size=2):
    """Page contents that the stream should deliver: pages[stage][butterfly][address] = w."""
    pages = []
    for stage in range(STAGES):
        per_butterfly = []
        for butterfly in range(size):
            words = []
            for address in range(page_depth(stage, inverse, size)):
                group = group_of(stage, inverse, butterfly, address, size)
                words.append(twiddle_value(log2n, inverse, q, pass_index, block, stage, group))
            per_butterfly.append(words)
        pages.append(per_butterfly)
    return pages


@lru_cache(maxsize=None)
def relayout_map(size, stage):
    """Flat place (beat, lane) at the input of `stage` of every flat place at the input of the stage before."""
    shape = geometry(size)
    layouts = stage_layouts(size)
    places = {}
    for c in range(shape.beats):
        for l in range(shape.lanes):
            places[layout_position(layouts[stage], c, l)] = c * shape.lanes + l
    return tuple(places[layout_position(layouts[stage - 1], c, l)]
                 for c in range(shape.beats) for l in range(shape.lanes))


def relayout(beats, size, stage):
    """Move every coefficient from its place under the layout of stage - 1 to its place under that of stage."""
    lanes = geometry(size).lanes
    flat = [0] * (len(beats) * lanes)
    for index, target in enumerate(relayout_map(size, stage)):
        flat[target] = beats[index // lanes][index % lanes]
    return [flat[c * lanes:(c + 1) * lanes] for c in range(len(beats))]


def run_block(beats, q, inverse, mode, pages, size=2):
    """Cycle-free chain: a block of beats in entry order in, exit order out.

    The exchanges between stages are replayed as moves from one stage's layout to the next.
    pages[stage][butterfly][address] gives the twiddle w (None where unused).
    """
    shape = geometry(size)
    beats = [list(beat) for beat in beats]
    for stage in range(STAGES):
        if stage > 0:
            beats = relayout(beats, size, stage)
        if (mode >> stage) & 1:
            for c in range(shape.beats):
                address = page_address(stage, inverse, c, size)
                for butterfly in range(size):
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
    return beats
