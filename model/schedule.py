from dataclasses import dataclass, field

from .arith import pack_pair
from .chain import beat_indexed, group_at_beat, twiddle_value, split_stage
from .geometry import geometry
from .orders import blocks, passes, mode_mask

FRAME = 64                      # advance cycles a frame at BUTTERFLIES = 2
SLOTS = 4                       # twiddle pairs a port beat


@dataclass
class Transform:
    log2n: int
    inverse: int
    q: int
    data: list = field(default_factory=list, repr=False)
    protocol_error: bool = False
    name: str = ""


@dataclass
class Flush:
    name: str = "flush"


@dataclass
class Frame:
    kind: str                 # lead_in, dir_gap, pass, loop_gap, flush
    item: int                 # index of the configuration in the engine's sequence
    pass_index: int = 0
    block: int = 0
    final: bool = False
    mode: int = 0
    last_block: bool = False
    inverse: int = 0

    @property
    def has_block(self):
        return self.kind == "pass"


def build_frames(items, constants):
    """Frame sequence of a batch that starts on an empty chain (after reset)."""
    frames = []
    chain_empty = True
    last_inverse = None
    for index, item in enumerate(items):
        if isinstance(item, Flush):
            frames.extend(Frame("flush", index) for _ in range(constants["FLUSH_FRAMES"]))
            chain_empty = True
            continue
        if chain_empty:
            frames.extend(Frame("lead_in", index) for _ in range(constants["LEAD_IN_FRAMES"]))
        elif item.inverse != last_inverse:
            frames.extend(Frame("dir_gap", index) for _ in range(constants["DIR_GAP_FRAMES"]))
        for pass_index in range(passes(item.log2n)):
            if pass_index == 1:
                frames.extend(Frame("loop_gap", index) for _ in range(constants["LOOP_GAP_FRAMES"]))
            count = blocks(item.log2n)
            for block in range(count):
                frames.append(Frame("pass", index, pass_index, block,
                                    pass_index == passes(item.log2n) - 1,
                                    mode_mask(item.log2n, item.inverse, pass_index),
                                    block == count - 1, item.inverse))
        chain_empty = False
        last_inverse = item.inverse
    return frames


def frame_length(size=2):
    return geometry(size).frame


def step_slots(size=2):
    """Twiddle pairs consumed in one advance cycle (a step)."""
    return SLOTS * size // 2


def slot_stages(inverse, size=2):
    """Stages that the fixed slots serve, and the packed stages in packing order.

    At BUTTERFLIES = 2 slots 0, 1 and 2 are fixed and slot 3 is packed; at 1, slot 0 is fixed
    and slot 1 is packed.
    """
    if size == 1:
        return (0,) if inverse else (7,), (1, 2, 3, 4, 5, 6, 7) if inverse else (6, 5, 4, 3, 2, 1, 0)
    if inverse:
        return (0, 0, 1), (2, 3, 4, 5, 6, 7)
    return (7, 7, 6), (5, 4, 3, 2, 1, 0)


def groups_needed(stage, inverse):
    return 1 << (7 - stage if inverse else stage)


def window_first(offsets, stage, inverse=0, size=2):
    """First step of a stage's window, from the launch of the block that it serves.

    At BUTTERFLIES = 1 the 128-pair stage writes the pair of beat j of a block in step
    launch + offset - 128 + j, one cycle after the same address was read for the block before.
    """
    if beat_indexed(stage, inverse, size):
        return offsets[stage] - frame_length(size)
    return offsets[stage] - frame_length(size) - 2


def window_phase(offsets, stage, inverse=0, size=2):
    return window_first(offsets, stage, inverse, size) % frame_length(size)


def slot3_table(offsets, inverse, size=2):
    """Stream phase -> (stage, group) for the packed slot, by the packing rule."""
    frame = frame_length(size)
    table = [None] * frame
    for stage in slot_stages(inverse, size)[1]:
        start = window_phase(offsets, stage, inverse, size)
        given = 0
        for offset in range(frame):
            if given == groups_needed(stage, inverse):
                break
            phase = (start + offset) % frame
            if table[phase] is None:
                table[phase] = (stage, given)
                given += 1
        assert given == groups_needed(stage, inverse)
    return table


def slot_assignment(offsets, inverse, slot, phase, table3=None, size=2):
    """(stage, group, page address) that a slot carries at a stream phase, or None."""
    fixed, _ = slot_stages(inverse, size)
    if slot < len(fixed):
        stage = fixed[slot]
        j = (phase - window_phase(offsets, stage, inverse, size)) % frame_length(size)
        if size == 1:
            return stage, group_at_beat(stage, inverse, j, size), j
        if slot == 2:
            return stage, j, j
        group = 2 * j + slot
        return stage, group, j
    table3 = table3 or slot3_table(offsets, inverse, size)
    entry = table3[phase]
    if entry is None:
        return None
    stage, group = entry
    address = group >> 1 if split_stage(stage, inverse, size) else group
    return stage, group, address


def window_launch(offsets, stage, u, inverse=0, size=2):
    """Launch advance count of the block whose stage window holds step u."""
    start = window_first(offsets, stage, inverse, size)
    offset = (u - start) % frame_length(size)
    return u - start - offset


class ScheduleError(Exception):
    pass


