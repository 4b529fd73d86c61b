#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / 'tests' / 'netlist'
TOP_BENCH = ROOT / 'tests' / 'top'
SCENARIO = ROOT / 'tests' / 'cases' / 'netlist' / 'smoke.toml'
NETLIST_JSON = ROOT / 'build' / 'synth' / 'pothos_stem.json'

# Planted fault for a run by hand: a LUT4 behind this result bit (com_x bit 2) gets its INIT inverted.
PLANT_BIT = 110
PLANTS = ('lut',)


def fail(text):
    print('FAIL netlist smoke test: %s' % text)
    print('0 passed, 1 failed')
    sys.exit(1)


def run(command, log, cwd=None, timeout=None):
    started = time.time()
    with open(log, 'w') as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode, time.time() - started


def stage(name, inputs, outputs):
    """The project's stage runner, which skips a step whose inputs and command are unchanged."""
    return [sys.executable, str(ROOT / 'scripts' / 'run_stage.py'), name, '--inputs'] + [str(path) for path in inputs] + \
        ['--outputs'] + [str(path) for path in outputs] + ['--']


def yosys_cells():
    """The installed Yosys ECP5 cell models, used in place. DP16KD and MULT18X18D are only black boxes
    there, so those two come from this folder."""
    datdir = subprocess.run(['yosys-config', '--datdir'], stdout=subprocess.PIPE, text=True).stdout.strip()
    ecp5 = Path(datdir) / 'ecp5'
    files = [ecp5 / 'common_sim.vh', ecp5 / 'ccu2c_sim.vh', Path(datdir) / 'simcells.v']
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail('Yosys cell models not found: %s' % ', '.join(missing))
    return ecp5, files + [BENCH / 'cells' / 'DP16KD.v', BENCH / 'cells' / 'MULT18X18D.v']


def plant_lut(netlist, planted, bit):
    """Copies the netlist with one LUT4 INIT inverted: the first LUT4 found walking back from the flip-flop
    that holds result bit `bit`, through flip-flops only."""
    text = netlist.read_text()
    net = r'\store.result_data [%d]' % bit
    for _ in range(12):
        lut = re.search(r"LUT4 #\(\s*\.INIT\(16'h([0-9a-fA-F]{4})\)\s*\) (\S+)\s*\(((?:(?!\);).)*?)\.Z\(%s\s*\)"
                        % re.escape(net), text, re.S)
        if lut is not None:
            inverted = '%04x' % (0xFFFF ^ int(lut.group(1), 16))
            planted.write_text(text[:lut.start(1)] + inverted + text[lut.start(1) + 4:])
            return 'LUT4 %s behind result bit %d, INIT %s inverted to %s' % (lut.group(2), bit, lut.group(1),
                                                                              inverted)
        flop = re.search(r'TRELLIS_FF #\(((?:(?!\);).)*?)\.DI\(([^()]*?)\),((?:(?!\);).)*?)\.Q\(%s\s*\)'
                         % re.escape(net), text, re.S)
        if flop is None:
            break
        net = flop.group(2).strip()
    fail('no LUT4 found behind result bit %d' % bit)


