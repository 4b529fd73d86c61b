import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
import concurrent.futures
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_store import EXPECTATIONS
from closures import closure_times, write_closures

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / 'tests' / 'top'
SCENE_LIST = ROOT / 'tests' / 'cases' / 'top' / 'scenes.toml'

# TOP_BUILD names another folder under build/ (or an absolute one), so that runs by hand and CI do not meet
BUILD = ROOT / 'build' / os.environ.get('TOP_BUILD', 'top')
VECTORS = BUILD / 'vectors'
BINARY = BUILD / 'obj' / 'Vtb_top'
WORD_BINARY = BUILD / 'obj_words' / 'Vtb_top'
SDRAM_MODEL = ROOT / 'sim' / 'sdram_model.sv'
SDRAM_BOARD = ROOT / 'sim' / 'sdram_board.sv'
STORE_LOG2 = 21

# Units that may not have landed yet, with the file that defines each in the design
UNITS = {
    'timebase': 'rtl/scan/timebase.v',
    'scan': 'rtl/scan/scan.v',
    'lane': 'rtl/lane/lane.v',
    'acc_bank': 'rtl/acc/acc_bank.v',
    'merge': 'rtl/merge/merge.v',
    'eth_top': 'rtl/eth/eth_top.v',
    'rx_link': 'rtl/rx/rx_link.v',
    'ctrl': 'rtl/ctrl/ctrl.v',
}

# Warnings switched off for the bench build, each for a reason given in the testbench notes
WAIVERS = ['-Wno-ZERODLY']

# sdram_io keeps the board's read capture, since the bench delays the SDRAM pins as the board does
PARAMETERS = []

# Offset of each chip's forwarded clock from the shared reference, for every scenario that sets none
DRIFT_PPM = [100.0, -100.0, 50.0, -50.0]

LATENCY_LIMIT_US = 1000.0

# Power-up training repeats its sweep until two sweeps agree, about 400 us in the bench; the
# limit leaves room for repeated sweeps
POWER_UP_US = 1500
RETRAIN_LIMIT_US = 1000.0
TICKS_PER_US = 640


def fail(text):
    print('error: %s' % text, file=sys.stderr)
    sys.exit(2)


def defined_modules(path):
    return set(re.findall(r'^\s*module\s+(\w+)', path.read_text(), re.M))


def source_files(forced_stubs):
    """Design, primitive models and bench, with a stub for every unit whose module is not in rtl/."""
    design = sorted((ROOT / 'rtl').glob('*/*.v'))
    primitives = sorted((ROOT / 'sim' / 'primitives').glob('*.v'))
    if not design or not primitives or not SDRAM_MODEL.is_file() or not SDRAM_BOARD.is_file():
        fail('no design, primitive models or SDRAM model found')
    defined = {}
    for path in design:
        for module in defined_modules(path):
            defined[module] = path
    stubs = []
    for unit in UNITS:
        if unit in forced_stubs or unit not in defined:
            stub = BENCH / 'stubs' / (unit + '.v')
            if not stub.is_file():
                fail('unit %s is missing and has no stub' % unit)
            stubs.append(unit)
            if unit in defined:
                owner = defined[unit]
                design = [path for path in design if path != owner or defined_modules(path) - {unit}]
                if owner in design:
                    fail('%s defines %s beside other modules, cannot replace it by the stub' % (owner, unit))
    files = design + primitives + [BENCH / 'stubs' / (unit + '.v') for unit in stubs]
    files += [BENCH / 'bench.vlt', SDRAM_MODEL, SDRAM_BOARD, BENCH / 'chip_driver.sv', BENCH / 'eth_host.sv',
              BENCH / 'tb_top.sv']
    return files, stubs


def store_binary(store_log2, folder=BUILD):
    """The bench built with a smaller frame store, for the scenes that name one."""
    return folder / ('obj' if store_log2 == STORE_LOG2 else 'obj_store%d' % store_log2) / 'Vtb_top'


def parameters(store_log2=STORE_LOG2):
    return PARAMETERS + ([] if store_log2 == STORE_LOG2 else ['-GSTORE_LOG2=%d' % store_log2])


