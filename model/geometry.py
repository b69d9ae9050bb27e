from dataclasses import dataclass
from functools import lru_cache

BLOCK = 256
STAGES = 8
PORT_LANES = 4


@dataclass(frozen=True)
class Geometry:
    """Stream shape of the chain at one size (butterflies per stage).

    A layout names the position bit held by each lane bit (l1, l0) and beat bit (c_top .. c0).
    """
    butterflies: int
    entry_lanes: tuple
    entry_beat: tuple
    exit_lanes: tuple
    exit_beat: tuple

    @property
    def lanes(self):
        return 2 * self.butterflies

    @property
    def lane_bits(self):
        return self.butterflies

    @property
    def beats(self):
        return BLOCK // self.lanes

    @property
    def beat_bits(self):
        return 8 - self.lane_bits

    @property
    def frame(self):
        return self.beats

    @property
    def chain_beats_per_port_beat(self):
        return PORT_LANES // self.lanes

    def names(self):
        lanes = [f"l{bit}" for bit in reversed(range(self.lane_bits))]
        beats = [f"c{bit}" for bit in reversed(range(self.beat_bits))]
        return lanes, beats

    def layout(self, lane_positions, beat_positions):
        lanes, beats = self.names()
        result = dict(zip(lanes, lane_positions))
        result.update(zip(beats, beat_positions))
        return result

    def entry_layout(self):
        return self.layout(self.entry_lanes, self.entry_beat)

    def exit_layout(self):
        return self.layout(self.exit_lanes, self.exit_beat)


SIZE_2 = Geometry(2, (6, 7), (4, 2, 0, 1, 3, 5), (1, 0), (7, 5, 3, 2, 4, 6))
SIZE_1 = Geometry(1, (7,), (5, 3, 1, 0, 2, 4, 6), (0,), (6, 4, 2, 1, 3, 5, 7))
GEOMETRIES = {1: SIZE_1, 2: SIZE_2}


def geometry(size):
    if size not in GEOMETRIES:
        raise ValueError(f"BUTTERFLIES = {size} is outside 1 to 2")
    return GEOMETRIES[size]


def layout_position(layout, beat, lane):
    """Block position of lane `lane` of beat `beat` under a layout."""
    value = 0
    for name, bit in layout.items():
        index = int(name[1:])
        source = lane if name[0] == "l" else beat
        value |= ((source >> index) & 1) << bit
    return value


def exchange(layout, first, second):
    layout[first], layout[second] = layout[second], layout[first]


@lru_cache(maxsize=None)
def _stage_layouts(size):
    shape = geometry(size)
    layout = shape.entry_layout()
    top = shape.beat_bits - 1
    layouts = []
    for pair in range(4):
        layouts.append(dict(layout))
        if size == 2:
            exchange(layout, "l1", "l0")
        else:
            exchange(layout, "l0", f"c{pair}")
        layouts.append(dict(layout))
        if pair < 3:
            exchange(layout, "l0", f"c{pair}" if size == 2 else f"c{top - pair}")
            if size == 2:
                exchange(layout, "l1", f"c{top - pair}")
    assert layout == shape.exit_layout(), "exchange rules do not reach the exit order"
    return tuple(tuple(sorted(stage.items())) for stage in layouts)


def stage_layouts(size=2):
    """Layout at the input of every chain stage."""
    return [dict(stage) for stage in _stage_layouts(size)]

