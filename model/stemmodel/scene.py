import copy
import math
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import link
from .config import DETECTOR_MODE, RING_INNER4, RING_OUTER4, SCAN_CONTROL, Config, config_from_writes
from .constants import (BUCKET, EARLY, GUARD, LATE, PAYLOAD_WORDS, RETIRE_LAG, TICK_PS, TIME_BITS, W,
                        WORD_PS, WORDS_PER_BLOCK)
from .model import ChipStream, HostWrite, Stimulus, geometry

DEFAULTS = {
    'seed': 1,
    'start_tick': 0,
    'wrap_at_us': None,
    'lead_us': 10.0,
    'tail_us': 20.0,
    'scan': {
        'n_cols': 16, 'n_lines': 16, 'dwell_ns': 200.0, 'offset_ns': 0.0,
        'line_flyback_ns': 1000.0, 'frame_flyback_ns': 1000.0, 'frame_lead_ns': None,
        'frames': 1, 'extra_lines': 0, 'abort': [], 'glitch': [],
    },
    'beam': {
        'rate_per_chip_mhz': 10.0, 'idle_rate_fraction': 1.0, 'radius_px': 20.0,
        'home_px': [256.0, 256.0], 'rotation_deg': 0.0,
        'deflection': {'amplitude_px': [0.0, 0.0], 'periods': [1.0, 1.0]},
        'ellipse': {'ratio': 1.0, 'angle_deg': 0.0},
        'descan': {'x': [0.0] * 6, 'y': [0.0] * 6},
        'burst': [], 'at_r2': [], 'start_bucket': [],
    },
    'latency': {'min_ns': 1100.0, 'mean_ns': 2000.0, 'band': [], 'early_fraction': 0.0},
    'link': {'drift_ppm': [40.0, -70.0, 100.0, -100.0], 'phase_ns': [0.0, 4.1, 9.3, 13.7],
             'relock_us': 100.0, 'fill_every_slot': False},
    'config': {
        'center_eighths': None, 'ring_radii_px': [[0, 5], [5, 10], [10, 20], [20, 40]],
        'chip_orient': [0, 3, 6, 5], 'chip_offset': [[0, 0], [2048, 0], [0, 2048], [2048, 2048]],
        'masked_detector_pixels': [], 'detector_mode': 0, 'ring4_r2': None,
    },
    'placed': [],
    'crc_error': [],
    'dropped_clock': [],
    'lost_pair': [],
    'malformed': [],
    'switch': [],
    'expect': {'clean_frames': [], 'saturated': [], 'taint_merged': None, 'incomplete_after_us': None},
}

LINK_DOWN_DELAY = 480       # 64 core_clk cycles and the report, in ticks
FAILURE_DELAY = 16
EDGE_MARGIN = GUARD + 8


def ticks(nanoseconds):
    return int(round(nanoseconds / (TICK_PS / 1000.0)))


def even(value):
    return int(value) & ~1


def _merge(defaults, values, where):
    merged = copy.deepcopy(defaults)
    for key, value in values.items():
        if key not in defaults:
            raise ValueError("%s: unknown key %r" % (where, key))
        if isinstance(defaults[key], dict):
            if not isinstance(value, dict):
                raise ValueError("%s: %r must be a table" % (where, key))
            merged[key] = _merge(defaults[key], value, where + '.' + key)
        else:
            merged[key] = value
    return merged


@dataclass
class Case:
    name: str
    data: dict
    path: str = ''

    @property
    def origin(self):
        if self.data['wrap_at_us'] is not None:
            return ((1 << TIME_BITS) - ticks(self.data['wrap_at_us'] * 1000.0)) & ~3
        return int(self.data['start_tick']) & ~3


def load_case(path):
    path = Path(path)
    with open(path, 'rb') as handle:
        raw = tomllib.load(handle)
    data = _merge(DEFAULTS, raw, path.name)
    if float(data['latency']['min_ns']) < 1100.0:
        raise ValueError("%s: latency.min_ns must be at least 1 us plus the guard band" % path.name)
    if data['link']['fill_every_slot']:
        taken = [key for key in ('placed', 'malformed') if data[key]]
        taken += ['beam.burst'] if data['beam']['burst'] else []
        taken += ['beam.at_r2'] if data['beam']['at_r2'] else []
        taken += ['beam.idle_rate_fraction'] if float(data['beam']['idle_rate_fraction']) != 1.0 else []
        if taken:
            raise ValueError("%s: link.fill_every_slot leaves no slot for %s" % (path.name, ', '.join(taken)))
    return Case(name=path.stem, data=data, path=str(path))


@dataclass
class Truth:
    events: dict
    lines: dict
    positions: dict
    link_events: list
    failed_blocks: list
    malformed: list = field(default_factory=list)
    stops: list = field(default_factory=list)
    origin: int = 0
    end_time: int = 0
    placed: dict = None         # events at exact R2 values: time, chip, x, y, r2
    configs: dict = None        # configuration each frame runs under


# CONFIGURATION

def _ellipse_matrix(ratio, angle_deg):
    angle = math.radians(angle_deg)
    rotation = np.array([[math.cos(angle), -math.sin(angle)], [math.sin(angle), math.cos(angle)]])
    scale = np.diag([1.0 / math.sqrt(ratio), math.sqrt(ratio)])
    return rotation @ scale @ rotation.T


def _signed(value, bits, name):
    value = int(round(value))
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError("%s = %d does not fit %d bits" % (name, value, bits))
    return value


def _detector_to_chip(u, v, chip, config):
    """Chip-local coordinate of detector coordinates, inverse of the lane orientation."""
    first = u - config.chip_offset_x[chip]
    second = v - config.chip_offset_y[chip]
    orient = config.chip_orient[chip]
    if orient & 2:
        first = 2047 - first
    if orient & 4:
        second = 2047 - second
    if orient & 1:
        return second, first
    return first, second


