TIME_MASK = (1 << 36) - 1
RING_SIZE = 2048
BUCKET_TICKS = 128

BIN, LATE, EARLY, MASKED, OUTSIDE = range(5)


class Config:
    def __init__(self, dwell=128, n_cols=16, orient=0, offset_x=0, offset_y=0,
                 center_x=2048, center_y=2048, a11=65536, a12=0, a21=0, a22=65536,
                 ring_inner=(0, 0, 0, 0, 0), ring_outer=(0, 0, 0, 0, 0), segmented_mode=0):
        self.dwell = dwell
        self.n_cols = n_cols
        self.orient = orient
        self.offset_x = offset_x
        self.offset_y = offset_y
        self.center_x = center_x
        self.center_y = center_y
        self.a11, self.a12, self.a21, self.a22 = a11, a12, a21, a22
        self.ring_inner = list(ring_inner)
        self.ring_outer = list(ring_outer)
        self.segmented_mode = segmented_mode

    @property
    def line_length(self):
        return self.n_cols * self.dwell

    def copy(self, **changes):
        result = Config(**{k: v for k, v in self.__dict__.items()})
        for key, value in changes.items():
            setattr(result, key, value)
        return result


# GEOMETRY
def corrected(x, y, config):
    if config.orient & 1:
        x, y = y, x
    if config.orient & 2:
        x = 2047 - x
    if config.orient & 4:
        y = 2047 - y
    du = x + config.offset_x - config.center_x
    dv = y + config.offset_y - config.center_y
    big_x = (config.a11 * du + config.a12 * dv + 512) >> 10
    big_y = (config.a21 * du + config.a22 * dv + 512) >> 10
    return big_x, big_y


def rings(big_x, big_y, config):
    radius2 = (big_x >> 6) ** 2 + (big_y >> 6) ** 2
    bits = 0
    for k in range(4):
        if config.ring_inner[k] <= radius2 < config.ring_outer[k]:
            bits |= 1 << k
    inner4, outer4 = ring4_bounds(config)
    if config.segmented_mode and inner4 <= radius2 < outer4:
        bits |= 1 << 4
    return bits


def ring4_bounds(config):
    """Ring 4 bounds, zero where a configuration names only rings 0 to 3."""
    inner = config.ring_inner[4] if len(config.ring_inner) > 4 else 0
    outer = config.ring_outer[4] if len(config.ring_outer) > 4 else 0
    return inner, outer


def mask_bit(mask_words, x, y):
    pixel = 256 * (y >> 3) + (x >> 3)
    return (mask_words[pixel >> 5] >> (pixel & 31)) & 1


# RING ENTRIES
def bucket_word(valid, line, next_present, next_offset):
    return (valid << 24) | ((line & 0xFFFF) << 8) | (next_present << 7) | next_offset


def line_word(start, base, ncols):
    return ((start & 0x3FFFFFF) << 27) | ((base & 0xFFFF) << 11) | ncols


def split_bucket(word):
    return (word >> 24) & 1, (word >> 8) & 0xFFFF, (word >> 7) & 1, word & 0x7F


def split_line(word):
    return (word >> 27) & 0x3FFFFFF, (word >> 11) & 0xFFFF, word & 0x7FF


# LOOKUP
def lookup(time, bucket_ring, line_ring, dwell):
    """Sequence number of an event at time (modulo 2^36), or None when outside."""
    valid, line, next_present, next_offset = split_bucket(bucket_ring[(time >> 7) % RING_SIZE])
    if next_present and (time & 127) >= next_offset:
        line = (line + 1) & 0xFFFF
    elif not valid:
        return None
    start, base, ncols = split_line(line_ring[line % RING_SIZE])
    difference = (time - start) % (1 << 26)
    column = difference // dwell
    if column >= ncols:
        return None
    return (base + column) & 0xFFFF


def outcome(word, late, early, config, mask_words, bucket_ring, line_ring):
    """(kind, seq, x, y, ring) of one event word."""
    time = word & TIME_MASK
    x = (word >> 36) & 0x7FF
    y = (word >> 47) & 0x7FF
    if late:
        return (LATE, 0, 0, 0, 0)
    if early:
        return (EARLY, 0, 0, 0, 0)
    if mask_bit(mask_words, x, y):
        return (MASKED, 0, 0, 0, 0)
    seq = lookup(time, bucket_ring, line_ring, config.dwell)
    if seq is None:
        return (OUTSIDE, 0, 0, 0, 0)
    big_x, big_y = corrected(x, y, config)
    return (BIN, seq, big_x, big_y, rings(big_x, big_y, config))


# SCAN
class Line:
    def __init__(self, number, marker, start, base, ncols):
        self.number = number           # running line number
        self.marker = marker           # absolute ticks
        self.start = start
        self.base = base               # running sequence number
        self.ncols = ncols             # columns really opened
        self.rewrite = None            # time at which ncols was cut


def build_scan(config, frames, offset, time_origin, line_origin=0, seq_origin=0):
    """Lines of a scan from per-frame marker plans.

    frames is a list of dicts with first_marker, n_lines, period and an
    optional abort_at (absolute time of the aborting frame marker).
    """
    lines = []
    number = line_origin
    for frame in frames:
        frame_lines = []
        for index in range(frame["n_lines"]):
            marker = time_origin + frame["first_marker"] + index * frame["period"]
            if "abort_at" in frame and marker >= time_origin + frame["abort_at"]:
                break
            frame_lines.append(Line(number, marker, marker + offset, 0, config.n_cols))
            number += 1
        lines.extend(frame_lines)
        # Truncation by an early next line, then the base of every later line.
        if "abort_at" in frame and frame_lines:
            abort = time_origin + frame["abort_at"]
            last = frame_lines[-1]
            cut = abort + offset
            last.ncols = min(config.n_cols, (cut - last.start) // config.dwell + 1) if cut >= last.start else 0
            last.rewrite = abort
    for index in range(len(lines) - 1):
        line, following = lines[index], lines[index + 1]
        gap = following.start - line.start
        if gap < config.line_length:
            columns = min(config.n_cols, -(-gap // config.dwell))
            if columns < line.ncols:
                line.ncols = columns
                line.rewrite = following.marker
    running = seq_origin
    for line in lines:
        line.base = running
        running += line.ncols
    return lines


def bucket_entry(bucket_start, lines, config):
    """Bucket ring word for the bucket starting at absolute time bucket_start."""
    latest = None
    following = None
    for index, line in enumerate(lines):
        if line.start <= bucket_start:
            latest = index
        else:
            following = index
            break
    if latest is None:
        number = (lines[0].number - 1) if lines else 0
        valid = 0
    else:
        number = lines[latest].number
        valid = int(bucket_start - lines[latest].start < config.line_length)
    next_present, next_offset = 0, 0
    if following is not None and lines[following].start - bucket_start < BUCKET_TICKS:
        next_present, next_offset = 1, lines[following].start - bucket_start
    return bucket_word(valid, number, next_present, next_offset)


def semantic_position(time, lines, config):
    """Sequence number from the line definitions alone, for cross-checking the rings."""
    latest = None
    for line in lines:
        if line.start <= time:
            latest = line
        else:
            break
    if latest is None:
        return None
    column = (time - latest.start) // config.dwell
    if column >= latest.ncols:
        return None
    return (latest.base + column) & 0xFFFF


def rings_radius2(big_x, big_y):
    return (big_x >> 6) ** 2 + (big_y >> 6) ** 2
