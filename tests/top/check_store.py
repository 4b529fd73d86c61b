import argparse
import bisect
import sys
from collections import namedtuple
from pathlib import Path

POSITIONS = 1 << 20
FRAME_TABLE = 512
POWER_UP_PS = 200_000_000           # NOP wait of the power-up sequence
REFRESH_LIMIT_PS = 7_812_500
US = 1_000_000

# Resent results that can wait between the store's reader and the wire: the reader's buffer of 8, the
# crossing of 16 and the resend packetizer's ring of 256, with room to spare
QUEUED_MAX = 300

# Results offered within this many of an edge of store_ready or the end of a hold may fall on either side
CROSSING = 8

# Results that an SDRAM reset can find in the input crossing (16) and the writer's head register (1)
CROSSING_LOST = 17

# Results offered within this many of a change of store_hold at the store's port may fall on either side
HOLD_EDGE = 2

# Tolerance of STORE_OLDEST against STORE_WRITE_POSITION read a few cycles earlier in the same request
OLDEST_SLACK = 16

# Resend packets of a resend stopped by an SDRAM reset still leave up to the 100 us flush after it, plus one
# packet behind live ones on the wire
STOP_DRAIN_PS = 130 * US

# Results a second that the wire carries in full resend packets: 88 results in 1,490 bytes at 8 ns a byte
WIRE_RESULTS_PER_S = 88 / (1490 * 8e-9)

DROPPED = 0x0448
ACCEPTED = 0x0450
REFUSED = 0x0458
BUSY = 0x0460
CUT = 0x0468
REFRESH_LATE = 0x0470

# An accepted resend may be cut by the writer, stopped by an SDRAM reset or lose a run of packets to an eth reset
STATUS_OF = {'accepted': 0, 'cut': 0, 'stopped': 0, 'gap': 0, 'busy': 2}
EXPECTATIONS = ('accepted', 'cut', 'stopped', 'gap', 'busy', 'refused-not-ready', 'refused-count', 'refused-range',
                'refused-not-found', 'refused-below', 'refused-beyond', 'refused-overwritten')

Segment = namedtuple('Segment', 'frame first start length')
Request = namedtuple('Request', 'index sent answered frame position count status expect')
Read = namedtuple('Read', 'sent reply write oldest status why')
Packet = namedtuple('Packet', 'time sequence frame first count flags results')


class CheckError(Exception):
    pass


def status_of(outcome):
    return STATUS_OF.get(outcome, 1)


def lines_of(path, counts):
    if not path.is_file():
        raise CheckError('missing file %s' % path)
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) not in counts:
            raise CheckError('%s:%d: unparsed line %r' % (path, number, line))
        rows.append((number, fields))
    return rows


def number(text, where, base=10):
    try:
        return int(text, base)
    except ValueError:
        raise CheckError('%s: cannot read %r as a number' % (where, text)) from None


