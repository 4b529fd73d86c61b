import argparse
import json
import os
import random
import sys

import lane_golden as golden

# Operation codes shared with tb_lane.sv
OP_CONFIG, OP_EVENT, OP_BUCKET, OP_LINE, OP_MASK = 1, 2, 3, 4, 5
OP_DRAIN, OP_RESET, OP_WAIT_READY, OP_IDLE = 6, 7, 8, 9
OP_STALL, OP_GAP, OP_FULL_RATE = 10, 11, 12


class Stimulus:
    """Operation list with the ring, mask and configuration state that the lane should hold."""

    def __init__(self, config):
        self.ops = []
        self.expected = []
        self.semantic_misses = []
        self.config = config
        self.mask_words = [0] * golden.RING_SIZE
        self.bucket_ring = [0] * golden.RING_SIZE
        self.line_ring = [0] * golden.RING_SIZE
        self.bucket_read = set()
        self.line_read = set()
        self.pending_events = 0
        self.clearing = True
        self.notes = {}
        self.write_config(config, first=True)

    # CONFIGURATION
    def write_config(self, config, first=False):
        if not first:
            self.drain()
        self.config = config
        values = [config.dwell, config.line_length, config.orient, config.offset_x, config.offset_y,
                  config.center_x, config.center_y] + [v & 0x3FFFF for v in
                                                       (config.a11, config.a12, config.a21, config.a22)]
        values += config.ring_inner[:4] + config.ring_outer[:4]
        values += list(golden.ring4_bounds(config)) + [config.segmented_mode]
        for field, value in enumerate(values):
            self.ops.append((OP_CONFIG, field, value, 0))

    def write_mask(self, address, word):
        self.ops.append((OP_MASK, address, word, 0))
        self.mask_words[address] = word

    # RING WRITES
    def _ring_write(self, op, address, word, ring, read, hold):
        if address in read:
            self.drain()
        self.ops.append((op, address, word, int(hold)))
        if hold:
            self.clearing = False
        if not self.clearing:
            ring[address] = word

    # A held write stays on the port until the lane is ready and is taken in
    # its first ready cycle.
    def write_bucket(self, address, word, hold=False):
        self._ring_write(OP_BUCKET, address, word, self.bucket_ring, self.bucket_read, hold)

    def write_line(self, address, word, hold=False):
        self._ring_write(OP_LINE, address, word, self.line_ring, self.line_read, hold)

    # EVENTS
    def event(self, word, late=0, early=0, semantic=None, check_semantic=False):
        self.clearing = False
        result = golden.outcome(word, late, early, self.config, self.mask_words,
                                self.bucket_ring, self.line_ring)
        time = word & golden.TIME_MASK
        self.bucket_read.add((time >> 7) % golden.RING_SIZE)
        valid, line, next_present, next_offset = golden.split_bucket(
            self.bucket_ring[(time >> 7) % golden.RING_SIZE])
        if next_present and (time & 127) >= next_offset:
            self.line_read.add((line + 1) % golden.RING_SIZE)
        elif valid:
            self.line_read.add(line % golden.RING_SIZE)
        if check_semantic:
            ring_seq = golden.lookup(time, self.bucket_ring, self.line_ring, self.config.dwell)
            if ring_seq != semantic:
                self.semantic_misses.append((len(self.expected), time, ring_seq, semantic))
        self.ops.append((OP_EVENT, word, (late << 1) | early, 0))
        self.expected.append(result)
        self.pending_events += 1

    # CONTROL
    def drain(self):
        if self.pending_events:
            self.ops.append((OP_DRAIN, 0, 0, 0))
        self.pending_events = 0
        self.bucket_read.clear()
        self.line_read.clear()

    def reset(self, cycles=4):
        self.ops.append((OP_RESET, cycles, 0, 0))
        self.bucket_ring = [0] * golden.RING_SIZE
        self.bucket_read.clear()
        self.line_read.clear()
        self.pending_events = 0
        self.clearing = True

    def wait_ready(self):
        self.ops.append((OP_WAIT_READY, 0, 0, 0))
        self.clearing = False

    def note(self, name, count=1):
        self.notes[name] = self.notes.get(name, 0) + count

    def control(self, op, value):
        self.ops.append((op, value, 0, 0))

    def write(self, stem):
        self.drain()
        with open(stem + ".ops", "w") as handle:
            for op, a, b, c in self.ops:
                handle.write(f"{op:x} {a:x} {b:x} {c:x}\n")
        with open(stem + ".expect", "w") as handle:
            for kind, seq, x, y, ring in self.expected:
                handle.write(f"{kind:x} {seq:x} {x & 0x3FFFFF:x} {y & 0x3FFFFF:x} {ring:x}\n")


