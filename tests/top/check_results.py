import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

from stemmodel import link, reference  # noqa: E402
from stemmodel.config import config_from_writes  # noqa: E402
from stemmodel.constants import PAYLOAD_WORDS, TICK_PS, TIME_MASK, W, WORDS_PER_BLOCK, signed_difference  # noqa: E402

# Bits left open by the model's undecided field: 1 the incomplete flag, 2 the count, rings and center of mass
INCOMPLETE_OPEN = 1
COUNT_OPEN = 2
INCOMPLETE_BITS = 1
COUNT_BITS = ((1 << 128) - 1) & ~((1 << 18) - 1)

# Global counters outside the model, by address
RESULTS_DROPPED = 0x0420
PACKETS_SENT = 0x0428
BAD_FCS = 0x0430
REQUESTS_DROPPED = 0x0438
MERGE_OUT_OF_STEP = 0x0440

# Blocks dropped at a full burst buffer, lane counter 12 of each chip
BUFFER_OVERFLOW = [0x0260 + 0x80 * chip for chip in range(4)]

# Positions that start or close this close to a reset may fall on either side of it
RESET_MARGIN_PS = 1_000_000

# Depths of the burst buffer and the crossing FIFOs whose fill the bench reports
FILL_DEPTHS = {'burst_fill': 1024, 'report_fill': 16, 'result_fill': 16, 'marker_fill': 16}


class CheckError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise CheckError('missing file %s' % path)
    return [(number, line.split()) for number, line in enumerate(path.read_text().splitlines(), 1) if line.strip()]


def parse_int(text, path, number, base=10):
    try:
        return int(text, base)
    except ValueError:
        raise CheckError('%s:%d: cannot read %r as a number' % (path, number, text)) from None


def read_summary(path):
    summary = {}
    for number, fields in read_lines(path):
        if len(fields) < 2:
            raise CheckError('%s:%d: unparsed line' % (path, number))
        summary[fields[0]] = fields[1:]
    for key in ('end', 'errors', 'results', 'result_packets', 'cut_frames', 'reset', 'frame_offset', 'origin_ps',
                *FILL_DEPTHS):
        if key not in summary:
            raise CheckError('%s lacks the %s line' % (path, key))
    return summary


def read_expected_results(path):
    results = []
    for number, fields in read_lines(path):
        if len(fields) != 6:
            raise CheckError('%s:%d: expected SEQ FRAME POSITION DATA FLAGS UNDECIDED' % (path, number))
        seq, frame, position = (parse_int(text, path, number) for text in fields[:3])
        data = parse_int(fields[3], path, number, 16)
        flags = parse_int(fields[4], path, number, 16)
        undecided = parse_int(fields[5], path, number)
        if data & 0xF != flags or undecided not in range(4):
            raise CheckError('%s:%d: flags or undecided field inconsistent' % (path, number))
        results.append((frame, position, data, undecided))
    return results


def read_captured_results(path):
    results = []
    for number, fields in read_lines(path):
        if len(fields) != 6:
            raise CheckError('%s:%d: expected PART FRAME POSITION DATA ARRIVAL_PS LAST_BYTE_PS' % (path, number))
        part, frame, position = (parse_int(text, path, number) for text in fields[:3])
        data = parse_int(fields[3], path, number, 16)
        arrival, last_byte = (parse_int(text, path, number) for text in fields[4:])
        results.append((part, frame, position, data, arrival, last_byte))
    return results


def read_closures(path):
    closures = {}
    for number, fields in read_lines(path):
        if len(fields) != 3:
            raise CheckError('%s:%d: expected FRAME POSITION CLOSE_PS' % (path, number))
        frame, position = (parse_int(text, path, number) for text in fields[:2])
        try:
            closures[(frame, position)] = float(fields[2])
        except ValueError:
            raise CheckError('%s:%d: cannot read %r as a time' % (path, number, fields[2])) from None
    return closures


def read_expected_counters(path):
    counters = []
    for number, fields in read_lines(path):
        if len(fields) != 4:
            raise CheckError('%s:%d: expected ADDR NAME VALUE TOLERANCE' % (path, number))
        counters.append((parse_int(fields[0], path, number, 16), fields[1], parse_int(fields[2], path, number),
                         parse_int(fields[3], path, number)))
    return counters


