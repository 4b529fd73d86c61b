import os
import shutil
import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / 'tests' / 'top' / 'check_store.py'
WORK = ROOT / 'build' / os.environ.get('TOP_BUILD', 'top') / 'check_store_tests'
US = 1_000_000


def result_data(frame, position):
    return (0x1234 + 7 * frame + position) << 108 | (0x0ABC + position) << 88 | (5 + position % 9) << 74


class Case:
    """Two frames of 100 results, a resend of 20 of them and a refused request, all as the rules want. Each
    test breaks one thing."""

    def __init__(self, name, store_log2=21):
        self.folder = WORK / name
        if self.folder.exists():
            shutil.rmtree(self.folder)
        self.expected = self.folder / 'expected'
        self.expected.mkdir(parents=True)
        self.store_log2 = store_log2
        self.keys = [(frame, position) for frame in (0, 1) for position in range(100)]
        self.merge_times = [100 * US + 200_000 * index for index in range(len(self.keys))]
        self.data = {key: result_data(*key) for key in self.keys}
        self.events = ['ready 0 0 0', 'ready %d 1 0' % (10 * US)]
        self.reads = [(190 * US, 192 * US, 200, 0, 0x37F, 'before'), (202 * US, 204 * US, 200, 0, 0x37F, 'after'),
                      (212 * US, 214 * US, 200, 0, 0x37F, 'end'), (215 * US, 217 * US, 200, 0, 0x37F, 'before'),
                      (225 * US, 227 * US, 200, 0, 0x37F, 'after'), (300 * US, 302 * US, 200, 0, 0x37F, 'final')]
        self.requests = [[0, 198 * US, 200 * US, 0, 10, 20, 0, 'accepted'],
                         [1, 220 * US, 222 * US, 5, 0, 1, 1, 'refused-not-found']]
        self.holds = []
        self.first_cycle = []
        self.undecided = {}
        # Packets: time, sequence, frame, first, count, flags, then the results (position, data, time)
        self.packets = [[210 * US, 0, 0, 10, 20, 0, [(10 + index, self.data[(0, 10 + index)], 210 * US)
                                                       for index in range(20)]],
                        [211 * US, 1, 0, 30, 0, 1, []]]
        self.counters = {0x448: 0, 0x450: 1, 0x458: 1, 0x460: 0, 0x468: 0, 0x470: 0}
        self.summary = {'end': 'complete', 'sdram_model': '1 40 7560000 800', 'merged': str(len(self.keys))}
        self.live_packets = []

    def write(self):
        lines = list(self.events)
        lines += ['merge %d %d %d %d' % (time, index, frame, position)
                  for index, (time, (frame, position)) in enumerate(zip(self.merge_times, self.keys))]
        lines += ['read %d %d %d %d %08x %s' % read for read in self.reads]
        lines += ['hold %d %d %d' % hold for hold in self.holds]
        lines += ['request %d %d %d %d %d %d %d %s' % tuple(request) for request in self.requests]
        lines += ['first_cycle %d' % time for time in self.first_cycle]
        (self.folder / 'store.txt').write_text(''.join(line + '\n' for line in lines))
        (self.folder / 'resend_packets.txt').write_text(''.join(
            '%d %d %d %d %d %d\n' % tuple(packet[:6]) for packet in self.packets))
        (self.folder / 'resend_results.txt').write_text(''.join(
            '%d %d %032x %d\n' % (packet[2], position, data, time)
            for packet in self.packets for position, data, time in packet[6]))
        (self.folder / 'results.txt').write_text(''.join(
            '0 %d %d %032x %d %d\n' % (frame, position, self.data[(frame, position)], time + 50 * US,
                                       time + 50 * US) for time, (frame, position) in zip(self.merge_times, self.keys)))
        (self.expected / 'expected_results.txt').write_text(''.join(
            '%d %d %d %032x %x %d\n' % (index, frame, position, self.data[(frame, position)],
                                         self.data[(frame, position)] & 0xF, self.undecided.get((frame, position), 0))
            for index, (frame, position) in enumerate(self.keys)))
        (self.folder / 'counters.txt').write_text(''.join('%04x %d\n' % item for item in sorted(self.counters.items())))
        (self.folder / 'summary.txt').write_text(''.join('%s %s\n' % item for item in self.summary.items()))
        (self.folder / 'packets.txt').write_text(''.join('%d 0 %d 0 0 88\n' % (time, index)
                                                         for index, time in enumerate(self.live_packets)))
        return self

    def check(self, *options):
        result = subprocess.run([sys.executable, str(CHECK), '--captured', str(self.folder), '--expected',
                                 str(self.expected), '--store-log2', str(self.store_log2)] + list(options),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        return result.returncode, result.stdout


class CheckStoreTest(unittest.TestCase):

    def assertPasses(self, case, *options):
        code, output = case.write().check(*options)
        self.assertEqual(code, 0, output)

    def assertFails(self, case, message, *options):
        code, output = case.write().check(*options)
        self.assertEqual(code, 1, output)
        self.assertIn(message, output)

    def test_clean_case_passes(self):
        self.assertPasses(Case('clean'))

    def test_resent_result_corrupted(self):
        case = Case('corrupted')
        position, data, time = case.packets[0][6][5]
        case.packets[0][6][5] = (position, data ^ (1 << 40), time)
        self.assertFails(case, 'resent as')

    def test_resent_result_differs_from_live(self):
        case = Case('live_differs')
        case.undecided[(0, 15)] = 1
        position, data, time = case.packets[0][6][5]
        case.packets[0][6][5] = (position, data ^ 1, time)
        self.assertFails(case, 'sent live as')

    def test_end_packet_early_without_cut(self):
        case = Case('early_end')
        case.packets[0][4] = 19
        case.packets[0][6] = case.packets[0][6][:19]
        case.packets[1][3] = 29
        self.assertFails(case, 'end packet without the cut at position 29')

    def test_refused_range_served(self):
        case = Case('refused_served')
        case.requests[1][6] = 0
        case.counters[0x450], case.counters[0x458] = 2, 0
        case.packets.append([230 * US, 2, 5, 0, 1, 0, [(0, 0, 230 * US)]])
        case.packets.append([231 * US, 3, 5, 1, 0, 1, []])
        self.assertFails(case, 'request 1 (frame 5, positions 0 + 1) answered 0')

    def test_missing_end_packet(self):
        case = Case('no_end')
        del case.packets[1]
        self.assertFails(case, '0 end packets for 1 accepted resend requests')

    def test_skipped_position(self):
        case = Case('skipped')
        case.packets[0][3] = 11
        case.packets[0][6] = [(11 + index, case.data[(0, 11 + index)], 210 * US) for index in range(20)]
        case.packets[1][3] = 31
        self.assertFails(case, 'positions 11 to 30 (20) sent before the end packet')

    def test_sdram_model_missing(self):
        case = Case('no_model')
        del case.summary['sdram_model']
        self.assertFails(case, 'no line of the SDRAM model')

    def test_sdram_model_without_refresh(self):
        case = Case('no_refresh')
        case.summary['sdram_model'] = '1 0 0 800'
        self.assertFails(case, 'saw no refresh')

    def test_refresh_late_counted(self):
        case = Case('refresh_late')
        case.counters[0x470] = 1
        self.assertFails(case, 'refresh intervals counted above')

    def test_accepted_counter(self):
        case = Case('accepted_counter')
        case.counters[0x450] = 2
        self.assertFails(case, 'counter 0450 is 2, expected 1')

    def test_dropped_without_hold(self):
        case = Case('dropped')
        case.counters[0x448] = 3
        self.assertFails(case, '3 results counted as dropped')

    def test_write_position_short(self):
        case = Case('write_position')
        case.reads[-1] = (300 * US, 302 * US, 199, 0, 0x37F, 'final')
        self.assertFails(case, 'were not written with no hold')

    def test_oldest_wrong(self):
        case = Case('oldest')
        case.reads[-1] = (300 * US, 302 * US, 200, 5, 0x37F, 'final')
        self.assertFails(case, 'STORE_OLDEST reads 5 at the end')

    def test_status_ready_bit(self):
        case = Case('ready_bit')
        case.reads[0] = (190 * US, 192 * US, 200, 0, 0x17F, 'before')
        self.assertFails(case, 'STATUS bit 9 is 0')

    def test_status_running_bit(self):
        case = Case('running_bit')
        case.reads[-1] = (300 * US, 302 * US, 200, 0, 0x77F, 'final')
        self.assertFails(case, 'STATUS bit 10 is 1 while a resend cannot run')

    def test_expectation_not_met_by_the_scene(self):
        case = Case('undecided')
        case.requests[1][5], case.requests[1][7] = 0, 'refused-not-found'
        self.assertFails(case, 'is not decided by the scene as meant: refused-not-found expected, the rules give '
                               'refused-count')

    def test_range_open_at_the_decision(self):
        case = Case('open_range')
        case.merge_times = [100 * US + 200_000 * index for index in range(150)] + \
                           [201 * US + 200_000 * index for index in range(50)]
        case.reads[0] = (190 * US, 192 * US, 150, 0, 0x37F, 'before')
        case.requests[0][3:6] = [1, 40, 20]
        case.packets[0][2:4] = [1, 40]
        case.packets[0][6] = [(40 + index, case.data[(1, 40 + index)], 210 * US) for index in range(20)]
        case.packets[1][2:4] = [1, 60]
        self.assertFails(case, 'request 0 (frame 1, positions 40 + 20) is not decided')

    def test_cut_expected(self):
        case = Case('cut_expected')
        case.requests[0][7] = 'cut'
        self.assertFails(case, 'not cut, the scene expects a cut')

    def test_cut_before_the_writer(self):
        case = Case('early_cut', store_log2=6)
        case.reads = [(190 * US, 192 * US, 150, 86, 0x37F, 'before'), (202 * US, 204 * US, 150, 86, 0x37F, 'after'),
                      (212 * US, 214 * US, 150, 86, 0x37F, 'end'), (215 * US, 217 * US, 150, 86, 0x37F, 'before'),
                      (225 * US, 227 * US, 150, 86, 0x37F, 'after'), (300 * US, 302 * US, 150, 86, 0x37F, 'final')]
        case.keys = case.keys[:150]
        case.merge_times = case.merge_times[:150]
        case.summary['merged'] = '150'
        case.requests[0][3:6] = [1, 0, 40]
        case.requests[0][7] = 'cut'
        case.packets[0][2:5] = [1, 0, 10]
        case.packets[0][6] = [(index, case.data[(1, index)], 210 * US) for index in range(10)]
        case.packets[1][2:6] = [1, 10, 0, 3]
        case.counters[0x468] = 1
        self.assertFails(case, 'cut at position 10, but the writer had not passed it')

    def test_hold_drops_while_set(self):
        case = Case('hold_while_set')
        case.holds = [(120 * US, 121 * US, 1), (125 * US, 126 * US, 0)]
        case.events += ['store_hold %d 1 103' % (120 * US + 500_000), 'store_hold %d 0 123' % (125 * US + 500_000)]
        case.reads = [read[:2] + (180,) + read[3:] for read in case.reads]
        case.counters[0x448] = 20
        self.assertPasses(case)

    def test_hold_queues(self):
        case = Case('hold_queues')
        case.holds = [(120 * US, 121 * US, 1), (125 * US, 126 * US, 0)]
        case.events += ['store_hold %d 1 103' % (120 * US + 500_000), 'store_hold %d 0 123' % (125 * US + 500_000)]
        case.reads = [read[:2] + (196,) + read[3:] for read in case.reads]
        case.counters[0x448] = 4
        self.assertFails(case, 'the hold dropped 4 results, but 24 were offered while it held')

    def test_busy_expected(self):
        case = Case('busy_expected')
        case.requests[1][6], case.requests[1][7] = 2, 'busy'
        case.counters[0x458], case.counters[0x460] = 0, 1
        self.assertFails(case, 'request 1 (frame 5, positions 0 + 1) answered 2, the rules allow [1]')

    def test_unparsed_store_line(self):
        case = Case('unparsed')
        case.events.append('ready 5')
        self.assertFails(case, 'unparsed line')

    def test_power_up_wait(self):
        case = Case('power_up')
        case.events += ['sdram_reset %d 1 0' % (50 * US), 'ready %d 0 0' % (50 * US + 100_000),
                        'sdram_reset %d 0 0' % (51 * US), 'ready %d 1 0' % (150 * US)]
        self.assertFails(case, 'before the power-up wait')

    def test_first_cycle_request_missing(self):
        self.assertFails(Case('first_cycle'), 'no request waited at the store', '--reset-request')

    # An eth reset at 209 us drops positions 15 to 19 of the resend
    def gap_case(self, name):
        case = Case(name)
        case.requests[0][7] = 'gap'
        case.summary['reset'] = 'eth %d %d' % (209 * US, 209 * US + 300_000)
        case.packets = [[208 * US, 0, 0, 10, 5, 0, [(10 + index, case.data[(0, 10 + index)], 208 * US)
                                                     for index in range(5)]],
                        [210 * US, 0, 0, 20, 10, 0, [(20 + index, case.data[(0, 20 + index)], 210 * US)
                                                      for index in range(10)]],
                        [211 * US, 1, 0, 30, 0, 1, []]]
        return case

    def test_gap_at_eth_reset(self):
        self.assertPasses(self.gap_case('gap'))

    def test_gap_expected(self):
        case = Case('gap_expected')
        case.requests[0][7] = 'gap'
        case.summary['reset'] = 'eth %d %d' % (209 * US, 209 * US + 300_000)
        self.assertFails(case, 'no position missing, the scene expects a gap')

    def test_gap_away_from_eth_reset(self):
        case = self.gap_case('gap_away')
        case.summary['reset'] = 'eth %d %d' % (150 * US, 150 * US + 300_000)
        self.assertFails(case, 'positions 15 to 19 missing away from an eth reset')

    def test_gap_without_eth_reset(self):
        case = self.gap_case('gap_no_reset')
        case.requests[0][7] = 'accepted'
        self.assertFails(case, 'positions 10 to 29 (15) sent before the end packet')

    # An SDRAM reset at 205 us stops the resend after ten results, and the store stays empty
    def stopped_case(self, name):
        case = Case(name)
        case.requests[0][7] = 'stopped'
        case.requests[1][7] = 'refused-not-ready'
        case.events += ['sdram_reset %d 1 200' % (205 * US), 'ready %d 0 200' % (205 * US + 100_000),
                        'sdram_reset %d 0 200' % (205 * US + 500_000), 'ready %d 1 200' % (406 * US)]
        case.reads = [(190 * US, 192 * US, 200, 0, 0x37F, 'before'), (202 * US, 204 * US, 200, 0, 0x37F, 'after'),
                      (215 * US, 217 * US, 0, 0, 0x17F, 'before'), (225 * US, 227 * US, 0, 0, 0x17F, 'after'),
                      (450 * US, 452 * US, 0, 0, 0x37F, 'final')]
        case.packets = [[230 * US, 0, 0, 10, 10, 0, [(10 + index, case.data[(0, 10 + index)], 230 * US)
                                                      for index in range(10)]]]
        case.summary['sdram_model'] = '2 40 7560000 800'
        return case

    def test_stopped_by_sdram_reset(self):
        self.assertPasses(self.stopped_case('stopped'))

    def test_stopped_expected(self):
        case = self.stopped_case('stopped_expected')
        case.packets[0][4] = 9
        case.packets[0][6] = case.packets[0][6][:9]
        case.packets.append([231 * US, 1, 0, 19, 0, 1, []])
        self.assertFails(case, 'ended with its end packet, the scene expects it stopped')

    def test_stopped_packet_after_flush(self):
        case = self.stopped_case('stopped_late')
        case.packets[0][0] = 340 * US
        self.assertFails(case, 'resend packet 135.0 us after the SDRAM reset')

    def test_stopped_without_reset(self):
        case = Case('stopped_no_reset')
        del case.packets[1]
        case.requests[0][7] = 'stopped'
        self.assertFails(case, '0 end packets for 1 accepted resend requests')

    # Frame 0 of 300 results resent whole in three full packets and one of 36, 11.92 us apart
    def rate_case(self, name, period_us=11.92):
        case = Case(name)
        case.keys = [(0, position) for position in range(300)]
        case.merge_times = [100 * US + 200_000 * index for index in range(300)]
        case.data = {key: result_data(*key) for key in case.keys}
        case.summary['merged'] = '300'
        case.reads = [read[:2] + (300,) + read[3:] for read in case.reads]
        case.requests = [[0, 198 * US, 200 * US, 0, 0, 300, 0, 'accepted']]
        case.counters[0x458] = 0
        case.packets = []
        for packet in range(4):
            start = 210 * US + int(packet * period_us * US)
            positions = range(88 * packet, min(88 * packet + 88, 300))
            case.packets.append([start, packet, 0, positions[0], len(positions), 0,
                                 [(position, case.data[(0, position)], start + 128_000 * (position - positions[0]))
                                  for position in positions]])
        case.packets.append([start + 10 * US, 4, 0, 300, 0, 1, []])
        return case

    def test_rate_at_wire_speed(self):
        self.assertPasses(self.rate_case('rate'), '--resend-rate', '0.9')

    def test_rate_below_limit(self):
        self.assertFails(self.rate_case('rate_slow', 15.0), 'below 90% of the wire', '--resend-rate', '0.9')

    def test_rate_with_live_load_only(self):
        case = self.rate_case('rate_live')
        case.live_packets = [220 * US]
        self.assertFails(case, 'no resend of two full packets or more ran without live load', '--resend-rate', '0.9')


if __name__ == '__main__':
    unittest.main(verbosity=1)
