import argparse
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
os.environ.setdefault('TOP_BUILD', 'full_rate')
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(ROOT / 'tests' / 'top'))

import run_scenes  # noqa: E402
from stemmodel import link, model, scene  # noqa: E402
from stemmodel.constants import PAYLOAD_WORDS, TICK_PS, WORDS_PER_BLOCK  # noqa: E402
from stemmodel.model import STATUS_BINNED  # noqa: E402

SCENARIOS = ['full_rate_peak', 'full_rate_uneven', 'full_rate_50us_ring4', 'full_rate_link_peak_ring4']

# Counters of the model that must stay zero, because each means an event lost for lack of room
NO_LOSS = ('too_late', 'late_after_closure', 'slot_overrun')

# Highest fills the bench writes to summary.txt, with the depth of each
FILLS = (('burst_fill', 'burst buffer', 1024), ('report_fill', 'report FIFO', 16), ('result_fill', 'result FIFO', 16),
         ('marker_fill', 'marker FIFO', 16))


def cut_scenario(name, lines):
    """The scenario with only its first lines, for a run shorter than the whole frame."""
    source = run_scenes.scenario_path(name)
    if lines is None:
        return source
    text, count = re.subn(r'^n_lines\s*=\s*\d+', 'n_lines = %d' % lines, source.read_text(), count=1, flags=re.M)
    if count != 1:
        run_scenes.fail('%s has no n_lines to cut' % source)
    target = run_scenes.BUILD / 'cut' / source.name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def gaps(chip):
    """Words between the first and the last event of a chip's stream that carry no event, CRC words aside. A
    word missing from the stream (stopped clock) counts as well."""
    kinds = chip.words >> np.uint64(62)
    events = np.flatnonzero(kinds == link.KIND_EVENT)
    if len(events) == 0:
        return 0, 0
    first, last = int(events[0]), int(events[-1])
    index = chip.index[first:last + 1]
    payload = index % WORDS_PER_BLOCK < PAYLOAD_WORDS
    missing = int(index[-1] - index[0] + 1 - len(index))
    empty = int(np.sum(payload & (kinds[first:last + 1] != link.KIND_EVENT)))
    return empty + missing, len(index)


def generate(name, lines):
    """Vectors and model results of one scenario, with the figures that only the model knows."""
    started = time.time()
    case = scene.load_case(run_scenes.bench_scenario(str(cut_scenario(name, lines))))
    stimulus, truth = scene.generate(case)
    output = model.run(stimulus)
    if output.warnings:
        run_scenes.fail('%s: %s' % (name, '; '.join(output.warnings)))
    scene.write_vectors(stimulus, case, run_scenes.VECTORS / case.name, output=output)

    largest = 0
    for events in output.lane_events:
        binned = events['sequence'][events['status'] == STATUS_BINNED]
        if len(binned):
            largest = max(largest, int(np.bincount(binned).max()))
    positions = output.positions
    first_start = int(positions['end'].min() - stimulus.config.dwell)
    figures = dict(
        scan_s=float(positions['end'].max() - first_start) * TICK_PS * 1e-12,
        events=sum(counters['events'] for counters in output.lane_counters),
        lane_events=[counters['events'] for counters in output.lane_counters],
        losses={key: sum(counters[key] for counters in output.lane_counters) for key in NO_LOSS},
        largest=largest, results=len(output.results), generate_s=time.time() - started,
        lines=stimulus.config.n_lines, cols=stimulus.config.n_cols, dwell=stimulus.config.dwell,
        gaps=[gaps(chip) for chip in stimulus.chips], every_slot=bool(case.data['link']['fill_every_slot']))
    return case.name, figures


def pin_rates(out, cols):
    """Results a second on the RGMII pins over every line but the last, whose final packet waits for the
    flush timer, and the slowest and fastest of those lines."""
    last_bytes = sorted(int(line.split()[5]) for line in (out / 'results.txt').read_text().splitlines())
    times = np.array(last_bytes, dtype=np.float64) * 1e-12
    lines = len(times) // cols - 1
    if lines < 1:
        return None
    ends = [(times[k * cols], times[(k + 1) * cols - 1]) for k in range(lines)]
    per_line = [(cols - 1) / (last - first) for first, last in ends if last > first]
    overall = (lines * cols - 1) / (ends[-1][1] - ends[0][0])
    return overall, min(per_line), max(per_line)


def read_summary(name):
    out = run_scenes.BUILD / name
    summary = {}
    for line in (out / 'summary.txt').read_text().splitlines() if (out / 'summary.txt').is_file() else []:
        fields = line.split()
        if fields:
            summary[fields[0]] = fields[1:]
    return summary


def fill_text(summary):
    """The highest fills as the bench wrote them, or None when one is missing."""
    parts = []
    for key, label, depth in FILLS:
        values = summary.get(key)
        if not values or not all(value.isdigit() for value in values):
            return None
        parts.append('%s %s of %d' % (label, ', '.join(values), depth))
    return ', '.join(parts)


