import numpy as np

from .constants import BUCKET, W

# GEOMETRY IN REAL NUMBERS


def detector_coordinates(x, y, chip, config):
    """Detector coordinate in eighth pixels of chip-local events."""
    x = np.asarray(x, dtype=np.float64)
    y = np.asarray(y, dtype=np.float64)
    chip = np.broadcast_to(np.asarray(chip, dtype=np.int64), x.shape)
    orient = np.asarray(config.chip_orient)[chip]
    swapped = (orient & 1) != 0
    first = np.where(swapped, y, x)
    second = np.where(swapped, x, y)
    first = np.where((orient & 2) != 0, 2047.0 - first, first)
    second = np.where((orient & 4) != 0, 2047.0 - second, second)
    u = first + np.asarray(config.chip_offset_x, dtype=np.float64)[chip]
    v = second + np.asarray(config.chip_offset_y, dtype=np.float64)[chip]
    return u, v


def corrected_coordinates(x, y, chip, config):
    """Corrected coordinate in pixels relative to the pattern center."""
    u, v = detector_coordinates(x, y, chip, config)
    du = (u - config.center_x) / 8.0
    dv = (v - config.center_y) / 8.0
    scale = 1.0 / 65536.0
    big_x = (config.a11 * scale) * du + (config.a12 * scale) * dv
    big_y = (config.a21 * scale) * du + (config.a22 * scale) * dv
    return big_x, big_y


def descan_px(config, line, column):
    line = np.asarray(line, dtype=np.float64)
    column = np.asarray(column, dtype=np.float64)
    values = []
    for d in (config.descan_x, config.descan_y):
        values.append(d[0] / 4096.0 + (d[1] * column + d[2] * line) / 2.0 ** 24
                      + (d[3] * column * column + d[4] * column * line + d[5] * line * line) / 2.0 ** 32)
    return values[0], values[1]


def rotate(config, value_x, value_y):
    cos = config.rot_cos / 65536.0
    sin = config.rot_sin / 65536.0
    return cos * value_x - sin * value_y, sin * value_x + cos * value_y


