#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / 'tests' / 'fourstate'

# The planted register: the PHY reset flag loses its power-up reset, so eth_rst_n starts unknown and stays so.
PLANT_FILE = 'eth/eth_top.v'
PLANT_FROM = 'phy_reset_count <= 21\'d0;\n            phy_reset_done  <= 1\'b0;\n'
PLANT_TO = 'phy_reset_count <= 21\'d0;\n'
PLANT_MESSAGE = 'unknown eth control output'

# Every output and inout that the bench checks, which must be every one that the top level has and the pin plan places
CHECKED_OUTPUTS = {'t0_p', 'led', 'eth_txc', 'eth_tx_ctl', 'eth_txd', 'eth_mdc', 'eth_mdio', 'eth_rst_n', 'sdram_clk',
                   'sdram_cke', 'sdram_cs_n', 'sdram_ras_n', 'sdram_cas_n', 'sdram_we_n', 'sdram_ba', 'sdram_a',
                   'sdram_dqm', 'sdram_dq'}


def port_check(rtl):
    """The checked outputs against the top level's output and inout ports and the pins that the LPF places."""
    top = (rtl / 'top' / 'pothos_stem_top.v').read_text()
    ports = set(re.findall(r'^\s*(?:output|inout)\s+wire\s*(?:\[[^\]]*\])?\s*(\w+)', top, re.M))
    lpf = (ROOT / 'constraints' / 'pothos_stem.lpf').read_text()
    placed = set(re.findall(r'^LOCATE COMP "(\w+)(?:\[\d+\])?"', lpf, re.M))
    problems = ['%s is not checked' % port for port in sorted(ports - CHECKED_OUTPUTS)]
    problems += ['%s is checked but not an output of the top level' % port for port in sorted(CHECKED_OUTPUTS - ports)]
    problems += ['%s has no pin in the LPF' % port for port in sorted(CHECKED_OUTPUTS - placed)]
    return problems


def sources(rtl):
    design = sorted(rtl.glob('*/*.v'))
    primitives = sorted((ROOT / 'sim' / 'primitives').glob('*.v'))
    if not design or not primitives:
        raise RuntimeError('no design or primitive models under %s' % rtl)
    return [BENCH / 'tb_fourstate.sv', BENCH / 'link_source.v', BENCH / 'rgmii_host.v',
            ROOT / 'sim' / 'sdram_model.sv'] + design + primitives


def planted_copy(build, source):
    rtl = build / 'planted_rtl'
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(source, rtl)
    path = rtl / PLANT_FILE
    text = path.read_text()
    if text.count(PLANT_FROM) != 1:
        raise RuntimeError('the planted line is not found exactly once in %s' % PLANT_FILE)
    path.write_text(text.replace(PLANT_FROM, PLANT_TO))
    return rtl


def simulate(name, build, rtl, parameters, expect, limit_s):
    """Compiles and runs one part. expect is None for a clean run, or the message that must stop it."""
    started = time.time()
    out = build / name
    out.mkdir(parents=True, exist_ok=True)
    log = out / 'sim.log'
    try:
        files = sources(rtl)
    except RuntimeError as error:
        return name, False, str(error), time.time() - started
    command = ['iverilog', '-g2012', '-s', 'tb_fourstate', '-o', str(out / 'tb.vvp')]
    command += ['-Ptb_fourstate.%s=%s' % item for item in parameters.items()]
    result = subprocess.run(command + [str(path) for path in files], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    text = result.stdout
    if result.returncode == 0:
        try:
            result = subprocess.run(['vvp', '-n', str(out / 'tb.vvp')], cwd=out, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=limit_s)
            text += result.stdout
        except subprocess.TimeoutExpired as expired:
            text += (expired.stdout or b'').decode(errors='replace') if isinstance(expired.stdout, bytes) \
                else (expired.stdout or '')
            text += '\nkilled after %d s of wall time\n' % limit_s
    log.write_text(text)
    verdict = [line for line in text.splitlines() if line.startswith('RESULT ')]
    if expect is None:
        ok = len(verdict) == 1 and verdict[0].startswith('RESULT PASS')
        reason = verdict[0] if verdict else 'no verdict, see %s' % log
    else:
        ok = len(verdict) == 1 and verdict[0].startswith('RESULT FAIL') and expect in text
        reason = 'caught: %s' % expect if ok else 'planted fault not caught, see %s' % log
    return name, ok, reason, time.time() - started


def main():
    parser = argparse.ArgumentParser(description='Four-state Icarus runs of the whole image with traffic and resets.')
    parser.add_argument('--build', default=str(ROOT / 'build' / 'fourstate'), help='folder for products')
    parser.add_argument('--limit-s', type=int, default=1500, help='wall time limit of one run')
    parser.add_argument('--rtl', default=str(ROOT / 'rtl'), help='design folder to run, rtl/ unless a copy is named')
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if shutil.which('iverilog') is None or shutil.which('vvp') is None:
        print('FAIL four-state runs: iverilog or vvp not on PATH')
        print('0 passed, 4 failed')
        return 1

    problems = port_check(Path(arguments.rtl))
    print('%s output list: %s' % ('FAIL' if problems else 'PASS', '; '.join(problems) or
                                  '%d ports checked, each placed in the LPF' % len(CHECKED_OUTPUTS)))

    try:
        planted = planted_copy(build, Path(arguments.rtl))
    except (RuntimeError, OSError) as error:
        planted = None
        plant_error = str(error)
    runs = [
        ('traffic_rx_eth', Path(arguments.rtl), {'PART': 0}, None),
        ('core_time_sdram', Path(arguments.rtl), {'PART': 1}, None),
        ('planted_register', planted, {'PART': 0, 'STOP_US': 30}, PLANT_MESSAGE),
    ]
    passed = 0
    with ThreadPoolExecutor(max_workers=3) as pool:
        jobs = []
        for name, rtl, parameters, expect in runs:
            if rtl is None:
                jobs.append(None)
                continue
            jobs.append(pool.submit(simulate, name, build, rtl, parameters, expect, arguments.limit_s))
        for (name, *_), job in zip(runs, jobs):
            if job is None:
                print('FAIL %s: %s' % (name, plant_error))
                continue
            name, ok, reason, seconds = job.result()
            print('%s %s (%.0f s): %s' % ('PASS' if ok else 'FAIL', name, seconds, reason), flush=True)
            passed += ok
    passed += not problems
    print('%d passed, %d failed' % (passed, len(runs) + 1 - passed))
    return 0 if passed == len(runs) + 1 else 1


if __name__ == '__main__':
    sys.exit(main())