# RANDOM PIECES
def event_word(rng, time, x=None, y=None):
    if x is None:
        x = rng.choice([rng.randrange(2048)] * 12 + [0, 7, 8, 2047])
    if y is None:
        y = rng.choice([rng.randrange(2048)] * 12 + [0, 7, 8, 2047])
    flags = rng.randrange(16)
    return (1 << 62) | (flags << 58) | (y << 47) | (x << 36) | (time & golden.TIME_MASK)


def random_geometry(rng, config, spread, mode):
    if mode == "wide":
        coefficients = [rng.choice([rng.randrange(-131072, 131072), -131072, 131071]) for _ in range(4)]
    else:
        coefficients = [65536 + rng.randrange(-4000, 4000), rng.randrange(-3000, 3000),
                        rng.randrange(-3000, 3000), 65536 + rng.randrange(-4000, 4000)]
    result = config.copy(orient=rng.randrange(8), offset_x=rng.randrange(4096),
                         offset_y=rng.randrange(4096), center_x=rng.randrange(8192),
                         center_y=rng.randrange(8192), a11=coefficients[0], a12=coefficients[1],
                         a21=coefficients[2], a22=coefficients[3])
    # Ring bounds taken from real radii, so some events sit exactly on a bound.
    radii = sorted(golden.rings_radius2(*golden.corrected(rng.randrange(2048), rng.randrange(2048), result))
                   for _ in range(spread))
    quantile = lambda f: radii[min(len(radii) - 1, int(f * len(radii)))]
    result.ring_inner = [0, quantile(0.25), quantile(0.1), quantile(0.6)]
    result.ring_outer = [quantile(0.25), quantile(0.5), quantile(0.9), 0xFFFFFFFF]
    return result


def random_mask(rng, stimulus, density):
    if density <= 0:
        return
    for address in range(golden.RING_SIZE):
        word = 0
        for bit in range(32):
            if rng.random() < density:
                word |= 1 << bit
        if word:
            stimulus.write_mask(address, word)


# SCAN SCENARIOS
def frame_plans(scan, config):
    plans = []
    marker = 0
    for frame in scan["frames"]:
        period = config.line_length + frame["flyback"]
        plan = {"first_marker": marker, "n_lines": frame["n_lines"], "period": period}
        end = marker + frame["n_lines"] * period
        if "abort" in frame:
            line, fraction = frame["abort"]
            plan["abort_at"] = marker + line * period + int(fraction * config.line_length)
            end = plan["abort_at"]
        plans.append(plan)
        marker = end + frame.get("gap", 4 * config.dwell)
    return plans