def read_counters(path):
    counters = {}
    for number, fields in read_lines(path):
        if len(fields) != 2:
            raise CheckError('%s:%d: expected ADDR VALUE' % (path, number))
        counters[parse_int(fields[0], path, number, 16)] = parse_int(fields[1], path, number)
    return counters


def touched_positions(vectors):
    """Positions that an event word of a failed block belongs to, found from the chip files and the marker
    stamps alone, without the model's taint windows. Returns the positions and the failed blocks per chip."""
    timing = {}
    for number, fields in read_lines(vectors / 'timing.txt'):
        if len(fields) == 2:
            timing[fields[0]] = fields[1]
    if 'origin' not in timing or 'end_stamp' not in timing:
        raise CheckError('%s lacks the origin or the end' % (vectors / 'timing.txt'))
    origin = parse_int(timing['origin'], 'timing.txt', 0)
    end_time = origin + signed_difference(parse_int(timing['end_stamp'], 'timing.txt', 0), origin)
    writes = [(parse_int(fields[0], 'regs.txt', number, 16), parse_int(fields[1], 'regs.txt', number, 16))
              for number, fields in read_lines(vectors / 'regs.txt')]
    config = config_from_writes(writes)
    markers = []
    for number, fields in read_lines(vectors / 'markers.txt'):
        stamp = parse_int(fields[2], 'markers.txt', number)
        markers.append((origin + signed_difference(stamp, origin), fields[1]))

    times = []
    failed = []
    for chip in range(4):
        path = vectors / ('chip%d.txt' % chip)
        words = np.array([parse_int(fields[1], path, number, 16) for number, fields in read_lines(path)],
                         dtype=np.uint64)
        if len(words) % WORDS_PER_BLOCK:
            raise CheckError('%s does not hold whole blocks, so its failed blocks cannot be found' % path)
        grid = words.reshape(-1, WORDS_PER_BLOCK)
        bad = grid[:, PAYLOAD_WORDS] != link.crc_words(grid[:, :PAYLOAD_WORDS])
        failed.append(int(bad.sum()))
        payload = grid[bad, :PAYLOAD_WORDS].ravel()
        events = payload[link.word_kind(payload) == link.KIND_EVENT]
        stamps = (events & np.uint64(TIME_MASK)).astype(np.int64)
        times.append(origin + signed_difference(stamps, origin))
    times = np.concatenate(times) if times else np.zeros(0, dtype=np.int64)
    assigned = reference.assign_positions(times, markers, config, end_time)
    inside = assigned['position'] >= 0
    touched = set(zip(assigned['frame'][inside].tolist(), assigned['position'][inside].tolist()))
    return touched, failed


def check_touched(vectors, captured, problems):
    """Every position touched by a failed block leaves with its incomplete flag set."""
    touched, failed = touched_positions(vectors)
    if not any(failed):
        problems.append('no failed block in the vectors, so no touched position was checked')
        return
    seen = {(frame, position): data for frame, position, data, _, _ in captured}
    unflagged = sorted(key for key in touched if key in seen and not seen[key] & INCOMPLETE_BITS)
    absent = sorted(key for key in touched if key not in seen)
    for frame, position in unflagged[:10]:
        problems.append('frame %d position %d, touched by a failed block, left without the incomplete flag'
                        % (frame, position))
    if len(unflagged) > 10:
        problems.append('%d more touched positions without the incomplete flag' % (len(unflagged) - 10))
    for frame, position in absent[:10]:
        problems.append('frame %d position %d, touched by a failed block, has no result' % (frame, position))
    print('  failed blocks per chip %s, %d positions touched, %d of them flagged incomplete' % (
        ' '.join(map(str, failed)), len(touched), len(touched) - len(unflagged) - len(absent)))


