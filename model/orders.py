from .arith import rev8

BLOCK = 256
BEATS = 64
LANES = 4
STAGES = 8

# Position bit held by each stream index bit: lanes (l1, l0), beat (c5, c4, c3, c2, c1, c0)
ENTRY_LANES = (6, 7)
ENTRY_BEAT = (4, 2, 0, 1, 3, 5)
EXIT_LANES = (1, 0)
EXIT_BEAT = (7, 5, 3, 2, 4, 6)


def position(lane_bits, beat_bits, beat, lane):
    bits = {}
    bits[lane_bits[0]] = (lane >> 1) & 1
    bits[lane_bits[1]] = lane & 1
    for index, bit in enumerate(beat_bits):
        bits[bit] = (beat >> (5 - index)) & 1
    return sum(value << bit for bit, value in bits.items())


def entry_position(beat, lane):
    return position(ENTRY_LANES, ENTRY_BEAT, beat, lane)


def exit_position(beat, lane):
    return position(EXIT_LANES, EXIT_BEAT, beat, lane)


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


def entry_beats(log2n, inverse, pass_index, block):
    """Element index for each (beat, lane) of a block entering the chain."""
    elements = block_elements(log2n, inverse, pass_index, block)
    return [[elements[entry_position(c, l)] for l in range(LANES)] for c in range(BEATS)]


def exit_beats(log2n, inverse, pass_index, block):
    elements = block_elements(log2n, inverse, pass_index, block)
    return [[elements[exit_position(c, l)] for l in range(LANES)] for c in range(BEATS)]


def input_order(log2n, inverse):
    """Element index of every lane of every data beat of a transform, in stream order."""
    order = []
    for block in range(blocks(log2n)):
        order.extend(entry_beats(log2n, inverse, 0, block))
    return order


def output_order(log2n, inverse):
    final = passes(log2n) - 1
    order = []
    for block in range(blocks(log2n)):
        order.extend(exit_beats(log2n, inverse, final, block))
    return order
