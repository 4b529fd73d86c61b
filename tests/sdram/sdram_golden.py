"""Frame store rules of the specification, computed independently of the RTL: segments, frame table, decisions."""

ACCEPTED = 0
REFUSED = 1
BUSY = 2
STATUS_NAMES = {ACCEPTED: "accepted", REFUSED: "refused", BUSY: "busy"}

POSITION_LIMIT = 1 << 20
FRAME_TABLE = 512
MASK32 = 0xFFFF_FFFF


# RESULT DATA
# The testbench computes the same words from (seed, frame, position), so the stimulus stays small.
def word(seed, frame, position, index):
    x = (seed * 0x9E3779B1 + frame * 0x85EBCA77 + position * 0xC2B2AE3D + index * 0x27D4EB2F + 0x165667B1) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x


def result_data(seed, frame, position):
    value = 0
    for index in range(4):
        value = (value << 32) | word(seed, frame, position, index)
    return value


class Result:
    __slots__ = ("frame", "position", "seed", "time")

    def __init__(self, frame, position, seed, time=0):
        self.frame = frame
        self.position = position
        self.seed = seed
        self.time = time

    @property
    def data(self):
        return result_data(self.seed, self.frame, self.position)


class Segment:
    __slots__ = ("frame", "first", "writer", "length")

    def __init__(self, frame, first, writer):
        self.frame = frame
        self.first = first
        self.writer = writer
        self.length = 0

    def copy(self):
        other = Segment(self.frame, self.first, self.writer)
        other.length = self.length
        return other


class StoreState:
    """Segments after the first w written results of one SDRAM epoch."""

    _cache = {}

    def __init__(self, written, w):
        self.w = w
        self.current = None
        self.table = {}
        start = 0
        cached = StoreState._cache.get(id(written))
        if cached is not None and cached[0] is written and cached[1] <= w:
            _, start, current, table = cached
            self.current = current.copy() if current is not None else None
            self.table = dict(table)
        self._replay(written, start, w)
        StoreState._cache[id(written)] = (written, w, self.current.copy() if self.current else None, dict(self.table))

    def _replay(self, written, start, w):
        for writer in range(start, w):
            result = written[writer]
            current = self.current
            if (current is None or result.frame != current.frame or result.position is None or current.first is None
                    or result.position != current.first + current.length):
                if current is not None:
                    self.table[current.frame % FRAME_TABLE] = current
                current = Segment(result.frame, result.position, writer)
                self.current = current
            current.length += 1

    def find(self, frame):
        if self.current is not None and self.current.frame == frame:
            return self.current
        entry = self.table.get(frame % FRAME_TABLE)
        if entry is not None and entry.frame == frame:
            return entry
        return None


def decide(written, w, frame, position, count, store_log2, ready=True, running=False):
    """Status of a request decided at writer position w, and the reason."""
    if running:
        return BUSY, "a resend is running"
    if not ready:
        return REFUSED, "store not ready"
    if count == 0:
        return REFUSED, "n is 0"
    if position + count > POSITION_LIMIT:
        return REFUSED, "p + n exceeds 2^20"
    segment = StoreState(written, w).find(frame)
    if segment is None:
        return REFUSED, "frame not found"
    if segment.first is None:
        return None, "segment of results whose positions are unknown"
    if position < segment.first:
        return REFUSED, "p below the segment"
    if position + count > segment.first + segment.length:
        return REFUSED, "p + n beyond the segment"
    if segment.writer + (position - segment.first) < w - (1 << store_log2):
        return REFUSED, "position p overwritten"
    return ACCEPTED, "held"


def resend_plan(written, w, frame, position, count):
    """Writer positions of the results an accepted resend reads, in order."""
    segment = StoreState(written, w).find(frame)
    return [segment.writer + (index - segment.first) for index in range(position, position + count)]


def end_item(frame, first_not_sent, cut):
    return {"end": 1, "cut": int(cut), "frame": frame, "position": first_not_sent % POSITION_LIMIT, "result": 0}


def cut_is_legal(writer, issued, store_log2):
    """The reader cuts at writer position r once r < issued - 2^STORE_LOG2."""
    return writer < issued - (1 << store_log2)