def check_closed_by_reset(expected_dir, expected, captured, closures, origin_ps, reset_ps, counters_path, limit_us,
                          problems):
    """A time reset closes every position that had started and not yet closed. Each leaves once, flagged
    incomplete, within the limit of the reset, and none is counted as dropped."""
    writes = [(parse_int(fields[0], 'regs.txt', number, 16), parse_int(fields[1], 'regs.txt', number, 16))
              for number, fields in read_lines(expected_dir / 'regs.txt')]
    config = config_from_writes(writes)
    dwell_ps = config.dwell * TICK_PS
    reset_after = reset_ps - origin_ps

    # The abort keeps the columns that start no later than the reset plus the offset
    last_start = reset_after + config.offset * TICK_PS
    seen = {}
    for frame, position, data, _, last_byte in captured:
        if (frame, position) in seen:
            problems.append('frame %d position %d left twice' % (frame, position))
        seen[(frame, position)] = (data, last_byte)

    closed = 0
    worst = None
    for frame, position, _, _ in expected:
        key = (frame, position)
        close = closures.get(key)
        if close is None:
            problems.append('no closure time for frame %d position %d' % key)
            continue
        start = close - W * TICK_PS - dwell_ps
        if close <= reset_after - RESET_MARGIN_PS:
            continue
        if start > last_start + RESET_MARGIN_PS:
            if key in seen:
                problems.append('frame %d position %d left, but the reset came before it started' % key)
            continue
        if key not in seen:
            if start <= last_start - RESET_MARGIN_PS:
                problems.append('frame %d position %d, closed by the reset, never left' % key)
            continue
        data, last_byte = seen[key]
        if close < reset_after + RESET_MARGIN_PS:
            continue
        closed += 1
        if not data & INCOMPLETE_BITS:
            problems.append('frame %d position %d, closed by the reset, left without the incomplete flag' % key)
        latency = (last_byte - reset_ps) / 1e6
        if worst is None or latency > worst:
            worst = latency
        if latency > limit_us:
            problems.append('frame %d position %d left %.1f us after the reset, above %g us' % (key + (latency,
                                                                                                     limit_us)))
    if not closed:
        problems.append('no position was closed by the reset')
        return

    counters = read_counters(counters_path)
    if RESULTS_DROPPED not in counters:
        problems.append('counter %04x was not read after the reset' % RESULTS_DROPPED)
    elif counters[RESULTS_DROPPED] != 0:
        problems.append('%d results counted as dropped after the reset' % counters[RESULTS_DROPPED])
    print('  closed by the reset: %d positions, worst latency %.1f us from the reset, %s results dropped' % (
        closed, worst, counters.get(RESULTS_DROPPED, 'no count of')))


def describe(frame, position, data):
    return 'frame %d position %d data %032x' % (frame, position, data)


def compare_results(expected, captured, mode, before_ps, problems):
    """Compares in sequence order. Modes: full, prefix (data checked only before before_ps), gap."""
    if mode == 'gap':
        # One contiguous run of expected results may be missing
        head = 0
        while head < len(captured) and head < len(expected) and captured[head][:2] == expected[head][:2]:
            head += 1
        missing = len(expected) - len(captured)
        if missing < 0:
            problems.append('%d results more than expected' % -missing)
            return 0
        expected = expected[:head] + expected[head + missing:]
        if missing:
            print('  %d results missing from position %d of the sequence' % (missing, head))
    elif mode == 'prefix':
        # Results that left before the reset are the model's first ones. Later ones may skip positions that
        # the reset dropped, but keep the model's order.
        before = sum(1 for result in captured if result[3] < before_ps)
        matched = list(expected[:before])
        cursor = before
        for frame, position, data, arrival, _ in captured[before:]:
            while cursor < len(expected) and expected[cursor][:2] != (frame, position):
                cursor += 1
            if cursor == len(expected):
                problems.append('result frame %d position %d after the reset is not in the model\'s order'
                                % (frame, position))
                break
            matched.append(expected[cursor])
            cursor += 1
        expected = matched
    elif len(captured) != len(expected):
        problems.append('%d results received, %d expected' % (len(captured), len(expected)))

    shown = 0
    checked = 0
    for index, ((frame, position, data, undecided), (got_frame, got_position, got_data, arrival, _)) in \
            enumerate(zip(expected, captured)):
        mask = (1 << 128) - 1
        if undecided & INCOMPLETE_OPEN:
            mask &= ~INCOMPLETE_BITS
        if undecided & COUNT_OPEN:
            mask &= ~COUNT_BITS
        wrong = (frame, position) != (got_frame, got_position)
        if mode != 'prefix' or arrival < before_ps:
            wrong = wrong or (data & mask) != (got_data & mask)
            checked += 1
        if wrong:
            if shown < 10:
                problems.append('result %d: got %s, expected %s%s' % (index, describe(got_frame, got_position, got_data),
                                                                      describe(frame, position, data),
                                                                      ' (undecided)' if undecided else ''))
            shown += 1
    if shown > 10:
        problems.append('%d more results differ' % (shown - 10))
    return checked if mode != 'gap' else missing


