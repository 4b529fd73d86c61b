from pathlib import Path

import numpy as np

from .config import (GLOBAL_COUNTER_NAMES, LANE_COUNTER_NAMES, SCAN_CONTROL, T0_LOAD_HIGH, T0_LOAD_LOW,
                     global_counter_address, lane_counter_address)
from .constants import TICK_PS, TIME_MASK
from .model import run

UNDECIDED_COUNTERS = ('too_late', 'early', 'binned')


def _pin_end_ps(chip, origin):
    if chip.pin_end_ps is not None:
        return np.asarray(chip.pin_end_ps, dtype=np.int64)
    return np.round((np.asarray(chip.arrival, dtype=np.float64) - origin + 0.5) * TICK_PS).astype(np.int64)


def _write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write(''.join(line + '\n' for line in lines))


def _write_chip(path, pin_end_ps, words):
    with open(path, 'w') as handle:
        for first in range(0, len(words), 1 << 18):
            chunk = zip(pin_end_ps[first:first + (1 << 18)].tolist(), words[first:first + (1 << 18)].tolist())
            handle.write(''.join('%d %016x\n' % item for item in chunk))


def unwrap(stamp, origin):
    return origin + ((int(stamp) - origin) & TIME_MASK)


def read_link_file(path, origin):
    """Link events per chip from a file of "CHIP KIND STAMP" lines (36-bit stamps)."""
    events = [[], [], [], []]
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        fields = text.split()
        if not fields:
            continue
        if len(fields) != 3 or fields[1] not in ('down', 'up'):
            raise ValueError("%s:%d: expected CHIP KIND STAMP" % (path, number))
        events[int(fields[0])].append((unwrap(int(fields[2], 0), origin), fields[1]))
    return events


def write_vectors(stimulus, case, directory, output=None, stops=()):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    if output is None:
        output = run(stimulus)
    origin = int(stimulus.origin)

    # Registers
    writes = stimulus.config.register_writes()
    writes += [(T0_LOAD_LOW, origin & 0xFFFFFFFF), (T0_LOAD_HIGH, origin >> 32), (SCAN_CONTROL, 1)]
    _write_lines(directory / 'regs.txt', ['%04x %08x' % item for item in writes])

    # Time origin and end of the run
    end_ps = int(round((stimulus.end_time - origin) * TICK_PS))
    _write_lines(directory / 'timing.txt', ['origin %d' % origin, 'end_stamp %d' % (stimulus.end_time & TIME_MASK),
                                             'end_ps %d' % end_ps, 'scenario %s' % case.name])

    # Link words
    for k, chip in enumerate(stimulus.chips):
        _write_chip(directory / ('chip%d.txt' % k), _pin_end_ps(chip, origin),
                    np.asarray(chip.words, dtype=np.uint64))

    # Markers
    windows = {int(stamp): (earliest, latest) for stamp, earliest, latest in stops}
    lines = []
    for stamp, kind in sorted(stimulus.markers, key=lambda item: int(item[0])):
        stamp = int(stamp)
        if kind == 'stop':
            earliest, latest = windows.get(stamp, (stamp, stamp))
            lines.append('%d stop %d %d %d' % (int(round((stamp - origin) * TICK_PS)), stamp & TIME_MASK,
                                               earliest & TIME_MASK, latest & TIME_MASK))
        else:
            lines.append('%d %s %d' % (int(round((stamp - origin - 1) * TICK_PS)), kind, stamp & TIME_MASK))
    _write_lines(directory / 'markers.txt', lines)

    # Host writes during the run
    if stimulus.writes:
        lines = []
        for reply in output.replies:
            write = reply['write']
            status = 'first' if write.repeat else '%d' % reply['status']
            lines.append('%d %d %04x %08x %s %d %d' % (int(round((int(write.stamp) - origin) * TICK_PS)),
                                                      int(write.stamp) & TIME_MASK, write.address,
                                                      write.value & 0xFFFFFFFF, status,
                                                      reply['earliest'] & TIME_MASK, reply['latest'] & TIME_MASK))
        _write_lines(directory / 'writes.txt', lines)

    # Link events
    lines = []
    for k, chip in enumerate(stimulus.chips):
        for stamp, kind in sorted(chip.link_events):
            lines.append('%d %s %d' % (k, kind, int(stamp) & TIME_MASK))
    _write_lines(directory / 'link.txt', lines)

    # Results
    # Open fields: 1 the incomplete flag, 2 the count, rings and center of mass
    lines = ['%d %d %d %032x %x %d' % (r.seq, r.frame, r.position, r.data, r.flags,
                                       int(r.incomplete_undecided) | int(r.count_undecided) << 1)
             for r in output.results]
    _write_lines(directory / 'expected_results.txt', lines)

    # Counters
    lines = []
    for k, counters in enumerate(output.lane_counters):
        for name in LANE_COUNTER_NAMES:
            tolerance = output.lane_undecided[k] if name in UNDECIDED_COUNTERS else 0
            lines.append('%04x lane%d.%s %d %d' % (lane_counter_address(k, name), k, name, counters[name], tolerance))
    for name in GLOBAL_COUNTER_NAMES:
        lines.append('%04x %s %d 0' % (global_counter_address(name), name, output.global_counters[name]))
    _write_lines(directory / 'expected_counters.txt', lines)
    return output