def build_config(case):
    data = case.data
    scan = data['scan']
    beam = data['beam']
    settings = data['config']
    config = Config()
    config.n_cols = int(scan['n_cols'])
    config.n_lines = int(scan['n_lines'])
    config.dwell = ticks(scan['dwell_ns'])
    config.offset = ticks(scan['offset_ns'])
    center = settings['center_eighths']
    if center is None:
        center = [int(round(8 * beam['home_px'][0])), int(round(8 * beam['home_px'][1]))]
    config.center_x, config.center_y = int(center[0]), int(center[1])

    ellipse = _ellipse_matrix(beam['ellipse']['ratio'], beam['ellipse']['angle_deg'])
    config.a11, config.a12 = (_signed(65536 * ellipse[0, 0], 18, 'a11'), _signed(65536 * ellipse[0, 1], 18, 'a12'))
    config.a21, config.a22 = (_signed(65536 * ellipse[1, 0], 18, 'a21'), _signed(65536 * ellipse[1, 1], 18, 'a22'))

    radii = settings['ring_radii_px']
    if len(radii) not in (4, 5):
        raise ValueError("%s: config.ring_radii_px needs four or five pairs" % case.name)
    inner = [int(round(64 * r[0] * r[0])) for r in radii]
    outer = [int(round(64 * r[1] * r[1])) for r in radii]
    config.ring_inner, config.ring_outer = inner[:4], outer[:4]
    if len(radii) == 5:
        config.ring_inner4, config.ring_outer4 = inner[4], outer[4]
    if settings['ring4_r2'] is not None:
        config.ring_inner4, config.ring_outer4 = (int(value) for value in settings['ring4_r2'])
    config.detector_mode = int(settings['detector_mode'])

    scales = [4096.0, 2.0 ** 24, 2.0 ** 24, 2.0 ** 32, 2.0 ** 32, 2.0 ** 32]
    config.descan_x = [_signed(v * s, 24, 'descan_x') for v, s in zip(beam['descan']['x'], scales)]
    config.descan_y = [_signed(v * s, 24, 'descan_y') for v, s in zip(beam['descan']['y'], scales)]
    angle = math.radians(beam['rotation_deg'])
    config.rot_cos = _signed(65536 * math.cos(angle), 18, 'rot_cos')
    config.rot_sin = _signed(65536 * math.sin(angle), 18, 'rot_sin')

    config.chip_orient = [int(v) for v in settings['chip_orient']]
    config.chip_offset_x = [int(v[0]) for v in settings['chip_offset']]
    config.chip_offset_y = [int(v[1]) for v in settings['chip_offset']]
    for px, py in settings['masked_detector_pixels']:
        u, v = 8 * int(px), 8 * int(py)
        for chip in range(4):
            x, y = _detector_to_chip(u, v, chip, config)
            if 0 <= x < 2048 and 0 <= y < 2048:
                config.mask[chip, 256 * (y >> 3) + (x >> 3)] = True
    config.validate()
    return config


# MODE SWITCH

SWITCH_REGISTERS = {'detector_mode': (DETECTOR_MODE,), 'ring4_r2': (RING_INNER4, RING_OUTER4)}


def _switch_writes(item):
    writes = []
    for key, addresses in SWITCH_REGISTERS.items():
        if key in item:
            values = item[key] if isinstance(item[key], list) else [item[key]]
            writes += list(zip(addresses, (int(value) for value in values)))
    return writes


def frame_config(case, config, frame):
    """The configuration that a frame runs under, after the switches before it."""
    setting = config
    for item in case.data['switch']:
        if int(item['after_frame']) < frame:
            setting = config_from_writes(_switch_writes(item), copy.deepcopy(setting))
    return setting


def _host_writes(case, positions, markers):
    """SCAN_CONTROL and configuration writes of the mode switches between frames.

    Each switch clears SCAN_CONTROL after the frame's last position has ended and tries the new setting
    while the scan is still busy. From 2 us before the end of busy the setting is written again and again
    until the first write that is taken, and SCAN_CONTROL is set again after it."""
    writes = []
    for item in case.data['switch']:
        unknown = set(item) - {'after_frame', 'disable_us', 'refused_us', 'enable_us'} - set(SWITCH_REGISTERS)
        if unknown:
            raise ValueError("%s: unknown switch keys %s" % (case.name, ', '.join(sorted(unknown))))
        frame = int(item['after_frame'])
        chosen = positions['frame'] == frame
        if not chosen.any():
            raise ValueError("%s: no frame %d to switch after" % (case.name, frame))
        last = int(np.flatnonzero(chosen)[-1])
        disable = even(int(positions['end'][last]) + ticks(float(item.get('disable_us', 1.0)) * 1000.0))
        busy_end = int(positions['end'][:last + 1].max()) + W
        registers = _switch_writes(item)
        writes.append(HostWrite(disable, SCAN_CONTROL, 0))
        for offset in item.get('refused_us', [10.0]):
            stamp = disable + ticks(float(offset) * 1000.0)
            if stamp >= busy_end:
                raise ValueError("%s: a refused write at %s us lies after the end of busy" % (case.name, offset))
            writes += [HostWrite(stamp, address, value) for address, value in registers]
        start = busy_end - ticks(2000.0)
        writes += [HostWrite(start, address, value, repeat=True) for address, value in registers]
        enable = busy_end + RETIRE_LAG + GUARD + ticks(float(item.get('enable_us', 1.0)) * 1000.0)
        writes.append(HostWrite(enable, SCAN_CONTROL, 1))
        inside = [stamp for stamp, _ in markers if disable <= stamp <= enable]
        if inside:
            raise ValueError("%s: a marker at %d falls while the scan is disabled for the switch (%d to %d); "
                             "lengthen scan.frame_flyback_ns or shorten scan.frame_lead_ns"
                             % (case.name, inside[0], disable, enable))
    return writes


# SCAN PROGRAM

