import argparse
import copy
import sys
import time
from pathlib import Path

import numpy as np

from . import link, model, reference, scene
from .constants import COM_MAX, COUNT_LIMIT, signed_difference

LIMIT_PX = 1.0 / 256.0
BUDGET_PX = 18.2 / 8192.0
SCENES = Path(__file__).resolve().parents[2] / 'tests' / 'cases' / 'scenes'
MODEL_SCENES = Path(__file__).resolve().parents[2] / 'tests' / 'cases' / 'model'


# CHECKS

def check_crc(polynomial=link.CRC_POLYNOMIAL):
    """Table CRC against a bit-serial CRC over random blocks."""
    rng = np.random.default_rng(5)
    failures = []
    payload = rng.integers(0, 1 << 63, (4, 255), dtype=np.uint64)
    fast = link.crc32c_blocks(payload)
    for row in range(len(payload)):
        crc = 0
        for word in payload[row].tolist():
            for bit in range(63, -1, -1):
                feedback = ((crc >> 31) & 1) ^ ((word >> bit) & 1)
                crc = ((crc << 1) & 0xFFFFFFFF) ^ (polynomial if feedback else 0)
        if crc != int(fast[row]) or crc != link.crc32c_words(payload[row]):
            failures.append("crc: block %d table %08x serial %08x" % (row, int(fast[row]), crc))
    if [b for b in link.pair_bytes(link.IDLE_WORD)] != [0x1D] * 8:
        failures.append("idle word does not send 0x1D on every pair")
    return failures


def random_markers(rng, config, count, start):
    markers = []
    time = start
    for _ in range(count):
        choice = rng.uniform()
        if choice < 0.06:
            markers.append((time, 'frame'))
        elif choice < 0.09:
            markers.append((time, 'stop'))
        else:
            markers.append((time, 'line'))
        gap = rng.choice([int(rng.integers(2, 200)), int(rng.integers(100, 2 * config.n_cols * config.dwell + 400))])
        time += gap & ~1
    return markers


def random_config(rng):
    config = model.Config()
    config.n_cols = int(rng.integers(1, 9))
    config.n_lines = int(rng.integers(1, 6))
    config.dwell = int(rng.choice([128, 129, 200, 640, 1000]))
    config.offset = int(rng.choice([0, 0, 37, 500, 3000]))
    return config


def check_scan_fuzz(trials=300, seed=7, break_model=False):
    """Scan unit and bucket lookup against the reference on random marker sequences."""
    rng = np.random.default_rng(seed)
    failures = []
    for trial in range(trials):
        config = random_config(rng)
        start = int(rng.choice([1000, (1 << 36) - 40000]))
        markers = random_markers(rng, config, int(rng.integers(1, 40)), start)
        end_time = markers[-1][0] + 300000
        lines, _ = model.scan_lines(markers, config, end_time)
        if break_model and len(lines['count']):
            lines['count'][-1] = max(lines['count'][-1] - 1, 0)
        expected = reference.reference_lines(markers, config, end_time)
        got = list(zip(lines['frame'].tolist(), lines['number'].tolist(), lines['start'].tolist(),
                       lines['base'].tolist(), lines['count'].tolist()))
        want = [(item.frame, item.number, item.start, item.base, item.opened) for item in expected]
        if got != want:
            failures.append("scan fuzz trial %d: lines differ from the reference" % trial)
            continue
        positions = model.scan_positions(lines, config)
        times = rng.integers(start - 500, markers[-1][0] + 3 * config.n_cols * config.dwell + 1000, 400)
        arrival = times + rng.integers(640 + 64, 128000 - 64, len(times))
        line, column, sequence16 = model.lookup_positions(times & 0xFFFFFFFFF, arrival, lines, config)
        reference_position = reference.assign_positions(times, markers, config, end_time)
        retired = np.searchsorted(positions['retire'], arrival, side='right')
        distance = (sequence16 - retired) & 0xFFFF
        sequence = np.where(line >= 0, retired + distance, -1)
        if np.any(sequence != reference_position['sequence']):
            failures.append("scan fuzz trial %d: bucket lookup differs from the reference" % trial)
    return failures


def unwrapped_times(events):
    return events['arrival'] - signed_difference(events['arrival'], events['time'])