def segment_starts(frames):
    """First frame of the segment (since reset or the last flush) that each frame belongs to."""
    starts = []
    start = 0
    previous_flush = False
    for index, frame in enumerate(frames):
        if frame.kind != "flush" and previous_flush:
            start = index
        previous_flush = frame.kind == "flush"
        starts.append(start)
    return starts


def check_windows(frames, constants, size=2):
    """Every window of a block lies in the block's own segment and within the stream."""
    offsets = constants["TWID_READ_OFFSET"]
    frame_cycles = frame_length(size)
    starts = segment_starts(frames)
    total = len(frames) * frame_cycles
    problems = []
    for index, frame in enumerate(frames):
        if not frame.has_block:
            continue
        launch = index * frame_cycles
        for stage in range(8):
            if not (frame.mode >> stage) & 1:
                continue
            first = launch + window_first(offsets, stage, frame.inverse, size)
            last = first + frame_cycles - 1
            if first < starts[index] * frame_cycles:
                problems.append(f"frame {index} stage {stage}: window starts at {first}, "
                                f"before its segment at {starts[index] * frame_cycles} (lead-in too short)")
            if last >= total:
                problems.append(f"frame {index} stage {stage}: window ends at {last}, past the stream "
                                f"({total} steps); the batch must end with a flush")
    return problems


def twiddle_steps(items, frames, constants, size=2):
    """Twiddle pairs of every step (advance cycle) and the flush ends: a list of (slot words, tlast)."""
    offsets = constants["TWID_READ_OFFSET"]
    frame_cycles = frame_length(size)
    slots = step_slots(size)
    problems = check_windows(frames, constants, size)
    if problems:
        raise ScheduleError("\n".join(problems[:10]))
    tables = {inverse: slot3_table(offsets, inverse, size) for inverse in (0, 1)}
    steps = []
    total = len(frames) * frame_cycles
    for u in range(total):
        words = [0] * slots
        used_directions = set()
        phase = u % frame_cycles
        for inverse in (0, 1):
            for slot in range(slots):
                assignment = slot_assignment(offsets, inverse, slot, phase, tables[inverse], size)
                if assignment is None:
                    continue
                stage, group, _ = assignment
                launch = window_launch(offsets, stage, u, inverse, size)
                if launch < 0 or launch >= total:
                    continue
                frame = frames[launch // frame_cycles]
                if not frame.has_block or frame.inverse != inverse or not (frame.mode >> stage) & 1:
                    continue
                item = items[frame.item]
                value = twiddle_value(item.log2n, inverse, item.q, frame.pass_index, frame.block, stage, group)
                words[slot] = pack_pair(value, item.q)
                used_directions.add(inverse)
        if len(used_directions) > 1:
            raise ScheduleError(f"step {u} carries pairs of both directions (direction gap too short)")
        frame = frames[u // frame_cycles]
        tlast = int(frame.kind == "flush" and (u + 1) % frame_cycles == 0
                    and (u // frame_cycles + 1 == len(frames) or frames[u // frame_cycles + 1].kind != "flush"
                         or frames[u // frame_cycles + 1].item != frame.item))
        steps.append((words, tlast))
    return steps


def port_stream(steps, size=2):
    """Port beats of four pairs from steps: at BUTTERFLIES = 1 each beat carries two steps."""
    per_beat = SLOTS // step_slots(size)
    beats = []
    for first in range(0, len(steps), per_beat):
        group = steps[first:first + per_beat]
        beats.append(([word for words, _ in group for word in words], max(tlast for _, tlast in group)))
    return beats


def stream_steps(stream, size=2):
    """Steps of a port stream, the inverse of port_stream; tlast stays on the beat's last step."""
    slots = step_slots(size)
    steps = []
    for words, tlast in stream:
        for first in range(0, SLOTS, slots):
            steps.append((words[first:first + slots], tlast if first + slots == SLOTS else 0))
    return steps


def twiddle_stream(items, frames, constants, size=2):
    """Twiddle port beats in consumption order: a list of (four pair words, tlast)."""
    return port_stream(twiddle_steps(items, frames, constants, size), size)


def pages_from_stream(stream, frames, constants, frame_index, size=2):
    """Twiddle pages of one block as the stage pairs write them from the port stream.

    Returns pages[stage][butterfly][address] with None where nothing was written.
    """
    offsets = constants["TWID_READ_OFFSET"]
    frame_cycles = frame_length(size)
    steps = stream_steps(stream, size)
    slots = step_slots(size)
    frame = frames[frame_index]
    inverse = frame.inverse
    table = slot3_table(offsets, inverse, size)
    launch = frame_index * frame_cycles
    pages = [[[None] * frame_cycles for _ in range(size)] for _ in range(8)]
    for stage in range(8):
        first = launch + window_first(offsets, stage, inverse, size)
        for u in range(first, first + frame_cycles):
            if u < 0 or u >= len(steps):
                continue
            for slot in range(slots):
                assignment = slot_assignment(offsets, inverse, slot, u % frame_cycles, table, size)
                if assignment is None or assignment[0] != stage:
                    continue
                _, group, address = assignment
                w = steps[u][0][slot] & 0x0FFF_FFFF
                if split_stage(stage, inverse, size):
                    pages[stage][group & 1][address] = w
                else:
                    for butterfly in range(size):
                        pages[stage][butterfly][address] = w
    return pages
