import copy
from dataclasses import dataclass, field

import numpy as np

from . import link
from .config import (Config, LANE_COUNTER_NAMES, GLOBAL_COUNTER_NAMES, SCAN_CONTROL, STATUS_OK,
                     config_from_writes, write_status)
from .constants import (BUCKET, BUCKETS, BUCKET_WRITE_DELAY, COM_MAX, COM_MIN, COUNT_LIMIT,
                        EARLY, GUARD, HOLD, LATE, LINE_STAMP_BITS, PAYLOAD_WORDS,
                        RECORD_COUNT_LIMIT, RECORD_RING_LIMIT, RETIRE_LAG, SLOTS, SUM_MAX, SUM_MIN,
                        TIME_MASK, W, WORDS_PER_BLOCK, signed_difference)

STATUS_BINNED = 0
STATUS_TOO_LATE = 1
STATUS_EARLY = 2
STATUS_MASKED = 3
STATUS_OUTSIDE = 4
STATUS_LATE_AFTER_CLOSURE = 5
STATUS_SLOT_OVERRUN = 6

MARKER_ORDER = {'stop': 0, 'frame': 1, 'line': 2}
TAINT_LIST = 8
NEVER = -(1 << 62)
RELOCK_MARGIN = 640


@dataclass
class ChipStream:
    words: np.ndarray
    arrival: np.ndarray
    link_events: list = field(default_factory=list)
    index: object = None           # word number in the detector's sequence, default 0, 1, 2, ...
    pin_end_ps: object = None      # pin time of the last bit, for the vector files


@dataclass
class HostWrite:
    stamp: int
    address: int
    value: int
    repeat: bool = False           # written again from stamp on until the first reply that accepts it


@dataclass
class Stimulus:
    config: Config
    markers: list
    chips: list
    end_time: int
    origin: int = 0
    writes: list = field(default_factory=list)


@dataclass(slots=True)
class Result:
    seq: int
    frame: int
    position: int
    line: int
    column: int
    com_x: int
    com_y: int
    count: int
    rings: tuple
    flags: int
    data: int
    lane_incomplete: tuple
    undecided: bool = False
    incomplete_undecided: bool = False   # the incomplete flag may differ
    count_undecided: bool = False        # count, rings and center of mass may differ


@dataclass
class ModelOutput:
    results: list
    lane_counters: list
    global_counters: dict
    lane_undecided: list = field(default_factory=list)
    lines: dict = field(default_factory=dict)
    positions: dict = field(default_factory=dict)
    result_arrays: dict = field(default_factory=dict)
    lane_events: list = field(default_factory=list)
    taint_windows: list = field(default_factory=list)
    warnings: list = field(default_factory=list)
    replies: list = field(default_factory=list)


# SCAN UNIT