def event_times(rng, spec, lines, config):
    times = []
    first, last = lines[0].start, lines[-1].start + config.line_length
    margin = spec.get("margin", 4 * config.dwell + 300)
    for _ in range(spec.get("uniform", 0)):
        times.append(rng.randrange(max(0, first - margin), last + margin))
    if spec.get("boundaries"):
        for line in rng.sample(lines, min(len(lines), spec.get("boundary_lines", 12))):
            column = rng.randrange(config.n_cols)
            end = line.start + line.ncols * config.dwell
            full = line.start + config.line_length
            bucket = line.start - line.start % 128
            times += [line.start - 1, line.start, line.start + 1, bucket, bucket + 127, bucket + 128,
                      line.start + column * config.dwell - 1, line.start + column * config.dwell,
                      end - 1, end, full - 1, full, full + 127, full + 128]
    for column in spec.get("columns", []):
        for line in lines[:spec.get("column_lines", len(lines))]:
            low = line.start + column * config.dwell
            times += [low, low + config.dwell - 1]
            times += [low + rng.randrange(config.dwell) for _ in range(spec.get("per_column", 4))]
    for line in lines[:spec.get("column_lines", len(lines))] if spec.get("beyond") else []:
        full = line.start + config.line_length
        times += [full + rng.randrange(300) for _ in range(spec["beyond"])]
    for offset in spec.get("into_line", []):
        times += [line.start + offset for line in lines]
    return [t for t in times if t >= 0]


def classify(stimulus, time, lines, config):
    """Counts the situations that the design review asks the cases to contain."""
    kind, seq = stimulus.expected[-1][:2]
    index = None
    for position, line in enumerate(lines):
        if line.start <= time:
            index = position
    if index is None:
        return
    line = lines[index]
    following = lines[index + 1] if index + 1 < len(lines) else None
    difference = time - line.start
    if kind == golden.BIN:
        if time - time % 128 < line.start:
            stimulus.note("binned in the bucket where its line starts")
        if following is not None and time >= following.marker:
            stimulus.note("binned after the next line's marker")
        if difference >= 1049600:
            stimulus.note("binned beyond 1.64 ms into its line")
        if difference // config.dwell == 100:
            stimulus.note("binned in column 100")
        if difference // config.dwell == config.n_cols - 1:
            stimulus.note("binned in the last column")
        if line.ncols < config.n_cols and difference // config.dwell == line.ncols - 1:
            stimulus.note("binned in the last column of a cut line")
        if time > golden.TIME_MASK:
            stimulus.note("binned after the time wrap")
        if seq < (line.base & 0xFFFF):
            stimulus.note("binned after the sequence wrap")
        if line.number >= 65536:
            stimulus.note("binned after the line number wrap")
        elif line.number % golden.RING_SIZE < 64 and line.number >= golden.RING_SIZE:
            stimulus.note("binned after the line ring wrap")
    if kind == golden.OUTSIDE and line.ncols < config.n_cols and difference < config.line_length:
        if following is None or time < following.start:
            stimulus.note("outside after an abort or truncation")


def run_scan(rng, stimulus, scenario, config, time_origin, line_origin=0, seq_origin=0,
             reset_after=None):
    scan = scenario["scan"]
    lines = golden.build_scan(config, frame_plans(scan, config), scan.get("offset", 0), time_origin,
                              line_origin, seq_origin)
    spec = scenario["events"]
    timeline = []
    for line in lines:
        word = golden.line_word(line.start, line.base, config.n_cols)
        timeline.append((line.marker + 256, 0, "line", (line.number % golden.RING_SIZE, word)))
        if line.rewrite is not None:
            word = golden.line_word(line.start, line.base, line.ncols)
            timeline.append((line.rewrite + 256, 0, "line", (line.number % golden.RING_SIZE, word)))
    buckets = set()
    latency = spec.get("latency", [640, 20000])
    for time in event_times(rng, spec, lines, config):
        late = int(rng.random() < spec.get("late", 0.0))
        early = int(rng.random() < spec.get("early", 0.0))
        arrival = time + rng.randrange(latency[0], latency[1] + 1)
        if late:
            arrival = time + 128000 + rng.randrange(1, 2000)
        timeline.append((arrival, 1, "event", (time, late, early)))
        buckets.add(time - time % 128)
    for bucket in buckets:
        word = golden.bucket_entry(bucket, lines, config)
        if scenario.get("next_offset_error") and word & 0x80:
            word = (word & ~0x7F) | min(127, (word & 0x7F) + 1)
        timeline.append((bucket + 384, 0, "bucket", ((bucket >> 7) % golden.RING_SIZE, word)))
    used_buckets = {(b >> 7) % golden.RING_SIZE for b in buckets}
    used_lines = {line.number % golden.RING_SIZE for line in lines}
    spare_buckets = sorted(set(range(golden.RING_SIZE)) - used_buckets)
    spare_lines = sorted(set(range(golden.RING_SIZE)) - used_lines)
    span = [t for t, _, _, _ in timeline]
    for _ in range(scenario.get("junk", 0)):
        when = rng.randrange(min(span), max(span) + 1)
        if spare_buckets and rng.random() < 0.5:
            timeline.append((when, 0, "bucket", (rng.choice(spare_buckets), rng.randrange(1 << 25))))
        elif spare_lines:
            timeline.append((when, 0, "line", (rng.choice(spare_lines), rng.randrange(1 << 53))))
    timeline.sort(key=lambda item: (item[0], item[1]))

    events = 0
    for _, _, kind, data in timeline:
        if kind == "line":
            stimulus.write_line(*data)
        elif kind == "bucket":
            stimulus.write_bucket(*data)
        else:
            time, late, early = data
            stimulus.event(event_word(rng, time), late, early,
                           semantic=golden.semantic_position(time, lines, config), check_semantic=True)
            classify(stimulus, time, lines, config)
            events += 1
            if reset_after is not None and events == reset_after:
                return lines
    return lines