def build(forced_stubs, jobs, trace=False, words=False, store_log2=STORE_LOG2):
    files, stubs = source_files(forced_stubs)
    BUILD.mkdir(parents=True, exist_ok=True)
    mdir = BUILD / ('obj_trace' if trace else 'obj_words' if words else 'obj')
    if store_log2 != STORE_LOG2:
        mdir = store_binary(store_log2).parent
    if not trace:
        (BUILD / 'stubs.txt').write_text(''.join(unit + '\n' for unit in stubs))
    command = ['verilator', '--binary', '--timing', '-O2', '--x-initial', '0', '--x-assign', '0',
               '--timescale-override', '1ps/1ps', '--top-module', 'tb_top', '-CFLAGS', '-O2',
               '--Mdir', str(mdir), '-j', str(jobs), '-o', 'Vtb_top'] + WAIVERS + parameters(store_log2)
    command += [str(p) for p in files]
    if trace:
        command[1:1] = ['--trace-fst', '-DTRACE']
    if words:
        command[1:1] = ['-DWORD_INJECT']
    if shutil.which('verilator') is None:
        fail('verilator is not on PATH')
    print('building with stubs for: %s' % (', '.join(stubs) or 'nothing'))
    started = time.time()
    result = subprocess.run(command, cwd=BUILD, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = BUILD / ('build.log' if mdir.name == 'obj' else 'build_%s.log' % mdir.name)
    log.write_text(result.stdout)
    if result.returncode != 0 or not (mdir / 'Vtb_top').is_file():
        print(result.stdout[-6000:])
        fail('verilator build failed, see %s' % log)
    print('built in %.0f s' % (time.time() - started))
    return stubs


def load_scenes():
    if not SCENE_LIST.is_file():
        fail('missing %s' % SCENE_LIST)
    with open(SCENE_LIST, 'rb') as handle:
        scenes = tomllib.load(handle).get('scene', [])
    table = {}
    for scene in scenes:
        for key in ('name', 'scenario', 'set'):
            if key not in scene:
                fail('a scene in %s lacks %s' % (SCENE_LIST, key))
        if scene['name'] in table:
            fail('scene %s listed twice' % scene['name'])
        table[scene['name']] = scene
    return table


def scenario_path(scenario):
    if scenario.endswith('.toml'):
        return Path(scenario).resolve()
    for folder in (ROOT / 'tests' / 'cases' / 'top', ROOT / 'tests' / 'cases' / 'scenes'):
        if (folder / (scenario + '.toml')).is_file():
            return folder / (scenario + '.toml')
    fail('no scenario %s' % scenario)


def bench_scenario(scenario):
    """The scenario file as the bench runs it, with the chips' clock offsets added where it sets none."""
    source = scenario_path(scenario)
    text = source.read_text()
    with open(source, 'rb') as handle:
        link = tomllib.load(handle).get('link', {})
    if 'drift_ppm' in link:
        return source
    setting = 'drift_ppm = [%s]\n' % ', '.join('%.1f' % value for value in DRIFT_PPM)
    if link:
        text, count = re.subn(r'^\[link\][ \t]*\n', lambda match: match.group(0) + setting, text, count=1, flags=re.M)
        if count != 1:
            fail('%s has a link table that the bench cannot extend' % source)
    else:
        text += '\n[link]\n' + setting
    target = BUILD / 'scenarios' / source.name
    target.parent.mkdir(parents=True, exist_ok=True)
    if not target.is_file() or target.read_text() != text:
        target.write_text(text)
    with open(target, 'rb') as handle:
        if tomllib.load(handle).get('link', {}).get('drift_ppm') != DRIFT_PPM:
            fail('the clock offsets did not reach %s' % target)
    return target


def generate(scenarios, out=VECTORS, link_file=None):
    for scenario in scenarios:
        command = [sys.executable, str(ROOT / 'scripts' / 'gen_vectors.py'), str(bench_scenario(scenario)),
                   '--out', str(out)]
        if link_file:
            command += ['--link-file', str(link_file)]
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            return 'vector generation for %s failed: %s' % (scenario, result.stdout.strip()[-2000:])
    return None


def default_limit_us(parts):
    """Power-up and training, setup before the origin and the packet flush, plus the scene itself."""
    limit = POWER_UP_US
    for part in parts:
        timing = VECTORS / part / 'timing.txt'
        end_ps = 0
        if timing.is_file():
            for line in timing.read_text().splitlines():
                if line.startswith('end_ps '):
                    end_ps = int(line.split()[1])
        limit += end_ps // 1000000 + 1000
    return limit


def parts_of(scene):
    parts = [scene['scenario']]
    if 'second' in scene:
        parts.append(scene['second'])
    return parts


STORE_KINDS = ('resend', 'hold', 'release', 'read', 'reset_resend')


def store_actions(scene, vectors):
    """The scene's frame store actions as the bench reads them. Each comes at a time after the origin, or a
    delay after the closure of a position of the first part."""
    closures = None
    lines = []
    for entry in scene.get('store', []):
        kind = entry.get('kind')
        if kind not in STORE_KINDS:
            raise ValueError('store action of kind %r' % kind)
        if 'after' in entry:
            if closures is None:
                closures = closure_times(vectors)
            key = tuple(entry['after'])
            if key not in closures:
                raise ValueError('store action after frame %d position %d, which the scene does not have' % key)
            at = closures[key] + 1e6 * entry.get('delay_us', 0.0)
        else:
            at = 1e6 * entry.get('at_us', 0.0)
        if kind in ('resend', 'reset_resend'):
            if entry.get('expect') not in EXPECTATIONS:
                raise ValueError('resend request with expectation %r' % entry.get('expect'))
            fields = (kind, entry['frame'], entry['position'], entry['count'], entry['expect'])
        else:
            fields = ('hold' if kind != 'read' else 'read', 1 if kind == 'hold' else 0, 0, 0, 'none')
        lines.append('%d %s %d %d %d %s\n' % ((int(at),) + fields))
    return ''.join(lines)


def retrain_times(scene, out, vectors):
    """Detection to lock and fault clear to lock of the scene's one retrain, from the measured stamps. Returns the
    text for the PASS line and the problems."""
    chip = scene['retrain_chip']
    with open(scenario_path(scene['scenario']), 'rb') as handle:
        case = tomllib.load(handle)
    faults = [item for kind in ('lost_pair', 'dropped_clock') for item in case.get(kind, [])
              if item.get('chip') == chip and 'duration_us' in item]
    if len(faults) != 1:
        return '', ['the scenario has %d faults that clear on chip %d, the scene measures one' % (len(faults), chip)]
    clear_us = faults[0]['time_us'] + faults[0]['duration_us']
    origin = None
    for line in (vectors / 'timing.txt').read_text().splitlines():
        if line.startswith('origin '):
            origin = int(line.split()[1])
    events = {}
    measured = out / 'links_measured.txt'
    for line in (measured.read_text().splitlines() if measured.is_file() else []):
        fields = line.split()
        if len(fields) == 4 and fields[0] == '0':
            events.setdefault(int(fields[1]), []).append((fields[2], int(fields[3])))
    problems = ['chip %d had link events %s, only chip %d retrains' % (other, events[other], chip)
                for other in sorted(events) if other != chip]
    kinds = [kind for kind, _ in events.get(chip, [])]
    if origin is None or kinds != ['down', 'up']:
        return '', problems + ['chip %d link events %s, expected one down and one up' % (chip, kinds)]
    down, up = (stamp for _, stamp in events[chip])
    wrap = 1 << 36
    lock_us = ((up - down) % wrap) / TICKS_PER_US
    clear_to_lock_us = ((up - origin) % wrap) / TICKS_PER_US - clear_us
    into_search_us = clear_us - ((down - origin) % wrap) / TICKS_PER_US
    for name, value in (('detection to lock', lock_us), ('fault clear to lock', clear_to_lock_us)):
        if not 0 < value <= RETRAIN_LIMIT_US:
            problems.append('chip %d %s %.1f us, outside 0 to %g us' % (chip, name, value, RETRAIN_LIMIT_US))
    text = ', chip %d detection to lock %.1f us, fault clear to lock %.1f us (cleared %.1f us after detection)' % (
        chip, lock_us, clear_to_lock_us, into_search_us)
    return text, problems


def run_scene(scene, stubs, binary=None, build_dir=BUILD):
    name = scene['name']
    out = build_dir / name
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    log = open(out / 'run.log', 'w')
    started = time.time()
    if binary is None:
        binary = store_binary(scene.get('store_log2', STORE_LOG2))

    def note(text):
        log.write(text + '\n')
        log.flush()

    parts = parts_of(scene)
    limit_us = scene.get('limit_us', default_limit_us(parts))
    vectors = VECTORS / parts[0]
    try:
        actions = store_actions(scene, vectors)
    except (ValueError, KeyError) as error:
        note('store actions: %s' % error)
        return name, False, 'bad store actions', time.time() - started
    if 'corrupt' in scene:
        # A copy of the vectors with one unreadable line, which the bench must refuse
        vectors = out / 'vectors' / parts[0]
        shutil.copytree(VECTORS / parts[0], vectors)
        with open(vectors / scene['corrupt'], 'a') as handle:
            handle.write('not a record\n')
    command = [str(binary), '+vectors=%s' % vectors, '+out=%s' % out, '+limit_us=%d' % limit_us]
    if 'plant' in scene:
        command.append('+plant=%s' % scene['plant'])
    command += scene.get('plusargs', [])
    if len(parts) > 1:
        command.append('+vectors_b=%s' % (VECTORS / parts[1]))
    if 'reset' in scene:
        command += ['+reset=%s' % scene['reset'], '+reset_at_ns=%d' % int(scene['reset_at_us'] * 1000)]
    if scene.get('closed_by_reset'):
        command.append('+dropped_before_t0')
    if actions:
        (out / 'store_actions.txt').write_text(actions)
        command.append('+store_actions=%s' % (out / 'store_actions.txt'))
    note(' '.join(command))
    # The wall limit only catches a hung simulation. It is generous because CI runs the scenes beside five other
    # steps on the same cores.
    wall_limit = scene.get('wall_s', max(1500, limit_us // 4))
    try:
        result = subprocess.run(command, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=wall_limit)
        (out / 'sim.log').write_text(result.stdout)
        note('simulation exit %d after %.0f s' % (result.returncode, time.time() - started))
        if result.returncode != 0:
            note(result.stdout[-3000:])
    except subprocess.TimeoutExpired as expired:
        (out / 'sim.log').write_text((expired.stdout or b'').decode(errors='replace') if isinstance(expired.stdout, bytes)
                                     else (expired.stdout or ''))
        note('simulation killed after %d s of wall time' % wall_limit)
        return name, False, 'wall time limit', time.time() - started

    # A planted fault passes only when the bench stops on the check that it was planted in
    if 'expect_fail' in scene:
        log_text = (out / 'sim.log').read_text()
        caught = scene['expect_fail'] in log_text and 'RESULT FAIL' in log_text
        note('planted %s: %s' % (scene['plant'], 'caught' if caught else 'not caught'))
        return name, caught, '' if caught else 'planted fault not caught', time.time() - started

    # Measured link events go back to the model
    measured = {}
    links = out / 'links_measured.txt'
    if links.is_file():
        for line in links.read_text().splitlines():
            fields = line.split()
            if len(fields) == 4:
                measured.setdefault(int(fields[0]), []).append(' '.join(fields[1:]))
    verdicts = []
    latencies = []
    expected_dirs = []
    extras = []
    for index, scenario in enumerate(parts):
        expected = VECTORS / scenario
        estimated = (expected / 'link.txt').read_text().strip() if (expected / 'link.txt').is_file() else ''
        if measured.get(index) or estimated:
            link_file = out / ('links_part%d.txt' % index)
            link_file.write_text(''.join(line + '\n' for line in measured.get(index, [])))
            note('part %d: estimated link events [%s], measured [%s]' % (index, estimated.replace('\n', '; '),
                                                                          '; '.join(measured.get(index, []))))
            error = generate([scenario], out / 'model', link_file)
            if error:
                note(error)
                return name, False, 'model rerun failed', time.time() - started
            expected = out / 'model' / Path(scenario).stem
        expected_dirs.append(expected)
        closures = out / ('closures_part%d.txt' % index)
        try:
            write_closures(expected, closures)
        except ValueError as error:
            note('closure times of part %d: %s' % (index, error))
            return name, False, 'no closure times', time.time() - started
        check = [sys.executable, str(BENCH / 'check_results.py'), '--expected', str(expected), '--captured', str(out),
                 '--part', str(index), '--closures', str(closures), '--latency-limit-us', str(LATENCY_LIMIT_US)]
        if len(parts) > 1:
            # A time reset and a T0 number the second part's frames on from the first part's
            check += ['--split', 'frame' if scene.get('reset') in ('time', 't0') else 'arrival']
            if index == 0 and scene.get('whole_first_part'):
                check += ['--counters', 'counters_a.txt']
            elif index == 0:
                check += ['--mode', 'prefix', '--counters', 'none']
        elif scene.get('reset') == 'eth':
            check += ['--mode', 'gap']
        if index == 0 and scene.get('touched_flagged'):
            check.append('--touched-flagged')
        if index == 0 and scene.get('closed_by_reset'):
            check.append('--closed-by-reset')
        result = subprocess.run(check, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        note('check of part %d:\n%s' % (index, result.stdout))
        verdicts.append(result.returncode == 0)
        worst = re.search(r'latency .*: worst ([0-9.]+) us', result.stdout)
        if worst:
            latencies.append(worst.group(1))
        if 'report_fill' in scene.get('pass_line', []):
            fill = re.search(r'report ([0-9 ]+) of 16', result.stdout)
            extras.append(', report FIFO fill %s of 16' % (fill.group(1).replace(' ', '/') if fill else 'not seen'))
        reset_closed = re.search(r'closed by the reset: (.*)', result.stdout)
        if reset_closed:
            extras.append(', ' + reset_closed.group(1))

    if 'retrain_chip' in scene:
        text, problems = retrain_times(scene, out, expected_dirs[0] if expected_dirs else vectors)
        note('retrain: %s\n%s' % (text, '\n'.join(problems)))
        verdicts.append(not problems and bool(text))
        extras.append(text)

    # The frame store over the whole scene: memory model, counters, registers and resends
    check = [sys.executable, str(BENCH / 'check_store.py'), '--captured', str(out), '--expected', str(expected_dirs[0]),
             '--store-log2', str(scene.get('store_log2', STORE_LOG2))]
    if len(parts) > 1:
        check.append('--two-parts')
    if any(entry.get('kind') == 'reset_resend' for entry in scene.get('store', [])):
        check.append('--reset-request')
    if 'resend_rate' in scene:
        check += ['--resend-rate', str(scene['resend_rate'])]
    result = subprocess.run(check, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    note('check of the frame store:\n%s' % result.stdout)
    verdicts.append(result.returncode == 0)
    rate = re.search(r'^resend rate (.*)$', result.stdout, re.M)
    if rate:
        extras.append(', resend rate ' + rate.group(1))
    passed = all(verdicts) and bool(verdicts)
    reason = ', latency ' + ' and '.join('%s us' % value for value in latencies) if latencies else ''
    reason += ''.join(extras)
    if not passed:
        reason = 'see %s' % (out / 'run.log')
    if stubs:
        reason = 'stubs in the build (%s), checks %s' % (', '.join(stubs), 'passed' if passed else 'failed')
        passed = False
    return name, passed, reason, time.time() - started


def run_checker_tests():
    started = time.time()
    BUILD.mkdir(parents=True, exist_ok=True)
    log = ''
    ok = True
    for test in ('test_check_results.py', 'test_check_store.py'):
        result = subprocess.run([sys.executable, str(BENCH / test)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        log += result.stdout
        ok = ok and result.returncode == 0
    (BUILD / 'check_results_tests.log').write_text(log)
    return 'check_results_self_test', ok, '' if ok else 'see %s' % (BUILD / 'check_results_tests.log'), \
        time.time() - started


def run_host_checks():
    """The host model alone against frames that each carry one fault."""
    name = 'host_checks'
    started = time.time()
    out = BUILD / name
    out.mkdir(parents=True, exist_ok=True)
    # The bench is 6 MB of C++ that simulates for a fraction of a second, so it is compiled without optimization
    command = ['verilator', '--binary', '--timing', '-O2', '-MAKEFLAGS', 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0',
               '--top-module', 'tb_host_checks', '--Mdir', str(out / 'obj'), '-j', '4', '-o', 'Vtb_host_checks']
    command += WAIVERS + [str(BENCH / 'tb_host_checks.sv'), str(BENCH / 'eth_host.sv')]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = result.stdout
    if result.returncode == 0:
        result = subprocess.run([str(out / 'obj' / 'Vtb_host_checks')], cwd=out, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
        log += result.stdout
    (out / 'sim.log').write_text(log)
    ok = 'RESULT PASS' in log
    return name, ok, '' if ok else 'see %s' % (out / 'sim.log'), time.time() - started


def run_xcheck(plant):
    """Icarus run of the whole design, four-state, with constant pins after the power-up reset."""
    name = 'xcheck_icarus' + ('_planted' if plant else '')
    started = time.time()
    out = BUILD / name
    out.mkdir(parents=True, exist_ok=True)
    if shutil.which('iverilog') is None or shutil.which('vvp') is None:
        return name, False, 'iverilog or vvp not on PATH', 0.0
    files, stubs = source_files([])
    sources = [str(p) for p in files
               if p.name not in ('bench.vlt', 'sdram_model.sv', 'chip_driver.sv', 'eth_host.sv', 'tb_top.sv')]
    if stubs:
        return name, False, 'units missing for the four-state run: %s' % ', '.join(stubs), 0.0
    command = ['iverilog', '-g2012', '-s', 'tb_xcheck', '-o', str(out / 'tb_xcheck.vvp')]
    if plant:
        command.append('-DPLANT_UNKNOWN')
    result = subprocess.run(command + [str(BENCH / 'tb_xcheck.sv')] + sources, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    log = result.stdout
    if result.returncode == 0:
        result = subprocess.run(['vvp', '-n', str(out / 'tb_xcheck.vvp')], cwd=out, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1200)
        log += result.stdout
    (out / 'sim.log').write_text(log)
    verdict = 'RESULT PASS' in log
    failed = 'RESULT FAIL' in log
    ok = failed if plant else verdict
    reason = '' if ok else ('planted unknown not caught' if plant else 'see %s' % (out / 'sim.log'))
    return name, ok, reason, time.time() - started


def run_after(build_job, scene, binary):
    """A scene waits for its build of the bench."""
    started = time.time()
    try:
        stubs = build_job.result()
    except (SystemExit, Exception) as error:
        return scene['name'], False, 'build failed: %s' % error, time.time() - started
    return run_scene(scene, stubs, binary)


def scene_order(names, scenes):
    """Longest first by simulated time, with the planted bench faults last because most of them stop early."""
    def length(name):
        scene = scenes[name]
        return 'expect_fail' in scene, -scene.get('limit_us', default_limit_us(parts_of(scene)))
    return sorted(names, key=length)


def run_many(names, scenes, jobs, extra=(), binary=BINARY, builds=None):
    """The main build and the tasks in extra start at once. The scenes start once the vectors are written, longest
    first, and each waits for its build."""
    scenarios = sorted({part for name in names for part in parts_of(scenes[name])})
    results = []
    with ThreadPoolExecutor(max_workers=len(builds) + len(extra) + len(scenarios)) as pool, \
            ThreadPoolExecutor(max_workers=jobs) as scene_pool:
        # A build with a smaller frame store serves one scene, so it waits for the main build instead of slowing it
        pending = {STORE_LOG2: pool.submit(builds[STORE_LOG2])}
        for size, task in builds.items():
            if size != STORE_LOG2:
                pending[size] = pool.submit(lambda task=task: (pending[STORE_LOG2].result(), task())[1])
        jobs_list = [pool.submit(task) for task in extra]
        vectors = [pool.submit(generate, [scenario]) for scenario in scenarios]
        errors = [error for error in (job.result() for job in vectors) if error]
        if errors:
            print('\n'.join(errors))
            results += [(name, False, 'vectors', 0.0) for name in names]
        else:
            for name in scene_order(names, scenes):
                size = scenes[name].get('store_log2', STORE_LOG2)
                jobs_list.append(scene_pool.submit(run_after, pending[size], scenes[name],
                                                   None if binary == BINARY else binary))
        for job in concurrent.futures.as_completed(jobs_list):
            results.append(job.result())
            name, ok, reason, seconds = results[-1]
            if ok:
                print('PASS %s (%.0f s)%s' % (name, seconds, reason), flush=True)
            else:
                print('FAIL %s (%.0f s): %s' % (name, seconds, reason), flush=True)
    passed = sum(ok for _, ok, _, _ in results)
    print('%d passed, %d failed' % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser(description='Build and run the top-level testbench scenes.')
    parser.add_argument('action', choices=('build', 'run', 'test', 'long', 'list'))
    parser.add_argument('scenes', nargs='*')
    parser.add_argument('--stub', action='append', default=[], help='use the bench stub for this unit')
    parser.add_argument('--jobs', type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument('--no-build', action='store_true', help='use the binary that is there')
    parser.add_argument('--trace', action='store_true',
                        help='build obj_trace/Vtb_top with FST tracing (+trace=FILE +trace_from_us=N)')
    parser.add_argument('--words', action='store_true',
                        help='inject the words behind the IDDRX2F instead of driving the pins')
    arguments = parser.parse_args()

    scenes = load_scenes()
    if arguments.action == 'list':
        for scene in scenes.values():
            print('%-16s %-8s %s' % (scene['name'], scene['set'], ' + '.join(parts_of(scene))))
        return 0
    if arguments.action == 'build':
        build(arguments.stub, arguments.jobs, arguments.trace, arguments.words)
        return 0
    if arguments.trace:
        fail('a traced binary is run by hand, see the testbench notes')

    if arguments.action == 'run':
        names = arguments.scenes
        unknown = [name for name in names if name not in scenes]
        if not names or unknown:
            fail('name the scenes to run (unknown: %s)' % ', '.join(unknown))
    else:
        wanted = 'ci' if arguments.action == 'test' else 'long'
        names = [name for name, scene in scenes.items() if scene['set'] == wanted]
    binary = WORD_BINARY if arguments.words else BINARY
    sizes = sorted({scenes[name].get('store_log2', STORE_LOG2) for name in names} - {STORE_LOG2})
    if arguments.words and sizes:
        fail('word mode has no build with a smaller frame store')

    # The main build has the full frame store and takes every job
    def recorded_stubs():
        return (BUILD / 'stubs.txt').read_text().split() if (BUILD / 'stubs.txt').is_file() else []

    builds = {}
    for size in [STORE_LOG2] + sizes:
        if arguments.no_build and (binary if size == STORE_LOG2 else store_binary(size)).is_file():
            builds[size] = recorded_stubs
        elif size == STORE_LOG2:
            builds[size] = lambda: build(arguments.stub, arguments.jobs, words=arguments.words)
        else:
            builds[size] = lambda size=size: build(arguments.stub, arguments.jobs, store_log2=size)
    extra = []
    if arguments.action == 'test':
        extra = [run_checker_tests, run_host_checks, lambda: run_xcheck(False), lambda: run_xcheck(True)]
    return run_many(names, scenes, arguments.jobs, extra, binary, builds)


if __name__ == '__main__':
    sys.exit(main())
