"""Writes the merge unit cases: stimulus and expected results for tb_merge."""
import argparse
import math
import os
import random

from merge_golden import Config, Position, Record, merge_queues

LATENCY_BOUND = 72          # cycles from the last input of a position to its result
LATENCY_BOUND_SKEWED = 88   # the same when random skews can bunch positions
START = 20                  # first stimulus cycle, after the bench's own reset


# RANDOM VALUES
def signed_random(rng, bits):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def pick_count(rng):
    kind = rng.randrange(16)
    if kind == 0:
        return rng.choice([0, 1, 2, 65535, 65534, 4095, 4096])
    if kind == 1:
        return rng.randrange(10000, 65536)
    if kind < 6:
        return rng.randrange(0, 100)
    return rng.randrange(0, 4096)


def pick_sum(rng, count, wild):
    extremes = [-(1 << 31), (1 << 31) - 1, 0, -1, 1]
    if wild:
        kind = rng.randrange(4)
        if kind == 0:
            return rng.choice(extremes)
        return signed_random(rng, 32)
    mean = rng.randrange(-(1 << 18), 1 << 18)
    value = count * mean + rng.randrange(-count, count + 1) * 255
    return max(-(1 << 31), min((1 << 31) - 1, value))


def pick_ring(rng):
    if rng.random() < 0.01:
        return rng.choice([16383, 16382, rng.randrange(16384)])
    return rng.randrange(4096)


def random_record(rng, seq, wild, empty=False, ring4=False):
    count = 0 if empty else pick_count(rng)
    sum_x = pick_sum(rng, count, wild)
    sum_y = pick_sum(rng, count, wild)
    saturated = rng.random() < 0.03 or sum_x in ((1 << 31) - 1, -(1 << 31))
    rings = [pick_ring(rng) for _ in range(4)]
    rings.append(pick_ring(rng) if ring4 else 0)
    return Record(seq=seq, count=count, sum_x=sum_x, sum_y=sum_y, rings=rings, saturated=saturated)


def random_position(rng, seq):
    line = rng.choice([0, 1, 1023, rng.randrange(1024)])
    column = rng.choice([0, 1023, rng.randrange(1024)])
    incomplete = rng.choice([0, 0, 0, 0, 1, 2, 4, 8, 15])
    return Position(seq=seq & 0xFFFF, frame=rng.randrange(1 << 16), index=rng.randrange(1 << 20),
                    line=line, column=column, incomplete=incomplete)


def random_config(rng, style):
    if style == "identity":
        return Config()
    if style == "extreme":
        edges = [-(1 << 23), (1 << 23) - 1]
        return Config(descan_x=[rng.choice(edges) for _ in range(6)],
                      descan_y=[rng.choice(edges) for _ in range(6)],
                      rot_cos=rng.choice([-(1 << 17), (1 << 17) - 1]),
                      rot_sin=rng.choice([-(1 << 17), (1 << 17) - 1]))
    if style == "rotation":
        angle = rng.uniform(-3.2, 3.2)
        return Config(descan_x=[rng.randrange(-2000, 2000) for _ in range(6)],
                      descan_y=[rng.randrange(-2000, 2000) for _ in range(6)],
                      rot_cos=round(65536 * math.cos(angle)), rot_sin=round(65536 * math.sin(angle)))
    if style == "wide":
        return Config(descan_x=[signed_random(rng, 24) for _ in range(6)],
                      descan_y=[signed_random(rng, 24) for _ in range(6)],
                      rot_cos=signed_random(rng, 18), rot_sin=signed_random(rng, 18))
    # Coefficients that keep the descan within about 200 pixels.
    widths = (19, 21, 21, 18, 18, 18)
    return Config(descan_x=[signed_random(rng, bits) for bits in widths],
                  descan_y=[signed_random(rng, bits) for bits in widths],
                  rot_cos=signed_random(rng, 18), rot_sin=signed_random(rng, 18))