def make_config(rng, scenario):
    scan = scenario["scan"]
    config = golden.Config(dwell=scan["dwell"], n_cols=scan["n_cols"])
    geometry = scenario.get("geometry", "near")
    if isinstance(geometry, dict):
        return config.copy(**geometry)
    return random_geometry(rng, config, 400, geometry)


def scenario_scan(rng, scenario):
    config = make_config(rng, scenario)
    stimulus = Stimulus(config)
    random_mask(rng, stimulus, scenario.get("mask", 0.0))
    stimulus.wait_ready()
    stimulus.control(OP_STALL, scenario.get("stall", 0))
    stimulus.control(OP_GAP, scenario.get("gap", 0))
    if scenario.get("full_rate"):
        stimulus.control(OP_FULL_RATE, 1)
    run_scan(rng, stimulus, scenario, config, scenario["scan"].get("time_origin", 1 << 20),
             scenario["scan"].get("line_origin", 0), scenario["scan"].get("seq_origin", 0))
    return stimulus


def scenario_reconfigure(rng, scenario):
    """One scan per entry of settings, with a drain and a register change between them."""
    stimulus = None
    origin = scenario["scan"].get("time_origin", 1 << 20)
    line_origin, seq_origin = 0, 0
    for settings in scenario["settings"]:
        scan = dict(scenario["scan"], **settings.get("scan", {}))
        local = dict(scenario, scan=scan, geometry=settings.get("geometry", scenario.get("geometry", "near")))
        config = make_config(rng, local)
        if stimulus is None:
            stimulus = Stimulus(config)
            random_mask(rng, stimulus, scenario.get("mask", 0.0))
            stimulus.wait_ready()
            stimulus.control(OP_STALL, scenario.get("stall", 0))
            stimulus.control(OP_GAP, scenario.get("gap", 0))
        else:
            stimulus.write_config(config)
        lines = run_scan(rng, stimulus, local, config, origin, line_origin, seq_origin)
        origin = lines[-1].start + 4 * config.line_length + 300000
        line_origin = lines[-1].number + 1
        seq_origin = (lines[-1].base + lines[-1].ncols) & 0xFFFF
    return stimulus


