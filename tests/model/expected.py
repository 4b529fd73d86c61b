from dataclasses import dataclass, field

import numpy as np

from linkcode import BLOCK_WORDS, IDLE_WORD, PAYLOAD_WORDS, SYNC, TIME_BITS, crc32c_blocks

LATE = 128_000
MIN_LATENCY = 640
CLOSURE_BOUND = 12_800
CLOSURE_DELAY = LATE + CLOSURE_BOUND
HOLD = CLOSURE_DELAY + 32_000 + 12_800
MIN_LINE_SPACING = 128
SLOTS = 2048
TAINT_ENTRIES = 8
TIME_MODULUS = 1 << TIME_BITS

COUNT_MAX = 65_535
SUM_MIN = -(1 << 31)
SUM_MAX = (1 << 31) - 1
RING_MAX = 16_383
RESULT_MAX = 16_383
COM_MIN = -(1 << 19)
COM_MAX = (1 << 19) - 1

FLAG_INCOMPLETE = 1
FLAG_EMPTY = 2
FLAG_SATURATED = 4

LANE_COUNTERS = ("events", "too_late", "early", "masked", "outside", "binned", "late_after_closure",
                 "slot_overrun", "crc_failed", "malformed", "link_down", "taint_merged")
GLOBAL_COUNTERS = ("retired", "frames_started", "frames_aborted", "markers_ignored")


class Unsupported(Exception):
    pass


def signed_difference(a, b):
    return ((a - b + (TIME_MODULUS >> 1)) % TIME_MODULUS) - (TIME_MODULUS >> 1)


