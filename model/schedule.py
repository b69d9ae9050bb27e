from dataclasses import dataclass, field

from .arith import pack_pair
from .chain import twiddle_value, split_stage
from .orders import blocks, passes, mode_mask

FRAME = 64
SLOTS = 4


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


def slot_stages(inverse):
    """Chain stage served by slots 0, 1 and 2, and the slot-3 stages in packing order."""
    if inverse:
        return (0, 0, 1), (2, 3, 4, 5, 6, 7)
    return (7, 7, 6), (5, 4, 3, 2, 1, 0)


def groups_needed(stage, inverse):
    return 1 << (7 - stage if inverse else stage)


def window_phase(offsets, stage):
    return (offsets[stage] - 66) % FRAME


def slot3_table(offsets, inverse):
    """Stream phase -> (stage, group) for slot 3, by the packing rule."""
    table = [None] * FRAME
    for stage in slot_stages(inverse)[1]:
        start = window_phase(offsets, stage)
        given = 0
        for offset in range(FRAME):
            if given == groups_needed(stage, inverse):
                break
            phase = (start + offset) % FRAME
            if table[phase] is None:
                table[phase] = (stage, given)
                given += 1
        assert given == groups_needed(stage, inverse)
    return table


def slot_assignment(offsets, inverse, slot, phase, table3=None):
    """(stage, group) that a slot carries at a stream phase, or None."""
    fixed, _ = slot_stages(inverse)
    if slot < 3:
        stage = fixed[slot]
        j = (phase - window_phase(offsets, stage)) % FRAME
        if slot == 2:
            return stage, j
        return stage, 2 * j + slot
    table3 = table3 or slot3_table(offsets, inverse)
    return table3[phase]


def window_launch(offsets, stage, u):
    """Launch advance count of the block whose stage window holds stream beat u."""
    start = offsets[stage] - 66
    offset = (u - start) % FRAME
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


def check_windows(frames, constants):
    """Every window of a block lies in the block's own segment and within the stream."""
    offsets = constants["TWID_READ_OFFSET"]
    starts = segment_starts(frames)
    total = len(frames) * FRAME
    problems = []
    for index, frame in enumerate(frames):
        if not frame.has_block:
            continue
        launch = index * FRAME
        for stage in range(8):
            if not (frame.mode >> stage) & 1:
                continue
            first = launch + offsets[stage] - 66
            last = launch + offsets[stage] - 3
            if first < starts[index] * FRAME:
                problems.append(f"frame {index} stage {stage}: window starts at {first}, "
                                f"before its segment at {starts[index] * FRAME} (lead-in too short)")
            if last >= total:
                problems.append(f"frame {index} stage {stage}: window ends at {last}, past the stream "
                                f"({total} beats); the batch must end with a flush")
    return problems


def twiddle_stream(items, frames, constants):
    """Twiddle beats in consumption order: a list of (slot words, tlast)."""
    offsets = constants["TWID_READ_OFFSET"]
    problems = check_windows(frames, constants)
    if problems:
        raise ScheduleError("\n".join(problems[:10]))
    tables = {inverse: slot3_table(offsets, inverse) for inverse in (0, 1)}
    beats = []
    total = len(frames) * FRAME
    for u in range(total):
        words = [0] * SLOTS
        used_directions = set()
        phase = u % FRAME
        for inverse in (0, 1):
            for slot in range(SLOTS):
                assignment = slot_assignment(offsets, inverse, slot, phase, tables[inverse])
                if assignment is None:
                    continue
                stage, group = assignment
                launch = window_launch(offsets, stage, u)
                if launch < 0 or launch >= total:
                    continue
                frame = frames[launch // FRAME]
                if not frame.has_block or frame.inverse != inverse or not (frame.mode >> stage) & 1:
                    continue
                item = items[frame.item]
                value = twiddle_value(item.log2n, inverse, item.q, frame.pass_index, frame.block, stage, group)
                words[slot] = pack_pair(value, item.q)
                used_directions.add(inverse)
        if len(used_directions) > 1:
            raise ScheduleError(f"stream beat {u} carries pairs of both directions (direction gap too short)")
        frame = frames[u // FRAME]
        tlast = int(frame.kind == "flush" and (u + 1) % FRAME == 0
                    and (u // FRAME + 1 == len(frames) or frames[u // FRAME + 1].kind != "flush"
                         or frames[u // FRAME + 1].item != frame.item))
        beats.append((words, tlast))
    return beats


def pages_from_stream(stream, frames, constants, frame_index):
    """Twiddle pages of one block as the stage pairs write them from the stream.

    Returns pages[stage][butterfly][address] with None where nothing was written.
    """
    offsets = constants["TWID_READ_OFFSET"]
    frame = frames[frame_index]
    inverse = frame.inverse
    table = slot3_table(offsets, inverse)
    launch = frame_index * FRAME
    pages = [[[None] * 64 for _ in range(2)] for _ in range(8)]
    for stage in range(8):
        for u in range(launch + offsets[stage] - 66, launch + offsets[stage] - 2):
            if u < 0 or u >= len(stream):
                continue
            for slot in range(SLOTS):
                assignment = slot_assignment(offsets, inverse, slot, u % FRAME, table)
                if assignment is None or assignment[0] != stage:
                    continue
                group = assignment[1]
                word = stream[u][0][slot]
                w = word & 0x0FFF_FFFF
                if split_stage(stage, inverse):
                    pages[stage][group & 1][group >> 1] = w
                else:
                    pages[stage][0][group] = w
                    pages[stage][1][group] = w
    return pages