def _scan_program(case, config, origin):
    scan = case.data['scan']
    dwell = config.dwell
    line_period = even(config.n_cols * dwell + ticks(scan['line_flyback_ns']))
    frame_flyback = even(ticks(scan['frame_flyback_ns']))
    frame_lead = frame_flyback // 2 if scan['frame_lead_ns'] is None else ticks(scan['frame_lead_ns'])
    aborts = {(int(a['frame']), int(a['line'])): a for a in scan['abort']}
    glitches = {(int(g[0]), int(g[1])): ticks(g[2]) for g in scan['glitch']}

    markers = []
    stops = []
    lines = []                  # frame, number, marker, abort stamp or None
    time = even(origin + ticks(case.data['lead_us'] * 1000.0))
    for frame in range(int(scan['frames'])):
        if frame == 0 or markers[-1][1] != 'frame':
            markers.append((even(time - frame_lead), 'frame'))
        aborted = False
        for number in range(config.n_lines):
            markers.append((time, 'line'))
            abort = aborts.get((frame, number))
            if (frame, number) in glitches:
                markers.append((even(time + glitches[(frame, number)]), 'line'))
            if abort is not None:
                stamp = even(time + float(abort['column']) * dwell)
                restart = even(ticks(float(abort.get('restart_ns', 1000.0))))
                lines.append((frame, number, time, stamp))
                if abort['kind'] == 'stop':
                    markers.append((stamp, 'stop'))
                    markers.append((even(stamp + restart // 2), 'frame'))
                    column_start = time + config.offset + (int(float(abort['column'])) * dwell)
                    stops.append((stamp, column_start - config.offset,
                                  column_start - config.offset + dwell - 1))
                else:
                    markers.append((stamp, 'frame'))
                time = stamp + restart
                aborted = True
                break
            lines.append((frame, number, time, None))
            time += line_period
        if not aborted:
            last_end = time - line_period + config.n_cols * dwell
            for extra in range(int(scan['extra_lines'])):
                markers.append((even(last_end + 256 + 512 * extra), 'line'))
            time = last_end + frame_flyback
            markers.append((even(time - frame_lead), 'frame'))
    if markers[-1][1] == 'frame':
        markers.pop()
    markers.sort()

    # A stop must act after the marker before it has been taken (256 ticks) and before the next stamp
    stamps = [stamp for stamp, kind in markers if kind != 'stop']
    for number, (stamp, earliest, latest) in enumerate(stops):
        before = max([s for s in stamps if s < stamp], default=earliest - 256)
        after = min([s for s in stamps if s > stamp], default=latest + 2)
        stops[number] = (stamp, max(earliest, before + 256), min(latest, after - 2))
        if not stops[number][1] <= stamp <= stops[number][2]:
            raise ValueError("%s: the stop at %d leaves no room around it" % (case.name, stamp))

    # Columns each line really opens
    starts = [item[2] + config.offset for item in lines]
    opened = []
    for index, (frame, number, marker, stamp) in enumerate(lines):
        count = config.n_cols
        if stamp is not None:
            cut = stamp + config.offset - starts[index]
            count = min(count, cut // dwell + 1) if cut >= 0 else 0
        if index + 1 < len(lines) and starts[index + 1] < starts[index] + count * dwell:
            count = min(count, -(-(starts[index + 1] - starts[index]) // dwell))
        opened.append(count)
    bases = np.concatenate([[0], np.cumsum(opened)[:-1]]).astype(np.int64) if lines else np.zeros(0, np.int64)
    frame_numbers = [item[0] & 0xFFFF for item in lines]
    line_table = dict(frame=np.array(frame_numbers, dtype=np.int64),
                      number=np.array([item[1] for item in lines], dtype=np.int64),
                      marker=np.array([item[2] for item in lines], dtype=np.int64),
                      start=np.array(starts, dtype=np.int64), count=np.array(opened, dtype=np.int64),
                      base=bases)
    return markers, line_table, stops


def _positions(lines, config):
    counts = lines['count']
    total = int(counts.sum())
    owner = np.repeat(np.arange(len(counts)), counts)
    column = np.arange(total, dtype=np.int64) - np.repeat(np.cumsum(counts) - counts, counts)
    start = lines['start'][owner] + column * config.dwell
    return dict(seq=lines['base'][owner] + column, frame=lines['frame'][owner], line=lines['number'][owner],
                column=column, position=lines['number'][owner] * config.n_cols + column,
                start=start, end=start + config.dwell)


def _locate(times, lines, positions, config):
    """Truth position index of each event time, -1 outside."""
    owner = np.searchsorted(lines['start'], times, side='right') - 1
    safe = np.clip(owner, 0, max(len(lines['start']) - 1, 0))
    if len(lines['start']) == 0:
        return np.full(len(times), -1, dtype=np.int64)
    column = (times - lines['start'][safe]) // config.dwell
    inside = (owner >= 0) & (column < lines['count'][safe])
    return np.where(inside, lines['base'][safe] + column, -1)


# BEAM

def _pattern_center(case, config, line, column):
    """Mean corrected coordinate (pixels) of the pattern at a scan position."""
    beam = case.data['beam']
    amplitude = beam['deflection']['amplitude_px']
    periods = beam['deflection']['periods']
    c = column / max(config.n_cols, 1)
    l_ = line / max(config.n_lines, 1)
    deflect_x = amplitude[0] * np.sin(2 * np.pi * (periods[0] * c + 0.5 * l_))
    deflect_y = amplitude[1] * np.cos(2 * np.pi * (periods[1] * l_ + 0.25 * c))
    cos = config.rot_cos / 65536.0
    sin = config.rot_sin / 65536.0
    norm = cos * cos + sin * sin
    detector_x = (cos * deflect_x + sin * deflect_y) / norm
    detector_y = (-sin * deflect_x + cos * deflect_y) / norm
    descan = []
    for d in (config.descan_x, config.descan_y):
        descan.append(d[0] / 4096.0 + (d[1] * column + d[2] * line) / 2.0 ** 24
                      + (d[3] * column * column + d[4] * column * line + d[5] * line * line) / 2.0 ** 32)
    home = beam['home_px']
    shift_x = home[0] - config.center_x / 8.0
    shift_y = home[1] - config.center_y / 8.0
    return detector_x + descan[0] + shift_x, detector_y + descan[1] + shift_y


def _to_detector(mean_x, mean_y, radius, config, rng):
    """Electron landing points: a round disc after correction, distorted by the inverse correction."""
    count = len(mean_x)
    angle = rng.uniform(0, 2 * np.pi, count)
    distance = radius * np.sqrt(rng.uniform(0, 1, count))
    corrected_x = mean_x + distance * np.cos(angle)
    corrected_y = mean_y + distance * np.sin(angle)
    matrix = np.array([[config.a11, config.a12], [config.a21, config.a22]], dtype=np.float64) / 65536.0
    inverse = np.linalg.inv(matrix)
    du = inverse[0, 0] * corrected_x + inverse[0, 1] * corrected_y
    dv = inverse[1, 0] * corrected_x + inverse[1, 1] * corrected_y
    u = np.floor(config.center_x + 8 * du + rng.uniform(0, 1, count)).astype(np.int64)
    v = np.floor(config.center_y + 8 * dv + rng.uniform(0, 1, count)).astype(np.int64)
    return u, v


def _chip_of(u, v, config):
    chip = np.full(len(u), -1, dtype=np.int64)
    x = np.zeros(len(u), dtype=np.int64)
    y = np.zeros(len(u), dtype=np.int64)
    for k in range(4):
        inside = ((u >= config.chip_offset_x[k]) & (u < config.chip_offset_x[k] + 2048)
                  & (v >= config.chip_offset_y[k]) & (v < config.chip_offset_y[k] + 2048) & (chip < 0))
        chip[inside] = k
        x[inside], y[inside] = _detector_to_chip(u[inside], v[inside], k, config)
    return chip, x, y


def _latency(case, count, rng):
    settings = case.data['latency']
    minimum = ticks(settings['min_ns'])
    spread = max(ticks(settings['mean_ns']) - minimum, 1)
    value = minimum + rng.exponential(spread, count)
    choice = rng.uniform(0, 1, count)
    edge = 0.0
    for band in settings['band']:
        chosen = (choice >= edge) & (choice < edge + float(band['fraction']))
        value[chosen] = rng.uniform(ticks(band['min_us'] * 1000.0), ticks(band['max_us'] * 1000.0),
                                    int(chosen.sum()))
        edge += float(band['fraction'])
    early = (choice >= edge) & (choice < edge + float(settings['early_fraction']))
    value[early] = rng.uniform(ticks(150.0), ticks(700.0), int(early.sum()))
    near = np.abs(value - LATE) <= 3 * GUARD
    value[near] += 6 * GUARD
    return value


# LINK TIMELINE

class LinkTimeline:
    def __init__(self, chip, case, origin, end_time):
        settings = case.data['link']
        self.period_ps = WORD_PS * (1.0 + float(settings['drift_ppm'][chip]) * 1e-6)
        self.phase_ps = float(settings['phase_ns'][chip]) * 1000.0
        self.origin = origin
        span_ps = (end_time - origin) * TICK_PS - self.phase_ps
        blocks = int(span_ps // (self.period_ps * WORDS_PER_BLOCK))
        self.count = blocks * WORDS_PER_BLOCK
        index = np.arange(self.count, dtype=np.float64)
        self.start_ps = self.phase_ps + index * self.period_ps
        self.end_ps = np.round(self.start_ps + self.period_ps).astype(np.int64)
        self.arrival = origin + (self.end_ps * 2) // 3125

    def start_ticks(self, index):
        return self.origin + self.start_ps[index] / TICK_PS

    def first_word_at(self, tick):
        """Index of the first word that starts at or after a time in ticks."""
        return np.ceil(((np.asarray(tick, dtype=np.float64) - self.origin) * TICK_PS - self.phase_ps)
                       / self.period_ps).astype(np.int64).clip(0)


def _payload_number(word):
    block, place = np.divmod(word, WORDS_PER_BLOCK)
    return np.where(place < PAYLOAD_WORDS, block * PAYLOAD_WORDS + place, (block + 1) * PAYLOAD_WORDS)


def _word_number(payload):
    block, place = np.divmod(payload, PAYLOAD_WORDS)
    return block * WORDS_PER_BLOCK + place


def _schedule(ready, timeline):
    """Word of each event, sent in order of readiness on the first free payload slot."""
    order = np.argsort(ready, kind='stable')
    earliest = _payload_number(timeline.first_word_at(ready[order]))
    rank = np.arange(len(order), dtype=np.int64)
    slot = rank + np.maximum.accumulate(earliest - rank) if len(order) else earliest
    word = np.empty(len(order), dtype=np.int64)
    word[order] = _word_number(slot)
    return word


def _block_edges_clear(start, end, positions):
    """True when a failed block's window edges keep the guard band from every position boundary."""
    ends = positions['end']
    starts = positions['start']
    low = np.searchsorted(ends, start, side='right')
    high = np.searchsorted(ends, start + EDGE_MARGIN, side='right')
    if high > low:
        return False
    low = np.searchsorted(starts, end, side='right')
    high = np.searchsorted(starts, end + EDGE_MARGIN, side='right')
    return high <= low


# GENERATION

def generate(case, seed=None):
    data = case.data
    rng = np.random.default_rng(data['seed'] if seed is None else seed)
    config = build_config(case)
    origin = case.origin
    markers, lines, stops = _scan_program(case, config, origin)
    positions = _positions(lines, config)
    scan_end = int(positions['end'].max()) if len(positions['end']) else origin + ticks(data['lead_us'] * 1000.0)
    end_time = (scan_end + W + ticks(data['tail_us'] * 1000.0) + 3) & ~3

    first_time = origin + ticks(1000.0)
    last_time = scan_end + ticks(2000.0)
    filled = bool(data['link']['fill_every_slot'])
    placed = None
    if not filled:
        times, chip, x, y, latency, placed = _beam_events(case, config, rng, lines, positions, first_time,
                                                          last_time)

    chips = []
    truth_parts = []
    link_events = []
    failed_blocks = []
    malformed = []
    for k in range(4):
        if filled:
            timeline = LinkTimeline(k, case, origin, end_time)
            times_k, x_k, y_k, latency_k, word_k = _slot_events(k, case, config, rng, timeline, first_time,
                                                                 last_time, lines, positions)
        else:
            mine = np.flatnonzero(chip == k)
            times_k, x_k, y_k, latency_k, word_k = times[mine], x[mine], y[mine], latency[mine], None
        stream, part, events_k, failed_k, malformed_k = _chip_stream(
            k, case, config, rng, origin, end_time, times_k, x_k, y_k, latency_k, lines, positions, word_k)
        chips.append(stream)
        truth_parts.append(part)
        link_events.append(events_k)
        failed_blocks.append(failed_k)
        malformed.append(malformed_k)

    truth_events = {key: np.concatenate([part[key] for part in truth_parts]) for key in truth_parts[0]}
    where = _locate(truth_events['time'], lines, positions, config)
    truth_events['sequence'] = where
    for key in ('frame', 'line', 'column', 'position'):
        truth_events[key] = _position_field(positions, key, where, -1)
    truth_events['masked'] = config.mask[truth_events['chip'], 256 * (truth_events['y'] >> 3)
                                         + (truth_events['x'] >> 3)]
    delay = truth_events['arrival'] - truth_events['time']
    truth_events['too_late'] = truth_events['sent'] & (delay > LATE)
    truth_events['early'] = truth_events['sent'] & (delay < EARLY)
    truth_events['binnable'] = (truth_events['sent'] & ~truth_events['lost'] & ~truth_events['failed_block']
                                & ~truth_events['too_late'] & ~truth_events['early']
                                & ~truth_events['masked'] & (where >= 0))

    writes = _host_writes(case, positions, markers)
    configs = {int(frame): frame_config(case, config, int(frame)) for frame in np.unique(positions['frame'])}
    stimulus = Stimulus(config=config, markers=markers, chips=chips, end_time=end_time, origin=origin,
                        writes=writes)
    truth = Truth(events=truth_events, lines=lines, positions=positions, link_events=link_events,
                  failed_blocks=failed_blocks, malformed=malformed, stops=stops, origin=origin,
                  end_time=end_time, placed=placed, configs=configs)
    return stimulus, truth


def _beam_events(case, config, rng, lines, positions, first_time, last_time):
    """Poisson events over the whole run, each on the chip where it lands, with bursts and latencies."""
    data = case.data
    beam = data['beam']
    rate = 4 * float(beam['rate_per_chip_mhz']) * 1e6 * TICK_PS * 1e-12
    total = rng.poisson(rate * (last_time - first_time))
    times = np.sort(rng.integers(first_time, last_time, total))
    where = _locate(times, lines, positions, config)
    idle_fraction = float(beam['idle_rate_fraction'])
    if idle_fraction < 1.0:
        keep = (where >= 0) | (rng.uniform(0, 1, len(times)) < idle_fraction)
        times, where = times[keep], where[keep]
    line = _position_field(positions, 'line', where, 0)
    column = _position_field(positions, 'column', where, 0)
    mean_x, mean_y = _pattern_center(case, config, line.astype(np.float64), column.astype(np.float64))
    u, v = _to_detector(mean_x, mean_y, float(beam['radius_px']), config, rng)
    chip, x, y = _chip_of(u, v, config)
    keep = chip >= 0
    times, chip, x, y = times[keep], chip[keep], x[keep], y[keep]

    # Bursts into one position
    bursting = np.zeros(len(times), dtype=bool)
    for burst in beam['burst']:
        target = _find_position(positions, int(burst['frame']), int(burst['line']), int(burst['column']))
        count = int(burst['count'])
        burst_times = np.sort(rng.integers(positions['start'][target], positions['end'][target], count))
        at = burst['at_px']
        spread = float(burst.get('spread_px', 2.0))
        bu = np.clip(np.round(8 * (at[0] + rng.uniform(-spread, spread, count))), 0, 4095).astype(np.int64)
        bv = np.clip(np.round(8 * (at[1] + rng.uniform(-spread, spread, count))), 0, 4095).astype(np.int64)
        bchip, bx, by = _chip_of(bu, bv, config)
        if np.any(bchip != int(burst['chip'])):
            raise ValueError("%s: burst leaves chip %d" % (case.name, int(burst['chip'])))
        bursting = np.concatenate([bursting, np.ones(count, dtype=bool)])
        times = np.concatenate([times, burst_times])
        chip = np.concatenate([chip, bchip])
        x = np.concatenate([x, bx])
        y = np.concatenate([y, by])

    # Events at exact radii
    placed = dict(time=[], chip=[], x=[], y=[], r2=[])
    for item in beam['at_r2']:
        target = _find_position(positions, int(item['frame']), int(item['line']), int(item['column']))
        if 'edges' in item:
            setting = frame_config(case, config, int(item['frame']))
            bounds = list(zip(setting.ring_inner, setting.ring_outer)) + [(setting.ring_inner4, setting.ring_outer4)]
            inner, outer = bounds[int(item['edges'])]
            values = [inner - 1, inner, outer - 1, outer]
        else:
            values = [int(value) for value in item['r2']]
        for value in values:
            for _ in range(int(item.get('count', 1))):
                px, py, pchip = _r2_point(case, config, value, item.get('chip'), rng)
                placed['time'].append(int(rng.integers(positions['start'][target], positions['end'][target])))
                placed['chip'].append(pchip)
                placed['x'].append(px)
                placed['y'].append(py)
                placed['r2'].append(value)
    placed = {key: np.array(value, dtype=np.int64) for key, value in placed.items()}
    count = len(placed['time'])
    if count:
        bursting = np.concatenate([bursting, np.ones(count, dtype=bool)])
        times = np.concatenate([times, placed['time']])
        chip = np.concatenate([chip, placed['chip']])
        x = np.concatenate([x, placed['x']])
        y = np.concatenate([y, placed['y']])

    # Events on every chip between a line's start and the end of the bucket that holds it
    for item in beam['start_bucket']:
        target = _find_position(positions, int(item['frame']), int(item['line']), 0)
        start = int(positions['start'][target])
        if start % BUCKET == 0:
            raise ValueError("%s: line %d of frame %d starts on a bucket boundary, so no event falls between its "
                             "start and the end of its bucket" % (case.name, int(item['line']), int(item['frame'])))
        end = min(int(positions['end'][target]), (start | (BUCKET - 1)) + 1)
        extra_times, extra_chip, extra_x, extra_y = [], [], [], []
        for k in range(4):
            for _ in range(int(item.get('count', 1))):
                time = int(rng.integers(start, end))
                px, py = _pattern_point(case, config, positions, time, k, lines, rng)
                extra_times.append(time)
                extra_chip.append(k)
                extra_x.append(px)
                extra_y.append(py)
        bursting = np.concatenate([bursting, np.zeros(len(extra_times), dtype=bool)])
        times = np.concatenate([times, np.array(extra_times, dtype=np.int64)])
        chip = np.concatenate([chip, np.array(extra_chip, dtype=np.int64)])
        x = np.concatenate([x, np.array(extra_x, dtype=np.int64)])
        y = np.concatenate([y, np.array(extra_y, dtype=np.int64)])

    latency = _latency(case, len(times), rng)
    latency[bursting] = ticks(float(data['latency']['min_ns']))
    return times, chip, x, y, latency, placed


def _squares(target):
    """Every (Xr, Yr) with Xr^2 + Yr^2 equal to the target."""
    if target < 0:
        return np.zeros((0, 2), dtype=np.int64)
    limit = math.isqrt(target)
    first = np.arange(-limit, limit + 1, dtype=np.int64)
    rest = target - first * first
    second = np.array([math.isqrt(int(value)) for value in rest], dtype=np.int64)
    exact = second * second == rest
    pairs = np.concatenate([np.stack([first[exact], second[exact]], axis=1),
                            np.stack([first[exact & (second > 0)], -second[exact & (second > 0)]], axis=1)])
    return pairs


def _r2_point(case, config, target, wanted_chip, rng):
    """Chip coordinate of an unmasked pixel whose R2 after the lane geometry is exactly the target.

    Each (Xr, Yr) on the circle is mapped back through the inverse of the ellipse correction, and the
    integer detector coordinates around that point are tried until one rounds to it."""
    pairs = _squares(int(target))
    if len(pairs) == 0:
        raise ValueError("%s: R2 = %d is not a sum of two squares, so no event can reach it" % (case.name, target))
    rng.shuffle(pairs)
    matrix = np.array([[config.a11, config.a12], [config.a21, config.a22]], dtype=np.float64)
    inverse = np.linalg.inv(matrix)
    for xr, yr in pairs.tolist():
        aim = inverse @ np.array([65536.0 * xr + 32256.0, 65536.0 * yr + 32256.0])
        for step_u in (0, -1, 1, -2, 2):
            for step_v in (0, -1, 1, -2, 2):
                u = int(math.floor(aim[0])) + step_u + config.center_x
                v = int(math.floor(aim[1])) + step_v + config.center_y
                owner, x, y = _chip_of(np.array([u]), np.array([v]), config)
                chip = int(owner[0])
                if chip < 0 or (wanted_chip is not None and chip != int(wanted_chip)):
                    continue
                if config.mask[chip, 256 * (int(y[0]) >> 3) + (int(x[0]) >> 3)]:
                    continue
                big_x, big_y, _ = geometry(x, y, chip, config)
                if (int(big_x[0]) >> 6) == xr and (int(big_y[0]) >> 6) == yr:
                    return int(x[0]), int(y[0]), chip
    raise ValueError("%s: no unmasked pixel%s reaches R2 = %d" % (
        case.name, '' if wanted_chip is None else ' of chip %d' % int(wanted_chip), target))


def _slot_events(chip, case, config, rng, timeline, first_time, last_time, lines, positions):
    """Events that fill every payload word of a link from the first event to the last.

    The detector's queue never runs empty at this load, so each event waits for its word. Its time is the
    word's start less a latency drawn as for Poisson events, and it lands on the part of the beam disc that
    falls on this chip."""
    slots = np.flatnonzero(np.arange(timeline.count) % WORDS_PER_BLOCK < PAYLOAD_WORDS)
    latency = _latency(case, len(slots), rng)
    times = np.floor(timeline.start_ticks(slots) - latency).astype(np.int64)

    # One unbroken run of words, with every time from first_time up to last_time
    before = np.flatnonzero(times < first_time)
    after = np.flatnonzero(times >= last_time)
    first = int(before[-1]) + 1 if len(before) else 0
    last = int(after[after >= first][0]) if np.any(after >= first) else len(slots)
    slots, latency, times = slots[first:last], latency[first:last], times[first:last]

    # Landing points on this chip
    where = _locate(times, lines, positions, config)
    line = _position_field(positions, 'line', where, 0)
    column = _position_field(positions, 'column', where, 0)
    mean_x, mean_y = _pattern_center(case, config, line.astype(np.float64), column.astype(np.float64))
    x = np.zeros(len(times), dtype=np.int64)
    y = np.zeros(len(times), dtype=np.int64)
    waiting = np.arange(len(times))
    for _ in range(400):
        if len(waiting) == 0:
            break
        u, v = _to_detector(mean_x[waiting], mean_y[waiting], float(case.data['beam']['radius_px']), config, rng)
        owner, chip_x, chip_y = _chip_of(u, v, config)
        hit = owner == chip
        x[waiting[hit]] = chip_x[hit]
        y[waiting[hit]] = chip_y[hit]
        waiting = waiting[~hit]
    if len(waiting):
        raise ValueError("%s: the beam disc hardly reaches chip %d, %d of its words found no landing point"
                         % (case.name, chip, len(waiting)))
    return times, x, y, latency, slots


def _position_field(positions, key, where, missing):
    if len(positions[key]) == 0:
        return np.full(len(where), missing, dtype=np.int64)
    return np.where(where >= 0, positions[key][np.clip(where, 0, None)], missing)


def _find_position(positions, frame, line, column):
    chosen = np.flatnonzero((positions['frame'] == frame) & (positions['line'] == line)
                            & (positions['column'] == column))
    if len(chosen) == 0:
        raise ValueError("no position frame %d line %d column %d" % (frame, line, column))
    return int(chosen[0])


def _pattern_point(case, config, positions, time, chip, lines, rng):
    where = _locate(np.array([time]), lines, positions, config)[0]
    line = float(positions['line'][where]) if where >= 0 else 0.0
    column = float(positions['column'][where]) if where >= 0 else 0.0
    mean_x, mean_y = _pattern_center(case, config, np.array([line]), np.array([column]))
    for _ in range(1000):
        u, v = _to_detector(mean_x, mean_y, float(case.data['beam']['radius_px']), config, rng)
        owner, x, y = _chip_of(u, v, config)
        if owner[0] == chip:
            return int(x[0]), int(y[0])
    corner_u = min(max(int(round(config.center_x + 8 * mean_x[0])), config.chip_offset_x[chip]),
                   config.chip_offset_x[chip] + 2047)
    corner_v = min(max(int(round(config.center_y + 8 * mean_y[0])), config.chip_offset_y[chip]),
                   config.chip_offset_y[chip] + 2047)
    x, y = _detector_to_chip(corner_u, corner_v, chip, config)
    return int(x), int(y)


def _chip_stream(chip, case, config, rng, origin, end_time, times, x, y, latency, lines, positions, word_of=None):
    data = case.data
    timeline = LinkTimeline(chip, case, origin, end_time)
    count = timeline.count
    if word_of is None:
        word_of = _schedule(times + latency, timeline)

    # Events that would fall in a guard band are replaced by idle words
    sent = word_of < count
    delay = np.full(len(times), -1, dtype=np.int64)
    delay[sent] = timeline.arrival[word_of[sent]] - times[sent]
    guard = sent & ((np.abs(delay - LATE) <= GUARD) | (np.abs(delay - EARLY) <= GUARD))
    sent &= ~guard
    placed = np.zeros(len(times), dtype=bool)

    occupied = np.zeros(count, dtype=bool)
    occupied[word_of[sent]] = True
    extra_times, extra_x, extra_y, extra_word, extra_placed = [], [], [], [], []

    # Placed events and their backlog
    for item in data['placed']:
        if int(item['chip']) != chip:
            continue
        place = 0 if item.get('slot', 'first') == 'first' else PAYLOAD_WORDS - 1
        block = int(timeline.first_word_at(origin + ticks(float(item['time_us']) * 1000.0))) // WORDS_PER_BLOCK + 1
        while True:
            word = block * WORDS_PER_BLOCK + place
            if word >= count:
                raise ValueError("%s: placed event beyond the end of the run" % case.name)
            if not occupied[word]:
                break
            block += 1
        if item.get('backlog', False):
            for fill in range(max(word - 300, 0), word):
                if fill % WORDS_PER_BLOCK == PAYLOAD_WORDS or occupied[fill]:
                    continue
                fill_time = int(timeline.arrival[fill]) - ticks(2000.0) - int(rng.integers(0, 256))
                fx, fy = _pattern_point(case, config, positions, fill_time, chip, lines, rng)
                extra_times.append(fill_time)
                extra_x.append(fx)
                extra_y.append(fy)
                extra_word.append(fill)
                extra_placed.append(False)
                occupied[fill] = True
        event_time = int(timeline.arrival[word]) - ticks(float(item['lateness_us']) * 1000.0)
        px, py = _pattern_point(case, config, positions, event_time, chip, lines, rng)
        extra_times.append(event_time)
        extra_x.append(px)
        extra_y.append(py)
        extra_word.append(word)
        extra_placed.append(True)
        occupied[word] = True

    times = np.concatenate([times, np.array(extra_times, dtype=np.int64)])
    x = np.concatenate([x, np.array(extra_x, dtype=np.int64)])
    y = np.concatenate([y, np.array(extra_y, dtype=np.int64)])
    word_of = np.concatenate([word_of, np.array(extra_word, dtype=np.int64)])
    sent = np.concatenate([sent, np.ones(len(extra_word), dtype=bool)])
    guard = np.concatenate([guard, np.zeros(len(extra_word), dtype=bool)])
    placed = np.concatenate([placed, np.array(extra_placed, dtype=bool)])

    # Words and CRC
    words = np.full(count, np.uint64(link.IDLE_WORD), dtype=np.uint64)
    malformed = []
    flags = rng.integers(0, 16, len(times))
    words[word_of[sent]] = link.event_words(x[sent], y[sent], times[sent], flags[sent])

    # Malformed words in idle slots
    for item in data['malformed']:
        if int(item['chip']) != chip:
            continue
        start = int(timeline.first_word_at(origin + ticks(float(item['time_us']) * 1000.0)))
        free = np.flatnonzero(~occupied[start:] & ((np.arange(start, count) % WORDS_PER_BLOCK) < PAYLOAD_WORDS))
        patterns = [0x8000_0000_0000_0000, 0xC123_4567_89AB_CDEF, 0x0000_0000_0000_0001, 0x0000_00FF_FFFF_00FE]
        for j in range(int(item.get('count', 4))):
            word = start + int(free[3 * j])
            words[word] = np.uint64(patterns[j % len(patterns)] ^ int(rng.integers(0, 1 << 20)) << 8)
            malformed.append(word)
    blocks = count // WORDS_PER_BLOCK
    grid = words.reshape(blocks, WORDS_PER_BLOCK)
    grid[:, PAYLOAD_WORDS] = link.crc_words(grid[:, :PAYLOAD_WORDS])

    arrival = timeline.arrival
    block_first = arrival[0::WORDS_PER_BLOCK]
    block_crc = arrival[PAYLOAD_WORDS::WORDS_PER_BLOCK]
    present = np.ones(count, dtype=bool)
    failed = np.zeros(blocks, dtype=bool)
    events = []

    # CRC errors on chosen blocks
    for item in data['crc_error']:
        if int(item['chip']) != chip:
            continue
        start = int(np.searchsorted(block_first, origin + ticks(float(item['time_us']) * 1000.0)))
        repeat = int(item.get('count', 1))
        spacing = int(item.get('spacing', 2))
        for candidate in range(start, min(start + 200, blocks)):
            chosen = [candidate + spacing * j for j in range(repeat)]
            if chosen[-1] >= blocks:
                break
            if all(_block_edges_clear(int(block_first[b]) - LATE, int(block_crc[b]), positions) for b in chosen):
                break
        else:
            raise ValueError("%s: no block for a CRC error near %s us" % (case.name, item['time_us']))
        for b in chosen:
            words[b * WORDS_PER_BLOCK + PAYLOAD_WORDS] ^= np.uint64(1)
            failed[b] = True

    # Lost pair
    relock_default = float(data['link']['relock_us'])
    for item in data['lost_pair']:
        if int(item['chip']) != chip:
            continue
        begin = timeline.first_word_at(origin + ticks(float(item['time_us']) * 1000.0))
        if 'duration_us' in item:
            finish = timeline.first_word_at(origin + ticks((float(item['time_us']) + float(item['duration_us'])) * 1000.0))
        else:
            finish = count
        words[begin:finish] &= ~np.uint64(link.pair_mask(int(item['pair'])))
        touched = np.arange(begin // WORDS_PER_BLOCK, min(-(-finish // WORDS_PER_BLOCK), blocks))
        check = words.reshape(blocks, WORDS_PER_BLOCK)[touched]
        bad = check[:, PAYLOAD_WORDS] != link.crc_words(check[:, :PAYLOAD_WORDS])
        failed[touched[bad]] = True
        events += _fault_link_events(failed, block_first, block_crc, finish, timeline, count,
                                     float(item.get('relock_us', relock_default)), None)

    # Dropped forwarded clock
    for item in data['dropped_clock']:
        if int(item['chip']) != chip:
            continue
        begin = int(timeline.first_word_at(origin + ticks(float(item['time_us']) * 1000.0)))
        if 'duration_us' in item:
            finish = int(timeline.first_word_at(origin + ticks((float(item['time_us']) + float(item['duration_us'])) * 1000.0)))
        else:
            finish = count
        present[begin:finish] = False
        down = int(arrival[begin - 1]) + LINK_DOWN_DELAY
        events += _fault_link_events(failed, block_first, block_crc, finish, timeline, count,
                                     float(item.get('relock_us', relock_default)), down)

    # Blocks that the link state hides
    ignored = np.zeros(blocks, dtype=bool)
    pairs = []
    for stamp, kind in sorted(events):
        if kind == 'down':
            pairs.append([stamp, None])
        else:
            pairs[-1][1] = stamp
    for down, up in pairs:
        ignored |= (block_crc > down) & ((block_first <= up) if up is not None else True)
    failed &= ~ignored

    word_present = present[np.clip(word_of, 0, count - 1)] & sent
    block_of = np.clip(word_of, 0, count - 1) // WORDS_PER_BLOCK
    part = dict(chip=np.full(len(times), chip, dtype=np.int64), time=times, x=x, y=y,
                word=np.where(sent, word_of, -1),
                arrival=np.where(sent, arrival[np.clip(word_of, 0, count - 1)], -1),
                sent=sent, lost=sent & (~word_present | ignored[block_of]),
                failed_block=sent & failed[block_of], guard_dropped=guard, placed=placed)
    keep = present
    stream = ChipStream(words=words[keep], arrival=arrival[keep], link_events=sorted(events),
                        index=np.arange(count, dtype=np.int64)[keep], pin_end_ps=timeline.end_ps[keep])
    malformed = [w for w in malformed if present[w] and not failed[w // WORDS_PER_BLOCK]
                 and not ignored[w // WORDS_PER_BLOCK]]
    return stream, part, sorted(events), [int(b) for b in np.flatnonzero(failed)], malformed


def _fault_link_events(failed, block_first, block_crc, finish, timeline, count, relock_us, down):
    """Link down after a dead clock or four failed blocks in a row, and the relock."""
    if down is None:
        run = 0
        for b in range(len(failed)):
            run = run + 1 if failed[b] else 0
            if run == 4:
                down = int(block_crc[b]) + FAILURE_DELAY
                break
        if down is None:
            return []
    events = [(down, 'down')]
    if finish >= count:
        return events
    back = timeline.origin + timeline.start_ps[finish] / TICK_PS
    ready = back + ticks(relock_us * 1000.0)
    for b in range(len(block_first)):
        if block_first[b] >= back and block_crc[b] >= ready and block_crc[b] > down:
            return events + [(int(block_crc[b]), 'up')]
    return events


def write_vectors(stimulus, case, directory, output=None):
    from .vectors import write_vectors as write
    _, _, stops = _scan_program(case, stimulus.config, stimulus.origin)
    return write(stimulus, case, directory, output=output, stops=stops)