def main():
    parser = argparse.ArgumentParser(description='Smoke test of the synthesized netlist against the bit-exact model.')
    parser.add_argument('--build', default=str(ROOT / 'build' / 'netlist'), help='folder for products')
    parser.add_argument('--json', default=str(NETLIST_JSON), help='netlist that make synth writes')
    parser.add_argument('--rtl', action='store_true', help='run the same bench on the RTL, to check the bench')
    parser.add_argument('--plant', choices=PLANTS, help='plant a fault in a copy of the netlist')
    parser.add_argument('--jobs', type=int, default=max(4, (os.cpu_count() or 8) // 2))
    parser.add_argument('--limit-us', type=int, default=2000)
    parser.add_argument('--wall-s', type=int, default=1500)
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    name = 'rtl' if arguments.rtl else 'planted_' + arguments.plant if arguments.plant else 'netlist'
    out = build / name
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tool in ('yosys', 'yosys-config', 'verilator'):
        if shutil.which(tool) is None:
            fail('%s not on PATH' % tool)
    times = {}

    # VECTORS AND MODEL
    os.environ['TOP_BUILD'] = str(build)
    sys.path.insert(0, str(TOP_BENCH))
    import run_scenes
    from closures import write_closures
    started = time.time()
    vectors = build / 'vectors'
    error = run_scenes.generate([str(SCENARIO)], out=vectors)
    if error:
        fail(error)
    expected = vectors / SCENARIO.stem
    times['vectors and model'] = time.time() - started

    # NETLIST
    defines = []
    if arguments.rtl:
        design = sorted((ROOT / 'rtl').glob('*/*.v'))
        defines = ['+define+TIME_COUNT=dut.timebase.count']
        includes = []
    else:
        json = Path(arguments.json)
        if not json.is_file():
            fail('no synthesized netlist at %s, run make synth first' % json)
        netlist = build / 'pothos_stem_netlist.v'
        code, times['write_verilog'] = run(stage('netlist_verilog', [json], [netlist]) +
                                           ['yosys', '-q', '-p', 'read_json %s; write_verilog -noattr %s'
                                            % (json, netlist)], build / 'write_verilog.log', cwd=ROOT)
        if code != 0 or not netlist.is_file():
            fail('write_verilog failed, see %s' % (build / 'write_verilog.log'))
        if arguments.plant:
            planted = build / 'planted_netlist.v'
            print('planted: %s' % plant_lut(netlist, planted, PLANT_BIT))
            netlist = planted
        ecp5, cells = yosys_cells()
        design = [netlist] + cells
        includes = ['-I%s' % ecp5]

    # BUILD
    # Warnings are not fatal here, because the Yosys cell library raises them (ignored specify blocks,
    # initial assignments), and that library is used as installed. PINMISSING is off because the netlist
    # leaves the unused pins of 66,000 cells open, and printing each of them took half a minute. The code
    # that runs once is compiled without optimization, which halves the C++ time of the netlist. The build
    # is the longest stage of the CI's longest chain, so it takes half the cores.
    primitives = sorted((ROOT / 'sim' / 'primitives').glob('*.v'))
    bench = [TOP_BENCH / 'bench.vlt', ROOT / 'sim' / 'sdram_model.sv', TOP_BENCH / 'chip_driver.sv',
             TOP_BENCH / 'eth_host.sv', BENCH / 'tb_netlist.sv']
    sources = design + primitives + bench
    binary = build / ('obj_' + name) / 'Vtb_netlist'
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-ZERODLY', '-Wno-PINMISSING',
               '--timescale-override', '1ps/1ps',
               '--top-module', 'tb_netlist', '-MAKEFLAGS', 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1',
               '--Mdir', str(binary.parent), '-j', str(arguments.jobs), '-o', binary.name]
    command += includes + defines + [str(path) for path in sources]
    code, times['verilator build'] = run(stage('netlist_bench_' + name, sources, [binary]) + command,
                                         out / 'build.log', cwd=ROOT)
    if code != 0 or not binary.is_file():
        fail('verilator build failed, see %s' % (out / 'build.log'))

    # SIMULATION AND COMPARISON
    try:
        code, times['simulation'] = run([str(binary), '+vectors=%s' % expected, '+out=%s' % out,
                                         '+limit_us=%d' % arguments.limit_us], out / 'sim.log', cwd=out,
                                        timeout=arguments.wall_s)
    except subprocess.TimeoutExpired:
        fail('simulation killed after %d s' % arguments.wall_s)
    closures = out / 'closures.txt'
    try:
        write_closures(expected, closures)
    except ValueError as error:
        fail('closure times: %s' % error)
    result = subprocess.run([sys.executable, str(TOP_BENCH / 'check_results.py'), '--expected', str(expected),
                             '--captured', str(out), '--closures', str(closures)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / 'check.log').write_text(result.stdout)
    verdict = [line for line in (out / 'sim.log').read_text().splitlines() if line.startswith('RESULT')]
    ok = result.returncode == 0 and code == 0
    print(result.stdout.rstrip())
    print(' '.join(verdict))
    print('times: ' + ', '.join('%s %.0f s' % item for item in times.items()))
    if arguments.plant:
        ok = not ok
        print('%s %s: planted fault %s' % ('PASS' if ok else 'FAIL', name, 'caught' if ok else 'not caught'))
    else:
        print('%s %s smoke test' % ('PASS' if ok else 'FAIL', name))
    print('%d passed, %d failed' % (ok, not ok))
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