def scenario_reset(rng, scenario):
    """Resets in mid-traffic, then accesses in the first cycles after each."""
    config = make_config(rng, scenario)
    stimulus = Stimulus(config)
    random_mask(rng, stimulus, scenario.get("mask", 0.0))
    stimulus.wait_ready()
    stimulus.control(OP_GAP, 0)

    # Bins may not wait in the output when a reset hits, or the outcomes seen
    # before it are no longer a prefix of the events taken.
    stimulus.control(OP_STALL, 0)
    origin = 1 << 22
    lines = run_scan(rng, stimulus, scenario, config, origin, reset_after=scenario["reset_after"])
    stimulus.reset()
    probe = lines[len(lines) // 2].start + config.dwell // 2
    stimulus.event(event_word(rng, probe, 16, 16))

    # A full scan after the reset, counters restarted.
    stimulus.control(OP_STALL, scenario.get("stall", 0))
    origin = lines[-1].start + 600000
    lines = run_scan(rng, stimulus, scenario, config, origin)
    stimulus.drain()

    # Reset again in mid-traffic: the mask write is taken at once, ring
    # writes are ignored until ready.
    stimulus.control(OP_STALL, 0)
    origin = lines[-1].start + 600000
    lines = run_scan(rng, stimulus, scenario, config, origin, reset_after=scenario["reset_after"] // 2)
    stimulus.reset()
    stimulus.write_mask(0, 0x0000_0002)
    origin = lines[-1].start + 600000
    start = origin + 5000
    ignored_bucket = ((start >> 7) + 1) % golden.RING_SIZE
    taken_bucket = (start >> 7) % golden.RING_SIZE
    stimulus.write_bucket(ignored_bucket, golden.bucket_word(1, 7, 0, 0))
    stimulus.write_line(7, golden.line_word(start - 128, 0x1234, 64))
    stimulus.write_bucket(taken_bucket, golden.bucket_word(1, 9, 0, 0), hold=True)
    stimulus.write_line(9, golden.line_word(start - (start % 128), 0x4321, 64))
    stimulus.event(event_word(rng, start - start % 128 + 5, 40, 40))
    stimulus.event(event_word(rng, start - start % 128 + 130, 40, 40))
    stimulus.event(event_word(rng, 8, 8, 0))
    stimulus.event(event_word(rng, start - start % 128 + 6, 9, 0))
    stimulus.note("probe binned through a ring entry written in the first ready cycle",
                  int(stimulus.expected[-4][0] == golden.BIN))
    stimulus.note("probe outside through an entry written while clearing",
                  int(stimulus.expected[-3][0] == golden.OUTSIDE))
    stimulus.note("probe masked by a word written in the first cycle after reset",
                  int(stimulus.expected[-2][0] == golden.MASKED and stimulus.expected[-1][0] == golden.MASKED))
    return stimulus


def scenario_random_rings(rng, scenario):
    """Arbitrary ring contents, so the offset d covers the whole 26-bit range."""
    stimulus = None
    for dwell, n_cols in scenario["rounds"]:
        config = random_geometry(rng, golden.Config(dwell=dwell, n_cols=n_cols), 200, "near")
        if stimulus is None:
            stimulus = Stimulus(config)
            random_mask(rng, stimulus, scenario.get("mask", 0.0))
            stimulus.wait_ready()
            stimulus.control(OP_STALL, scenario.get("stall", 0))
            stimulus.control(OP_GAP, scenario.get("gap", 0))
        else:
            stimulus.write_config(config)
        high = rng.randrange(256)
        limit = 1024 * dwell + 128
        for address in range(golden.RING_SIZE):
            stimulus.write_bucket(address, golden.bucket_word(int(rng.random() < 0.8), rng.randrange(1 << 16),
                                                              int(rng.random() < 0.3), rng.randrange(1, 128)))
        for address in range(golden.RING_SIZE):
            choice = rng.random()
            if choice < 0.5:
                difference = rng.randrange(config.line_length + 128)
            elif choice < 0.75:
                difference = rng.randrange(config.line_length, limit)
            else:
                difference = rng.randrange(1 << 26)
            start = ((high << 18) + rng.randrange(1 << 18) - difference) % (1 << 26)
            stimulus.write_line(address, golden.line_word(start, rng.randrange(1 << 16), rng.randrange(n_cols + 1)))
        for _ in range(scenario["events"]):
            time = (rng.randrange(1 << 10) << 26) | (high << 18) | rng.randrange(1 << 18)
            stimulus.event(event_word(rng, time), int(rng.random() < 0.02), int(rng.random() < 0.02))
        stimulus.drain()
    return stimulus


# RING 4 EDGES
def sums_of_two_squares(limit):
    """Flag array: index r is a^2 + b^2 with a and b in 0 to limit."""
    flags = bytearray(2 * limit * limit + 1)
    squares = [a * a for a in range(limit + 1)]
    for a in range(limit + 1):
        for b in range(a, limit + 1):
            flags[squares[a] + squares[b]] = 1
    return flags


def offsets_for(rng, radius2, limit):
    """A random (du, dv) with du^2 + dv^2 = radius2 and both within -limit to limit - 1, or None."""
    choices = []
    a = 0
    while a * a <= radius2:
        rest = radius2 - a * a
        b = int(rest ** 0.5)
        while b * b > rest:
            b -= 1
        while (b + 1) * (b + 1) <= rest:
            b += 1
        if b * b == rest:
            for du in {a, -a}:
                for dv in {b, -b}:
                    for pair in ((du, dv), (dv, du)):
                        if all(-limit <= value < limit for value in pair):
                            choices.append(pair)
        a += 1
    return rng.choice(choices) if choices else None


def edge_pair(rng, flags, low, high):
    """A bound b in low to high with b - 1 and b both sums of two squares."""
    while True:
        bound = rng.randrange(low, high)
        if flags[bound] and flags[bound - 1]:
            return bound


def scenario_ring_edges(rng, scenario):
    """Events at R2 equal to inner - 1, inner, outer - 1 and outer of ring 4, in both modes and with ring 4
    overlapping each other ring. The identity ellipse and a center of (1024, 1024) make R2 = du^2 + dv^2."""
    limit = 1024
    flags = sums_of_two_squares(limit - 1)
    base = golden.Config(dwell=32000, n_cols=1024, center_x=limit, center_y=limit)
    stimulus = Stimulus(base)
    stimulus.wait_ready()
    stimulus.control(OP_STALL, scenario.get("stall", 0))
    stimulus.control(OP_GAP, scenario.get("gap", 0))
    if scenario.get("full_rate"):
        stimulus.control(OP_FULL_RATE, 1)
    start = 1 << 24
    stimulus.write_line(0, golden.line_word(start, 0x4000, 1024))
    times = iter(range(start + 640, start + 250000, 3))
    written = set()

    bounds = [(50, 65), (0, 1), (0, 65), (1, 2), (25, 26)]
    bounds += [(edge_pair(rng, flags, 100, 5000), 0) for _ in range(3)]
    bounds += [(edge_pair(rng, flags, 5000, 1000000), 0) for _ in range(3)]
    bounds = [(inner, outer or edge_pair(rng, flags, inner + 2, 2 * (limit - 1) ** 2)) for inner, outer in bounds]
    bounds += [(65, 50), (700, 700)]

    def emit(config, radii, mode_note):
        stimulus.write_config(config)
        for radius2 in radii:
            if radius2 < 0:
                continue
            offsets = offsets_for(rng, radius2, limit)
            if offsets is None:
                continue
            time = next(times)
            bucket = (time >> 7) % golden.RING_SIZE
            if bucket not in written:
                stimulus.write_bucket(bucket, golden.bucket_word(1, 0, 0, 0))
                written.add(bucket)
            stimulus.event((1 << 62) | ((offsets[1] + limit) << 47) | ((offsets[0] + limit) << 36) | time)
            kind, _, _, _, ring = stimulus.expected[-1]
            if kind != golden.BIN:
                raise AssertionError("edge event not binned")
            inner, outer = golden.ring4_bounds(config)
            for name, value in (("inner - 1", inner - 1), ("inner", inner), ("outer - 1", outer - 1),
                                ("outer", outer)):
                if radius2 == value and inner < outer:
                    stimulus.note("%s at %s" % (mode_note, name))
            for k in range(4):
                if ring >> 4 & 1 and ring >> k & 1:
                    stimulus.note("ring 4 together with ring %d" % k)
            if ring >> 4 & 1:
                stimulus.note("ring 4 counted")

    for mode in (1, 0):
        for inner, outer in bounds:
            config = base.copy(ring_inner=[0, 0, 0, 0, inner], ring_outer=[0, 0, 0, 0, outer], segmented_mode=mode)
            radii = [inner - 1, inner, outer - 1, outer] * 3
            radii += [rng.randrange(0, 2 * (limit - 1) ** 2) for _ in range(8)]
            emit(config, radii, "mode %s" % ("on" if mode else "off"))

    # Ring 4 overlapping each other ring, the other rings set apart
    for k in range(4):
        inner = edge_pair(rng, flags, 2000, 200000)
        outer = edge_pair(rng, flags, inner + 1000, 400000)
        ring_inner = [10 ** 6 + 10 * j for j in range(4)] + [inner]
        ring_outer = [10 ** 6 + 10 * j + 5 for j in range(4)] + [outer]
        ring_inner[k], ring_outer[k] = (inner + outer) // 2, outer + 5000
        config = base.copy(ring_inner=ring_inner, ring_outer=ring_outer, segmented_mode=1)
        middle = (inner + outer) // 2
        radii = [inner, middle - 1, middle, outer - 1, outer, outer + 4999, outer + 5000]
        radii += [rng.randrange(middle, outer) for _ in range(60)]
        radii += [rng.randrange(inner, outer + 5000) for _ in range(20)]
        emit(config, radii, "overlap")

    # Unsigned 32-bit bounds: R2 stays below 2^31, so a bound with bit 31 set lies above every event
    for inner, outer in ((0, 0x80000000), (0x80000000, 0xFFFFFFFF), (0x7FFFFFFF, 0x80000000), (0, 0xFFFFFFFF)):
        config = base.copy(ring_inner=[0, 0, 0, 0, inner], ring_outer=[0, 0, 0, 0, outer], segmented_mode=1)
        emit(config, [rng.randrange(0, 2 * (limit - 1) ** 2) for _ in range(20)] + [0], "wide bounds")
    return stimulus


KINDS = {"ring_edges": scenario_ring_edges, "scan": scenario_scan, "reconfigure": scenario_reconfigure, "reset": scenario_reset,
         "random_rings": scenario_random_rings}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenarios")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    with open(arguments.scenarios) as handle:
        scenarios = json.load(handle)
    os.makedirs(arguments.out_dir, exist_ok=True)
    names = []
    failed = False
    for scenario in scenarios:
        rng = random.Random(scenario["seed"])
        stimulus = KINDS[scenario.get("kind", "scan")](rng, scenario)
        if stimulus.semantic_misses:
            print(f"FAIL {scenario['name']}: ring lookup differs from the line definitions at "
                  f"{len(stimulus.semantic_misses)} events, first {stimulus.semantic_misses[0]}")
            failed = True
        kinds = [0] * 5
        for result in stimulus.expected:
            kinds[result[0]] += 1
        print(f"{scenario['name']}: {len(stimulus.ops)} operations, {len(stimulus.expected)} events, "
              f"binned {kinds[0]}, late {kinds[1]}, early {kinds[2]}, masked {kinds[3]}, outside {kinds[4]}")
        for name, count in sorted(stimulus.notes.items()):
            print(f"    {name}: {count}")
        for name, least in scenario.get("require", {}).items():
            if stimulus.notes.get(name, 0) < least:
                print(f"FAIL {scenario['name']}: fewer than {least} events {name}")
                failed = True
        stimulus.write(os.path.join(arguments.out_dir, scenario["name"]))
        names.append(scenario["name"])
    with open(os.path.join(arguments.out_dir, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