def report(name, figures, verdict, reason, wall_s, words):
    out = run_scenes.BUILD / name
    summary = read_summary(name)
    checked = (out / 'run.log').read_text() if (out / 'run.log').is_file() else ''
    rates = pin_rates(out, figures['cols']) if (out / 'results.txt').is_file() else None
    sim_s = int(summary.get('sim_time_ps', ['0'])[0]) * 1e-12
    lines = [
        'scenario         %s, %d x %d at %d ticks, %s' % (name, figures['cols'], figures['lines'], figures['dwell'],
                                                        'words behind the IDDRX2F' if words else 'pins bit by bit'),
        'verdict          %s%s' % ('PASS' if verdict else 'FAIL',
                                   '' if verdict else ' (%s)' % reason.strip(', ').replace(str(ROOT) + '/', '')),
        'scan time        %.3f ms' % (figures['scan_s'] * 1e3),
        'simulated time   %.3f ms, power-up and readout included' % (sim_s * 1e3),
        'wall time        %.0f s (%.1f us simulated a second), vectors and model %.0f s' % (
            wall_s, sim_s * 1e6 / wall_s if wall_s else 0.0, figures['generate_s']),
        'events           %d taken by the lanes (%s per chip)' % (figures['events'],
                                                                  ', '.join(map(str, figures['lane_events']))),
        'event rate       %.1f M/s over the scan (%s M/s per chip)' % (
            figures['events'] / figures['scan_s'] * 1e-6,
            ', '.join('%.1f' % (count / figures['scan_s'] * 1e-6) for count in figures['lane_events'])),
        'largest lane     %d events in one position and lane' % figures['largest'],
        'model losses     %s' % ', '.join('%s %d' % item for item in figures['losses'].items()),
        'results          %d' % figures['results'],
        'idle words       %s between the first and last event of each chip, CRC words aside (%s words)' % (
            ', '.join(str(gap) for gap, _ in figures['gaps']), ', '.join(str(span) for _, span in figures['gaps'])),
        'highest fills    %s' % (fill_text(summary) or 'not in summary.txt'),
    ]
    if rates:
        lines.append('results on pins %.3f M/s (%.1f MB/s) over all lines but the last, %.3f to %.3f M/s '
                     'within a line' % (
            rates[0] * 1e-6, rates[0] * 16e-6, rates[1] * 1e-6, rates[2] * 1e-6))
    for pattern in (r'latency .*', r'highest fill: .*', r'\d+ results compared .*'):
        found = re.search(pattern, checked)
        lines.append('check            %s' % (found.group(0) if found else 'no line "%s" in the check' % pattern))
    text = '\n'.join(lines) + '\n'
    (out / 'figures.txt').write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description='Full-length runs of the top-level testbench at the stated rates.')
    parser.add_argument('names', nargs='*', default=SCENARIOS, help='scenarios (default: all four)')
    parser.add_argument('--lines', type=int, help='run only the first lines of each frame')
    parser.add_argument('--bits', action='store_true', help='drive the pins bit by bit instead of injecting words')
    parser.add_argument('--jobs', type=int, default=4, help='simulations side by side')
    parser.add_argument('--record', help='folder that gets a copy of each figures file')
    arguments = parser.parse_args()

    # The model runs one scenario at a time, because a whole frame takes tens of GB
    generated = {}
    for name in arguments.names:
        case_name, figures = generate(name, arguments.lines)
        generated[case_name] = figures
        print('%s: vectors in %.0f s, %d events, %d results' % (case_name, figures['generate_s'], figures['events'],
                                                                figures['results']), flush=True)

    words = not arguments.bits
    stubs = run_scenes.build([], 4, words=words)
    binary = run_scenes.WORD_BINARY if words else run_scenes.BINARY

    def one(name):
        figures = generated[name]
        scene_entry = {'name': name, 'scenario': name, 'set': 'full', 'wall_s': 24 * 3600}
        _, verdict, reason, seconds = run_scenes.run_scene(scene_entry, stubs, binary)
        losses = [key for key, count in figures['losses'].items() if count]
        if losses:
            verdict, reason = False, 'the model loses events: ' + ', '.join(losses)
        if figures['every_slot'] and any(gap for gap, _ in figures['gaps']):
            verdict, reason = False, 'idle words between events on a link that must be full'
        if fill_text(read_summary(name)) is None:
            verdict, reason = False, 'no buffer fills in summary.txt'
        return name, verdict, report(name, figures, verdict, reason, seconds, words)

    failed = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, verdict, text in pool.map(one, generated):
            print(text, flush=True)
            failed += not verdict
            if arguments.record:
                Path(arguments.record).mkdir(parents=True, exist_ok=True)
                (Path(arguments.record) / (name + '.txt')).write_text(text)
    print('%d passed, %d failed' % (len(generated) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