def check_latency(captured, closures, origin_ps, limit_us, before_ps, problems):
    """Time from each position's closure to its result's last byte on the pins, for every result that left
    before before_ps (all when negative). Returns the worst latency in us and its position."""
    worst = None
    shown = 0
    measured = 0
    for frame, position, _, arrival, last_byte in captured:
        if before_ps >= 0 and arrival >= before_ps:
            continue
        close = closures.get((frame, position))
        if close is None:
            text = 'no closure time for frame %d position %d' % (frame, position)
        else:
            latency = (last_byte - origin_ps - close) / 1e6
            measured += 1
            if worst is None or latency > worst[0]:
                worst = (latency, frame, position)
            if latency < 0:
                text = 'frame %d position %d left %.3f us before its position closed' % (frame, position, -latency)
            elif latency > limit_us:
                text = 'frame %d position %d left %.1f us after its position closed, above %g us' % (
                    frame, position, latency, limit_us)
            else:
                continue
        if shown < 10:
            problems.append(text)
        shown += 1
    if shown > 10:
        problems.append('%d more results outside the latency limits' % (shown - 10))
    if worst is not None:
        print('  latency from closure to the last byte on the pins: worst %.1f us (frame %d position %d), '
              '%d results' % (worst + (measured,)))
    return worst


