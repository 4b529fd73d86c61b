import argparse
import hashlib
import re
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

CHECKOUT = Path(__file__).resolve().parents[2]
DIGEST_FILE = CHECKOUT / 'tests' / 'cases' / 'model' / 'release_1_0_digests.txt'

# Registers that the image without the segmented-detector mode does not have
NEW_REGISTERS = {0x003C, 0x0098, 0x009C}

# Scenes of the full-rate runs, which take minutes and tens of GB each
SLOW = {'frame_1024', 'full_rate_peak', 'full_rate_uneven', 'full_rate_link_peak'}


def scene_files(root):
    """Every scenario file of a checkout, with the variants that its tests run."""
    root = Path(root)
    files = []
    for path in sorted((root / 'tests' / 'cases' / 'scenes').glob('*.toml')):
        files.append((path, ('file', 'bench')))
    for path in sorted((root / 'tests' / 'cases' / 'scenes' / 'full').glob('*.toml')):
        files.append((path, ('file',)))
    for path in sorted((root / 'tests' / 'cases' / 'top').glob('*.toml')):
        if path.name != 'scenes.toml':
            files.append((path, ('bench',)))
    return files


def bench_drift(root):
    """The chip clock offsets that the top-level bench adds to a scenario which sets none."""
    text = (Path(root) / 'tests' / 'top' / 'run_scenes.py').read_text()
    found = re.search(r'^DRIFT_PPM = \[([^\]]*)\]', text, flags=re.M)
    if found is None:
        raise SystemExit('no DRIFT_PPM in the top-level bench of %s' % root)
    return [float(value) for value in found.group(1).split(',')]


def load(scene, path, variant, drift):
    case = scene.load_case(str(path))
    if variant == 'bench':
        with open(path, 'rb') as handle:
            raw = tomllib.load(handle)
        if 'drift_ppm' in raw.get('link', {}):
            return None
        case.data['link']['drift_ppm'] = list(drift)
    return case


# DIGESTS

def _hash_lines(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b'\n')
    return digest.hexdigest()[:32]


def result_lines(output):
    return ['%d %d %d %032x %x %d' % (r.seq, r.frame, r.position, r.data, r.flags,
                                      int(r.incomplete_undecided) | int(r.count_undecided) << 1)
            for r in output.results]


def counter_lines(output, config_module):
    lines = []
    for k, counters in enumerate(output.lane_counters):
        for name in config_module.LANE_COUNTER_NAMES:
            tolerance = output.lane_undecided[k] if name in ('too_late', 'early', 'binned') else 0
            lines.append('%04x lane%d.%s %d %d' % (config_module.lane_counter_address(k, name), k, name,
                                                   counters[name], tolerance))
    for name in config_module.GLOBAL_COUNTER_NAMES:
        lines.append('%04x %s %d 0' % (config_module.global_counter_address(name), name,
                                       output.global_counters[name]))
    return lines + ['warning %s' % text for text in output.warnings]


def stimulus_digest(stimulus, stops):
    digest = hashlib.sha256()
    writes = [item for item in stimulus.config.register_writes() if item[0] not in NEW_REGISTERS]
    digest.update(''.join('%04x %08x\n' % item for item in writes).encode())
    digest.update(('origin %d end %d\n' % (stimulus.origin, stimulus.end_time)).encode())
    for stamp, kind in sorted((int(s), k) for s, k in stimulus.markers):
        digest.update(('%d %s\n' % (stamp, kind)).encode())
    for item in stops:
        digest.update(('stop %d %d %d\n' % tuple(int(v) for v in item)).encode())
    for chip in stimulus.chips:
        digest.update(np.ascontiguousarray(np.asarray(chip.words, dtype=np.uint64)).tobytes())
        digest.update(np.ascontiguousarray(np.asarray(chip.arrival, dtype=np.int64)).tobytes())
        if chip.index is not None:
            digest.update(np.ascontiguousarray(np.asarray(chip.index, dtype=np.int64)).tobytes())
        if chip.pin_end_ps is not None:
            digest.update(np.ascontiguousarray(np.asarray(chip.pin_end_ps, dtype=np.int64)).tobytes())
        digest.update(repr(sorted((int(s), k) for s, k in chip.link_events)).encode())
    return digest.hexdigest()[:32]


def digest_scene(modules, case):
    config_module, model, scene = modules
    stimulus, _ = scene.generate(case)
    _, _, stops = scene._scan_program(case, stimulus.config, stimulus.origin)
    output = model.run(stimulus)
    return dict(results=len(output.results), result_digest=_hash_lines(result_lines(output)),
                counter_digest=_hash_lines(counter_lines(output, config_module)),
                stimulus_digest=stimulus_digest(stimulus, stops))


def import_model(model_folder):
    sys.path.insert(0, str(Path(model_folder).resolve()))
    from stemmodel import config, model, scene
    return config, model, scene


def format_line(name, variant, values):
    return '%-22s %-6s %8d %s %s %s' % (name, variant, values['results'], values['result_digest'],
                                        values['counter_digest'], values['stimulus_digest'])


def read_digests(path=DIGEST_FILE):
    table = {}
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if not text.strip() or text.startswith('#'):
            continue
        fields = text.split()
        if len(fields) != 6:
            raise ValueError('%s:%d: expected NAME VARIANT RESULTS RESULT_DIGEST COUNTER_DIGEST STIMULUS_DIGEST'
                             % (path, number))
        table[(fields[0], fields[1])] = dict(results=int(fields[2]), result_digest=fields[3],
                                             counter_digest=fields[4], stimulus_digest=fields[5])
    return table


def main():
    parser = argparse.ArgumentParser(description='Per-scene digests of the model outputs that the testbenches compare.')
    parser.add_argument('--root', default=str(CHECKOUT), help='checkout whose model and scenes are used')
    parser.add_argument('--out', help='digest file to write (default: print)')
    parser.add_argument('--skip-slow', action='store_true', help='leave out the full-size scenes')
    parser.add_argument('names', nargs='*', help='only these scenes')
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    modules = import_model(root / 'model')
    drift = bench_drift(root)
    lines = ['# Generated by tests/model/release_digests.py on the model and scenes of release 1.0 (commit',
             '# e5f5e81). Do not edit. Columns: scene, variant (file as written, bench with the clock offsets',
             '# that the top-level bench adds), results, then digests of the expected results, the counters',
             '# and the stimulus.']
    for path, variants in scene_files(root):
        if arguments.names and path.stem not in arguments.names:
            continue
        if arguments.skip_slow and path.stem in SLOW:
            continue
        for variant in variants:
            case = load(modules[2], path, variant, drift)
            if case is None:
                continue
            started = time.time()
            line = format_line(path.stem, variant, digest_scene(modules, case))
            lines.append(line)
            print('%s  (%.0f s)' % (line, time.time() - started), file=sys.stderr, flush=True)
    text = '\n'.join(lines) + '\n'
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
