"""Usage: check_scan.py STIMULUS LOG"""
import bisect
import sys

import numpy as np

from scan_golden import (BUCKET, BUCKET_DUE, H, LINE_RING, LIST_SIZE, MASK, W, ScanModel, bucket_entry, meets,
                         positions, sdiff, union)

CONFIG, ENABLE, ABORT, SET_NOW, TIME_VALID, ACC_READY, RESET, MARKER, TAINT, LINK = range(1, 11)
FINISH, PROBE = 12, 13
LOG_BUCKET, LOG_LINE, LOG_RETIRE, LOG_POSITION, LOG_COUNT, LOG_STATUS, LOG_POP, LOG_PROBE, LOG_READY = range(1, 10)
LOG_MERGED = 10

CLEAR = 2048
RETIRE_SPACING = 8
RETIRE_SLACK = 26        # cycles from due, or from the previous retirement, to the output
RING_SLACK = 30          # cycles from the marker to its line ring writes
BUCKET_LATE = 256        # ticks a bucket entry may be written after now reaches b + 384
FLAG_WINDOW = 20         # cycles over which the taint list must be steady for an exact flag
DROP_SLACK = 12


class Failure(Exception):
    pass


def read_stimulus(path):
    events, expect, name = [], {}, ""
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text:
                continue
            if text.startswith("#"):
                words = text[1:].split()
                if len(words) == 3 and words[0] == "expect":
                    expect[words[1]] = int(words[2])
                elif words and words[0].endswith(":"):
                    name = words[0][:-1]
                continue
            try:
                values = [int(v) for v in text.split()]
            except ValueError:
                raise Failure("unreadable stimulus line: %r" % text)
            if len(values) != 6:
                raise Failure("unreadable stimulus line: %r" % text)
            events.append(tuple(values))
    return events, expect, name


def read_log(path):
    log = {kind: [] for kind in range(1, 11)}
    with open(path) as handle:
        for text in handle:
            try:
                values = [int(v) for v in text.split()]
            except ValueError:
                raise Failure("unreadable log line: %r" % text)
            if len(values) < 7 or values[2] not in log:
                raise Failure("unreadable log line: %r" % text)
            log[values[2]].append(values)
    return log


