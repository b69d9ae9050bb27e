from .arith import modulus_valid
from .schedule import Flush, Transform

MIN_LOG2 = 8
MAX_LOG2 = 16


def config_word(log2n=0, inverse=0, q=0, flush=0):
    return (log2n & 0x1F) | (inverse << 8) | (flush << 9) | ((q & 0x0FFF_FFFF) << 32)


def data_word(lanes):
    return sum((value & 0xFFFF_FFFF) << (32 * i) for i, value in enumerate(lanes))


def transform_beats(transform, order, tlast_at=None, extra=0):
    """Configuration beat and data beats of a transform as (tdata, tuser, tlast).

    order gives the element index of every lane, beat by beat. tlast_at moves tlast to another
    data beat, and extra appends data beats of zeros with tlast on the last of them.
    """
    beats = [(config_word(transform.log2n, transform.inverse, transform.q), 1, 0)]
    count = len(order)
    last = count - 1 if tlast_at is None else tlast_at
    for index, elements in enumerate(order):
        tlast = int(index == last and extra == 0) if tlast_at is None else int(index == last)
        beats.append((data_word([transform.data[e] for e in elements]), 0, tlast))
    for index in range(extra):
        beats.append((0, 0, int(index == extra - 1)))
    return beats


def flush_beat(tlast=1):
    return (config_word(flush=1), 1, tlast)


def lanes_of(tdata):
    return [(tdata >> (32 * i)) & 0x0FFF_FFFF for i in range(4)]


def parse_input(beats, input_order):
    """What the entry takes from a coefficient stream.

    Returns the engine's sequence of Transform and Flush items and the leftover state.
    input_order(log2n, inverse) gives the element index of every lane of every data beat.
    """
    items = []
    pending_error = False
    current = None
    remaining = 0
    for tdata, tuser, tlast in beats:
        if current is None:
            if not tuser:
                pending_error = True
                continue
            if (tdata >> 9) & 1:
                items.append(Flush())
                if not tlast:
                    pending_error = True
                continue
            log2n = tdata & 0x1F
            inverse = (tdata >> 8) & 1
            q = (tdata >> 32) & 0x0FFF_FFFF
            if not (MIN_LOG2 <= log2n <= MAX_LOG2) or not modulus_valid(q):
                pending_error = True
                continue
            current = Transform(log2n, inverse, q, [0] * (1 << log2n))
            current.protocol_error = pending_error or bool(tlast)
            pending_error = False
            order = input_order(log2n, inverse)
            taken = 0
            remaining = len(order)
            continue
        lanes = lanes_of(tdata)
        for element, value in zip(order[taken], lanes):
            current.data[element] = value
        taken += 1
        remaining -= 1
        if tuser or bool(tlast) != (remaining == 0):
            current.protocol_error = True
        if remaining == 0:
            items.append(current)
            current = None
    return items, {"pending_error": pending_error, "incomplete": current is not None}
