from .orders import blocks, passes, entry_beats, exit_beats


def _fold(element):
    fold = 0
    for field in range(8):
        fold ^= (element >> (2 * field)) & 3
    return fold


def bank_of(element):
    return (element & 0x1C) | _fold(element)


def row_of(element):
    return element >> 5


def conflicting_bank_of(element):
    """A map that ignores the folded bits, kept to show that the check catches a conflict."""
    return element & 0x1F


def scratchpad_accesses(log2n, inverse, size=2):
    """Element indices of the accesses of every scratchpad beat, as (kind, block, beat, elements)."""
    if passes(log2n) == 1:
        return
    for block in range(blocks(log2n)):
        for beat, elements in enumerate(exit_beats(log2n, inverse, 0, block, size)):
            yield "write", block, beat, elements
    for block in range(blocks(log2n)):
        for beat, elements in enumerate(entry_beats(log2n, inverse, 1, block, size)):
            yield "read", block, beat, elements


def check_bank_map(bank_function=bank_of, lengths=range(9, 17), size=2):
    """Return a list of conflicts; empty when the accesses of every beat hit different banks."""
    conflicts = []
    for log2n in lengths:
        for inverse in (0, 1):
            for pass_index in range(2):
                seen = set()
                for block in range(blocks(log2n)):
                    beats = (exit_beats if pass_index == 0 else entry_beats)(log2n, inverse, pass_index, block, size)
                    for beat, elements in enumerate(beats):
                        banks = [bank_function(e) for e in elements]
                        seen.update(elements)
                        if len(set(banks)) != len(elements):
                            conflicts.append((log2n, inverse, pass_index, block, beat, elements, banks))
                if seen != set(range(1 << log2n)):
                    conflicts.append((log2n, inverse, pass_index, "coverage", len(seen)))
    return conflicts


def check_bijection(bank_function=bank_of):
    places = {(bank_function(e), row_of(e)) for e in range(1 << 16)}
    return len(places) == 1 << 16