def check_assignment(stimulus, truth, output):
    """Model sequence numbers against the plain reference and the generator's truth."""
    failures = []
    for k, events in enumerate(output.lane_events):
        looked_up = (events['status'] != model.STATUS_TOO_LATE) & (events['status'] != model.STATUS_EARLY)
        times = unwrapped_times(events)
        expected = reference.assign_positions(times, stimulus.markers, stimulus.config, stimulus.end_time)
        wrong = looked_up & (expected['sequence'] != events['sequence'])
        if wrong.any():
            first = np.flatnonzero(wrong)[0]
            failures.append("lane %d: %d events differ from the reference assignment, first at t=%d "
                            "(model %d, reference %d)" % (k, int(wrong.sum()), int(times[first]),
                                                          int(events['sequence'][first]),
                                                          int(expected['sequence'][first])))
        mine = truth.events['chip'] == k
        truth_binned = set(truth.events['word'][mine & truth.events['binnable']].tolist())
        model_binned = set(events['index'][events['status'] == model.STATUS_BINNED].tolist())
        if truth_binned != model_binned:
            failures.append("lane %d: %d binned events not in the truth, %d truth events not binned"
                            % (k, len(model_binned - truth_binned), len(truth_binned - model_binned)))
    return failures


def check_counters(stimulus, truth, output):
    failures = []
    events = truth.events
    for k in range(4):
        mine = (events['chip'] == k) & events['sent'] & ~events['lost'] & ~events['failed_block']
        expected = dict(events=int(mine.sum()), too_late=int((mine & events['too_late']).sum()),
                        early=int((mine & events['early']).sum()),
                        masked=int((mine & events['masked'] & ~events['too_late'] & ~events['early']).sum()),
                        binned=int((mine & events['binnable']).sum()),
                        crc_failed=len(truth.failed_blocks[k]),
                        link_down=sum(1 for _, kind in truth.link_events[k] if kind == 'down'),
                        late_after_closure=0, slot_overrun=0, malformed=len(truth.malformed[k]))
        counters = output.lane_counters[k]
        for name, value in expected.items():
            if counters[name] != value:
                failures.append("lane %d: counter %s is %d, expected %d" % (k, name, counters[name], value))
        statuses = sum(counters[name] for name in ('too_late', 'early', 'masked', 'outside', 'binned',
                                                   'late_after_closure', 'slot_overrun'))
        if statuses != counters['events']:
            failures.append("lane %d: event outcomes add up to %d of %d" % (k, statuses, counters['events']))
    retired = int((truth.positions['end'] + model.W <= stimulus.end_time).sum())
    if output.global_counters['retired'] != retired:
        failures.append("retired %d, expected %d" % (output.global_counters['retired'], retired))
    return failures


def check_closure(stimulus, truth, output):
    failures = []
    ends, _ = reference.closure_times(stimulus.markers, stimulus.config, stimulus.end_time)
    model_ends = output.positions['end']
    if len(ends) != len(model_ends) or np.any(ends != model_ends):
        failures.append("position ends differ from the reference (%d against %d positions)"
                        % (len(model_ends), len(ends)))
    if len(truth.positions['end']) != len(model_ends) or np.any(truth.positions['end'] != model_ends):
        failures.append("position ends differ from the generator's scan")
    for r in output.results:
        if r.seq != truth.positions['seq'][r.seq] or r.position != truth.positions['position'][r.seq] \
                or r.frame != truth.positions['frame'][r.seq]:
            failures.append("result %d: frame or position differs from the generator's scan" % r.seq)
            break
    return failures


def check_incomplete(stimulus, truth, output):
    """Every position that lost an event to a link fault is flagged."""
    failures = []
    events = truth.events
    hurt = events['sent'] & (events['lost'] | events['failed_block']) & (events['sequence'] >= 0)
    flags = output.result_arrays['flags']
    touched = np.unique(events['sequence'][hurt])
    touched = touched[touched < len(flags)]
    silent = touched[(flags[touched] & 1) == 0]
    if len(silent):
        failures.append("%d positions lost events without the incomplete flag, first seq %d"
                        % (len(silent), int(silent[0])))
    return failures


def center_of_mass_errors(stimulus, truth, output):
    """Per-axis error against the double-precision reference over complete positions."""
    events = truth.events
    retired = output.global_counters['retired']
    chosen = events['binnable'] & (events['sequence'] < retired)
    com_x, com_y, count = reference.center_of_mass_groups(
        events['x'][chosen], events['y'][chosen], events['chip'][chosen], events['sequence'][chosen], retired,
        stimulus.config, output.positions['line'][:retired], output.positions['column'][:retired])
    arrays = output.result_arrays
    complete = (arrays['flags'] == 0) & ~arrays['undecided'] & (arrays['n'] > 0)
    error_x = np.abs(arrays['com_x'] / 1024.0 - com_x)
    error_y = np.abs(arrays['com_y'] / 1024.0 - com_y)
    error = np.maximum(error_x, error_y)
    counted = np.minimum(count, COUNT_LIMIT)
    return error, complete, counted


