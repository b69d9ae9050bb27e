from .arith import rev8
from .geometry import BLOCK, PORT_LANES, SIZE_2, STAGES, geometry, layout_position

BEATS = SIZE_2.beats
LANES = SIZE_2.lanes

# Position bit held by each stream index bit at BUTTERFLIES = 2: lanes (l1, l0), beat (c5 .. c0)
ENTRY_LANES = SIZE_2.entry_lanes
ENTRY_BEAT = SIZE_2.entry_beat
EXIT_LANES = SIZE_2.exit_lanes
EXIT_BEAT = SIZE_2.exit_beat


def entry_position(beat, lane, size=2):
    return layout_position(geometry(size).entry_layout(), beat, lane)


def exit_position(beat, lane, size=2):
    return layout_position(geometry(size).exit_layout(), beat, lane)


def passes(log2n):
    return 1 if log2n == 8 else 2


def blocks(log2n):
    return 1 << (log2n - 8)


def mode_mask(log2n, inverse, pass_index):
    """Bit k set when chain stage k does butterflies, clear when it is in swap mode."""
    if pass_index == 0:
        return 0xFF
    if inverse:
        return (1 << (log2n - 8)) - 1
    return (0xFF << (16 - log2n)) & 0xFF


def block_elements(log2n, inverse, pass_index, block):
    """Element index held at each block position 0..255."""
    stride = 1 << (log2n - 8)
    elements = [0] * BLOCK
    for p in range(BLOCK):
        if not inverse and pass_index == 0:
            elements[p] = block + stride * p
        elif not inverse:
            elements[p] = BLOCK * block + p
        elif pass_index == 0:
            elements[p] = BLOCK * block + rev8(p)
        else:
            x = rev8(p)
            u = x & (stride - 1)
            w = x >> (log2n - 8)
            elements[p] = block + stride * w + BLOCK * u
    return elements


def entry_beats(log2n, inverse, pass_index, block, size=2):
    """Element index for each (beat, lane) of a block entering the chain."""
    shape = geometry(size)
    elements = block_elements(log2n, inverse, pass_index, block)
    return [[elements[entry_position(c, l, size)] for l in range(shape.lanes)] for c in range(shape.beats)]


def exit_beats(log2n, inverse, pass_index, block, size=2):
    shape = geometry(size)
    elements = block_elements(log2n, inverse, pass_index, block)
    return [[elements[exit_position(c, l, size)] for l in range(shape.lanes)] for c in range(shape.beats)]


def port_beats(chain_beats):
    """Port beats of four lanes from chain beats, which fill the lanes from lane 0 up."""
    lanes = [element for beat in chain_beats for element in beat]
    return [lanes[index:index + PORT_LANES] for index in range(0, len(lanes), PORT_LANES)]


def input_order(log2n, inverse, size=2):
    """Element index of every lane of every data beat of a transform, in stream order."""
    order = []
    for block in range(blocks(log2n)):
        order.extend(port_beats(entry_beats(log2n, inverse, 0, block, size)))
    return order


def output_order(log2n, inverse, size=2):
    final = passes(log2n) - 1
    order = []
    for block in range(blocks(log2n)):
        order.extend(port_beats(exit_beats(log2n, inverse, final, block, size)))
    return order
