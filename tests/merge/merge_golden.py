"""Merge arithmetic and lane alignment in exact Python integers."""
from dataclasses import dataclass, field
from typing import List, Optional

LIMIT = 16383
RINGS = 5
COM_MIN = -(1 << 19)
COM_MAX = (1 << 19) - 1


@dataclass
class Record:
    seq: int
    count: int = 0
    sum_x: int = 0
    sum_y: int = 0
    rings: List[int] = field(default_factory=lambda: [0] * RINGS)
    saturated: bool = False

    def __post_init__(self):
        # A record written before ring 4 existed carries zero there.
        self.rings = list(self.rings) + [0] * (RINGS - len(self.rings))


@dataclass
class Position:
    seq: int
    frame: int = 0
    index: int = 0
    line: int = 0
    column: int = 0
    incomplete: int = 0                      # one bit per lane


@dataclass
class Config:
    descan_x: List[int] = field(default_factory=lambda: [0] * 6)
    descan_y: List[int] = field(default_factory=lambda: [0] * 6)
    rot_cos: int = 65536
    rot_sin: int = 0


@dataclass
class Result:
    data: int
    frame: int
    position: int
    seq: int


def descan(coefficients, column, line):
    d0, d1, d2, d3, d4, d5 = coefficients
    value = (d0 * 2 ** 20 + (d1 * column + d2 * line) * 2 ** 8 + d3 * column ** 2
             + d4 * column * line + d5 * line ** 2)
    return (value + 2 ** 19) // 2 ** 20


def clamp_com(rotated):
    value = (rotated + 2 ** 17) // 2 ** 18
    clamped = min(max(value, COM_MIN), COM_MAX)
    return clamped, clamped != value


def result_of(records: List[Optional[Record]], position: Position, config: Config, left_out: bool):
    """The result word for one position. A record of None is a lane left out."""
    present = [record for record in records if record is not None]
    n = sum(record.count for record in present)
    sum_x = sum(record.sum_x for record in present)
    sum_y = sum(record.sum_y for record in present)
    rings = [sum(record.rings[k] for record in present) for k in range(RINGS)]
    saturated = any(record.saturated for record in present)
    empty = n == 0

    if empty:
        com_x = com_y = 0
    else:
        centre_x = (16 * sum_x + n) // (2 * n)
        centre_y = (16 * sum_y + n) // (2 * n)
        value_x = centre_x - descan(config.descan_x, position.column, position.line)
        value_y = centre_y - descan(config.descan_y, position.column, position.line)
        com_x, clamped_x = clamp_com(config.rot_cos * value_x - config.rot_sin * value_y)
        com_y, clamped_y = clamp_com(config.rot_sin * value_x + config.rot_cos * value_y)
        saturated = saturated or clamped_x or clamped_y

    saturated = saturated or n > LIMIT or any(ring > LIMIT for ring in rings)
    count = min(n, LIMIT)
    rings = [min(ring, LIMIT) for ring in rings]
    incomplete = position.incomplete != 0 or left_out
    flags = int(incomplete) | int(empty) << 1 | int(saturated) << 2

    data = (com_x & 0xFFFFF) << 108 | (com_y & 0xFFFFF) << 88 | count << 74
    for k, shift in enumerate((60, 46, 32, 18, 4)):
        data |= rings[k] << shift
    data |= flags
    return Result(data=data, frame=position.frame, position=position.index, seq=position.seq)


def merge_queues(positions: List[Position], lanes: List[List[Record]], config: Config):
    """Results and misalignment count for queues holding every input in arrival order.

    Heads are compared by sequence number modulo 2^16. A record behind the
    position is dropped on its own. A record ahead stays and its lane is left
    out of the result, which is then incomplete.
    """
    positions = list(positions)
    lanes = [list(lane) for lane in lanes]
    results = []
    misaligned = 0
    while positions and all(lanes):
        head = positions[0]
        distance = [(lane[0].seq - head.seq) & 0xFFFF for lane in lanes]
        behind = [d >= 0x8000 for d in distance]
        if any(behind):
            misaligned += 1
            for k in range(4):
                if behind[k]:
                    lanes[k].pop(0)
            continue
        ahead = [d != 0 for d in distance]
        misaligned += any(ahead)
        records = [None if ahead[k] else lanes[k].pop(0) for k in range(4)]
        positions.pop(0)
        results.append(result_of(records, head, config, any(ahead)))
    return results, misaligned