class StoreLog:
    """store.txt of the bench: results offered to the store, levels, reads, holds and requests."""

    def __init__(self, path):
        self.merge_times = []
        self.merged = []                # (frame, position) in the order the store takes them
        self.ready = []                 # (time, level, merged)
        self.resets = []                # (time, level, merged) of sdram_rst
        self.store_hold = []            # (time, level, merged) of store_hold at the store's port
        self.reads = []
        self.holds = []                 # (sent, reply, value)
        self.requests = []
        self.first_cycle = []
        for line_number, fields in lines_of(path, (2, 4, 5, 7, 9)):
            where = '%s:%d' % (path, line_number)
            kind = fields[0]
            values = fields[1:]
            if kind == 'merge' and len(values) == 4:
                time, index, frame, position = (number(text, where) for text in values)
                if index != len(self.merged):
                    raise CheckError('%s: result %d offered out of turn' % (where, index))
                self.merge_times.append(time)
                self.merged.append((frame, position))
            elif kind in ('ready', 'sdram_reset', 'store_hold') and len(values) == 3:
                table = {'ready': self.ready, 'sdram_reset': self.resets, 'store_hold': self.store_hold}[kind]
                table.append(tuple(number(text, where) for text in values))
            elif kind == 'read' and len(values) == 6:
                sent, reply, write, oldest = (number(text, where) for text in values[:4])
                self.reads.append(Read(sent, reply, write, oldest, number(values[4], where, 16), values[5]))
            elif kind == 'hold' and len(values) == 3:
                self.holds.append(tuple(number(text, where) for text in values))
            elif kind == 'request' and len(values) == 8:
                index, sent, answered, frame, position, count, status = (number(text, where) for text in values[:7])
                if values[7] not in EXPECTATIONS:
                    raise CheckError('%s: unknown expectation %r' % (where, values[7]))
                self.requests.append(Request(index, sent, answered, frame, position, count, status, values[7]))
            elif kind == 'first_cycle' and len(values) == 1:
                self.first_cycle.append(number(values[0], where))
            else:
                raise CheckError('%s: unparsed line' % where)
        self.reads.sort(key=lambda read: read.reply)
        self.requests.sort(key=lambda request: request.answered)

    def merged_before(self, time):
        return bisect.bisect_left(self.merge_times, time)

    def ready_levels(self, start, end):
        """Levels of store_ready seen at any time from start to end."""
        level = 0
        levels = set()
        for time, value, _ in self.ready:
            if time <= start:
                level = value
            elif time <= end:
                levels.add(value)
        levels.add(level)
        return levels


class Store:
    """The store's segments for one order of written results, as the specification's Frame store section
    keeps them."""

    def __init__(self, keys, size):
        self.keys = keys
        self.size = size
        self.segments = []
        for index, (frame, position) in enumerate(keys):
            last = self.segments[-1] if self.segments else None
            if last and last.frame == frame and last.first + last.length == position:
                self.segments[-1] = last._replace(length=last.length + 1)
            else:
                self.segments.append(Segment(frame, position, index, 1))
        self.starts = [segment.start for segment in self.segments]
        self.by_table = {}
        for index, segment in enumerate(self.segments):
            self.by_table.setdefault(segment.frame % FRAME_TABLE, []).append(index)

    def found(self, frame, written):
        """The newest segment of the frame at writer position `written`, cut to what is written."""
        if written <= 0:
            return None
        current = bisect.bisect_right(self.starts, written - 1) - 1
        segment = self.segments[current]
        if segment.frame == frame:
            return segment._replace(length=written - segment.start)
        older = self.by_table.get(frame % FRAME_TABLE, [])
        place = bisect.bisect_left(older, current) - 1
        if place >= 0 and self.segments[older[place]].frame == frame:
            return self.segments[older[place]]
        return None

    def decide(self, frame, position, count, written, ready):
        if not ready:
            return 'refused-not-ready'
        if count == 0:
            return 'refused-count'
        if position + count > POSITIONS:
            return 'refused-range'
        segment = self.found(frame, written)
        if segment is None:
            return 'refused-not-found'
        if position < segment.first:
            return 'refused-below'
        if position + count > segment.first + segment.length:
            return 'refused-beyond'
        if segment.start + position - segment.first < written - self.size:
            return 'refused-overwritten'
        return 'accepted'

    def writer_position(self, frame, position, written):
        """Writer position of (frame, position) in the newest segment of the frame at `written`."""
        segment = self.found(frame, written)
        if segment is None or position < segment.first:
            return None
        return segment.start + position - segment.first


def read_packets(folder):
    packets = []
    results = [fields for _, fields in lines_of(folder / 'resend_results.txt', (4,))]
    cursor = 0
    for line_number, fields in lines_of(folder / 'resend_packets.txt', (6,)):
        where = 'resend_packets.txt:%d' % line_number
        time, sequence, frame, first, count, flags = (number(text, where) for text in fields)
        items = []
        for offset in range(count):
            if cursor >= len(results):
                raise CheckError('%s: resend_results.txt ends inside the packet' % where)
            got_frame, got_position = (number(text, 'resend_results.txt') for text in results[cursor][:2])
            if (got_frame, got_position) != (frame, first + offset):
                raise CheckError('%s: resend_results.txt line %d does not follow the packet' % (where, cursor + 1))
            items.append((got_position, number(results[cursor][2], 'resend_results.txt', 16),
                          number(results[cursor][3], 'resend_results.txt')))
            cursor += 1
        packets.append(Packet(time, sequence, frame, first, count, flags, items))
    if cursor != len(results):
        raise CheckError('resend_results.txt has %d results outside the packets' % (len(results) - cursor))
    return packets