def main():
    parser = argparse.ArgumentParser(description='Compare captured results and counters with the model, bit for bit.')
    parser.add_argument('--expected', required=True, help='folder with expected_results.txt and expected_counters.txt')
    parser.add_argument('--captured', required=True, help='folder the testbench wrote')
    parser.add_argument('--part', type=int, default=0, help='part of a two-part scene to compare')
    parser.add_argument('--split', choices=('arrival', 'frame'), default='arrival',
                        help='how the results of two parts are told apart')
    parser.add_argument('--mode', choices=('full', 'prefix', 'gap'), default='full')
    parser.add_argument('--counters', default='counters.txt', help='counter file to compare, or "none"')
    parser.add_argument('--closures', help='closure times of the part\'s positions ("FRAME POSITION CLOSE_PS")')
    parser.add_argument('--latency-limit-us', type=float, default=1000.0,
                        help='longest time from a position\'s closure to its result\'s last byte')
    parser.add_argument('--touched-flagged', action='store_true',
                        help='check that every position touched by a failed block is flagged incomplete')
    parser.add_argument('--closed-by-reset', action='store_true',
                        help='check every position that a time reset closes (first part of a two-part scene)')
    arguments = parser.parse_args()

    expected_dir = Path(arguments.expected)
    captured_dir = Path(arguments.captured)
    problems = []
    try:
        summary = read_summary(captured_dir / 'summary.txt')
        if summary['end'][0] != 'complete':
            problems.append('the testbench ended with "%s"' % summary['end'][0])
        if int(summary['errors'][0]) != 0:
            problems.append('the testbench reported %s errors' % summary['errors'][0])
        frame_offset = int(summary['frame_offset'][0])
        reset_time = int(summary['reset'][1]) if summary['reset'][0] != 'none' else -1

        expected = read_expected_results(expected_dir / 'expected_results.txt')
        captured_all = read_captured_results(captured_dir / 'results.txt')
        if arguments.split == 'frame' and arguments.part == 1:
            captured = [(frame - frame_offset, position, data, arrival, last)
                        for part, frame, position, data, arrival, last in captured_all if frame >= frame_offset]
        elif arguments.split == 'frame':
            captured = [(frame, position, data, arrival, last)
                        for part, frame, position, data, arrival, last in captured_all if frame < frame_offset]
        else:
            captured = [(frame, position, data, arrival, last)
                        for part, frame, position, data, arrival, last in captured_all if part == arguments.part]
        if arguments.mode == 'prefix' and reset_time < 0:
            problems.append('prefix comparison without a reset time in the summary')
        checked = compare_results(expected, captured, arguments.mode, reset_time, problems)
        if arguments.touched_flagged:
            check_touched(expected_dir, captured, problems)
        if arguments.mode == 'prefix' and checked == 0:
            problems.append('no result left the first part before the reset')

        # Latency, measured only on results that left while the part's own time base ran
        if arguments.closures:
            origins = summary['origin_ps']
            origin_ps = parse_int(origins[arguments.part], 'summary.txt', 0) if len(origins) > arguments.part else -1
            if origin_ps < 0:
                problems.append('no origin time for part %d in the summary' % arguments.part)
            else:
                closures = read_closures(Path(arguments.closures))
                before = reset_time if arguments.mode == 'prefix' else -1
                if check_latency(captured, closures, origin_ps, arguments.latency_limit_us, before, problems) is None:
                    problems.append('no result to measure the latency on')
                if arguments.closed_by_reset:
                    if reset_time < 0:
                        problems.append('no reset time in the summary')
                    else:
                        check_closed_by_reset(expected_dir, expected, captured, closures, origin_ps, reset_time,
                                              captured_dir / 'counters_reset.txt', arguments.latency_limit_us,
                                              problems)

        fills = []
        for key, depth in FILL_DEPTHS.items():
            values = [parse_int(text, 'summary.txt', 0) for text in summary[key]]
            fills.append('%s %s of %d' % (key.replace('_fill', ''), ' '.join(map(str, values)), depth))
        print('  highest fill: ' + ', '.join(fills))

        if arguments.counters != 'none':
            counters = read_counters(captured_dir / arguments.counters)
            for address, name, value, tolerance in read_expected_counters(expected_dir / 'expected_counters.txt'):
                if address not in counters:
                    problems.append('counter %s (%04x) was not read' % (name, address))
                elif abs(counters[address] - value) > tolerance:
                    problems.append('counter %s is %d, expected %d%s' % (name, counters[address], value,
                                                                         ' +- %d' % tolerance if tolerance else ''))
            outside_model = [RESULTS_DROPPED, PACKETS_SENT, BAD_FCS, REQUESTS_DROPPED, MERGE_OUT_OF_STEP] + BUFFER_OVERFLOW
            for address in outside_model:
                if address not in counters:
                    problems.append('counter %04x was not read' % address)
            for chip, address in enumerate(BUFFER_OVERFLOW):
                if counters.get(address, 0) != 0:
                    problems.append('chip %d dropped %d blocks at a full burst buffer' % (chip, counters[address]))
            if counters.get(MERGE_OUT_OF_STEP, 0) != 0:
                problems.append('merge inputs out of step %d times' % counters[MERGE_OUT_OF_STEP])
            if not problems or all(a in counters for a in outside_model):
                if arguments.mode == 'gap':
                    if counters.get(RESULTS_DROPPED, 0) > checked:
                        problems.append('%d results counted as dropped, %d missing' % (counters[RESULTS_DROPPED], checked))
                elif counters.get(RESULTS_DROPPED, 0) != 0:
                    problems.append('%d results counted as dropped' % counters[RESULTS_DROPPED])
                # Packets as the bench logged them: time, part, sequence, frame, first position, count
                packet_log = read_lines(captured_dir / 'packets.txt')
                if any(len(fields) != 6 for _, fields in packet_log):
                    raise CheckError('packets.txt: expected six fields a line')
                slack = int(summary['cut_frames'][0])
                if arguments.split == 'frame' and arguments.part == 1:
                    packets_part = sum(1 for _, fields in packet_log if int(fields[3]) >= frame_offset)
                    slack += sum(1 for _, fields in packet_log if int(fields[3]) < frame_offset and int(fields[1]) == 1)
                else:
                    packets_part = sum(1 for _, fields in packet_log if int(fields[1]) == arguments.part)
                if not packets_part <= counters.get(PACKETS_SENT, -1) <= packets_part + slack:
                    problems.append('%d result packets counted, %d captured' % (counters.get(PACKETS_SENT, -1),
                                                                               packets_part))
                if counters.get(BAD_FCS, 0) != 0:
                    problems.append('%d frames counted with a bad FCS' % counters[BAD_FCS])
                if counters.get(REQUESTS_DROPPED, 0) != 0:
                    problems.append('%d requests counted as dropped' % counters[REQUESTS_DROPPED])
        print('  %d results compared against %d expected' % (len(captured), len(expected)))
    except (CheckError, OSError, ValueError, IndexError) as error:
        problems.append(str(error))

    for problem in problems:
        print('  ' + problem)
    print('CHECK %s' % ('FAIL' if problems else 'PASS'))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