def is_masked(x, y, chip, config):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    chip = np.broadcast_to(np.asarray(chip, dtype=np.int64), x.shape)
    return np.asarray(config.mask)[chip, (y // 8) * 256 + x // 8]


def center_of_mass(events_xy_chip, config, line, column, apply_mask=True):
    """Double-precision center of mass in scan axes (pixels); (0, 0) when no event counts."""
    events = np.asarray(events_xy_chip, dtype=np.int64).reshape(-1, 3)
    x, y, chip = events[:, 0], events[:, 1], events[:, 2]
    if apply_mask and len(x):
        keep = ~is_masked(x, y, chip, config)
        x, y, chip = x[keep], y[keep], chip[keep]
    if len(x) == 0:
        return 0.0, 0.0
    big_x, big_y = corrected_coordinates(x, y, chip, config)
    shift_x, shift_y = descan_px(config, line, column)
    com_x, com_y = rotate(config, big_x.mean() - shift_x, big_y.mean() - shift_y)
    return float(com_x), float(com_y)


def center_of_mass_groups(x, y, chip, group, groups, config, line, column):
    """center_of_mass for many positions at once; group[i] is the position of event i."""
    big_x, big_y = corrected_coordinates(x, y, chip, config)
    count = np.bincount(group, minlength=groups).astype(np.float64)
    mean_x = np.bincount(group, weights=big_x, minlength=groups) / np.maximum(count, 1)
    mean_y = np.bincount(group, weights=big_y, minlength=groups) / np.maximum(count, 1)
    shift_x, shift_y = descan_px(config, line, column)
    com_x, com_y = rotate(config, mean_x - shift_x, mean_y - shift_y)
    empty = count == 0
    return np.where(empty, 0.0, com_x), np.where(empty, 0.0, com_y), count.astype(np.int64)


# RINGS

def radius_squared(x, y, chip, config):
    """R2 of the lane's ring step, from the corrected coordinate in eighth pixels, floored.

    Every value is an integer below 2^53 and the scale a power of two, so double precision is exact."""
    u, v = detector_coordinates(x, y, chip, config)
    du = u - config.center_x
    dv = v - config.center_y
    eighth_x = np.floor((config.a11 * du + config.a12 * dv + 512.0) / 65536.0)
    eighth_y = np.floor((config.a21 * du + config.a22 * dv + 512.0) / 65536.0)
    return eighth_x * eighth_x + eighth_y * eighth_y


def ring_counts_groups(x, y, chip, group, groups, config):
    """Events of rings 0 to 4 per position; ring 4 counts only in the segmented-detector mode."""
    r2 = radius_squared(x, y, chip, config)
    bounds = list(zip(config.ring_inner, config.ring_outer))
    bounds.append((config.ring_inner4, config.ring_outer4) if config.detector_mode else (1.0, 0.0))
    counts = [np.bincount(group, weights=((r2 >= inner) & (r2 < outer)).astype(np.float64), minlength=groups)
              for inner, outer in bounds]
    return np.array(counts, dtype=np.int64).reshape(5, groups)


# POSITIONS FROM MARKER STAMPS

class ReferenceLine:
    def __init__(self, frame, number, start, base):
        self.frame = frame
        self.number = number
        self.start = start
        self.base = base
        self.opened = None


def reference_lines(markers, config, end_time=None):
    """Lines of the scan in marker order, each with the columns it really opened."""
    rank = {'stop': 0, 'frame': 1, 'line': 2}
    ordered = sorted(markers, key=lambda item: (int(item[0]), rank[item[1]]))
    lines = []
    armed = False
    frame_open = False
    started = 0
    frame_count = 0
    previous_line_marker = None

    def line_end(line):
        return line.start + line.opened * config.dwell

    def cut_last_line(stamp):
        last = lines[-1]
        cut_start = stamp + config.offset
        if cut_start < last.start:
            last.opened = 0
        else:
            last.opened = min(last.opened, (cut_start - last.start) // config.dwell + 1)

    for stamp, kind in ordered:
        stamp = int(stamp)
        if end_time is not None and stamp > end_time:
            break
        if kind in ('frame', 'stop'):
            if frame_open:
                unfinished = started < config.n_lines or stamp + config.offset < line_end(lines[-1])
                if unfinished:
                    cut_last_line(stamp)
            frame_open = False
            armed = kind == 'frame'
            continue
        if previous_line_marker is not None and stamp < previous_line_marker + BUCKET:
            continue
        if armed:
            armed = False
            frame_open = True
            started = 0
            frame_number = frame_count & 0xFFFF
            frame_count += 1
        elif not frame_open or started >= config.n_lines:
            continue
        start = stamp + config.offset
        if lines:
            last = lines[-1]
            if start < line_end(last):
                began_before = 0
                while last.start + began_before * config.dwell < start:
                    began_before += 1
                last.opened = min(last.opened, began_before)
            base = last.base + last.opened
        else:
            base = 0
        line = ReferenceLine(frame_number, started, start, base)
        line.opened = config.n_cols
        lines.append(line)
        started += 1
        previous_line_marker = stamp
    return lines


def assign_positions(times, markers, config, end_time=None):
    """True position of each event time (unwrapped ticks) from the marker stamps alone."""
    lines = reference_lines(markers, config, end_time)
    times = np.asarray(times, dtype=np.int64)
    frame = np.full(len(times), -1, dtype=np.int64)
    line = np.full(len(times), -1, dtype=np.int64)
    column = np.full(len(times), -1, dtype=np.int64)
    sequence = np.full(len(times), -1, dtype=np.int64)
    starts = np.array([item.start for item in lines], dtype=np.int64)
    owner = np.searchsorted(starts, times, side='right') - 1
    for number in np.unique(owner[owner >= 0]):
        item = lines[number]
        chosen = np.flatnonzero(owner == number)
        offset = times[chosen] - item.start
        inside = offset < item.opened * config.dwell
        chosen = chosen[inside]
        frame[chosen] = item.frame
        line[chosen] = item.number
        column[chosen] = offset[inside] // config.dwell
        sequence[chosen] = item.base + column[chosen]
    position = np.where(line >= 0, line * config.n_cols + column, -1)
    return dict(frame=frame, line=line, column=column, sequence=sequence, position=position)


def closure_times(markers, config, end_time=None):
    """End and retire time of every opened position, in sequence order."""
    ends = []
    for item in reference_lines(markers, config, end_time):
        ends.extend(item.start + (j + 1) * config.dwell for j in range(item.opened))
    ends = np.array(ends, dtype=np.int64)
    return ends, ends + W