# SCHEDULING
class Schedule:
    """Input events by cycle. Each input carries at most one item per cycle."""

    def __init__(self):
        self.events = []
        self.resets = []
        self.taken = set()

    def free(self, source, cycle):
        while (source, cycle) in self.taken:
            cycle += 1
        self.taken.add((source, cycle))
        return cycle

    def position(self, cycle, position):
        cycle = self.free("position", cycle)
        self.events.append((cycle, 1, position))
        return cycle

    def record(self, cycle, lane, record):
        cycle = self.free(lane, cycle)
        self.events.append((cycle, 2, (lane, record)))
        return cycle

    def reset(self, cycle, length):
        self.resets.append((cycle, length))

    def end(self):
        return max([cycle for cycle, _, _ in self.events] + [c + n for c, n in self.resets]) + 1


def normal_traffic(schedule, rng, positions, records, start, spacing, skews):
    """Sends every position with its four records. Returns the ready cycle of each."""
    ready = []
    last = [start - 1] * 5
    cycle = start
    for index, position in enumerate(positions):
        gap = spacing(rng) if callable(spacing) else spacing
        cycle = max(cycle, last[4] + 1)
        times = [schedule.position(cycle, position)]
        last[4] = times[0]
        for lane in range(4):
            skew = skews(rng, lane) if callable(skews) else skews[lane]
            at = max(cycle + skew, last[lane] + 1, 0)
            at = schedule.record(at, lane, records[lane][index])
            last[lane] = at
            times.append(at)
        ready.append(max(times))
        cycle += gap
    return ready


# FILES
def hexs(value, bits):
    return format(value & ((1 << bits) - 1), "x")


def write_case(directory, name, config, schedule, expected, ready, misaligned, bound):
    with open(os.path.join(directory, name + ".stim"), "w") as handle:
        words = ["0", "0"] + [hexs(v, 24) for v in config.descan_x + config.descan_y]
        words += [hexs(config.rot_cos, 18), hexs(config.rot_sin, 18)]
        handle.write(" ".join(words) + "\n")
        for cycle, length in schedule.resets:
            handle.write("3 %x %x\n" % (cycle, length))
        for cycle, kind, item in sorted(schedule.events, key=lambda event: (event[0], event[1])):
            if kind == 1:
                p = item
                handle.write("1 %x %s %s %s %s %s %s\n" % (
                    cycle, hexs(p.seq, 16), hexs(p.frame, 16), hexs(p.index, 20), hexs(p.line, 10),
                    hexs(p.column, 10), hexs(p.incomplete, 4)))
            else:
                lane, r = item
                handle.write("2 %x %x %s %s %s %s %s %x\n" % (
                    cycle, lane, hexs(r.seq, 16), hexs(r.count, 16), hexs(r.sum_x, 32),
                    hexs(r.sum_y, 32), " ".join(hexs(ring, 14) for ring in r.rings), int(r.saturated)))
        handle.write("4 %x\n" % schedule.end())
    with open(os.path.join(directory, name + ".expect"), "w") as handle:
        for result, cycle in zip(expected, ready):
            handle.write("1 %s %s %s %x\n" % (hexs(result.data, 128), hexs(result.frame, 16),
                                              hexs(result.position, 20), cycle))
        handle.write("2 %x %x %x\n" % (misaligned, bound, len(expected)))


def build_normal(directory, name, rng, config, positions, records, spacing=8, skews=(3, 5, 2, 7),
                 bound=LATENCY_BOUND):
    schedule = Schedule()
    ready = normal_traffic(schedule, rng, positions, records, START, spacing, skews)
    expected, misaligned = merge_queues(positions, records, config)
    if misaligned:
        raise AssertionError(name + ": aligned traffic gave a misalignment")
    write_case(directory, name, config, schedule, expected, ready, misaligned, bound)
    return len(expected)


def random_traffic(rng, count, wild, seq=0, ring4=False):
    positions = [random_position(rng, seq + k) for k in range(count)]
    empty = [rng.random() < 0.03 for _ in range(count)]
    records = [[random_record(rng, (seq + k) & 0xFFFF, wild, empty[k], ring4) for k in range(count)]
               for _ in range(4)]
    return positions, records