class Timeline:
    """Per-cycle inputs of the unit, rebuilt from the stimulus exactly as the testbench drives them."""

    def __init__(self, events):
        finish = [e[0] for e in events if e[1] == FINISH]
        if not finish:
            raise Failure("stimulus has no finish")
        n = finish[0] + 2
        self.n = n
        cycles = np.arange(n, dtype=np.int64)
        self.now = np.zeros(n, dtype=np.int64)
        segments = [(e[0], e[2], e[3]) for e in events if e[1] == SET_NOW]
        for number, (start, base, frozen) in enumerate(segments):
            stop = segments[number + 1][0] if number + 1 < len(segments) else n
            span = cycles[start:stop] - start
            self.now[start:stop] = base if frozen else (base + 4 * ((span * 16) // 9)) & MASK

        def level(code, initial, lane=None):
            values = np.full(n, initial, dtype=np.int64)
            for e in events:
                if e[1] == code and (lane is None or e[2] == lane):
                    values[e[0]:] = e[3] if lane is not None else e[2]
            return values

        self.time_valid = level(TIME_VALID, 0)
        self.enable = level(ENABLE, 0)
        self.acc_ready = level(ACC_READY, 0)
        self.link = [level(LINK, 1, lane) for lane in range(4)]
        self.rst = np.zeros(n, dtype=np.int64)
        self.rst[0] = 1
        self.reset_starts, self.reset_releases = [], []
        for e in events:
            if e[1] == RESET:
                self.rst[e[0]:e[0] + e[2]] = 1
                self.reset_starts.append(e[0])
                self.reset_releases.append(e[0] + e[2])
        self.abort = np.zeros(n, dtype=np.int64)
        for e in events:
            if e[1] == ABORT:
                self.abort[e[0]] = 1
        # The testbench starts from 16 x 16 at 200 ns with no offset
        self.configs = [(-1, dict(n_cols=16, n_lines=16, dwell=128, offset=0))]
        self.configs += sorted((e[0], dict(n_cols=e[2], n_lines=e[3], dwell=e[4], offset=e[5]))
                               for e in events if e[1] == CONFIG)
        self.config_cycles = [c for c, _ in self.configs]

        # Time qualifier: valid for four steady cycles before it counts
        good = (self.time_valid == 1) & (self.rst == 0)
        run = np.zeros(n, dtype=bool)
        run[4:] = good[3:-1] & good[2:-2] & good[1:-3] & good[0:-4]
        self.time_ok = run
        self.time_lost = self.time_ok & (self.time_valid == 0) & (self.rst == 0)
        self.clear_done = np.zeros(n, dtype=bool)
        for release in self.reset_releases:
            self.clear_done[release:] = False
            self.clear_done[release + CLEAR:] = True
        for start in self.reset_starts:
            pass
        # enable falling edge as the unit sees it
        enable_q = np.zeros(n, dtype=np.int64)
        enable_q[1:] = np.where(self.rst[:-1] == 1, 0, self.enable[:-1])
        self.enable_fall = (enable_q == 1) & (self.enable == 0) & (self.rst == 0)
        self.jump = np.zeros(n, dtype=bool)
        step = (self.now[1:] - self.now[:-1]) & MASK
        self.jump[1:] = step > 16
        # Unwrapped time, rising between backward jumps
        signed = np.where(step >= 1 << 35, step - (1 << 36), step)
        self.unwrapped = np.zeros(n, dtype=np.int64)
        self.unwrapped[1:] = np.cumsum(signed)
        self.backward = np.flatnonzero(signed < 0) + 1

    def config(self, cycle):
        position = bisect.bisect_right(self.config_cycles, cycle) - 1
        if position < 0:
            raise Failure("no configuration before cycle %d" % cycle)
        cfg = dict(self.configs[position][1])
        cfg["line_length"] = cfg["n_cols"] * cfg["dwell"]
        return cfg

    def last_good_now(self, cycle):
        c = cycle - 1
        while c >= 0 and self.time_valid[c] == 0:
            c -= 1
        return int(self.now[max(c, 0)])

    def due_cycle(self, start, end):
        """First cycle at or after start where now - end >= W, or None."""
        stop = self.n
        later = self.backward[self.backward > start]
        if len(later):
            stop = int(later[0])
        target = int(self.unwrapped[start]) + sdiff(end, int(self.now[start])) + W
        found = start + int(np.searchsorted(self.unwrapped[start:stop], target, side="left"))
        return found if found < stop else None

    def first_cycle(self, start, condition):
        """First cycle at or after start where condition(now) holds, or None."""
        values = condition(self.now[start:])
        hits = np.flatnonzero(values)
        return int(start + hits[0]) if len(hits) else None


class Checker:
    def __init__(self, stimulus, log_path):
        self.events, self.expect, self.name = read_stimulus(stimulus)
        self.log = read_log(log_path)
        self.t = Timeline(self.events)
        self.results = []
        self.notes = []

    def check(self, group, condition, message):
        if not condition:
            raise Failure("%s: %s" % (group, message))

    # MODEL
    def run_model(self):
        t = self.t
        model = ScanModel()
        items = []
        for start in t.reset_starts:
            items.append((start, 0, "reset", None))
        for entry in self.log[LOG_POP]:
            items.append((entry[0], 1, "pop", (entry[3], entry[4])))
        for c in np.flatnonzero(t.abort | t.enable_fall):
            if not t.time_lost[c]:
                items.append((int(c), 2, "abort", int(t.now[c])))
        for c in np.flatnonzero(t.time_lost):
            items.append((int(c), 3, "lost", t.last_good_now(int(c))))
        items.sort(key=lambda item: (item[0], item[1]))
        for cycle, _, kind, data in items:
            if kind == "reset":
                if cycle > 0:
                    model.reset(cycle)
                continue
            cfg = t.config(cycle)
            if kind == "pop":
                frame, stamp = data
                check = cycle + 1
                accepting = bool(t.enable[check] and t.clear_done[check] and t.acc_ready[check]
                                 and t.time_ok[check])
                if frame:
                    model.frame_marker(stamp, cfg, cycle, accepting)
                else:
                    model.line_marker(stamp, cfg, cycle, int(t.now[cycle]), accepting)
            elif kind == "abort":
                model.abort(data, cfg, cycle)
            else:
                model.time_lost(data, cfg, cycle)
        self.model = model
        self.lines = model.all_lines

    # FIRST CYCLE AFTER RESET
    def check_ready(self):
        releases = [r for r in self.t.reset_releases]
        logged = {entry[0]: entry[3] for entry in self.log[LOG_READY]}
        for release in releases:
            self.check("ready", release in logged, "no ready sample in the first cycle after reset at %d" % release)
            self.check("ready", logged[release] == 1, "marker port not ready in the first cycle after reset at %d" % release)
        return "%d resets, marker port ready in the first cycle after each" % len(releases)

    # RING CLEAR
    def check_clear(self):
        for kind, name in ((LOG_BUCKET, "bucket"), (LOG_LINE, "line")):
            writes = {entry[0]: entry for entry in self.log[kind]}
            for release in self.t.reset_releases:
                for k in range(CLEAR):
                    entry = writes.get(release + k)
                    self.check("clear", entry is not None and entry[3] == k and entry[4] == 0,
                               "%s ring entry %d not cleared at cycle %d" % (name, k, release + k))
        return "%d resets, both rings cleared in 2048 cycles" % len(self.t.reset_releases)

    def epoch_of(self, cycle):
        return bisect.bisect_right(self.t.reset_starts, cycle) - 1

    # LINE RING
    def check_line_ring(self):
        t = self.t
        clear_cycles = set()
        for release in t.reset_releases:
            clear_cycles.update(range(release, release + CLEAR))
        writes = [entry for entry in self.log[LOG_LINE] if entry[0] not in clear_cycles]
        by_address = {}
        for entry in writes:
            by_address.setdefault(entry[3], []).append(entry)
        owners = {}
        for line in self.lines:
            owners.setdefault(line.index % 2048 if True else 0, []).append(line)
        worst = 0
        explained = 0
        for line in self.lines:
            address = line.index % 2048
            following = [l for l in owners[address] if l.taken > line.taken]
            limit = following[0].taken if following else t.n
            resets_between = [r for r in t.reset_starts if line.taken < r < limit]
            if resets_between:
                limit = resets_between[0]
            mine = [e for e in by_address.get(address, []) if line.taken <= e[0] < limit]
            start26 = line.start & ((1 << 26) - 1)
            final = (start26 << 27) | ((line.base & 0xFFFF) << 11) | line.columns
            provisional = (start26 << 27) | ((line.base & 0xFFFF) << 11) | line.n_cols
            self.check("line ring", mine, "line %d never written" % line.index)
            self.check("line ring", mine[0][0] - line.taken <= RING_SLACK,
                       "line %d written %d cycles after its marker" % (line.index, mine[0][0] - line.taken))
            for entry in mine:
                self.check("line ring", entry[4] in (final, provisional),
                           "line %d entry %x is neither %x nor %x" % (line.index, entry[4], provisional, final))
            if limit < t.n or mine[-1][0] < t.n - 40:
                self.check("line ring", mine[-1][4] == final,
                           "line %d ends as %x, expected %x" % (line.index, mine[-1][4], final))
            if line.cut_at is not None:
                cut_write = [e for e in mine if e[0] >= line.cut_at and e[4] == final]
                self.check("line ring", cut_write, "line %d cut at %d never rewritten" % (line.index, line.cut_at))
                latency = cut_write[0][0] - line.cut_at
                worst = max(worst, latency)
                self.check("line ring", latency <= RING_SLACK,
                           "line %d cut written %d cycles late" % (line.index, latency))
            explained += len(mine)
        self.check("line ring", explained == len(writes),
                   "%d line ring writes belong to no line" % (len(writes) - explained))
        self.truncation_latency = worst
        return "%d lines, %d writes, worst cut-to-write latency %d cycles" % (len(self.lines), len(writes), worst)

    # BUCKET RING
    def check_buckets(self):
        t = self.t
        clear_cycles = set()
        for release in t.reset_releases:
            clear_cycles.update(range(release, release + CLEAR))
        writes = [entry for entry in self.log[LOG_BUCKET] if entry[0] not in clear_cycles]
        resync_cycles = sorted(set(t.reset_starts) | set(int(c) for c in np.flatnonzero(t.time_lost))
                               | set(int(c) for c in np.flatnonzero(t.jump)))
        previous = None
        previous_cycle = None
        checked = 0
        present = 0
        restart_starts = 0
        worst = 0
        for entry in writes:
            cycle, now, address, data = entry[0], entry[1], entry[3], entry[4]
            base = (int(t.now[cycle - 1]) - BUCKET_DUE) & MASK
            back = ((base >> 7) - address) % 2048
            b = ((base >> 7) - back) << 7 & MASK
            self.check("buckets", sdiff(int(t.now[cycle - 1]) - BUCKET_DUE, b) >= 0,
                       "bucket %d written at cycle %d before now reached b + 384" % (b, cycle))
            resynced = previous_cycle is None or any(previous_cycle <= r <= cycle for r in resync_cycles)
            if not resynced:
                self.check("buckets", b == (previous + BUCKET) & MASK,
                           "bucket %d follows %d at cycle %d" % (b, previous, cycle))
                late = sdiff(int(t.now[cycle]), (b + BUCKET_DUE) & MASK)
                worst = max(worst, late)
                self.check("buckets", late <= BUCKET_LATE, "bucket %d written %d ticks late" % (b, late))
            previous, previous_cycle = b, cycle
            # The lines the writer knows: this reset epoch, after the last resync. A marker taken in the
            # cycle of the write was at the FIFO head then, and the head blocks the writer, so its line counts.
            epoch_start = max([r for r in resync_cycles if r <= cycle] or [0])
            epoch = self.epoch_of(cycle)
            lines = [l for l in self.lines
                     if epoch_start <= l.taken <= cycle and self.epoch_of(l.taken) == epoch]
            valid, line, next_present, offset, next_line = bucket_entry(lines, b, t.config(cycle)["line_length"])
            got_valid = (data >> 24) & 1
            got_line = (data >> 8) & 0xFFFF
            got_next = (data >> 7) & 1
            got_offset = data & 0x7F
            self.check("buckets", got_valid == int(valid),
                       "bucket %d at cycle %d valid %d, expected %d" % (b, cycle, got_valid, valid))
            if valid:
                self.check("buckets", got_line == line,
                           "bucket %d at cycle %d line %d, expected %d" % (b, cycle, got_line, line))
            self.check("buckets", got_next == int(next_present),
                       "bucket %d at cycle %d next %d, expected %d" % (b, cycle, got_next, next_present))
            if next_present:
                present += 1
                restart_starts += line is None
                self.check("buckets", got_offset == offset,
                           "bucket %d at cycle %d offset %d, expected %d" % (b, cycle, got_offset, offset))
                # Checked whether or not the entry is valid, because the lane takes line + 1 past the offset
                taken = (got_line + 1) % LINE_RING
                self.check("buckets", taken == next_line % LINE_RING,
                           "bucket %d at cycle %d line %d leads the lane to line %d for the start at offset %d, "
                           "expected line %d" % (b, cycle, got_line, taken, offset, next_line % LINE_RING))
            checked += 1
        self.next_present = present
        self.restart_starts = restart_starts
        return "%d buckets, %d with a line start inside, %d of them the first after a restart, worst %d ticks " \
               "after b + 384" % (checked, present, restart_starts, worst)

    # TAINT LISTS
    def build_taint(self):
        t = self.t
        clear_array = t.time_valid == 0
        self.taint_history = [[] for _ in range(4)]
        self.merged = [0, 0, 0, 0]
        self.merges = []
        self.ambiguous_merges = []
        arrivals = sorted((e[0], e[2], e[3], e[4]) for e in self.events if e[1] == TAINT)
        alive = [[] for _ in range(4)]     # [start, end, since, drop]

        def drop_cycle(since, end):
            found = t.first_cycle(since, lambda now: ((now - end) & MASK) - (((now - end) & MASK) >> 35 << 36) > H)
            return found if found is not None else t.n

        def clear_cycle(since):
            hits = np.flatnonzero(clear_array[since:])
            return int(since + hits[0]) if len(hits) else t.n

        for cycle, lane, start, end in arrivals:
            if not t.time_valid[cycle] or t.rst[cycle]:
                continue
            kept = []
            for entry in alive[lane]:
                until = min(entry[3], entry[4])
                if until <= cycle:
                    self.taint_history[lane].append((entry[0], entry[1], entry[2], until))
                else:
                    if abs(entry[3] - cycle) <= DROP_SLACK:
                        self.ambiguous_merges.append((lane, cycle))
                    kept.append(entry)
            alive[lane] = kept
            if len(kept) == LIST_SIZE:
                newest = kept[-1]
                self.taint_history[lane].append((newest[0], newest[1], newest[2], cycle))
                merged_window = union((start, end), (newest[0], newest[1]), int(t.now[cycle]))
                self.merges.append((cycle + 1, lane, merged_window[0], merged_window[1]))
                kept[-1] = [merged_window[0], merged_window[1], cycle,
                            drop_cycle(cycle, merged_window[1]), clear_cycle(cycle)]
                self.merged[lane] += 1
            else:
                kept.append([start, end, cycle, drop_cycle(cycle, end), clear_cycle(cycle)])
        for lane in range(4):
            for entry in alive[lane]:
                self.taint_history[lane].append((entry[0], entry[1], entry[2], min(entry[3], entry[4])))

    def expected_flags(self, cycle, position):
        t = self.t
        certain = 0
        possible = 0
        for lane in range(4):
            link = t.link[lane][max(cycle - 4, 0):cycle + 1]
            if link.min() == 0:
                possible |= 1 << lane
            if link.max() == 0:
                certain |= 1 << lane
            for start, end, since, until in self.taint_history[lane]:
                if not meets(start, end, position.end, position.dwell):
                    continue
                if since <= cycle - FLAG_WINDOW and until > cycle:
                    certain |= 1 << lane
                if since <= cycle and until > cycle - FLAG_WINDOW:
                    possible |= 1 << lane
        return certain, possible

    # RETIREMENT
    def check_retirement(self):
        t = self.t
        self.build_taint()
        self.check("taint", not self.ambiguous_merges,
                   "scenario places windows where a drop races a merge: %s" % self.ambiguous_merges[:3])
        retires = self.log[LOG_RETIRE]
        placed = self.log[LOG_POSITION]
        self.check("retire", len(retires) == len(placed), "%d retires but %d positions" % (len(retires), len(placed)))
        for r, p in zip(retires, placed):
            self.check("retire", r[0] == p[0] and r[3] == p[3], "retire and position differ at cycle %d" % r[0])
        for first, second in zip(placed, placed[1:]):
            self.check("retire", second[0] - first[0] >= RETIRE_SPACING,
                       "retirements at cycles %d and %d" % (first[0], second[0]))

        epochs = len(t.reset_starts)
        flushed = 0
        flagged = 0
        ambiguous = 0
        total = 0
        for epoch in range(epochs):
            begin = t.reset_starts[epoch]
            end = t.reset_starts[epoch + 1] if epoch + 1 < epochs else t.n
            lines = [l for l in self.lines if begin <= l.taken < end]
            expected = positions(lines)
            got = [p for p in placed if begin <= p[0] < end]
            self.check("retire", len(got) <= len(expected),
                       "epoch %d retired %d positions, only %d exist" % (epoch, len(got), len(expected)))
            flushes = [(c, n) for c, n in self.model_flushes() if begin <= c < end]
            previous_cycle = None
            for number, (entry, pos) in enumerate(zip(got, expected)):
                cycle = entry[0]
                fields = (entry[3], entry[4], entry[5], entry[6], entry[7])
                want = (pos.seq & 0xFFFF, pos.frame, pos.index, pos.line, pos.column)
                self.check("retire", fields == want,
                           "retirement %d at cycle %d is %s, expected %s" % (number, cycle, fields, want))
                flush = [c for c, n in flushes if n and pos.line_ref.index <= lines[n - 1].index and cycle >= c]
                late = sdiff(int(t.now[cycle]), pos.end)
                if flush:
                    # A candidate taken before the loss was seen may leave normally
                    early = cycle - RETIRE_SPACING <= flush[0] + 2 and late >= W
                    self.check("retire", entry[8] == 0xF or early,
                               "flushed position %d has flags %x" % (pos.seq, entry[8]))
                    flushed += entry[8] == 0xF
                else:
                    self.check("retire", late >= W,
                               "position %d retired at cycle %d, %d ticks after its end" % (pos.seq, cycle, late))
                    due = t.due_cycle(pos.line_ref.taken, pos.end)
                    bound = max(due, previous_cycle + RETIRE_SPACING if previous_cycle else due) + RETIRE_SLACK
                    self.check("retire", cycle <= bound,
                               "position %d retired at cycle %d, due at %d" % (pos.seq, cycle, due))
                    certain, possible = self.expected_flags(cycle, pos)
                    flags = entry[8]
                    if certain == possible:
                        self.check("taint", flags == certain,
                                   "position %d at cycle %d flags %x, expected %x" % (pos.seq, cycle, flags, certain))
                    else:
                        ambiguous += 1
                        self.check("taint", (flags & ~possible) == 0 and (flags & certain) == certain,
                                   "position %d at cycle %d flags %x outside %x..%x" % (pos.seq, cycle, flags, certain, possible))
                    flagged += flags != 0
                previous_cycle = cycle
                total += 1
            # Everything due well before the end of the epoch must have retired
            for pos in expected[len(got):]:
                due = t.due_cycle(pos.line_ref.taken, pos.end)
                flush = [c for c, n in flushes if n and pos.line_ref.index <= lines[n - 1].index]
                if flush:
                    due = min(due if due is not None else t.n, flush[0])
                self.check("retire", due is None or due > end - 300 - 8 * (len(expected) - len(got)),
                           "position %d due at cycle %d never retired" % (pos.seq, due))
        self.flushed = flushed
        self.flagged = flagged
        self.total = total
        return "%d positions, %d flagged, %d flushed, %d with flags left open by timing" % (total, flagged, flushed, ambiguous)

    def model_flushes(self):
        flushes = []
        for line_count_cycle in self._flush_points():
            flushes.append(line_count_cycle)
        return flushes

    def _flush_points(self):
        points = []
        for c in np.flatnonzero(self.t.time_lost):
            c = int(c)
            count = len([l for l in self.lines if l.taken < c and self.epoch_of(l.taken) == self.epoch_of(c)])
            epoch_lines = [l for l in self.lines if self.epoch_of(l.taken) == self.epoch_of(c)]
            points.append((c, min(count, len(epoch_lines))))
        return points

    # MERGED WINDOWS
    # The testbench logs the stored window in the cycle after each merge.
    def check_merged(self):
        logged = sorted((entry[0], entry[3], entry[4], entry[5]) for entry in self.log[LOG_MERGED])
        expected = sorted(self.merges)
        clipped = 0
        for want in expected:
            self.check("merged", want in logged, "lane %d merge at cycle %d not stored as [%d, %d]; stored %s" % (
                want[1], want[0], want[2], want[3], [e for e in logged if e[0] == want[0] and e[1] == want[1]]))
            bound = (int(self.t.now[want[0] - 1]) - H - 1) & MASK
            clipped += want[2] == bound
        self.check("merged", len(logged) == len(expected),
                   "%d merged windows logged, %d expected" % (len(logged), len(expected)))
        return "%d merged windows stored exactly, %d of them starting at now - H - 1" % (len(expected), clipped)

    # COUNTERS
    def check_counters(self):
        bits = [0] * 8
        for entry in self.log[LOG_COUNT]:
            for bit in range(8):
                bits[bit] += (entry[3] >> bit) & 1
        counters = self.model.s.counters
        self.check("counters", bits[0] == len(self.log[LOG_RETIRE]), "retired %d, retirements %d" % (bits[0], len(self.log[LOG_RETIRE])))
        self.check("counters", bits[1] == counters["frames"], "frames %d, expected %d" % (bits[1], counters["frames"]))
        self.check("counters", bits[2] == counters["aborts"], "aborts %d, expected %d" % (bits[2], counters["aborts"]))
        self.check("counters", bits[3] == counters["ignored"], "ignored %d, expected %d" % (bits[3], counters["ignored"]))
        for lane in range(4):
            self.check("counters", bits[4 + lane] == self.merged[lane],
                       "lane %d merged %d, expected %d" % (lane, bits[4 + lane], self.merged[lane]))
        self.counts = dict(frames=bits[1], aborts=bits[2], ignored=bits[3], merged=bits[4:])
        return "frames %d, aborts %d, ignored %d, merged %s" % (bits[1], bits[2], bits[3], bits[4:])

    # STATUS
    def check_status(self):
        probes = [e for e in self.events if e[1] == PROBE]
        logged = {entry[0]: entry for entry in self.log[LOG_PROBE]}
        for e in probes:
            self.check("status", e[0] in logged, "probe at cycle %d not logged" % e[0])
            entry = logged[e[0]]
            if e[2] != 2:
                self.check("status", entry[3] == e[2], "active %d at cycle %d, expected %d" % (entry[3], e[0], e[2]))
            if e[3] != 2:
                self.check("status", entry[4] == e[3], "busy %d at cycle %d, expected %d" % (entry[4], e[0], e[3]))
        return "%d probes" % len(probes)

    # SCENARIO COVERAGE
    def check_expectations(self):
        missing = [name for name in ("next_present", "restart_starts", "flagged", "flushed")
                   if not hasattr(self, name)]
        self.check("scenario", not missing, "not judged, an earlier group stopped before %s" % ", ".join(missing))
        truncated = sum(1 for l in self.lines if l.columns < l.n_cols)
        values = dict(frames=self.counts["frames"], aborts=self.counts["aborts"], ignored=self.counts["ignored"],
                      lines=len(self.lines), positions=self.total, truncated=truncated,
                      merged_lane0=self.counts["merged"][0], merged_lane1=self.counts["merged"][1],
                      merged_lane2=self.counts["merged"][2], merged_lane3=self.counts["merged"][3],
                      resets=len(self.t.reset_starts) - 1, flagged=self.flagged)
        minimums = dict(next_present_min=self.next_present, restart_starts_min=self.restart_starts,
                        flagged_min=self.flagged, flushed_min=self.flushed, lines_open_max=self.lines_open())
        wraps = int(np.sum((self.t.now[1:] < self.t.now[:-1]) & ~self.t.jump[1:]))
        values["wraps"] = wraps
        for key, want in self.expect.items():
            if key in minimums:
                self.check("scenario", minimums[key] >= want, "%s is %d, at least %d wanted" % (key, minimums[key], want))
            else:
                self.check("scenario", key in values, "unknown expectation %s" % key)
                self.check("scenario", values[key] == want, "%s is %d, %d wanted" % (key, values[key], want))
        return ", ".join("%s %s" % item for item in sorted(self.expect.items()))

    def lines_open(self):
        retired = [p[0] for p in self.log[LOG_POSITION]]
        if not self.lines or not retired:
            return 0
        ends = []
        index = 0
        for line in self.lines:
            index += line.columns
            ends.append(retired[min(index, len(retired)) - 1] if line.columns else line.taken)
        starts = [l.taken for l in self.lines]
        best = 0
        for line, start in enumerate(starts):
            open_now = sum(1 for other in range(line + 1) if ends[other] >= start)
            best = max(best, open_now)
            if line > 4000:
                break
        return best

    def run(self):
        ok = True
        try:
            self.run_model()
        except Failure as error:
            print("FAIL %s model: %s" % (self.name, error))
            return False
        groups = [("ready", self.check_ready), ("clear", self.check_clear), ("line ring", self.check_line_ring),
                  ("buckets", self.check_buckets), ("retire", self.check_retirement),
                  ("merged", self.check_merged), ("counters", self.check_counters), ("status", self.check_status),
                  ("scenario", self.check_expectations)]
        for group, method in groups:
            try:
                detail = method()
                print("PASS %s %s: %s" % (self.name, group, detail))
            except Failure as error:
                print("FAIL %s %s" % (self.name, error))
                ok = False
            except Exception as error:      # a crash of a check is a failure, never a pass
                print("FAIL %s %s: check crashed: %r" % (self.name, group, error))
                ok = False
        return ok


def main():
    if len(sys.argv) != 3:
        print("usage: check_scan.py STIMULUS LOG")
        sys.exit(2)
    try:
        ok = Checker(sys.argv[1], sys.argv[2]).run()
    except (Failure, OSError) as error:
        print("FAIL %s" % error)
        ok = False
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
