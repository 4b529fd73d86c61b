import argparse
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'model'))

from stemmodel import model, scene, selfcheck  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Full 1024 x 1024 frame at 200 ns through the model.')
    parser.add_argument('--scene', default=str(ROOT / 'tests' / 'cases' / 'scenes' / 'full' / 'frame_1024.toml'))
    parser.add_argument('--seed', type=int)
    parser.add_argument('--vectors', action='store_true', help='also write the vectors under build/vectors')
    parser.add_argument('--limit-px', type=float, default=selfcheck.LIMIT_PX, help='largest center-of-mass error allowed')
    parser.add_argument('--detector-mode', type=int, choices=(0, 1), help='segmented-detector mode instead of the scene\'s')
    parser.add_argument('--ring4-r2', type=int, nargs=2, metavar=('INNER', 'OUTER'),
                        help='ring 4 bounds in eighth pixels squared (default with --detector-mode 1: 1601 25601)')
    arguments = parser.parse_args()

    case = scene.load_case(arguments.scene)
    if arguments.detector_mode is not None:
        case.data['config']['detector_mode'] = arguments.detector_mode
        if arguments.detector_mode and arguments.ring4_r2 is None and case.data['config']['ring4_r2'] is None:
            arguments.ring4_r2 = [1601, 25601]
    if arguments.ring4_r2 is not None:
        case.data['config']['ring4_r2'] = arguments.ring4_r2
    started = time.time()
    stimulus, truth = scene.generate(case, arguments.seed)
    generated = time.time()
    output = model.run(stimulus)
    finished = time.time()

    failures = []
    for check in selfcheck.CHECKS:
        failures += check(stimulus, truth, output)
    failures += output.warnings
    error, complete, _ = selfcheck.center_of_mass_errors(stimulus, truth, output)
    worst = float(error[complete].max()) if complete.any() else float('nan')

    words = sum(len(chip.words) for chip in stimulus.chips)
    report = [
        'scenario         %s' % case.name,
        'scan             %d x %d at %d ticks, %.1f ms' % (stimulus.config.n_cols, stimulus.config.n_lines,
                                                         stimulus.config.dwell,
                                                         (stimulus.end_time - stimulus.origin) * 1.5625e-6),
        'events           %d in %d link words' % (len(truth.events['time']), words),
        'results          %d, %d complete' % (len(output.results), int(complete.sum())),
        'detector mode    %d, ring 4 from %d to %d, %d events in ring 4' % (
            stimulus.config.detector_mode, stimulus.config.ring_inner4, stimulus.config.ring_outer4,
            int(output.result_arrays['rings'][4].sum())),
        'generate time    %.1f s' % (generated - started),
        'model run time   %.1f s' % (finished - generated),
        'worst error      %.6f px (%.2f/8192, limit %.6f px)' % (worst, worst * 8192, arguments.limit_px),
    ]
    if not complete.any() or not worst <= arguments.limit_px:
        failures.append('worst error %.6f px exceeds %.6f px' % (worst, arguments.limit_px))
    report += ['FAIL ' + text for text in failures]
    print('\n'.join(report))
    (ROOT / 'build' / 'model').mkdir(parents=True, exist_ok=True)
    name = 'full_frame.txt' if not stimulus.config.detector_mode else 'full_frame_mode1.txt'
    (ROOT / 'build' / 'model' / name).write_text('\n'.join(report) + '\n')
    if arguments.vectors:
        scene.write_vectors(stimulus, case, ROOT / 'build' / 'vectors' / case.name, output=output)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