def read_model(path):
    """Model results by (frame, position): the data and the bits that an undecided result leaves open."""
    results = {}
    for line_number, fields in lines_of(path, (6,)):
        where = '%s:%d' % (path, line_number)
        frame, position = number(fields[1], where), number(fields[2], where)
        undecided = number(fields[5], where)
        mask = (1 << 128) - 1
        if undecided & 1:
            mask &= ~1
        if undecided & 2:
            mask &= (1 << 18) - 1
        results[(frame, position)] = (number(fields[3], where, 16), mask)
    return results


def read_live(path):
    live = {}
    for line_number, fields in lines_of(path, (6,)):
        where = '%s:%d' % (path, line_number)
        live.setdefault((number(fields[1], where), number(fields[2], where)), []).append(number(fields[3], where, 16))
    return live


class Checker:

    def __init__(self, arguments):
        self.arguments = arguments
        self.size = 1 << arguments.store_log2
        self.problems = []
        self.notes = []

    def problem(self, text):
        self.problems.append(text)

    # SDRAM MODEL AND COUNTERS
    def check_model(self, summary):
        if 'sdram_model' not in summary or len(summary['sdram_model']) != 4:
            self.problem('the summary has no line of the SDRAM model, so the memory was not in the bench')
            return
        initializations, refreshes, longest, words = (number(text, 'summary.txt') for text in summary['sdram_model'])
        self.notes.append('SDRAM model: %d power-up sequences, %d refreshes, longest interval %.3f us, %d data words'
                          % (initializations, refreshes, longest / 1e6, words))
        if initializations < 1:
            self.problem('the SDRAM model saw no complete power-up sequence')
        if refreshes < 1:
            self.problem('the SDRAM model saw no refresh')
        if longest > REFRESH_LIMIT_PS:
            self.problem('the SDRAM model saw a refresh interval of %d ps' % longest)
        merged = number(summary.get('merged', ['-1'])[0], 'summary.txt')
        if merged > 0 and words == 0:
            self.problem('%d results were offered to the store and no data word reached the memory' % merged)

    # STORE ORDER
    def stores(self, log, counters):
        """The store epochs (one more after each SDRAM reset), and for each the candidate orders of the
        results written in it."""
        rises = [time for time, level, _ in log.resets if level == 1 and time > US]
        epochs = [(0, 0)] + [(time, merged) for time, level, merged in log.resets if level == 1 and time > US]
        finals = [read for read in log.reads if read.why == 'final']
        if not finals:
            raise CheckError('no final read of STORE_WRITE_POSITION in store.txt')
        final = finals[-1]
        if final.oldest != max(0, final.write - self.size):
            self.problem('STORE_OLDEST reads %d at the end with STORE_WRITE_POSITION %d, expected %d' % (
                final.oldest, final.write, max(0, final.write - self.size)))
        total = len(log.merged)
        holds = log.holds
        dropped = counters.get(DROPPED)
        if dropped is None:
            raise CheckError('counter %04x was not read' % DROPPED)

        if rises:
            if holds:
                raise CheckError('a hold and an SDRAM reset in one scene are not supported by the checker')
            reset_time, reset_merged = epochs[-1]
            start = total - final.write
            ready_rise = [merged for time, level, merged in log.ready if level == 1 and time > reset_time]
            if not ready_rise:
                self.problem('store_ready did not rise after the SDRAM reset')
            elif abs(start - ready_rise[0]) > CROSSING:
                self.problem('the store holds the last %d results, but %d were offered after store_ready rose'
                             % (final.write, total - ready_rise[0]))
            low, high = start - reset_merged, start - reset_merged + CROSSING_LOST
            if not low - CROSSING <= dropped <= high + CROSSING:
                self.problem('%d results counted as dropped by the store, %d to %d were offered from the SDRAM '
                             'reset to store_ready' % (dropped, low, high))
            self.notes.append('SDRAM reset: %d results dropped, %d written since' % (dropped, final.write))
            last = [Store([log.merged[index] for index in range(start, total)], self.size)]
            before = Store(log.merged[:reset_merged], self.size)
            return epochs, [[before], last]

        lost = total - final.write
        if dropped != lost:
            self.problem('%d results counted as dropped by the store, %d offered and %d written' % (
                dropped, total, final.write))
        if not holds:
            if lost:
                self.problem('%d results were not written with no hold and no SDRAM reset' % lost)
            return epochs, [[Store(log.merged, self.size)]]
        if lost <= 0:
            self.problem('the hold dropped no result, so the scene tests nothing')
            return epochs, [[Store(log.merged, self.size)]]

        # One run of `lost` results is dropped. Every result that reaches the store while the hold is set is
        # dropped, so the run starts when the hold takes effect and ends when the release does.
        set_times = [sent for sent, _, value in holds if value & 1]
        release_times = [reply for _, reply, value in holds if not value & 1]
        if len(set_times) != 1 or len(release_times) != 1:
            raise CheckError('the checker takes exactly one hold and one release')
        edges = [(time, level, merged) for time, level, merged in log.store_hold if set_times[0] <= time]
        if len(edges) < 2 or edges[0][1] != 1 or edges[1][1] != 0 or edges[1][0] > release_times[0]:
            self.problem('store_hold did not follow the writes of STORE_CONTROL')
            held, released = log.merged_before(set_times[0]), log.merged_before(release_times[0]) + CROSSING
        else:
            held, released = edges[0][2] - HOLD_EDGE, edges[1][2] + HOLD_EDGE
        offered = released - held
        first = held
        last = released - lost
        if not offered - 4 * HOLD_EDGE <= lost <= offered:
            self.problem('the hold dropped %d results, but %d were offered while it held' % (lost, offered))
        if last < first:
            return epochs, [[Store(log.merged, self.size)]]
        candidates = []
        for start in range(first, last + 1):
            keys = log.merged[:start] + log.merged[start + lost:]
            candidates.append(Store(keys, self.size))
        self.notes.append('hold: %d results dropped, first one among results %d to %d' % (lost, first, last))
        return epochs, [candidates]

    # REQUESTS
    def written_bounds(self, log, start, end, epoch):
        """STORE_WRITE_POSITION bounds for an edge between start and end, from the reads of the same store
        epoch around it."""
        low, high = 0, None
        for read in log.reads:
            if not (epoch[0] <= read.sent and read.reply < epoch[1]):
                continue
            if read.reply < start:
                low = max(low, read.write)
            elif read.sent > end and high is None:
                high = read.write
        return low, high

    @staticmethod
    def span(epochs, epoch):
        return epochs[epoch][0], epochs[epoch + 1][0] if epoch + 1 < len(epochs) else float('inf')

    def runs(self, packets, accepted, resets):
        """Resend packets split by their end packets, one run per accepted request. A resend that an SDRAM
        reset stopped has no end packet, and its run ends before the next accepted request is sent."""

        def stopped(index, until):
            return any(accepted[index].sent < time < until for time in resets)

        runs = []
        current = []
        for packet in packets:
            while len(runs) + 1 < len(accepted) and packet.time > accepted[len(runs) + 1].sent and \
                    stopped(len(runs), accepted[len(runs) + 1].sent):
                runs.append(current)
                current = []
            current.append(packet)
            if packet.count == 0:
                runs.append(current)
                current = []
        while len(runs) < len(accepted) and stopped(len(runs), float('inf')):
            runs.append(current)
            current = []
        if current:
            self.problem('%d resend packets after the last end packet' % len(current))
        if len(runs) != len(accepted):
            self.problem('%d end packets for %d accepted resend requests' % (len(runs), len(accepted)))
        return runs

    def running(self, request_start, request_end, accepted, runs, resets, itself=None):
        """Whether a resend can be running at an edge between the two times: a set of True and False."""
        earlier = [(index, request) for index, request in enumerate(accepted)
                   if request.answered <= request_end and request is not itself]
        if not earlier:
            return {False}
        index, last = earlier[-1]
        if last.answered > request_start:
            return {True, False}
        if any(last.sent < time <= request_end for time in resets):
            return {False}
        if index >= len(runs):
            return {True}
        run = runs[index]
        if not run or run[-1].count != 0:
            return {True, False}
        end_time = run[-1].time
        if end_time < request_start:
            return {False}
        total = sum(packet.count for packet in run)
        on_wire = sum(1 for packet in run for item in packet.results if item[2] <= request_end)
        if on_wire + QUEUED_MAX < total:
            return {True}
        return {True, False}

    def check_requests(self, log, epochs, stores, accepted, runs, model, live):
        resets = [time for time, _ in epochs[1:]]
        cut_count = 0

        for request in log.requests:
            label = 'request %d (frame %d, positions %d + %d)' % (request.index, request.frame, request.position,
                                                                   request.count)
            epoch = max(number for number, (time, _) in enumerate(epochs) if time <= request.sent)
            if any(request.sent < time <= request.answered for time in resets):
                self.problem('%s overlaps an SDRAM reset, which the checker does not take' % label)
                continue
            low, high = self.written_bounds(log, request.sent, request.answered, self.span(epochs, epoch))
            if high is None:
                self.problem('%s has no read of STORE_WRITE_POSITION after it' % label)
                continue
            if high < low:
                self.problem('%s: STORE_WRITE_POSITION went back from %d to %d' % (label, low, high))
                continue
            ready_levels = log.ready_levels(request.sent, request.answered)
            running = self.running(request.sent, request.answered, accepted, runs, resets, request)
            outcomes = set()
            if True in running:
                outcomes.add('busy')
            if False in running:
                for store in stores[epoch]:
                    for written in range(low, min(high, len(store.keys)) + 1):
                        for ready in ready_levels:
                            outcomes.add(store.decide(request.frame, request.position, request.count, written,
                                                      bool(ready)))
            allowed = sorted({status_of(outcome) for outcome in outcomes})
            if request.status not in allowed:
                self.problem('%s answered %d, the rules allow %s (%s)' % (label, request.status, allowed,
                                                                         ', '.join(sorted(outcomes))))
            wanted = 'accepted' if status_of(request.expect) == 0 else request.expect
            if outcomes != {wanted}:
                self.problem('%s is not decided by the scene as meant: %s expected, the rules give %s between '
                             'writer positions %d and %d' % (label, wanted, ', '.join(sorted(outcomes)), low, high))

        # Resent results, end packets and the cut
        for request, run in zip(accepted, runs):
            label = 'resend %d (frame %d, positions %d + %d)' % (request.index, request.frame, request.position,
                                                                  request.count)
            if not run or run[-1].count != 0:
                self.check_stopped(label, request, run, resets, model, live)
                continue
            if request.expect == 'stopped':
                self.problem('%s ended with its end packet, the scene expects it stopped by an SDRAM reset' % label)
            end = run[-1]
            sent = [item for packet in run[:-1] for item in packet.results]
            for packet in run[:-1]:
                if packet.frame != request.frame:
                    self.problem('%s: resend packet of frame %d' % (label, packet.frame))
            if end.frame != request.frame:
                self.problem('%s: end packet of frame %d' % (label, end.frame))
            cut = bool(end.flags & 2)
            cut_count += cut
            expected_end = request.position + request.count
            if not cut and end.first != expected_end:
                self.problem('%s: end packet without the cut at position %d, expected %d' % (label, end.first,
                                                                                             expected_end))
            if cut and not request.position <= end.first < expected_end:
                self.problem('%s: cut end packet at position %d, outside the range' % (label, end.first))
            if (request.expect == 'cut') != cut:
                self.problem('%s: %s, the scene expects %s' % (label, 'cut short' if cut else 'not cut',
                                                              'a cut' if request.expect == 'cut' else 'none'))
            positions = [item[0] for item in sent]
            missing = self.gap(label, request, positions, list(range(request.position, end.first)), sent)
            self.compare_sent(label, request, sent, model, live)
            if cut:
                epoch = max(number for number, (time, _) in enumerate(epochs) if time <= request.sent)
                after = [read.write for read in log.reads if read.sent > end.time]
                if not after:
                    self.problem('%s: no read of STORE_WRITE_POSITION after its end packet' % label)
                else:
                    low, high = self.written_bounds(log, request.sent, request.answered, self.span(epochs, epoch))
                    reached = []
                    for store in stores[epoch]:
                        place = store.writer_position(request.frame, end.first, min(high or low, len(store.keys)))
                        if place is not None:
                            reached.append(after[0] >= place + self.size + 1)
                    if not any(reached):
                        self.problem('%s: cut at position %d, but the writer had not passed it by %d results '
                                     '(STORE_WRITE_POSITION %d after the end packet)' % (
                                         label, end.first, self.size, after[0]))
            rate = ''
            if len(sent) > 1 and sent[-1][2] > sent[0][2]:
                rate = ', %.2f M results/s on the wire' % ((len(sent) - 1) / (sent[-1][2] - sent[0][2]) * 1e6)
            self.notes.append('%s: %d results%s, %s at position %d%s' % (
                label, len(sent), ' and a gap of %d' % missing if missing else '', 'cut' if cut else 'ended',
                end.first, rate))
        return cut_count

    def compare_sent(self, label, request, sent, model, live):
        """Each resent result against the model and against the live copy that the host received."""
        wrong = 0
        for position, data, _ in sent:
            key = (request.frame, position)
            reference = model.get(key)
            copies = live.get(key, [])
            text = None
            if reference is None:
                text = 'position %d is not a result of the scene' % position
            elif data & reference[1] != reference[0] & reference[1]:
                text = 'position %d resent as %032x, the model has %032x' % (position, data, reference[0])
            elif copies and copies[-1] != data:
                text = 'position %d resent as %032x, sent live as %032x' % (position, data, copies[-1])
            if text:
                if wrong < 5:
                    self.problem('%s: %s' % (label, text))
                wrong += 1
        if wrong > 5:
            self.problem('%s: %d more resent results differ' % (label, wrong - 5))

    def gap(self, label, request, positions, wanted, sent):
        """Positions in order from the first. A resend that an eth reset met may miss one run of them, whose
        neighbours left the wire either side of the reset. Returns the number missing."""
        if positions == wanted:
            if request.expect == 'gap':
                self.problem('%s: no position missing, the scene expects a gap from the eth reset' % label)
            return 0
        head = 0
        while head < len(positions) and positions[head] == wanted[head]:
            head += 1
        missing = len(wanted) - len(positions)
        if request.expect != 'gap' or missing <= 0 or positions[head:] != wanted[head + missing:]:
            self.problem('%s: positions %s sent before the end packet at %d' % (
                label, summarize(positions), wanted[-1] + 1 if wanted else request.position))
            return 0
        reset = self.eth_reset
        before = sent[head - 1][2] if head else None
        after = sent[head][2] if head < len(sent) else None
        if reset is None or (before is not None and before > reset[1] + 20 * US) or \
                (after is not None and after < reset[0]):
            self.problem('%s: positions %d to %d missing away from an eth reset' % (
                label, wanted[head], wanted[head + missing - 1]))
        return missing

    def check_stopped(self, label, request, run, resets, model, live):
        """A resend that an SDRAM reset stopped: no end packet, a run of positions in order from the first,
        each bit for bit, and nothing later than the flush after the reset."""
        if request.expect != 'stopped':
            self.problem('%s has no end packet' % label)
        reset = [time for time in resets if time > request.sent]
        sent = [item for packet in run for item in packet.results]
        positions = [item[0] for item in sent]
        if positions != list(range(request.position, request.position + len(positions))):
            self.problem('%s: positions %s sent before the SDRAM reset stopped it' % (label, summarize(positions)))
        if len(positions) >= request.count:
            self.problem('%s: every position was sent, so the SDRAM reset did not stop it' % label)
        self.compare_sent(label, request, sent, model, live)
        if run and run[-1].time > reset[0] + STOP_DRAIN_PS:
            self.problem('%s: resend packet %.1f us after the SDRAM reset that stopped it' % (
                label, (run[-1].time - reset[0]) / 1e6))
        self.notes.append('%s: stopped by the SDRAM reset after %d results, the last %.1f us after it' % (
            label, len(positions), (run[-1].time - reset[0]) / 1e6 if run else 0.0))

    def check_rate(self, accepted, runs, live_times):
        """Rate of every complete resend that met no live packet, against the wire's figure."""
        limit = self.arguments.resend_rate * WIRE_RESULTS_PER_S
        measured = []
        for request, run in zip(accepted, runs):
            if not run or run[-1].count != 0 or request.expect == 'gap':
                continue
            sent = [item for packet in run[:-1] for item in packet.results]
            periods = (len(sent) - 1) // 88
            if periods < 2:
                continue
            first, last = sent[0][2], sent[88 * periods][2]
            if any(first <= time <= last for time in live_times):
                continue
            rate = 88 * periods / ((last - first) * 1e-12)
            measured.append(rate)
            self.notes.append('resend %d: %.3f M results/s with no live load, over %d packets' % (
                request.index, rate / 1e6, periods))
            if rate < limit:
                self.problem('resend %d ran at %.3f M results/s, below %.0f%% of the wire\'s %.3f M/s' % (
                    request.index, rate / 1e6, 100 * self.arguments.resend_rate, WIRE_RESULTS_PER_S / 1e6))
        if not measured:
            self.problem('no resend of two full packets or more ran without live load, so no rate was measured')
        else:
            print('resend rate %.3f M results/s, wire %.3f M/s, limit %.3f M/s' % (
                min(measured) / 1e6, WIRE_RESULTS_PER_S / 1e6, limit / 1e6))

    def check_counters(self, log, counters, cut_count, two_parts):
        if counters.get(REFRESH_LATE, -1) != 0:
            self.problem('%s SDRAM refresh intervals counted above 7.8125 us'
                         % counters.get(REFRESH_LATE, 'no read of the'))
        expected = {ACCEPTED: sum(1 for request in log.requests if request.status == 0),
                    REFUSED: sum(1 for request in log.requests if request.status == 1),
                    BUSY: sum(1 for request in log.requests if request.status == 2),
                    CUT: cut_count}
        if two_parts and log.requests:
            self.problem('resend requests in a two-part scene, whose counters are cleared between the parts')
        for address, value in expected.items():
            if counters.get(address) != value:
                self.problem('counter %04x is %s, expected %d' % (address, counters.get(address, 'not read'), value))

    # REGISTERS
    def check_reads(self, log, epochs, accepted, runs):
        resets = [time for time, _ in epochs[1:]]
        previous = None
        for read in log.reads:
            label = 'read of the store at %.1f us' % (read.reply / 1e6)
            floor = max(0, read.write - self.size)
            if not floor <= read.oldest <= floor + OLDEST_SLACK:
                self.problem('%s: STORE_OLDEST %d with STORE_WRITE_POSITION %d' % (label, read.oldest, read.write))
            if previous is not None and read.write < previous.write and \
                    not any(previous.sent < time <= read.reply for time in resets):
                self.problem('%s: STORE_WRITE_POSITION went back from %d to %d' % (label, previous.write, read.write))
            previous = read
            levels = log.ready_levels(read.sent, read.reply)
            if len(levels) == 1 and bool(read.status & (1 << 9)) != bool(levels.pop()):
                self.problem('%s: STATUS bit 9 is %d while store_ready is the other level' % (
                    label, (read.status >> 9) & 1))
            running = self.running(read.sent, read.reply, accepted, runs, resets)
            if len(running) == 1 and bool(read.status & (1 << 10)) != running.pop():
                self.problem('%s: STATUS bit 10 is %d while a resend %s' % (
                    label, (read.status >> 10) & 1, 'cannot run' if read.status & (1 << 10) else 'runs'))

    def check_reset(self, log, epochs):
        for rise_time, _ in epochs[1:]:
            falls = [time for time, level, _ in log.resets if level == 0 and time > rise_time]
            if not falls:
                self.problem('the SDRAM reset at %.1f us did not end' % (rise_time / 1e6))
                continue
            lows = [time for time, level, _ in log.ready if level == 0 and rise_time <= time <= rise_time + US]
            if not lows:
                self.problem('store_ready did not fall within 1 us of the SDRAM reset')
            rises = [time for time, level, _ in log.ready if level == 1 and time > rise_time]
            if rises and rises[0] - falls[0] < POWER_UP_PS:
                self.problem('store_ready rose %.1f us after the SDRAM reset ended, before the power-up wait'
                             % ((rises[0] - falls[0]) / 1e6))
            for read in log.reads:
                if rise_time + US < read.sent and (not rises or read.reply < rises[0] - US) and read.write != 0:
                    self.problem('STORE_WRITE_POSITION reads %d during the power-up after the SDRAM reset' % read.write)
        if self.arguments.reset_request:
            if not log.first_cycle:
                self.problem('no request waited at the store in the first cycle after the SDRAM reset')
            if not any(request.expect == 'refused-not-ready' for request in log.requests):
                self.problem('the request in the first cycle after the SDRAM reset is missing')

    def run(self):
        folder = Path(self.arguments.captured)
        summary = {}
        for _, fields in lines_of(folder / 'summary.txt', range(2, 9)):
            summary[fields[0]] = fields[1:]
        self.check_model(summary)
        counters = {}
        for line_number, fields in lines_of(folder / 'counters.txt', (2,)):
            counters[number(fields[0], 'counters.txt', 16)] = number(fields[1], 'counters.txt')
        log = StoreLog(folder / 'store.txt')
        if number(summary.get('merged', ['-1'])[0], 'summary.txt') != len(log.merged):
            self.problem('store.txt lists %d results offered, the summary %s' % (len(log.merged),
                                                                                 summary.get('merged', ['none'])[0]))
        epochs, stores = self.stores(log, counters)
        packets = read_packets(folder)
        model = read_model(Path(self.arguments.expected) / 'expected_results.txt')
        live = read_live(folder / 'results.txt')
        accepted = [request for request in log.requests if request.status == 0]
        self.eth_reset = None
        if summary.get('reset', ['none'])[0] == 'eth' and len(summary['reset']) == 3:
            self.eth_reset = (number(summary['reset'][1], 'summary.txt'), number(summary['reset'][2], 'summary.txt'))
        runs = self.runs(packets, accepted, [time for time, _ in epochs[1:]])
        cut_count = self.check_requests(log, epochs, stores, accepted, runs, model, live)
        if self.arguments.resend_rate:
            live_times = [number(fields[0], 'packets.txt') for _, fields in lines_of(folder / 'packets.txt', (6,))]
            self.check_rate(accepted, runs, live_times)
        self.check_reads(log, epochs, accepted, runs)
        self.check_counters(log, counters, cut_count, self.arguments.two_parts)
        if len(epochs) > 1 or self.arguments.reset_request:
            self.check_reset(log, epochs)


def summarize(positions):
    if not positions:
        return 'none'
    return '%d to %d (%d)' % (positions[0], positions[-1], len(positions))


def main():
    parser = argparse.ArgumentParser(description='Check the frame store: memory model, counters, registers and '
                                                 'resends against the specification\'s rules.')
    parser.add_argument('--captured', required=True, help='folder that the testbench wrote')
    parser.add_argument('--expected', required=True, help='model folder of the first part')
    parser.add_argument('--store-log2', type=int, default=21)
    parser.add_argument('--two-parts', action='store_true')
    parser.add_argument('--reset-request', action='store_true',
                        help='the scene places a request in the first cycle after an SDRAM reset')
    parser.add_argument('--resend-rate', type=float, default=0.0,
                        help='least share of the wire\'s result rate for a resend with no live load')
    arguments = parser.parse_args()
    checker = Checker(arguments)
    try:
        checker.run()
    except (CheckError, OSError, ValueError, IndexError) as error:
        checker.problem(str(error))
    for note in checker.notes:
        print('  ' + note)
    for problem in checker.problems:
        print('  ' + problem)
    print('STORE %s' % ('FAIL' if checker.problems else 'PASS'))
    return 1 if checker.problems else 0


if __name__ == '__main__':
    sys.exit(main())