def ceil_div(a, b):
    return -((-a) // b)


# SCAN TABLE

@dataclass
class Line:
    start: int
    columns: int
    base: int
    frame: int
    number: int


@dataclass
class ScanTable:
    lines: list
    frames_started: int
    frames_aborted: int
    markers_ignored: int
    dwell: int
    n_cols: int

    def position_starts(self):
        return np.array([line.start for line in self.lines], dtype=np.int64)

    def positions(self):
        """Every opened position as arrays in sequence order."""
        seq, frame, number, column, end = [], [], [], [], []
        for line in self.lines:
            if line.columns == 0:
                continue
            columns = np.arange(line.columns, dtype=np.int64)
            seq.append(line.base + columns)
            frame.append(np.full(line.columns, line.frame, dtype=np.int64))
            number.append(np.full(line.columns, line.number, dtype=np.int64))
            column.append(columns)
            end.append(line.start + (columns + 1) * self.dwell)
        if not seq:
            empty = np.zeros(0, dtype=np.int64)
            return empty, empty, empty, empty, empty
        return tuple(np.concatenate(part) for part in (seq, frame, number, column, end))


def scan_table(config, markers, offset_from_marker=True):
    n_cols, n_lines, dwell = int(config.n_cols), int(config.n_lines), int(config.dwell)
    offset = int(config.offset) if offset_from_marker else 0
    lines = []
    armed = running = False
    frame = 0
    frame_lines = 0
    last_line_marker = None
    frames_started = frames_aborted = ignored = 0

    def unfinished(stamp):
        last = lines[-1]
        return frame_lines < n_lines or stamp + offset < last.start + n_cols * dwell

    def abort(stamp):
        abort_start = stamp + offset
        last = lines[-1]
        if abort_start >= last.start:
            last.columns = min(last.columns, (abort_start - last.start) // dwell + 1)
        else:
            last.columns = 0

    for stamp, kind in sorted(markers, key=lambda marker: marker[0]):
        stamp = int(stamp)
        if kind in ("stop", "frame"):
            if running and unfinished(stamp):
                abort(stamp)
                frames_aborted += 1
            running = False
            armed = kind == "frame"
        elif kind == "line":
            if last_line_marker is not None and stamp - last_line_marker < MIN_LINE_SPACING:
                ignored += 1
                continue
            if armed:
                armed = False
                running = True
                frame += 1
                frames_started += 1
                frame_lines = 0
            elif not running or frame_lines >= n_lines:
                ignored += 1
                continue
            start = stamp + offset
            base = 0
            if lines:
                previous = lines[-1]
                if start < previous.start + previous.columns * dwell:
                    previous.columns = min(previous.columns, ceil_div(start - previous.start, dwell))
                base = previous.base + previous.columns
            lines.append(Line(start, n_cols, base, frame, frame_lines))
            frame_lines += 1
            last_line_marker = stamp
        else:
            raise Unsupported(f"marker kind {kind}")
    return ScanTable(lines, frames_started, frames_aborted, ignored, dwell, n_cols)


# GEOMETRY

def corrected(config, chip, x, y):
    """Corrected coordinates X, Y in 1/512 pixel and the ring bits, all int64 arrays."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    orient = int(config.chip_orient[chip])
    if orient & 1:
        x, y = y, x
    if orient & 2:
        x = 2047 - x
    if orient & 4:
        y = 2047 - y
    u = x + int(config.chip_offset_x[chip])
    v = y + int(config.chip_offset_y[chip])
    du = u - int(config.center_x)
    dv = v - int(config.center_y)
    big_x = (int(config.a11) * du + int(config.a12) * dv + 512) >> 10
    big_y = (int(config.a21) * du + int(config.a22) * dv + 512) >> 10
    radius2 = (big_x >> 6) ** 2 + (big_y >> 6) ** 2
    inner = [int(value) for value in config.ring_inner] + [int(config.ring_inner4)]
    outer = [int(value) for value in config.ring_outer] + [int(config.ring_outer4)]
    rings = np.stack([(radius2 >= inner[k]) & (radius2 < outer[k]) for k in range(5)], axis=1) \
        if len(x) else np.zeros((0, 5), dtype=bool)
    if not int(config.detector_mode):
        rings[:, 4] = False
    return big_x, big_y, rings


def real_offsets(config, chip, x, y):
    """Ellipse-corrected offsets in pixels as exact rationals numerator / 2^19."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    orient = int(config.chip_orient[chip])
    if orient & 1:
        x, y = y, x
    if orient & 2:
        x = 2047 - x
    if orient & 4:
        y = 2047 - y
    du = x + int(config.chip_offset_x[chip]) - int(config.center_x)
    dv = y + int(config.chip_offset_y[chip]) - int(config.center_y)
    return int(config.a11) * du + int(config.a12) * dv, int(config.a21) * du + int(config.a22) * dv


def reference_com(config, chips, xs, ys, line, column):
    """Double-precision centre of mass in pixels, scan axes."""
    total_x = total_y = 0.0
    count = 0
    for chip in range(4):
        select = chips == chip
        if not np.any(select):
            continue
        nx, ny = real_offsets(config, chip, xs[select], ys[select])
        total_x += float(np.sum(nx.astype(np.float64)))
        total_y += float(np.sum(ny.astype(np.float64)))
        count += int(np.sum(select))
    mean_x = total_x / count / 2.0**19
    mean_y = total_y / count / 2.0**19
    descan_x = descan_real(config.descan_x, line, column)
    descan_y = descan_real(config.descan_y, line, column)
    vx, vy = mean_x - descan_x, mean_y - descan_y
    cos, sin = int(config.rot_cos) / 65536.0, int(config.rot_sin) / 65536.0
    return cos * vx - sin * vy, sin * vx + cos * vy


def descan_real(d, line, column):
    d = [int(value) for value in d]
    return (d[0] * 2.0**20 + (d[1] * column + d[2] * line) * 2.0**8 + d[3] * column**2
            + d[4] * column * line + d[5] * line**2) / 2.0**32


# MERGE ARITHMETIC

def divide(total, count):
    return (16 * total + count) // (2 * count)


def descan_units(d, line, column):
    d = [int(value) for value in d]
    value = (d[0] << 20) + ((d[1] * column + d[2] * line) << 8) + d[3] * column * column \
        + d[4] * column * line + d[5] * line * line
    return (value + (1 << 19)) >> 20


def rotate(vx, vy, cos, sin):
    rx = cos * vx - sin * vy
    ry = sin * vx + cos * vy
    return (rx + (1 << 17)) >> 18, (ry + (1 << 17)) >> 18


def clamp(value, low, high):
    return min(max(value, low), high)


def merge(records, config, line, column, lane_incomplete):
    """records: four (count, sum_x, sum_y, rings[5], saturated); returns com_x, com_y, count, rings, flags."""
    total = sum(record[0] for record in records)
    sum_x = sum(record[1] for record in records)
    sum_y = sum(record[2] for record in records)
    rings = [sum(record[3][k] for record in records) for k in range(5)]
    saturated = any(record[4] for record in records)
    flags = FLAG_INCOMPLETE if any(lane_incomplete) else 0
    if total == 0:
        com_x = com_y = 0
        flags |= FLAG_EMPTY
    else:
        cx = divide(sum_x, total)
        cy = divide(sum_y, total)
        vx = cx - descan_units(config.descan_x, line, column)
        vy = cy - descan_units(config.descan_y, line, column)
        rx, ry = rotate(vx, vy, int(config.rot_cos), int(config.rot_sin))
        com_x = clamp(rx, COM_MIN, COM_MAX)
        com_y = clamp(ry, COM_MIN, COM_MAX)
        saturated |= com_x != rx or com_y != ry
    count = min(total, RESULT_MAX)
    saturated |= count != total
    clamped_rings = [min(ring, RESULT_MAX) for ring in rings]
    saturated |= clamped_rings != rings
    if saturated:
        flags |= FLAG_SATURATED
    return com_x, com_y, count, clamped_rings, flags


def pack_result(com_x, com_y, count, rings, flags):
    data = (com_x & 0xFFFFF) << 108
    data |= (com_y & 0xFFFFF) << 88
    data |= (count & 0x3FFF) << 74
    for k, shift in enumerate((60, 46, 32, 18, 4)):
        data |= (rings[k] & 0x3FFF) << shift
    return data | (flags & 0xF)


def unpack_result(data):
    def signed20(value):
        return value - (1 << 20) if value & (1 << 19) else value
    fields = {
        "com_x": signed20((data >> 108) & 0xFFFFF),
        "com_y": signed20((data >> 88) & 0xFFFFF),
        "count": (data >> 74) & 0x3FFF,
        "rings": [(data >> shift) & 0x3FFF for shift in (60, 46, 32, 18, 4)],
        "flags": data & 0xF,
    }
    return fields


# ACCUMULATOR RECORDS

def lane_records(seq, big_x, big_y, rings):
    """Saturating per-lane records keyed by sequence number, events in arrival order."""
    records = {}
    if len(seq) == 0:
        return records
    keys, inverse = np.unique(seq, return_inverse=True)
    counts = np.bincount(inverse, minlength=len(keys))
    ring_counts = np.stack([np.bincount(inverse, weights=rings[:, k].astype(np.int64), minlength=len(keys))
                            for k in range(rings.shape[1])], axis=1).astype(np.int64)
    sums = {}
    for name, values in (("x", big_x), ("y", big_y)):
        positive = np.zeros(len(keys), dtype=np.int64)
        negative = np.zeros(len(keys), dtype=np.int64)
        np.add.at(positive, inverse, np.maximum(values, 0))
        np.add.at(negative, inverse, np.minimum(values, 0))
        sums[name] = (positive, negative)
    for index, key in enumerate(keys):
        saturated = counts[index] > COUNT_MAX or bool(np.any(ring_counts[index] > RING_MAX))
        lane_sums = []
        for name, values in (("x", big_x), ("y", big_y)):
            positive, negative = sums[name]
            if positive[index] <= SUM_MAX and negative[index] >= SUM_MIN:
                lane_sums.append(int(positive[index] + negative[index]))
            else:
                running = 0
                for value in values[inverse == index]:
                    running += int(value)
                    if running > SUM_MAX or running < SUM_MIN:
                        saturated = True
                        running = clamp(running, SUM_MIN, SUM_MAX)
                lane_sums.append(running)
        records[int(key)] = (min(int(counts[index]), COUNT_MAX), lane_sums[0], lane_sums[1],
                             [min(int(value), RING_MAX) for value in ring_counts[index]], saturated)
    return records


# TAINT

def link_intervals(link_events):
    intervals = []
    down = None
    for stamp, kind in sorted(link_events, key=lambda event: event[0]):
        if kind == "down" and down is None:
            down = int(stamp)
        elif kind == "up" and down is not None:
            intervals.append((down, int(stamp)))
            down = None
        else:
            raise Unsupported(f"link event {kind} at {stamp} out of order")
    if down is not None:
        intervals.append((down, None))
    return intervals


def taint_segments(windows):
    """windows: (report, start, end) in report order; returns (present_from, present_to, start, end) and merges."""
    segments = []
    entries = []
    merges = 0
    for report, start, end in sorted(windows):
        kept = []
        for entry in entries:
            if report - entry[2] > HOLD:
                segments.append((entry[0], entry[2] + HOLD, entry[1], entry[2]))
            else:
                kept.append(entry)
        entries = kept
        if len(entries) == TAINT_ENTRIES:
            newest = entries.pop()
            segments.append((newest[0], report - 1, newest[1], newest[2]))
            entries.append([report, min(newest[1], start), max(newest[2], end)])
            merges += 1
        else:
            entries.append([report, start, end])
    for entry in entries:
        segments.append((entry[0], entry[2] + HOLD, entry[1], entry[2]))
    return segments, merges


def lane_taint(retire_times, ends, dwell, windows, intervals):
    flags = np.zeros(len(retire_times), dtype=bool)
    segments, merges = taint_segments(windows)
    for present_from, present_to, start, end in segments:
        low = np.searchsorted(retire_times, present_from, side="left")
        high = np.searchsorted(retire_times, present_to, side="right")
        span_end = ends[low:high]
        flags[low:high] |= (start < span_end) & (end >= span_end - dwell)
    for down, up in intervals:
        low = np.searchsorted(retire_times, down, side="left")
        high = len(retire_times) if up is None else np.searchsorted(retire_times, up, side="left")
        flags[low:high] = True
    return flags, merges


# BLOCK FRAMING

def block_starts(words, arrival, intervals):
    """First word of every block the receiver checks: framed from word 0, cut at each link-down and
    framed again after the CRC word whose stamp is the relock time."""
    starts = []
    segment = 0
    for down, up in intervals + [(None, None)]:
        index = segment
        while index + BLOCK_WORDS <= len(words):
            crc_arrival = int(arrival[index + BLOCK_WORDS - 1])
            if down is not None and crc_arrival > down:
                break
            starts.append(index)
            index += BLOCK_WORDS
        if down is None or up is None:
            break
        found = np.nonzero(arrival == up)[0]
        if len(found) != 1 or (int(words[found[0]]) >> 32) != SYNC:
            raise Unsupported(f"no CRC word stamped at the relock time {up}")
        segment = int(found[0]) + 1
    return np.array(starts, dtype=np.int64)


# WHOLE IMAGE

@dataclass
class ExpectedResult:
    seq: int
    frame: int
    position: int
    line: int
    column: int
    com_x: int
    com_y: int
    count: int
    rings: list
    flags: int
    data: int
    lane_incomplete: tuple


@dataclass
class Expected:
    results: list
    lane_counters: list
    global_counters: dict
    table: ScanTable
    binned: dict = field(default_factory=dict)  # seq -> (chips, xs, ys)


def expected_output(stimulus, offset_from_marker=True):
    if getattr(stimulus, "writes", None):
        raise Unsupported("host writes during the run")
    config = stimulus.config
    end_time = int(stimulus.end_time)
    table = scan_table(config, stimulus.markers, offset_from_marker)
    dwell = table.dwell
    starts = table.position_starts()
    pos_seq, pos_frame, pos_line, pos_column, pos_end = table.positions()
    closure = pos_end + CLOSURE_DELAY
    retired_count = int(np.searchsorted(closure, end_time, side="right"))

    lane_counters = []
    lane_flags = []
    lane_record_maps = []
    binned = {}
    for chip in range(4):
        stream = stimulus.chips[chip]
        counters = dict.fromkeys(LANE_COUNTERS, 0)
        words = np.asarray(stream.words, dtype=np.uint64)
        arrival = np.asarray(stream.arrival, dtype=np.int64)
        intervals = link_intervals(stream.link_events)
        starts_of_blocks = block_starts(words, arrival, intervals)
        take = starts_of_blocks[:, None] + np.arange(BLOCK_WORDS)[None, :]
        words = words[take].reshape(-1, BLOCK_WORDS)
        arrival = arrival[take].reshape(-1, BLOCK_WORDS)

        # BLOCK CHECK
        payload = words[:, :PAYLOAD_WORDS]
        check = words[:, PAYLOAD_WORDS]
        crc_ok = ((check >> np.uint64(32)) == np.uint64(SYNC)) & \
            (crc32c_blocks(payload).astype(np.uint64) == (check & np.uint64(0xFFFFFFFF)))
        first = arrival[:, 0]
        last = arrival[:, PAYLOAD_WORDS]
        accepted = crc_ok
        failed = ~crc_ok
        counters["crc_failed"] = int(np.sum(failed))
        counters["link_down"] = sum(1 for _ in intervals)
        windows = [(int(last[b]), int(first[b]) - LATE, int(last[b])) for b in np.nonzero(failed)[0]]
        for down, up in intervals:
            windows.append((down, down - CLOSURE_DELAY, down))
            if up is not None:
                windows.append((up, up - CLOSURE_DELAY - MIN_LATENCY, up))

        # WORD DECODE
        lane_words = payload[accepted].reshape(-1)
        lane_arrival = arrival[accepted][:, :PAYLOAD_WORDS].reshape(-1)
        lane_crc_arrival = np.repeat(last[accepted], PAYLOAD_WORDS)
        is_event = (lane_words >> np.uint64(62)) == np.uint64(1)
        is_idle = lane_words == np.uint64(IDLE_WORD)
        counters["malformed"] = int(np.sum(~is_event & ~is_idle))
        event_words = lane_words[is_event]
        event_arrival = lane_arrival[is_event]
        event_crc_arrival = lane_crc_arrival[is_event]
        counters["events"] = len(event_words)
        x = ((event_words >> np.uint64(36)) & np.uint64(0x7FF)).astype(np.int64)
        y = ((event_words >> np.uint64(47)) & np.uint64(0x7FF)).astype(np.int64)
        t36 = (event_words & np.uint64(TIME_MODULUS - 1)).astype(np.int64)
        delay = signed_difference(event_arrival, t36)
        fate = np.full(len(event_words), "binned", dtype=object)

        # LATENESS
        too_late = delay > LATE
        early = delay < MIN_LATENCY
        fate[too_late] = "too_late"
        fate[early] = "early"
        time = event_arrival - delay

        # MASK
        mask = np.asarray(config.mask[chip], dtype=bool)
        masked = mask[256 * (y >> 3) + (x >> 3)] & ~too_late & ~early
        fate[masked] = "masked"

        # POSITION
        live = fate == "binned"
        index = np.searchsorted(starts, time, side="right") - 1
        have_line = live & (index >= 0)
        safe_index = np.maximum(index, 0)
        line_start = starts[safe_index] if len(starts) else np.zeros(len(time), dtype=np.int64)
        line_columns = np.array([line.columns for line in table.lines], dtype=np.int64)[safe_index] \
            if len(starts) else np.zeros(len(time), dtype=np.int64)
        line_base = np.array([line.base for line in table.lines], dtype=np.int64)[safe_index] \
            if len(starts) else np.zeros(len(time), dtype=np.int64)
        column = (time - line_start) // dwell
        inside = have_line & (column < line_columns)
        fate[live & ~inside] = "outside"
        seq = line_base + column

        # SLOT CHECKS
        safe_seq = np.where(inside, seq, 0)
        event_closure = line_start + (column + 1) * dwell + CLOSURE_DELAY
        late_closure = inside & (event_crc_arrival >= event_closure)
        fate[late_closure] = "late_after_closure"
        oldest = np.searchsorted(closure, event_crc_arrival, side="right")
        overrun = inside & ~late_closure & (safe_seq - oldest >= SLOTS)
        fate[overrun] = "slot_overrun"

        for name in ("too_late", "early", "masked", "outside", "binned", "late_after_closure", "slot_overrun"):
            counters[name] = int(np.sum(fate == name))

        # RECORDS
        take = fate == "binned"
        big_x, big_y, rings = corrected(config, chip, x[take], y[take])
        lane_record_maps.append(lane_records(seq[take], big_x, big_y, rings))
        for key, chip_x, chip_y in zip(seq[take].tolist(), x[take].tolist(), y[take].tolist()):
            binned.setdefault(key, ([], [], []))
            binned[key][0].append(chip)
            binned[key][1].append(chip_x)
            binned[key][2].append(chip_y)

        # TAINT FLAGS
        flags, merges = lane_taint(closure[:retired_count], pos_end[:retired_count], dwell, windows, intervals)
        counters["taint_merged"] = merges
        lane_flags.append(flags)
        lane_counters.append(counters)

    # MERGE
    results = []
    empty_record = (0, 0, 0, [0, 0, 0, 0, 0], False)
    for index in range(retired_count):
        key = int(pos_seq[index])
        line, column = int(pos_line[index]), int(pos_column[index])
        incomplete = tuple(bool(lane_flags[chip][index]) for chip in range(4))
        records = [lane_record_maps[chip].get(key, empty_record) for chip in range(4)]
        com_x, com_y, count, rings, flags = merge(records, config, line, column, incomplete)
        results.append(ExpectedResult(key, int(pos_frame[index]), line * table.n_cols + column, line, column,
                                      com_x, com_y, count, rings, flags,
                                      pack_result(com_x, com_y, count, rings, flags), incomplete))

    global_counters = {"retired": retired_count, "frames_started": table.frames_started,
                       "frames_aborted": table.frames_aborted, "markers_ignored": table.markers_ignored}
    binned = {key: tuple(np.array(part, dtype=np.int64) for part in value) for key, value in binned.items()}
    return Expected(results, lane_counters, global_counters, table, binned)