def scan_lines(markers, config, end_time):
    """Lines opened by the scan unit, with their final column counts."""
    items = sorted((int(stamp), MARKER_ORDER[kind], kind) for stamp, kind in markers
                   if int(stamp) <= end_time)
    starts, bases, counts, frames, numbers = [], [], [], [], []
    counters = dict(frames_started=0, frames_aborted=0, markers_ignored=0)
    state = 'idle'
    lines_started = 0
    next_frame = 0
    frame = 0
    last_accepted = None

    def running_frame(stamp):
        if state != 'running' or not starts:
            return False
        ended = stamp + config.offset >= starts[-1] + counts[-1] * config.dwell
        return lines_started < config.n_lines or not ended

    def abort(stamp):
        counters['frames_aborted'] += 1
        cut = stamp + config.offset - starts[-1]
        opened = min(config.n_cols, cut // config.dwell + 1) if cut >= 0 else 0
        counts[-1] = min(counts[-1], opened)

    for stamp, _, kind in items:
        if kind == 'stop':
            if running_frame(stamp):
                abort(stamp)
            state = 'idle'
        elif kind == 'frame':
            if running_frame(stamp):
                abort(stamp)
            state = 'armed'
        else:
            if last_accepted is not None and stamp - last_accepted < BUCKET:
                counters['markers_ignored'] += 1
                continue
            if state == 'armed':
                state = 'running'
                frame = next_frame
                next_frame = (next_frame + 1) & 0xFFFF
                counters['frames_started'] += 1
                lines_started = 0
            elif not (state == 'running' and lines_started < config.n_lines):
                counters['markers_ignored'] += 1
                continue
            start = stamp + config.offset
            if starts and start < starts[-1] + counts[-1] * config.dwell:
                columns = -(-(start - starts[-1]) // config.dwell)
                counts[-1] = min(counts[-1], columns)
            bases.append(bases[-1] + counts[-1] if starts else 0)
            starts.append(start)
            counts.append(config.n_cols)
            frames.append(frame)
            numbers.append(lines_started)
            lines_started += 1
            last_accepted = stamp
    lines = dict(start=np.array(starts, dtype=np.int64), base=np.array(bases, dtype=np.int64),
                 count=np.array(counts, dtype=np.int64), frame=np.array(frames, dtype=np.int64),
                 number=np.array(numbers, dtype=np.int64))
    return lines, counters


def scan_positions(lines, config):
    counts = lines['count']
    total = int(counts.sum())
    line_index = np.repeat(np.arange(len(counts)), counts)
    column = np.arange(total, dtype=np.int64) - np.repeat(np.cumsum(counts) - counts, counts)
    seq = lines['base'][line_index] + column
    end = lines['start'][line_index] + (column + 1) * config.dwell

    # Retirement is strictly in sequence order
    retire = np.maximum.accumulate(end + W) if total else end + W
    return dict(seq=seq, line_index=line_index, frame=lines['frame'][line_index],
                line=lines['number'][line_index], column=column,
                position=lines['number'][line_index] * config.n_cols + column,
                end=end, retire=retire)


# HOST WRITES

def enabled_markers(markers, writes):
    """Markers taken while SCAN_CONTROL bit 0 is set, with a stop where a write clears it."""
    changes = sorted((int(w.stamp), w.value & 1) for w in writes if w.address == SCAN_CONTROL)
    if not changes:
        return markers
    stamps = [stamp for stamp, _ in changes]
    kept = []
    for stamp, kind in markers:
        change = int(np.searchsorted(stamps, int(stamp), side='right')) - 1
        if change < 0 or changes[change][1]:
            kept.append((stamp, kind))
    enabled = True
    for stamp, value in changes:
        if enabled and not value:
            kept.append((stamp, 'stop'))
        enabled = bool(value)
    return kept


def host_writes(stimulus, lines, positions, warnings):
    """Reply to each host write, and the configuration that holds from each accepted write on.

    The image clears busy when the last opened position has retired, up to R after the model's
    retirement time, so a write is decided only outside that band. A repeated write is accepted
    somewhere in the band, and the new setting is taken to hold from its end."""
    config = stimulus.config
    phases = [(NEVER, config)]
    replies = []
    if not stimulus.writes:
        return phases, replies

    # Latest retirement among the positions opened by each line marker
    markers = lines['start'] - config.offset
    last = lines['base'] + lines['count'] - 1
    last_retire = np.full(len(last), NEVER, dtype=np.int64)
    opened = last >= 0
    last_retire[opened] = positions['retire'][last[opened]]
    band = RETIRE_LAG + GUARD

    def pending(stamp):
        line = int(np.searchsorted(markers, stamp, side='right')) - 1
        return int(last_retire[line]) if line >= 0 else NEVER

    writes = sorted(stimulus.writes, key=lambda item: int(item.stamp))
    enabled = True
    for number, write in enumerate(writes):
        stamp = int(write.stamp)
        if write.address == SCAN_CONTROL:
            enabled = bool(write.value & 1)
            replies.append(dict(write=write, status=STATUS_OK, earliest=stamp, latest=stamp))
            continue
        until = pending(stamp)
        if write.repeat:
            if enabled:
                raise ValueError("a write repeated from %d while the scan is enabled is never accepted" % stamp)
            earliest, latest = max(stamp, until), max(stamp, until + band)
            following = [int(item.stamp) for item in writes[number + 1:] if item.address == SCAN_CONTROL]
            if following and following[0] <= latest:
                warnings.append("write at %d: the scan is enabled again before the write is sure to be taken"
                                % stamp)
            status = write_status(write.address, write.value, False)
        elif enabled or stamp < until:
            earliest = latest = stamp
            status = write_status(write.address, write.value, True)
        else:
            earliest = latest = stamp
            status = write_status(write.address, write.value, False)
            if stamp < until + band:
                warnings.append("write at %d lies within %d ticks of the end of busy at %d" % (stamp, band, until))
        replies.append(dict(write=write, status=status, earliest=earliest, latest=latest))
        if status != STATUS_OK:
            continue

        setting = config_from_writes([(write.address, write.value & 0xFFFFFFFF)], copy.deepcopy(phases[-1][1]))
        for name in ('n_cols', 'n_lines', 'dwell', 'offset'):
            if getattr(setting, name) != getattr(config, name):
                raise ValueError("the model takes one scan size and timing per stimulus, %s changes at %d"
                                 % (name, stamp))
        phases.append((latest, setting))
    return phases, replies


def check_write_bands(events, chip, phases, replies, warnings):
    """Events that reach the lane while a write may or may not have been taken must not depend on it."""
    accepted = [reply for reply in replies if reply['status'] == STATUS_OK and reply['write'].address != SCAN_CONTROL]
    live = (events['status'] != STATUS_TOO_LATE) & (events['status'] != STATUS_EARLY)
    for reply, (before, after) in zip(accepted, zip(phases[:-1], phases[1:])):
        near = live & (events['arrival'] >= reply['earliest'] - GUARD) & (events['arrival'] <= reply['latest'] + GUARD)
        chosen = np.flatnonzero(near)
        if len(chosen) == 0:
            continue
        x, y = events['x'][chosen], events['y'][chosen]
        first = (masked(x, y, chip, before[1]),) + geometry(x, y, chip, before[1])
        second = (masked(x, y, chip, after[1]),) + geometry(x, y, chip, after[1])
        binned = events['status'][chosen] == STATUS_BINNED
        differ = first[0] != second[0]
        for part in range(1, 4):
            change = first[part] != second[part]
            differ |= binned & (change if change.ndim == 1 else change.any(axis=0))
        if differ.any():
            warnings.append("lane %d: %d events near the write at %d depend on whether it was taken"
                            % (chip, int(differ.sum()), int(reply['write'].stamp)))


# RECEIVE PATH

def _down_intervals(link_events, warnings, chip):
    intervals = []
    down = None
    for stamp, kind in sorted(((int(s), k) for s, k in link_events), key=lambda item: item[0]):
        if kind == 'down':
            if down is not None:
                warnings.append("chip %d: link down at %d while already down" % (chip, stamp))
                continue
            down = stamp
        elif kind == 'up':
            if down is None:
                warnings.append("chip %d: link up at %d without a link down" % (chip, stamp))
                continue
            intervals.append((down, stamp))
            down = None
        else:
            raise ValueError("unknown link event %r" % (kind,))
    if down is not None:
        intervals.append((down, None))
    return intervals


def receive(chip_stream, chip, warnings):
    """Blocks that reach the lane and the faults the rx reports."""
    words = np.asarray(chip_stream.words, dtype=np.uint64)
    arrival = np.asarray(chip_stream.arrival, dtype=np.int64)
    if chip_stream.index is None:
        index = np.arange(len(words), dtype=np.int64)
    else:
        index = np.asarray(chip_stream.index, dtype=np.int64)
    if len(words) != len(arrival) or len(words) != len(index):
        raise ValueError("chip %d: words, arrival and index differ in length" % chip)
    if len(index) > 1 and np.any(np.diff(index) <= 0):
        raise ValueError("chip %d: word index must increase" % chip)

    intervals = _down_intervals(chip_stream.link_events, warnings, chip)
    report = dict(failed=0, windows=[], intervals=intervals, link_down=len(intervals))
    empty = dict(words=np.zeros(0, dtype=np.uint64), arrival=np.zeros(0, dtype=np.int64),
                 index=np.zeros(0, dtype=np.int64))
    if len(words) == 0:
        return empty, report

    # Block grouping
    block = index // WORDS_PER_BLOCK
    first = np.flatnonzero(np.r_[True, block[1:] != block[:-1]])
    size = np.diff(np.r_[first, len(block)])
    complete = size == WORDS_PER_BLOCK
    last_block = len(first) - 1
    arrival_first = arrival[first]
    arrival_last = arrival[first + size - 1]

    # Link down from D to U
    # U is the image's stamp of the CRC word that completed the lock, which trails that word's pin
    # time by up to G. Every later block is accepted, so a block is dropped when its CRC word came
    # after D and no later than U.
    ignored = np.zeros(len(first), dtype=bool)
    for down, up in intervals:
        after_down = arrival_last > down
        before_up = np.ones_like(after_down) if up is None else arrival_last <= up
        ignored |= after_down & before_up
    # A block cut short by a dead clock is dropped with the link
    following = np.r_[arrival_first[1:], np.iinfo(np.int64).max]
    for number in np.flatnonzero(~complete & ~ignored):
        explained = any(arrival_first[number] <= down <= following[number] for down, _ in intervals)
        ignored[number] = True
        if number != last_block and not explained:
            warnings.append("chip %d: block %d has %d of 256 words outside a link-down period; "
                            "dropped without a report" % (chip, int(block[first[number]]), int(size[number])))
    checked = complete & ~ignored

    # CRC check
    checked_first = first[checked]
    offsets = checked_first[:, None] + np.arange(WORDS_PER_BLOCK)
    block_words = words[offsets]
    expected = link.crc_words(block_words[:, :PAYLOAD_WORDS])
    passed = block_words[:, PAYLOAD_WORDS] == expected
    failed = ~passed
    report['failed'] = int(failed.sum())
    for number in np.flatnonzero(failed):
        start = int(arrival[checked_first[number]])
        end = int(arrival[checked_first[number] + PAYLOAD_WORDS])
        report['windows'].append((end, start - LATE, end, True, True, 'crc'))
    for down, up in intervals:
        report['windows'].append((down, down - W, down, False, False, 'down'))
        if up is not None:
            report['windows'].append((up, up - W - RELOCK_MARGIN, up, False, False, 'up'))

    payload = offsets[passed][:, :PAYLOAD_WORDS].ravel()
    payload.sort()
    return dict(words=words[payload], arrival=arrival[payload], index=index[payload]), report


# LANE

def geometry(x, y, chip, config):
    """Corrected coordinate (1/512 pixel) and ring membership of chip coordinates."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    orient = config.chip_orient[chip]
    if orient & 1:
        x, y = y, x
    if orient & 2:
        x = 2047 - x
    if orient & 4:
        y = 2047 - y
    du = x + config.chip_offset_x[chip] - config.center_x
    dv = y + config.chip_offset_y[chip] - config.center_y
    big_x = (config.a11 * du + config.a12 * dv + 512) >> 10
    big_y = (config.a21 * du + config.a22 * dv + 512) >> 10
    xr = big_x >> 6
    yr = big_y >> 6
    r2 = xr * xr + yr * yr
    rings = np.stack([(r2 >= inner) & (r2 < outer) for inner, outer in config.ring_bounds()])
    return big_x, big_y, rings


def masked(x, y, chip, config):
    address = 256 * (np.asarray(y, dtype=np.int64) >> 3) + (np.asarray(x, dtype=np.int64) >> 3)
    return np.asarray(config.mask[chip], dtype=bool)[address]


def classify(x, y, chip, arrival, phases):
    """Mask, corrected coordinate and rings under the configuration held at each arrival stamp."""
    if len(phases) == 1:
        config = phases[0][1]
        return (masked(x, y, chip, config),) + geometry(x, y, chip, config)
    phase = np.searchsorted([stamp for stamp, _ in phases], arrival, side='right') - 1
    is_masked = np.zeros(len(x), dtype=bool)
    big_x = np.zeros(len(x), dtype=np.int64)
    big_y = np.zeros(len(x), dtype=np.int64)
    rings = np.zeros((5, len(x)), dtype=bool)
    for number, (_, config) in enumerate(phases):
        chosen = np.flatnonzero(np.maximum(phase, 0) == number)
        is_masked[chosen] = masked(x[chosen], y[chosen], chip, config)
        big_x[chosen], big_y[chosen], rings[:, chosen] = geometry(x[chosen], y[chosen], chip, config)
    return is_masked, big_x, big_y, rings


def lookup_positions(time36, arrival, lines, config):
    """Line and 16-bit sequence number from the bucket and line rings."""
    starts = lines['start']
    count = len(starts)
    time36 = np.asarray(time36, dtype=np.int64)
    slot = (time36 >> 7) & (BUCKETS - 1)
    written = (np.asarray(arrival, dtype=np.int64) - BUCKET_WRITE_DELAY) >> 7
    bucket = written - ((written - slot) & (BUCKETS - 1))
    base = bucket * BUCKET

    latest = np.searchsorted(starts, base, side='right') - 1
    safe = np.clip(latest, 0, max(count - 1, 0))
    if count:
        valid = (latest >= 0) & (base - starts[safe] < config.n_cols * config.dwell)
        following = np.clip(latest + 1, 0, count - 1)
        inside_bucket = (latest + 1 < count) & (starts[following] < base + BUCKET)
        start_offset = starts[following] - base
        use_next = inside_bucket & ((time36 & (BUCKET - 1)) >= start_offset)
        line = np.where(use_next, latest + 1, np.where(valid, latest, -1))
    else:
        line = np.full(len(time36), -1, dtype=np.int64)
    known = line >= 0
    safe_line = np.where(known, line, 0)
    stamp_mask = (1 << LINE_STAMP_BITS) - 1
    if count:
        distance = (time36 - (starts[safe_line] & stamp_mask)) & stamp_mask
        column = distance // config.dwell
        known &= column < lines['count'][safe_line]
        sequence16 = (lines['base'][safe_line] + column) & 0xFFFF
    else:
        column = np.zeros(len(time36), dtype=np.int64)
        sequence16 = column
    return np.where(known, line, -1), np.where(known, column, -1), np.where(known, sequence16, -1)


def lane(stream, chip, config, lines, positions, phases=None):
    words = stream['words']
    arrival = stream['arrival']
    kind = link.word_kind(words)
    idle = words == np.uint64(link.IDLE_WORD)
    event = kind == link.KIND_EVENT
    malformed = ~event & ~idle

    words = words[event]
    arrival = arrival[event]
    time36 = (words & np.uint64(TIME_MASK)).astype(np.int64)
    x = ((words >> np.uint64(36)) & np.uint64(0x7FF)).astype(np.int64)
    y = ((words >> np.uint64(47)) & np.uint64(0x7FF)).astype(np.int64)

    # Lateness
    delay = signed_difference(arrival, time36)
    too_late = delay > LATE
    early = delay < EARLY
    undecided = (np.abs(delay - LATE) <= GUARD) | (np.abs(delay - EARLY) <= GUARD)

    # Mask, geometry and position
    is_masked, big_x, big_y, rings = classify(x, y, chip, arrival, phases or [(0, config)])
    line, column, sequence16 = lookup_positions(time36, arrival, lines, config)
    outside = line < 0

    # Accumulator slot check
    retired = np.searchsorted(positions['retire'], arrival, side='right')
    distance = (sequence16 - retired) & 0xFFFF
    distance = np.where(distance >= 0x8000, distance - 0x10000, distance)
    after_closure = ~outside & (distance < 0)
    overrun = ~outside & (distance >= SLOTS)
    sequence = np.where(outside, -1, retired + distance)

    status = np.full(len(words), STATUS_BINNED, dtype=np.int64)
    status[overrun] = STATUS_SLOT_OVERRUN
    status[after_closure] = STATUS_LATE_AFTER_CLOSURE
    status[outside] = STATUS_OUTSIDE
    status[is_masked] = STATUS_MASKED
    status[early] = STATUS_EARLY
    status[too_late] = STATUS_TOO_LATE

    counters = dict(events=int(len(words)), malformed=int(malformed.sum()))
    for name, code in (('too_late', STATUS_TOO_LATE), ('early', STATUS_EARLY),
                       ('masked', STATUS_MASKED), ('outside', STATUS_OUTSIDE),
                       ('binned', STATUS_BINNED), ('late_after_closure', STATUS_LATE_AFTER_CLOSURE),
                       ('slot_overrun', STATUS_SLOT_OVERRUN)):
        counters[name] = int((status == code).sum())
    events = dict(time=time36, arrival=arrival, x=x, y=y, big_x=big_x, big_y=big_y, rings=rings,
                  line=line, column=column, sequence=sequence, status=status, undecided=undecided,
                  index=stream['index'][event])
    return events, counters


# ACCUMULATOR

def accumulate(events, total):
    """Saturating records for sequence numbers 0 .. total - 1 in lane order."""
    binned = np.flatnonzero((events['status'] == STATUS_BINNED) & (events['sequence'] < total))
    sequence = events['sequence'][binned]
    order = np.argsort(sequence, kind='stable')
    sequence = sequence[order]
    values_x = events['big_x'][binned][order]
    values_y = events['big_y'][binned][order]
    rings = events['rings'][:, binned][:, order]

    count = np.bincount(sequence, minlength=total).astype(np.int64)
    saturated = count > RECORD_COUNT_LIMIT
    count = np.minimum(count, RECORD_COUNT_LIMIT)
    ring_counts = np.zeros((len(rings), total), dtype=np.int64)
    for k in range(len(rings)):
        ring_counts[k] = np.bincount(sequence, weights=rings[k], minlength=total).astype(np.int64)
        saturated |= ring_counts[k] > RECORD_RING_LIMIT
    ring_counts = np.minimum(ring_counts, RECORD_RING_LIMIT)

    sums = []
    for values in (values_x, values_y):
        result = np.zeros(total, dtype=np.int64)
        if len(values):
            first = np.flatnonzero(np.r_[True, sequence[1:] != sequence[:-1]])
            length = np.diff(np.r_[first, len(sequence)])
            running = np.cumsum(values)
            partial = running - np.repeat(running[first] - values[first], length)
            high = np.maximum.reduceat(partial, first)
            low = np.minimum.reduceat(partial, first)
            result[sequence[first]] = partial[first + length - 1]
            for group in np.flatnonzero((high > SUM_MAX) | (low < SUM_MIN)):
                value = 0
                for item in values[first[group]:first[group] + length[group]]:
                    value = min(SUM_MAX, max(SUM_MIN, value + int(item)))
                result[sequence[first[group]]] = value
                saturated[sequence[first[group]]] = True
        sums.append(result)
    return dict(count=count, sum_x=sums[0], sum_y=sums[1], rings=ring_counts, saturated=saturated)


# TAINT

def taint_history(windows):
    """Replay the list of eight windows; each entry gets the time span it was held."""
    alive = []
    history = []
    merged = 0
    for time, start, end, loose_start, loose_end, source in sorted(windows, key=lambda w: w[0]):
        kept = []
        for entry in alive:
            if signed_difference(time, entry['end']) > HOLD:
                entry['until'] = entry['end'] + HOLD + 1
                history.append(entry)
            else:
                kept.append(entry)
        alive = kept
        if len(alive) == TAINT_LIST:
            newest = alive[-1]
            newest['until'] = time
            history.append(newest)
            if signed_difference(start, newest['start']) < 0:
                union_start, union_loose_start = start, loose_start
            else:
                union_start, union_loose_start = newest['start'], newest['loose_start']
            if signed_difference(end, newest['end']) > 0:
                union_end, union_loose_end = end, loose_end
            else:
                union_end, union_loose_end = newest['end'], newest['loose_end']
            alive[-1] = dict(start=union_start, end=union_end, loose_start=union_loose_start,
                             loose_end=union_loose_end, since=time, source='merged')
            merged += 1
        else:
            alive.append(dict(start=start, end=end, loose_start=loose_start, loose_end=loose_end,
                              since=time, source=source))
    for entry in alive:
        entry['until'] = entry['end'] + HOLD + 1
        history.append(entry)
    return history, merged


def incomplete_flags(report, positions, retired, config):
    """Incomplete flag per retired position, and whether the image may legally differ.

    The stamps of a failed block trail the pin times by up to G, and the image reads
    the link level when the retire command leaves, up to R after the position fell
    due, so the flag is also found with the edges moved to the ends of their ranges."""
    end = positions['end'][:retired]
    start = end - config.dwell
    retire = positions['retire'][:retired]
    flag = np.zeros(retired, dtype=bool)
    low = np.zeros(retired, dtype=bool)
    high = np.zeros(retired, dtype=bool)
    for down, up in report['intervals']:
        since = signed_difference(retire, down)
        before = np.ones_like(since, dtype=bool) if up is None else signed_difference(retire, up) < 0
        flag |= (since >= 0) & before
        low |= (since > GUARD) & before
        high |= (since >= -(GUARD + RETIRE_LAG)) & before
    history, merged = taint_history(report['windows'])
    for entry in history:
        held = (signed_difference(retire, entry['since']) >= 0) & (signed_difference(retire, entry['until']) < 0)
        after_start = signed_difference(end, entry['start'])
        before_end = signed_difference(entry['end'], start)
        flag |= held & (after_start > 0) & (before_end >= 0)
        start_margin = GUARD if entry['loose_start'] else 0
        end_margin = GUARD if entry['loose_end'] else 0
        low |= held & (after_start > start_margin) & (before_end >= 0)
        high |= held & (after_start > 0) & (before_end >= -end_margin)
    return flag, low != high, merged, history


# MERGE

def merge(records, positions, retired, config, lane_flags, phases=None):
    n = sum(r['count'][:retired] for r in records)
    sum_x = sum(r['sum_x'][:retired] for r in records)
    sum_y = sum(r['sum_y'][:retired] for r in records)
    ring_sums = sum(r['rings'][:, :retired] for r in records)
    saturated = np.zeros(retired, dtype=bool)
    for record in records:
        saturated |= record['saturated'][:retired]
    empty = n == 0
    safe_n = np.where(empty, 1, n)
    centre_x = (16 * sum_x + safe_n) // (2 * safe_n)
    centre_y = (16 * sum_y + safe_n) // (2 * safe_n)

    # Descan and rotation held when each position retires
    phases = phases or [(0, config)]
    phase = np.searchsorted([stamp for stamp, _ in phases], positions['retire'][:retired], side='left') - 1
    phase = np.maximum(phase, 0)
    settings = [item for _, item in phases]
    descan_x = np.array([item.descan_x for item in settings], dtype=np.int64)[phase].T
    descan_y = np.array([item.descan_y for item in settings], dtype=np.int64)[phase].T
    rot_cos = np.array([item.rot_cos for item in settings], dtype=np.int64)[phase]
    rot_sin = np.array([item.rot_sin for item in settings], dtype=np.int64)[phase]

    column = positions['column'][:retired]
    line = positions['line'][:retired]
    descan = []
    for d in (descan_x, descan_y):
        raw = (d[0] * (1 << 20) + (d[1] * column + d[2] * line) * (1 << 8)
               + d[3] * column * column + d[4] * column * line + d[5] * line * line)
        descan.append((raw + (1 << 19)) >> 20)
    value_x = centre_x - descan[0]
    value_y = centre_y - descan[1]
    rotated_x = rot_cos * value_x - rot_sin * value_y
    rotated_y = rot_sin * value_x + rot_cos * value_y
    com = []
    for rotated in (rotated_x, rotated_y):
        value = (rotated + (1 << 17)) >> 18
        clamped = np.clip(value, COM_MIN, COM_MAX)
        saturated |= ~empty & (clamped != value)
        com.append(np.where(empty, 0, clamped))

    count = np.minimum(n, COUNT_LIMIT)
    saturated |= n > COUNT_LIMIT
    saturated |= np.any(ring_sums > COUNT_LIMIT, axis=0)
    rings = np.minimum(ring_sums, COUNT_LIMIT)
    incomplete = np.any(lane_flags, axis=0)
    flags = incomplete.astype(np.int64) | (empty.astype(np.int64) << 1) | (saturated.astype(np.int64) << 2)
    return dict(com_x=com[0], com_y=com[1], count=count, rings=rings, flags=flags, n=n,
                sum_x=sum_x, sum_y=sum_y)


def pack(com_x, com_y, count, rings, flags):
    data = (int(com_x) & 0xFFFFF) << 108
    data |= (int(com_y) & 0xFFFFF) << 88
    data |= (int(count) & 0x3FFF) << 74
    for k, shift in enumerate((60, 46, 32, 18, 4)):
        data |= (int(rings[k]) & 0x3FFF) << shift
    return data | (int(flags) & 0xF)


# TOP LEVEL

def run(stimulus):
    config = stimulus.config
    config.validate()
    if len(stimulus.chips) != 4:
        raise ValueError("a stimulus has four chip streams")
    warnings = []
    end_time = int(stimulus.end_time)

    markers = enabled_markers(stimulus.markers, stimulus.writes)
    lines, scan_counters = scan_lines(markers, config, end_time)
    positions = scan_positions(lines, config)
    retired = int(np.searchsorted(positions['retire'], end_time, side='right'))
    phases, replies = host_writes(stimulus, lines, positions, warnings)

    lane_counters, lane_events, records, lane_flags, lane_loose = [], [], [], [], []
    lane_undecided, lane_touched, taint = [], [], []
    for chip, chip_stream in enumerate(stimulus.chips):
        stream, report = receive(chip_stream, chip, warnings)
        events, counters = lane(stream, chip, config, lines, positions, phases)
        check_write_bands(events, chip, phases, replies, warnings)
        records.append(accumulate(events, retired))
        flag, loose, merged, history = incomplete_flags(report, positions, retired, config)
        counters.update(crc_failed=report['failed'], link_down=report['link_down'], taint_merged=merged)
        lane_counters.append({name: counters[name] for name in LANE_COUNTER_NAMES})
        lane_events.append(events)
        lane_flags.append(flag)
        undecided_events = events['undecided']
        lane_undecided.append(int(undecided_events.sum()))
        touched = events['sequence'][undecided_events & (events['sequence'] >= 0)]
        counts_loose = np.zeros(retired, dtype=bool)
        counts_loose[touched[touched < retired]] = True
        lane_loose.append(loose)
        lane_touched.append(counts_loose)
        taint.append(history)

    lane_flags = np.array(lane_flags).reshape(4, retired)
    incomplete_undecided = np.any(np.array(lane_loose).reshape(4, retired), axis=0)
    count_undecided = np.any(np.array(lane_touched).reshape(4, retired), axis=0)
    undecided = incomplete_undecided | count_undecided
    merged = merge(records, positions, retired, config, lane_flags, phases)

    results = []
    for p in range(retired):
        rings = tuple(int(v) for v in merged['rings'][:, p])
        data = pack(merged['com_x'][p], merged['com_y'][p], merged['count'][p], rings, merged['flags'][p])
        results.append(Result(seq=int(positions['seq'][p]), frame=int(positions['frame'][p]),
                              position=int(positions['position'][p]), line=int(positions['line'][p]),
                              column=int(positions['column'][p]), com_x=int(merged['com_x'][p]),
                              com_y=int(merged['com_y'][p]), count=int(merged['count'][p]),
                              rings=rings, flags=int(merged['flags'][p]), data=data,
                              lane_incomplete=tuple(bool(v) for v in lane_flags[:, p]),
                              undecided=bool(undecided[p]),
                              incomplete_undecided=bool(incomplete_undecided[p]),
                              count_undecided=bool(count_undecided[p])))

    global_counters = dict(retired=retired, **scan_counters)
    global_counters = {name: global_counters[name] for name in GLOBAL_COUNTER_NAMES}
    merged['lane_incomplete'] = lane_flags
    merged['undecided'] = undecided
    return ModelOutput(results=results, lane_counters=lane_counters, global_counters=global_counters,
                       lane_undecided=lane_undecided, lines=lines, positions=positions,
                       result_arrays=merged, lane_events=lane_events, taint_windows=taint,
                       warnings=warnings, replies=replies)