def check_center_of_mass(stimulus, truth, output):
    failures = []
    error, complete, counted = center_of_mass_errors(stimulus, truth, output)
    arrays = output.result_arrays
    wrong_count = complete & (arrays['count'] != counted)
    if wrong_count.any():
        failures.append("%d complete positions count differently from the reference" % int(wrong_count.sum()))
    worst = float(error[complete].max()) if complete.any() else 0.0
    if worst > BUDGET_PX:
        seq = int(np.flatnonzero(complete & (error == worst))[0])
        failures.append("center of mass off by %.6f px at seq %d (budget %.6f, limit %.6f)"
                        % (worst, seq, BUDGET_PX, LIMIT_PX))
    clamped = np.abs(arrays['com_x']).max(initial=0) >= COM_MAX or np.abs(arrays['com_y']).max(initial=0) >= COM_MAX
    if clamped and complete.any():
        failures.append("a center of mass reaches the 20-bit limit")
    return failures


def check_rings(stimulus, truth, output):
    """Ring counts of every position that lost no event against R2 in double precision, under the
    configuration of its frame, and the R2 of every event the generator placed on a ring edge."""
    failures = []
    events = truth.events
    arrays = output.result_arrays
    retired = output.global_counters['retired']
    frames = output.positions['frame'][:retired]
    configs = truth.configs or {int(frame): stimulus.config for frame in np.unique(frames)}
    expected = np.zeros((5, retired), dtype=np.int64)
    for frame, config in configs.items():
        chosen = events['binnable'] & (events['sequence'] >= 0) & (events['sequence'] < retired) \
            & (events['frame'] == frame)
        expected += reference.ring_counts_groups(events['x'][chosen], events['y'][chosen], events['chip'][chosen],
                                                 events['sequence'][chosen], retired, config)
    checked = ((arrays['flags'] & 1) == 0) & ~arrays['undecided']
    wrong = checked & np.any(arrays['rings'] != np.minimum(expected, COUNT_LIMIT), axis=0)
    if wrong.any():
        seq = int(np.flatnonzero(wrong)[0])
        failures.append("%d positions count rings differently from the reference, first seq %d: %s against %s"
                        % (int(wrong.sum()), seq, arrays['rings'][:, seq].tolist(),
                           np.minimum(expected[:, seq], COUNT_LIMIT).tolist()))
    placed = truth.placed
    if placed is not None and len(placed['r2']):
        r2 = reference.radius_squared(placed['x'], placed['y'], placed['chip'], stimulus.config)
        off = np.flatnonzero(r2 != placed['r2'])
        if len(off):
            failures.append("%d events placed at R2 %d land at %d" % (len(off), int(placed['r2'][off[0]]),
                                                                     int(r2[off[0]])))
    return failures


def check_expectations(stimulus, truth, output, expect):
    """Outcomes that a scenario file states for itself."""
    failures = []
    arrays = output.result_arrays
    frames = output.positions['frame'][:len(arrays['flags'])]
    for frame in expect['clean_frames']:
        chosen = frames == frame
        if not chosen.any():
            failures.append("frame %d has no retired position" % frame)
        elif np.any(arrays['flags'][chosen] & 1):
            failures.append("frame %d: %d positions flagged incomplete" % (frame, int(np.sum(arrays['flags'][chosen] & 1))))
    for frame, line, column in expect['saturated']:
        chosen = np.flatnonzero((frames == frame) & (output.positions['line'][:len(frames)] == line)
                                & (output.positions['column'][:len(frames)] == column))
        if len(chosen) != 1 or not arrays['flags'][chosen[0]] & 4:
            failures.append("position %d/%d/%d is not flagged saturated" % (frame, line, column))
    if expect['taint_merged'] is not None:
        merged = [counters['taint_merged'] for counters in output.lane_counters]
        if merged != list(expect['taint_merged']):
            failures.append("taint windows merged %s, expected %s" % (merged, list(expect['taint_merged'])))
    if expect['incomplete_after_us'] is not None:
        after = output.positions['end'][:len(frames)] >= stimulus.origin + expect['incomplete_after_us'] * 640
        if not after.any() or np.any((arrays['flags'][after] & 1) == 0):
            failures.append("a position ending after %.1f us is not flagged incomplete" % expect['incomplete_after_us'])
    return failures


CHECKS = (check_assignment, check_counters, check_closure, check_incomplete, check_center_of_mass, check_rings)


def run_case(path, seed=None):
    case = scene.load_case(path)
    started = time.time()
    stimulus, truth = scene.generate(case, seed)
    generated = time.time()
    output = model.run(stimulus)
    finished = time.time()
    failures = []
    for check in CHECKS:
        failures += check(stimulus, truth, output)
    failures += check_expectations(stimulus, truth, output, case.data['expect'])
    failures += ['model warning: %s' % text for text in output.warnings]
    error, complete, _ = center_of_mass_errors(stimulus, truth, output)
    summary = dict(name=case.name, events=len(truth.events['time']), positions=len(output.results),
                   complete=int(complete.sum()), incomplete=int(sum(r.flags & 1 for r in output.results)),
                   undecided=int(sum(r.undecided for r in output.results)),
                   worst=float(error[complete].max()) if complete.any() else 0.0,
                   generate_s=generated - started, model_s=finished - generated)
    return summary, failures, (stimulus, truth, output)


