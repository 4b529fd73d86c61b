import os
import shutil
import subprocess
import sys
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

from stemmodel import link  # noqa: E402
from stemmodel.config import Config  # noqa: E402

US = 1_000_000

CHECK = ROOT / 'tests' / 'top' / 'check_results.py'
WORK = ROOT / 'build' / os.environ.get('TOP_BUILD', 'top') / 'check_tests'

COUNTER_NAMES = ('events', 'too_late', 'early', 'masked', 'outside', 'binned', 'late_after_closure',
                 'slot_overrun', 'crc_failed', 'malformed', 'link_down', 'taint_merged')
GLOBAL_NAMES = ('retired', 'frames_started', 'frames_aborted', 'markers_ignored')


def result_data(index, flags=0):
    return (0x12345 + index) << 108 | (0x0ABCD + index) << 88 | (7 + index % 5) << 74 | flags


class Case:
    """A small passing scene on disk that each test breaks in one place."""

    def __init__(self, name, results=6, undecided=(), frames=1, open_fields=2):
        self.folder = WORK / name
        if self.folder.exists():
            shutil.rmtree(self.folder)
        self.expected = self.folder / 'expected'
        self.captured = self.folder / 'captured'
        self.expected.mkdir(parents=True)
        self.captured.mkdir(parents=True)
        self.results = []
        for index in range(results):
            frame = index * frames // results
            self.results.append([index, frame, index, result_data(index, 1 if index == 2 else 0),
                                 open_fields if index in undecided else 0])
        self.counters = {}
        for lane in range(4):
            for number, name in enumerate(COUNTER_NAMES):
                self.counters[0x200 + 0x80 * lane + 8 * number] = ['lane%d.%s' % (lane, name), 10 * number + lane, 0]
        for number, name in enumerate(GLOBAL_NAMES):
            self.counters[0x400 + 8 * number] = [name, results if name == 'retired' else number, 0]
        self.captured_counters = {address: entry[1] for address, entry in self.counters.items()}
        self.captured_counters.update({0x420: 0, 0x428: 1, 0x430: 0, 0x438: 0, 0x440: 0})
        self.captured_counters.update({0x260 + 0x80 * lane: 0 for lane in range(4)})
        self.captured_results = [[0, frame, position, data, 1000 * (index + 1), 1000 * (index + 1) - 100]
                                  for index, frame, position, data, _ in self.results]
        self.packets = ['%d 0 0 0 0 %d' % (5000, results)]
        self.summary = {'end': 'complete', 'errors': '0', 'results': str(results), 'result_packets': '1',
                        'reply_packets': '5', 'cut_frames': '0', 'reset': 'none -1 -1', 'frame_offset': '0',
                        'origin_ps': '200 -1', 'burst_fill': '300 280 310 290', 'report_fill': '1 1 1 1',
                        'result_fill': '2', 'marker_fill': '1', 'sim_time_ps': '100000'}
        # Each position closes 600 ps after the origin time of 200 ps, ahead of its last byte
        self.closures = {(frame, position): 600.0 for _, frame, position, _, _ in self.results}

    def write(self):
        (self.expected / 'expected_results.txt').write_text(''.join(
            '%d %d %d %032x %x %d\n' % (seq, frame, position, data, data & 0xF, undecided)
            for seq, frame, position, data, undecided in self.results))
        (self.expected / 'expected_counters.txt').write_text(''.join(
            '%04x %s %d %d\n' % (address, name, value, tolerance)
            for address, (name, value, tolerance) in sorted(self.counters.items())))
        (self.captured / 'results.txt').write_text(''.join(
            '%d %d %d %032x %d %d\n' % tuple(entry) for entry in self.captured_results))
        (self.captured / 'closures.txt').write_text(''.join(
            '%d %d %.1f\n' % (frame, position, time) for (frame, position), time in self.closures.items()))
        (self.captured / 'counters.txt').write_text(''.join(
            '%04x %d\n' % item for item in sorted(self.captured_counters.items())))
        (self.captured / 'packets.txt').write_text(''.join(line + '\n' for line in self.packets))
        (self.captured / 'summary.txt').write_text(''.join('%s %s\n' % item for item in self.summary.items()))
        return self

    def check(self, *options):
        result = subprocess.run([sys.executable, str(CHECK), '--expected', str(self.expected), '--captured',
                                 str(self.captured)] + list(options), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        return result.returncode, result.stdout


class CheckResultsTest(unittest.TestCase):

    def assert_passes(self, case, *options):
        code, text = case.write().check(*options)
        self.assertEqual(code, 0, text)
        self.assertIn('CHECK PASS', text)

    def assert_fails(self, case, message, *options):
        code, text = case.write().check(*options)
        self.assertNotEqual(code, 0, text)
        self.assertIn('CHECK FAIL', text)
        self.assertIn(message, text)

    def test_clean_case_passes(self):
        self.assert_passes(Case('clean'))

    def test_one_bit_of_a_result(self):
        case = Case('one_bit')
        case.captured_results[3][3] ^= 1 << 100
        self.assert_fails(case, 'result 3')

    def test_missing_result(self):
        case = Case('missing_result')
        del case.captured_results[-1]
        self.assert_fails(case, '5 results received, 6 expected')

    def test_extra_result(self):
        case = Case('extra_result')
        case.captured_results.append([0, 0, 6, result_data(6), 9000, 8900])
        self.assert_fails(case, '7 results received, 6 expected')

    def test_results_out_of_order(self):
        case = Case('order')
        case.captured_results[1], case.captured_results[2] = case.captured_results[2], case.captured_results[1]
        self.assert_fails(case, 'result 1')

    def test_undecided_count_may_differ(self):
        case = Case('undecided_count', undecided=(4,))
        case.captured_results[4][3] += 1 << 74
        self.assert_passes(case)

    def test_undecided_flag_must_match(self):
        case = Case('undecided_flag', undecided=(4,))
        case.captured_results[4][3] |= 1 << 2
        self.assert_fails(case, 'result 4')

    def test_open_count_keeps_incomplete(self):
        case = Case('open_count_incomplete', undecided=(4,))
        case.captured_results[4][3] ^= 1
        self.assert_fails(case, 'result 4')

    def test_open_incomplete_may_differ(self):
        case = Case('open_incomplete', undecided=(4,), open_fields=1)
        case.captured_results[4][3] ^= 1
        self.assert_passes(case)

    def test_open_incomplete_keeps_count(self):
        case = Case('open_incomplete_count', undecided=(4,), open_fields=1)
        case.captured_results[4][3] += 1 << 74
        self.assert_fails(case, 'result 4')

    def test_open_both(self):
        case = Case('open_both', undecided=(4,), open_fields=3)
        case.captured_results[4][3] = (case.captured_results[4][3] + (1 << 108)) ^ 1
        self.assert_passes(case)

    def test_undecided_field_out_of_range(self):
        case = Case('open_unknown', undecided=(4,), open_fields=4)
        self.assert_fails(case, 'undecided field inconsistent')

    def test_counter_off_by_one(self):
        case = Case('counter')
        case.captured_counters[0x228] += 1
        self.assert_fails(case, 'lane0.binned')

    def test_counter_within_tolerance(self):
        case = Case('tolerance')
        case.counters[0x208][2] = 2
        case.captured_counters[0x208] += 2
        self.assert_passes(case)

    def test_counter_not_read(self):
        case = Case('counter_missing')
        del case.captured_counters[0x3D8]
        self.assert_fails(case, 'was not read')

    def test_latency_within_limit(self):
        case = Case('latency')
        case.captured_results[5][5] = 200 + 600 + 999_000_000
        self.assert_passes(case, '--closures', str(case.captured / 'closures.txt'))

    def test_latency_above_limit(self):
        case = Case('latency_high')
        case.captured_results[5][5] = 200 + 600 + 1_000_001_000
        self.assert_fails(case, 'frame 0 position 5 left 1000.0 us after its position closed',
                          '--closures', str(case.captured / 'closures.txt'))

    def test_latency_with_own_limit(self):
        case = Case('latency_limit')
        self.assert_fails(case, 'above 0.0001 us', '--closures', str(case.captured / 'closures.txt'),
                          '--latency-limit-us', '0.0001')

    def test_result_before_closure(self):
        case = Case('before_closure')
        case.closures[(0, 3)] = 5000.0
        self.assert_fails(case, 'frame 0 position 3 left', '--closures', str(case.captured / 'closures.txt'))

    def test_closure_missing(self):
        case = Case('closure_missing')
        del case.closures[(0, 4)]
        self.assert_fails(case, 'no closure time for frame 0 position 4', '--closures',
                          str(case.captured / 'closures.txt'))

    def test_latency_needs_origin(self):
        case = Case('latency_origin')
        case.summary['origin_ps'] = '-1 -1'
        self.assert_fails(case, 'no origin time for part 0', '--closures', str(case.captured / 'closures.txt'))

    def test_latency_of_second_part(self):
        case = Case('latency_part', results=4)
        case.summary['origin_ps'] = '200 100'
        case.summary['frame_offset'] = '5'
        for entry in case.captured_results:
            entry[1] += 5
        case.packets = ['5000 1 8 5 0 4']
        case.closures = {(frame, position): 1000.0 for _, frame, position, _, _ in case.results}
        self.assert_fails(case, 'before its position closed', '--part', '1', '--split', 'frame',
                          '--closures', str(case.captured / 'closures.txt'))

    def test_latency_after_reset_not_measured(self):
        case = Case('latency_prefix')
        case.summary['reset'] = 'core 3500 3600'
        case.captured_results[4][5] = 5_000_000_000
        self.assert_passes(case, '--mode', 'prefix', '--counters', 'none',
                           '--closures', str(case.captured / 'closures.txt'))

    def test_unparsed_closure_line(self):
        case = Case('closure_line').write()
        with open(case.captured / 'closures.txt', 'a') as handle:
            handle.write('0 9\n')
        code, text = case.check('--closures', str(case.captured / 'closures.txt'))
        self.assertNotEqual(code, 0)
        self.assertIn('expected FRAME POSITION CLOSE_PS', text)

    def test_burst_buffer_overflow(self):
        case = Case('overflow')
        case.captured_counters[0x2E0] = 1
        self.assert_fails(case, 'chip 1 dropped 1 blocks at a full burst buffer')

    def test_overflow_counter_not_read(self):
        case = Case('overflow_missing')
        del case.captured_counters[0x3E0]
        self.assert_fails(case, 'counter 03e0 was not read')

    def test_merge_out_of_step(self):
        case = Case('out_of_step')
        case.captured_counters[0x440] = 2
        self.assert_fails(case, 'merge inputs out of step 2 times')

    def test_fill_levels_missing(self):
        case = Case('fill_missing')
        del case.summary['burst_fill']
        self.assert_fails(case, 'lacks the burst_fill line')

    def test_results_dropped(self):
        case = Case('dropped')
        case.captured_counters[0x420] = 1
        self.assert_fails(case, 'counted as dropped')

    def test_packet_log_line(self):
        case = Case('packet_log')
        case.packets = ['5000 0 0 0 6']
        self.assert_fails(case, 'six fields', )

    def test_packet_count(self):
        case = Case('packets')
        case.captured_counters[0x428] = 2
        self.assert_fails(case, 'result packets counted')

    def test_bench_errors(self):
        case = Case('bench_errors')
        case.summary['errors'] = '3'
        self.assert_fails(case, 'reported 3 errors')

    def test_timeout(self):
        case = Case('timeout')
        case.summary['end'] = 'timeout'
        self.assert_fails(case, 'ended with "timeout"')

    def test_missing_summary(self):
        case = Case('no_summary').write()
        (case.captured / 'summary.txt').unlink()
        code, text = case.check()
        self.assertNotEqual(code, 0)
        self.assertIn('missing file', text)

    def test_missing_expected_file(self):
        case = Case('no_expected').write()
        (case.expected / 'expected_counters.txt').unlink()
        code, text = case.check()
        self.assertNotEqual(code, 0)
        self.assertIn('missing file', text)

    def test_unparsed_result_line(self):
        case = Case('unparsed').write()
        with open(case.captured / 'results.txt', 'a') as handle:
            handle.write('0 0 7 zz 1 1\n')
        code, text = case.check()
        self.assertNotEqual(code, 0)
        self.assertIn('cannot read', text)

    def test_short_counter_line(self):
        case = Case('short_counter').write()
        with open(case.captured / 'counters.txt', 'a') as handle:
            handle.write('0500\n')
        code, text = case.check()
        self.assertNotEqual(code, 0)
        self.assertIn('expected ADDR VALUE', text)

    def test_prefix_before_reset(self):
        case = Case('prefix_before')
        case.summary['reset'] = 'core 3500 3600'
        del case.captured_results[4:]
        case.captured_results[1][3] ^= 1
        self.assert_fails(case, 'result 1', '--mode', 'prefix', '--counters', 'none')

    def test_prefix_after_reset(self):
        case = Case('prefix_after')
        case.summary['reset'] = 'core 3500 3600'
        del case.captured_results[5:]
        case.captured_results[4][3] ^= 1
        self.assert_passes(case, '--mode', 'prefix', '--counters', 'none')

    def test_prefix_skip_after_reset(self):
        case = Case('prefix_skip')
        case.summary['reset'] = 'core 3500 3600'
        del case.captured_results[4]
        self.assert_passes(case, '--mode', 'prefix', '--counters', 'none')

    def test_prefix_order_after_reset(self):
        case = Case('prefix_order')
        case.summary['reset'] = 'core 3500 3600'
        case.captured_results[4], case.captured_results[5] = case.captured_results[5], case.captured_results[4]
        case.captured_results[4][4], case.captured_results[5][4] = 5000, 6000
        self.assert_fails(case, "not in the model's order", '--mode', 'prefix', '--counters', 'none')

    def test_prefix_needs_results_before_reset(self):
        case = Case('prefix_empty')
        case.summary['reset'] = 'core 500 600'
        self.assert_fails(case, 'no result left the first part', '--mode', 'prefix', '--counters', 'none')

    def test_gap_of_one_run(self):
        case = Case('gap_one', results=8)
        del case.captured_results[3:5]
        case.captured_counters[0x420] = 1
        self.assert_passes(case, '--mode', 'gap')

    def test_gap_of_two_runs(self):
        case = Case('gap_two', results=8)
        del case.captured_results[5]
        del case.captured_results[2]
        self.assert_fails(case, 'result', '--mode', 'gap')

    def test_gap_smaller_than_dropped(self):
        case = Case('gap_dropped', results=8)
        del case.captured_results[3]
        case.captured_counters[0x420] = 2
        self.assert_fails(case, 'counted as dropped', '--mode', 'gap')

    def test_second_part_by_frame(self):
        case = Case('frame_split', results=4)
        case.summary['frame_offset'] = '5'
        for entry in case.captured_results:
            entry[1] += 5
        case.captured_results.insert(0, [0, 3, 0, result_data(40), 10, 5])
        case.packets = ['4000 1 7 3 0 1', '5000 1 8 5 0 4']
        case.captured_counters[0x428] = 2
        self.assert_passes(case, '--part', '1', '--split', 'frame')

    def test_second_part_frame_wrong(self):
        case = Case('frame_split_wrong', results=4)
        case.summary['frame_offset'] = '5'
        for entry in case.captured_results:
            entry[1] += 6
        self.assert_fails(case, 'result', '--part', '1', '--split', 'frame')

    # A failed block on chip 0 holds one event of position 2, which the passing case flags incomplete
    def touched_case(self, name, position):
        case = Case(name)
        config = Config(n_cols=6, n_lines=1, dwell=128)
        (case.expected / 'regs.txt').write_text(''.join('%04x %08x\n' % item for item in config.register_writes()))
        (case.expected / 'timing.txt').write_text('origin 0\nend_stamp 400000\nend_ps 600000000\n')
        (case.expected / 'markers.txt').write_text('0 frame 1000\n1000 line 2000\n')
        for chip in range(4):
            payload = np.full((2, 255), link.IDLE_WORD, dtype=np.uint64)
            if chip == 0:
                payload[0, 7] = link.event_word(100, 200, 2000 + 128 * position + 5)
            crc = link.crc_words(payload) ^ np.array([1 if chip == 0 else 0, 0], dtype=np.uint64)
            words = np.concatenate([payload, crc[:, None]], axis=1).ravel()
            (case.expected / ('chip%d.txt' % chip)).write_text(''.join(
                '%d %016x\n' % (1000 * index, word) for index, word in enumerate(words.tolist())))
        return case.write()

    def test_touched_flagged(self):
        self.assert_passes(self.touched_case('touched_flagged', 2), '--touched-flagged')

    def test_touched_not_flagged(self):
        self.assert_fails(self.touched_case('touched_not_flagged', 3), 'touched by a failed block',
                          '--touched-flagged')

    def test_touched_without_failed_block(self):
        case = self.touched_case('touched_none', 2)
        for chip in range(4):
            path = case.expected / ('chip%d.txt' % chip)
            lines = path.read_text().splitlines()
            payload = np.array([[int(line.split()[1], 16) for line in lines[block * 256:block * 256 + 255]]
                                for block in range(2)], dtype=np.uint64)
            for block, crc in enumerate(link.crc_words(payload).tolist()):
                lines[block * 256 + 255] = '%d %016x' % (1000 * (block * 256 + 255), crc)
            path.write_text(''.join(line + '\n' for line in lines))
        self.assert_fails(case, 'no failed block', '--touched-flagged')

    # Positions of 5 us close 225 to 250 us after the origin. A time reset at 237 us closes positions 3 to 5,
    # which leave flagged incomplete 50 us after it.
    def reset_case(self, name):
        case = Case(name)
        config = Config(n_cols=6, n_lines=1, dwell=3200)
        (case.expected / 'regs.txt').write_text(''.join('%04x %08x\n' % item for item in config.register_writes()))
        case.summary['reset'] = 'time %d %d' % (237 * US, 238 * US)
        case.summary['origin_ps'] = '0 -1'
        case.closures = {(0, position): (225 + 5 * position) * US for position in range(6)}
        for entry in case.captured_results:
            if entry[2] >= 3:
                entry[3] |= 1
                entry[4] = entry[5] = 287 * US + entry[2]
            else:
                entry[4] = entry[5] = (227 + 5 * entry[2]) * US
        (case.captured / 'counters_reset.txt').write_text('0420 0\n')
        return case

    def check_reset_case(self, case, message=None):
        options = ('--mode', 'prefix', '--counters', 'none', '--closures', str(case.captured / 'closures.txt'),
                   '--closed-by-reset')
        if message is None:
            self.assert_passes(case, *options)
        else:
            self.assert_fails(case, message, *options)

    def test_closed_by_reset(self):
        self.check_reset_case(self.reset_case('closed_by_reset'))

    def test_closed_by_reset_missing(self):
        case = self.reset_case('closed_by_reset_missing')
        del case.captured_results[4]
        self.check_reset_case(case, 'frame 0 position 4, closed by the reset, never left')

    def test_closed_by_reset_not_flagged(self):
        case = self.reset_case('closed_by_reset_flag')
        case.captured_results[4][3] &= ~1
        self.check_reset_case(case, 'frame 0 position 4, closed by the reset, left without the incomplete flag')

    def test_closed_by_reset_late(self):
        case = self.reset_case('closed_by_reset_late')
        case.captured_results[5][4] = case.captured_results[5][5] = 1240 * US
        self.check_reset_case(case, 'frame 0 position 5 left 1003.0 us after the reset')

    def test_closed_by_reset_dropped(self):
        case = self.reset_case('closed_by_reset_dropped')
        case.write()
        (case.captured / 'counters_reset.txt').write_text('0420 3\n')
        code, text = case.check('--mode', 'prefix', '--counters', 'none', '--closures',
                                str(case.captured / 'closures.txt'), '--closed-by-reset')
        self.assertNotEqual(code, 0, text)
        self.assertIn('3 results counted as dropped after the reset', text)


if __name__ == '__main__':
    WORK.mkdir(parents=True, exist_ok=True)
    unittest.main(verbosity=2)
