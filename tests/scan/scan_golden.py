from dataclasses import dataclass, field

MASK = (1 << 36) - 1
W = 140800
H = 185600
GLITCH = 128
BUCKET = 128
BUCKET_DUE = 384
LIST_SIZE = 8
LINE_RING = 2048


def sdiff(a, b):
    d = (a - b) & MASK
    return d - (1 << 36) if d >> 35 else d


@dataclass
class Line:
    index: int          # running line number
    start: int          # S, 36 bits
    base: int           # B, running sequence number
    columns: int        # n, final once the line is cut or the next one starts
    n_cols: int
    dwell: int
    frame: int
    number: int         # line within the frame
    first: bool
    taken: int          # cycle the marker was taken
    cut_at: int = None  # cycle of the event that cut the line
    epoch: int = 0
    cut_by: str = ""


@dataclass
class Position:
    seq: int
    frame: int
    index: int
    line: int
    column: int
    end: int
    dwell: int
    line_ref: Line


@dataclass
class ScanState:
    epoch: int = 0
    lines: list = field(default_factory=list)
    line_count: int = 0
    next_frame: int = 0
    state: str = "idle"          # idle, armed, running
    lines_started: int = 0
    previous: int = None         # stamp of the last accepted line marker
    counters: dict = field(default_factory=lambda: dict(frames=0, aborts=0, ignored=0))
    flushes: list = field(default_factory=list)   # (cycle, number of lines then)


class ScanModel:
    """Applies markers, aborts, time-base losses and resets in the order the unit took them."""

    def __init__(self):
        self.s = ScanState()
        self.all_lines = []
        self.resets = []

    def reset(self, cycle):
        counters = self.s.counters
        epoch = self.s.epoch + 1
        self.s = ScanState(epoch=epoch, counters=counters)
        self.resets.append(cycle)

    def _cut(self, stamp, cfg, cycle, why):
        s = self.s
        if s.state != "running" or not s.lines:
            return
        last = s.lines[-1]
        cut_start = (stamp + cfg["offset"]) & MASK
        ended = sdiff(cut_start, (last.start + cfg["n_cols"] * cfg["dwell"]) & MASK) >= 0
        if s.lines_started < cfg["n_lines"] or not ended:
            s.counters["aborts"] += 1
            d = sdiff(cut_start, last.start)
            opened = 0 if d < 0 else min(cfg["n_cols"], d // cfg["dwell"] + 1)
            if opened < last.columns:
                last.columns = opened
                last.cut_at = cycle
                last.cut_by = why

    def line_marker(self, stamp, cfg, cycle, now, accepting):
        s = self.s
        if not accepting:
            return
        known = s.previous is not None and sdiff(now, s.previous) < 1024
        if known and sdiff(stamp, s.previous) < GLITCH:
            s.counters["ignored"] += 1
            return
        if s.state == "armed":
            first = True
        elif s.state == "running" and s.lines_started < cfg["n_lines"]:
            first = False
        else:
            s.counters["ignored"] += 1
            return
        start = (stamp + cfg["offset"]) & MASK
        last = s.lines[-1] if s.lines else None
        if last is not None and not first:
            d = sdiff(start, last.start)
            if d < cfg["n_cols"] * cfg["dwell"]:
                opened = min(cfg["n_cols"], -(-d // cfg["dwell"]))
                if opened < last.columns:
                    last.columns = opened
                    last.cut_at = cycle
                    last.cut_by = "line"
        base = last.base + last.columns if last is not None else 0
        if first:
            frame = s.next_frame
            s.next_frame = (s.next_frame + 1) & 0xFFFF
            s.counters["frames"] += 1
            s.state = "running"
            s.lines_started = 0
        else:
            frame = last.frame
        line = Line(index=s.line_count, start=start, base=base, columns=cfg["n_cols"], n_cols=cfg["n_cols"],
                    dwell=cfg["dwell"], frame=frame, number=s.lines_started, first=first, taken=cycle,
                    epoch=s.epoch)
        s.lines_started += 1
        s.line_count += 1
        s.lines.append(line)
        self.all_lines.append(line)
        s.previous = stamp

    def frame_marker(self, stamp, cfg, cycle, accepting):
        if not accepting:
            return
        self._cut(stamp, cfg, cycle, "frame")
        self.s.state = "armed"
        self.s.lines_started = 0

    def abort(self, stamp, cfg, cycle):
        self._cut(stamp, cfg, cycle, "abort")
        self.s.state = "idle"
        self.s.lines_started = 0

    def time_lost(self, stamp, cfg, cycle):
        self.abort(stamp, cfg, cycle)
        self.s.previous = None
        self.s.flushes.append((cycle, len(self.s.lines)))


def positions(lines):
    result = []
    for line in lines:
        for column in range(line.columns):
            result.append(Position(seq=line.base + column, frame=line.frame,
                                   index=line.number * line.n_cols + column, line=line.number,
                                   column=column, end=(line.start + (column + 1) * line.dwell) & MASK,
                                   dwell=line.dwell, line_ref=line))
    return result


def meets(window_start, window_end, end, dwell):
    return sdiff(window_start, end) < 0 and sdiff(window_end, (end - dwell) & MASK) >= 0


def union(a, b, now):
    """Merged window, its start moved up to now - H - 1 when older."""
    start = a[0] if sdiff(a[0], b[0]) < 0 else b[0]
    end = a[1] if sdiff(a[1], b[1]) > 0 else b[1]
    bound = (now - H - 1) & MASK
    if sdiff(start, bound) < 0:
        start = bound
    return (start, end)


def bucket_entry(lines, b, line_length):
    """Expected (valid, line, next_present, next_offset, next_line) of the bucket starting at b."""
    latest = None
    following = None
    for position, line in enumerate(lines):
        if sdiff(line.start, b) <= 0:
            latest = position
    if latest is None:
        candidates = lines[:1]
    else:
        candidates = lines[latest + 1:latest + 2]
    for line in candidates:
        gap = sdiff(line.start, b)
        if 0 < gap < BUCKET:
            following = line
    offset = sdiff(following.start, b) if following is not None else 0
    next_line = following.index if following is not None else None
    if latest is None:
        return (False, None, following is not None, offset, next_line)
    line = lines[latest]
    valid = sdiff(b, line.start) < line_length
    return (valid, line.index & 0xFFFF, following is not None, offset, next_line)