# BAD INPUTS

NEGATIVE_CASES = 8


def negative_checks(stimulus, truth, output):
    """Each check must fail on a deliberately broken copy."""
    misses = []
    if not check_scan_fuzz(trials=40, break_model=True):
        misses.append("scan fuzz passed with a line cut by one column")
    if not check_crc(polynomial=0x04C11DB7):
        misses.append("crc check passed with the wrong polynomial")

    broken = copy.deepcopy(output)
    complete = np.flatnonzero((broken.result_arrays['flags'] == 0) & (broken.result_arrays['n'] > 0))
    broken.result_arrays['com_x'][complete[0]] += 5
    if not check_center_of_mass(stimulus, truth, broken):
        misses.append("center-of-mass check passed with a result 5/1024 px off")

    broken = copy.deepcopy(output)
    lane_events = broken.lane_events[0]
    binned = np.flatnonzero(lane_events['status'] == model.STATUS_BINNED)
    lane_events['sequence'][binned[len(binned) // 2]] += 1
    if not check_assignment(stimulus, truth, broken):
        misses.append("assignment check passed with one event moved to the next position")

    broken = copy.deepcopy(output)
    broken.lane_counters[1]['too_late'] += 1
    if not check_counters(stimulus, truth, broken):
        misses.append("counter check passed with a wrong too-late count")

    broken = copy.deepcopy(output)
    broken.positions['end'][3] += 1
    if not check_closure(stimulus, truth, broken):
        misses.append("closure check passed with a shifted position end")

    broken = copy.deepcopy(output)
    arrays = broken.result_arrays
    ring = 4 if arrays['rings'][4].any() else 0
    counted = np.flatnonzero((arrays['rings'][ring] > 0) & ((arrays['flags'] & 1) == 0) & ~arrays['undecided'])
    arrays['rings'][ring, counted[0]] += 1
    if not check_rings(stimulus, truth, broken):
        misses.append("ring check passed with ring %d one higher" % ring)

    broken = copy.deepcopy(output)
    flagged = np.flatnonzero(broken.result_arrays['flags'] & 1)
    if len(flagged):
        broken.result_arrays['flags'][flagged] &= ~1
        if not check_incomplete(stimulus, truth, broken):
            misses.append("incomplete check passed with every incomplete flag cleared")
    else:
        misses.append("no incomplete position to break in this scenario")
    return misses


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m stemmodel.selfcheck')
    parser.add_argument('scenes', nargs='*', help='scenario files (default: every file in the scene and model case folders)')
    parser.add_argument('--negative', metavar='SCENE', help='break each check on this scenario and require a failure')
    parser.add_argument('--seed', type=int)
    parser.add_argument('--report', help='also write one outcome per check to this file')
    arguments = parser.parse_args(argv)

    outcomes = []
    for name, check in (('crc', check_crc), ('scan fuzz', check_scan_fuzz)):
        outcomes.append((name, check()))
    paths = [Path(p) for p in arguments.scenes] or sorted(SCENES.glob('*.toml')) + sorted(MODEL_SCENES.glob('*.toml'))
    if not paths:
        outcomes.append(('scenes', ["no scenario files found in %s" % SCENES]))
    worst = 0.0
    for path in paths:
        summary, found, _ = run_case(path, arguments.seed)
        outcomes.append((summary['name'], found))
        worst = max(worst, summary['worst'])
        print("%(name)-22s events %(events)8d  positions %(positions)6d  complete %(complete)6d  "
              "incomplete %(incomplete)5d  undecided %(undecided)3d  worst %(worst).6f px  "
              "generate %(generate_s).1f s  model %(model_s).1f s" % summary)
    print("worst center-of-mass error %.6f px (%.2f/8192), limit 1/256 = %.6f px" % (worst, worst * 8192, LIMIT_PX))

    if arguments.negative:
        _, _, (stimulus, truth, output) = run_case(Path(arguments.negative), arguments.seed)
        misses = negative_checks(stimulus, truth, output)
        outcomes.append(('negative', misses))
        print("negative checks: %d of %d caught their bad input" % (NEGATIVE_CASES - len(misses), NEGATIVE_CASES))

    failed = 0
    for name, found in outcomes:
        for text in found:
            print("FAIL %s: %s" % (name, text))
        failed += bool(found)
    print("%d passed, %d failed" % (len(outcomes) - failed, failed))
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(''.join('%s %s\n' % (name, 'fail' if found else 'pass')
                                                  for name, found in outcomes)
                                          + 'worst_px %.6f\n' % worst)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
