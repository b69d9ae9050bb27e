from .chain import direct_pages, run_block
from .geometry import geometry
from .orders import blocks, passes, mode_mask, entry_beats, exit_beats, port_beats


def emulate_transform(values, log2n, inverse, q, pages_for=None, size=2):
    """Run a transform through the chain block by block, as the engine orders it.

    values is the input array (natural order for the forward, bit-reversed for the inverse).
    pages_for(pass_index, block) returns the twiddle pages of that block. Returns the output
    port beats of the final pass, block after block, and the scratchpad contents after pass 1.
    """
    if pages_for is None:
        def pages_for(pass_index, block):
            return direct_pages(log2n, inverse, q, pass_index, block, size)
    shape = geometry(size)
    current = list(values)
    scratchpad = None
    output = []
    for pass_index in range(passes(log2n)):
        final = pass_index == passes(log2n) - 1
        written = [None] * len(values)
        mode = mode_mask(log2n, inverse, pass_index)
        for block in range(blocks(log2n)):
            indices = entry_beats(log2n, inverse, pass_index, block, size)
            beats = [[current[e] for e in beat] for beat in indices]
            result = run_block(beats, q, inverse, mode, pages_for(pass_index, block), size)
            if final:
                output.extend(port_beats(result))
            else:
                targets = exit_beats(log2n, inverse, pass_index, block, size)
                for c in range(shape.beats):
                    for l in range(shape.lanes):
                        written[targets[c][l]] = result[c][l]
        if not final:
            assert None not in written
            scratchpad = written
            current = written
    return output, scratchpad