# CASES
def case_specials(directory, rng):
    """Hand-picked records against the identity configuration."""
    top, bottom = (1 << 31) - 1, -(1 << 31)
    rows = [
        # count and sum per lane as (count, sum_x, sum_y), the rest zero
        [(1, 5, -5), (0, 0, 0), (0, 0, 0), (0, 0, 0)],
        [(1, top, bottom), (0, top, bottom), (0, top, bottom), (0, top, bottom)],
        [(65535, top, bottom)] * 4,
        [(65535, bottom, top)] * 4,
        [(0, 123, -456), (0, 0, 0), (0, -7, 9), (0, 0, 0)],
        [(0, 0, 0)] * 4,
        [(2, (1 << 21) // 4 - 1, -(1 << 21) // 4), (0, 0, 0), (0, 0, 0), (0, 0, 0)],
        [(2, (1 << 21) // 4, -(1 << 21) // 4 - 1), (0, 0, 0), (0, 0, 0), (0, 0, 0)],
        [(4096, 0, 0), (4096, 0, 0), (4096, 0, 0), (4095, 0, 0)],
        [(4096, 0, 0), (4096, 0, 0), (4096, 0, 0), (4096, 0, 0)],
        [(3, -1, -2), (0, 0, 0), (0, 0, 0), (0, 0, 0)],
        [(3, -2, 1), (0, -1, 0), (0, 0, 0), (0, 0, 0)],
        [(7, -3, 3), (5, -4, 4), (0, 0, 0), (0, 0, 0)],
    ]
    ring_rows = [[4096, 4096, 4096, 4095], [4096, 4096, 4096, 4096], [16383, 0, 0, 0], [16383, 1, 0, 0],
                 [0, 0, 0, 0]]
    positions, records = [], [[], [], [], []]
    seq = 0xFFF0
    for row in rows:
        positions.append(Position(seq=seq & 0xFFFF, frame=7, index=seq & 0xFFFFF, line=3, column=4))
        for lane, (count, sum_x, sum_y) in enumerate(row):
            records[lane].append(Record(seq=seq & 0xFFFF, count=count, sum_x=sum_x, sum_y=sum_y))
        seq += 1
    for ring_values in ring_rows:
        positions.append(Position(seq=seq & 0xFFFF, frame=8, index=5, line=0, column=0))
        for lane in range(4):
            rings = [ring_values[lane], lane, 0, 0]
            records[lane].append(Record(seq=seq & 0xFFFF, count=1, sum_x=lane, sum_y=-lane, rings=rings))
        seq += 1
    for ring in range(1, 4):
        positions.append(Position(seq=seq & 0xFFFF, frame=8, index=5, line=0, column=0))
        for lane in range(4):
            rings = [0, 0, 0, 0]
            rings[ring] = 16383 if lane == 0 else 0
            records[lane].append(Record(seq=seq & 0xFFFF, count=1, sum_x=-lane, sum_y=lane, rings=rings))
        seq += 1
    for saturated_lane in range(4):
        positions.append(Position(seq=seq & 0xFFFF, frame=9, index=6, line=1, column=2,
                                  incomplete=1 << saturated_lane))
        for lane in range(4):
            records[lane].append(Record(seq=seq & 0xFFFF, count=10, sum_x=100, sum_y=-100,
                                        saturated=lane == saturated_lane))
        seq += 1
    return build_normal(directory, "specials", rng, Config(), positions, records)


def case_ring4(directory, rng):
    """Ring 4 sums and their clamp. A clamp of ring 4 alone must set the saturated flag, although real
    records never give one, since no ring counts more events than the count."""
    rows = [
        [4096, 4096, 4096, 4095], [4096, 4096, 4096, 4096], [16383, 0, 0, 0], [16383, 1, 0, 0],
        [0, 0, 0, 16383], [0, 0, 0, 16384 - 1], [1, 1, 1, 1], [0, 0, 0, 0], [5000, 5000, 5000, 5000],
        [16383, 16383, 16383, 16383], [8191, 8192, 0, 0], [8192, 8192, 0, 0], [0, 1, 0, 0],
    ]
    positions, records = [], [[], [], [], []]
    seq = 0x2FF8
    for row in rows:
        for count, others in ((10, 0), (16383, 100), (16383, 16383)):
            positions.append(Position(seq=seq & 0xFFFF, frame=11, index=seq & 0xFFFFF, line=2, column=5))
            for lane, value in enumerate(row):
                lane_count = count // 4 + (lane < count % 4)
                records[lane].append(Record(seq=seq & 0xFFFF, count=lane_count, sum_x=3 * lane_count,
                                            sum_y=-lane_count, rings=[others // 4] * 4 + [value]))
            seq += 1
    # Ring 4 beside a clamped ring 0 to 3, and a saturated lane with ring 4 set
    for ring in range(4):
        positions.append(Position(seq=seq & 0xFFFF, frame=11, index=seq & 0xFFFFF, line=2, column=6))
        for lane in range(4):
            rings = [0] * 5
            rings[ring] = 16383 if lane == 1 else 0
            rings[4] = 1000 * (lane + 1)
            records[lane].append(Record(seq=seq & 0xFFFF, count=100, sum_x=lane, sum_y=lane, rings=rings,
                                        saturated=False))
        seq += 1
    positions.append(Position(seq=seq & 0xFFFF, frame=11, index=seq & 0xFFFFF, line=2, column=7))
    for lane in range(4):
        records[lane].append(Record(seq=seq & 0xFFFF, count=5, sum_x=0, sum_y=0, rings=[0, 0, 0, 0, 3],
                                    saturated=lane == 2))
    return build_normal(directory, "ring4", rng, Config(), positions, records)


def case_misaligned_behind(directory, rng):
    config = random_config(rng, "rotation")
    positions, records = random_traffic(rng, 24, False, seq=100)
    sent_positions = [p for p in positions if p.seq != 105]
    records[1].insert(8, records[1][7])
    schedule = Schedule()
    cycle = START
    for position in sent_positions:
        schedule.position(cycle, position)
        cycle += 8
    for lane in range(4):
        cycle = START + 2 + lane
        for record in records[lane]:
            schedule.record(cycle, lane, record)
            cycle += 8
    expected, misaligned = merge_queues(sent_positions, records, config)
    write_case(directory, "misaligned_behind", config, schedule, expected, [0] * len(expected),
               misaligned, 0)
    return len(expected)


def case_misaligned_ahead(directory, rng):
    config = random_config(rng, "rotation")
    positions, records = random_traffic(rng, 24, False, seq=0xFFF8)
    del records[2][10]
    del records[0][15]
    schedule = Schedule()
    cycle = START
    for position in positions:
        schedule.position(cycle, position)
        cycle += 8
    for lane in range(4):
        cycle = START + 1 + 2 * lane
        for record in records[lane]:
            schedule.record(cycle, lane, record)
            cycle += 8
    expected, misaligned = merge_queues(positions, records, config)
    write_case(directory, "misaligned_ahead", config, schedule, expected, [0] * len(expected),
               misaligned, 0)
    return len(expected)


def case_overflow(directory, rng, depth):
    """Lane 3 stays silent for 20 positions, so the other queues keep only the first depth entries."""
    config = random_config(rng, "rotation")
    positions, records = random_traffic(rng, 30, False, seq=0x1234)
    schedule = Schedule()
    for k in range(20):
        schedule.position(START + 8 * k, positions[k])
        for lane in range(3):
            schedule.record(START + 8 * k + 1 + lane, lane, records[lane][k])
    schedule.record(400, 3, records[3][20])
    for k in range(20, 30):
        at = 800 + 8 * (k - 20)
        schedule.position(at, positions[k])
        for lane in range(4):
            if lane < 3 or k > 20:
                schedule.record(at + 1 + lane, lane, records[lane][k])
    kept_positions = positions[:depth] + positions[20:]
    kept_records = [records[lane][:depth] + records[lane][20:] for lane in range(3)] + [records[3][20:]]
    expected, misaligned = merge_queues(kept_positions, kept_records, config)
    write_case(directory, "overflow", config, schedule, expected, [0] * len(expected), misaligned, 0)
    return len(expected)


def case_reset(directory, rng):
    """Traffic, a reset while positions are queued and in flight, and traffic from the first cycle after."""
    config = random_config(rng, "rotation")
    schedule = Schedule()
    before, before_records = random_traffic(rng, 10, False, seq=40)
    ready = normal_traffic(schedule, rng, before, before_records, START, 8, (3, 3, 3, 3))
    lost, lost_records = random_traffic(rng, 4, False, seq=50)
    for k in range(3):
        at = 296 + 8 * k
        schedule.position(at, lost[k])
        for lane in range(4):
            schedule.record(at + 2 + 2 * (lane // 2), lane, lost_records[lane][k])
    schedule.position(330, lost[3])
    for lane in range(4):
        schedule.record(330 + (lane & 1) * 2, lane, lost_records[lane][3])
    schedule.reset(320, 60)
    after, after_records = random_traffic(rng, 20, False, seq=0)
    ready += normal_traffic(schedule, rng, after, after_records, 380, 8, (0, 1, 2, 5))
    expected = merge_queues(before, before_records, config)[0] + merge_queues(after, after_records, config)[0]
    write_case(directory, "reset", config, schedule, expected, ready, 0, LATENCY_BOUND)
    return len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--scale", type=int, default=1, help="multiplies the random case lengths")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    rng = random.Random(arguments.seed)
    directory = arguments.directory
    sizes = {}

    positions, records = random_traffic(rng, 40, False)
    sizes["basic"] = build_normal(directory, "basic", rng, Config(), positions, records)
    sizes["specials"] = case_specials(directory, rng)
    for style in ("random", "wide", "extreme", "rotation"):
        for wild in (False, True):
            name = "%s_%s" % (style, "wild" if wild else "physical")
            positions, records = random_traffic(rng, 400 * arguments.scale, wild, seq=rng.randrange(1 << 16))
            sizes[name] = build_normal(directory, name, rng, random_config(rng, style), positions, records,
                                       spacing=lambda r: r.choice([8, 8, 9, 12, 18, 40]),
                                       skews=lambda r, lane: r.randrange(-4, 13),
                                       bound=LATENCY_BOUND_SKEWED)
    positions, records = random_traffic(rng, 300, False, seq=0xFF00)
    sizes["burst"] = build_normal(directory, "burst", rng, random_config(rng, "rotation"), positions,
                                  records, spacing=8, skews=(3, 5, 7, 9))
    positions, records = random_traffic(rng, 300, False, seq=0x7F80)
    sizes["burst_records_first"] = build_normal(directory, "burst_records_first", rng,
                                                random_config(rng, "rotation"), positions, records,
                                                spacing=8, skews=(-6, -3, -5, -1))
    sizes["ring4"] = case_ring4(directory, random.Random(arguments.seed + 100))
    ring4_rng = random.Random(arguments.seed + 101)
    positions, records = random_traffic(ring4_rng, 300 * arguments.scale, False, seq=0xFF80, ring4=True)
    sizes["ring4_random"] = build_normal(directory, "ring4_random", ring4_rng, random_config(ring4_rng, "rotation"),
                                         positions, records, spacing=lambda r: r.choice([8, 8, 9, 12, 40]),
                                         skews=lambda r, lane: r.randrange(-4, 13), bound=LATENCY_BOUND_SKEWED)
    sizes["misaligned_behind"] = case_misaligned_behind(directory, rng)
    sizes["misaligned_ahead"] = case_misaligned_ahead(directory, rng)
    sizes["overflow"] = case_overflow(directory, rng, arguments.depth)
    sizes["reset"] = case_reset(directory, rng)

    with open(os.path.join(directory, "cases.txt"), "w") as handle:
        handle.write("\n".join(sizes) + "\n")
    for name, size in sizes.items():
        print("%-24s %5d results" % (name, size))


if __name__ == "__main__":
    main()
