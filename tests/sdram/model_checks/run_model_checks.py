"""Runs every directed sequence of the SDRAM model under Verilator and Icarus; each bad one must stop with its rule."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "sdram_tests", "model_checks")
MODEL = os.path.join(ROOT, "sim", "sdram_model.sv")
BENCH = os.path.join(HERE, "tb_model_checks.sv")
TIME_LIMIT = 600

# name, extra plusargs, build, expected message (None: must pass), simulators
CASES = [
    ("good", [], "normal", None, ("verilator", "icarus")),
    ("capture_late", ["+capture_offset=5000"], "normal", "tb: read data differs", ("verilator", "icarus")),
    ("power_up_wait", [], "normal", "power-up wait", ("verilator", "icarus")),
    ("short_sequence", [], "normal", "power-up sequence", ("verilator", "icarus")),
    ("not_initialized", [], "normal", "not initialized", ("verilator", "icarus")),
    ("mode", [], "normal", "mode", ("verilator", "icarus")),
    ("trcd", [], "normal", "tRCD", ("verilator", "icarus")),
    ("trp", [], "normal", "tRP", ("verilator", "icarus")),
    ("tras_min", [], "normal", "tRAS min", ("verilator", "icarus")),
    ("tras_max", [], "long_refresh", "tRAS max", ("verilator", "icarus")),
    ("trc", ["+period=7500"], "normal", "tRC", ("verilator", "icarus")),
    ("trrd", [], "normal", "tRRD", ("verilator", "icarus")),
    ("twr", [], "normal", "tWR", ("verilator", "icarus")),
    ("trfc", [], "normal", "tRFC", ("verilator", "icarus")),
    ("tmrd", [], "normal", "tMRD", ("verilator", "icarus")),
    ("refresh_late", [], "normal", "refresh interval", ("verilator", "icarus")),
    ("refresh_late_read", [], "normal", "refresh interval", ("verilator", "icarus")),
    ("lapse_short_sequence", [], "normal", "power-up sequence", ("verilator", "icarus")),
    ("unwritten_after_lapse", [], "normal", "unwritten read", ("verilator", "icarus")),
    ("closed_bank", [], "normal", "closed bank", ("verilator", "icarus")),
    ("open_bank", [], "normal", "activate of an open bank", ("verilator", "icarus")),
    ("refresh_open", [], "normal", "refresh with a bank open", ("verilator", "icarus")),
    ("mode_open", [], "normal", "mode register with a bank open", ("verilator", "icarus")),
    ("read_cut_by_read", [], "normal", "burst interrupted", ("verilator", "icarus")),
    ("read_cut_by_precharge", [], "normal", "burst interrupted", ("verilator", "icarus")),
    ("write_cut_by_precharge", [], "normal", "burst interrupted", ("verilator", "icarus")),
    ("write_into_read", [], "normal", "burst interrupted", ("verilator", "icarus")),
    ("terminate", [], "normal", "burst interrupted", ("verilator", "icarus")),
    ("unwritten", [], "normal", "unwritten read", ("verilator", "icarus")),
    ("unwritten_masked_write", [], "normal", "unwritten read", ("verilator", "icarus")),
    ("unwritten_after_reset", [], "normal", "unwritten read", ("verilator", "icarus")),
    ("setup", [], "normal", "tIS", ("verilator", "icarus")),
    ("hold", [], "normal", "tIH", ("verilator", "icarus")),
    ("dq_setup", [], "normal", "tIS", ("verilator", "icarus")),
    ("dq_hold", [], "normal", "tIH", ("verilator", "icarus")),
    ("contention", [], "normal", "bus contention", ("verilator", "icarus")),
    ("cke", [], "normal", "CKE", ("verilator", "icarus")),
    # An X on a pin exists only in a four-state simulator.
    ("unknown", [], "normal", "unknown input", ("icarus",)),
]

BUILDS = {"normal": [], "long_refresh": ["REFRESH_PS=200000000"]}


def run(command, limit=TIME_LIMIT):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=limit)
        return result.returncode, result.stdout
    except subprocess.TimeoutExpired:
        return -1, f"time-out after {limit} s"
    except FileNotFoundError as error:
        return -2, str(error)


def build(simulator, variant, model, directory):
    output = os.path.join(directory, f"{simulator}_{variant}")
    sources = [model, BENCH]
    os.makedirs(output, exist_ok=True)
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
                   "tb_model_checks", "-Mdir", output, "-o", "tb", "-O1"]
        command += [f"-G{setting}" for setting in BUILDS[variant]] + sources
        binary = [os.path.join(output, "tb")]
    else:
        command = ["iverilog", "-g2012", "-s", "tb_model_checks", "-o", os.path.join(output, "tb.vvp")]
        command += [f"-Ptb_model_checks.{setting}" for setting in BUILDS[variant]] + sources
        binary = ["vvp", "-n", os.path.join(output, "tb.vvp")]
    code, text = run(command)
    return code, text, binary


def judge(case, code, text):
    name, _, _, expected, _ = case
    if expected is None:
        if code == 0 and re.search(r"^PASS good sequence", text, re.M) and "FATAL" not in text.upper():
            return True, "passes"
        return False, "good sequence did not pass: " + " | ".join(text.strip().splitlines()[-3:])
    if code == 0 and "END of case" in text:
        return False, "ran to its end without an error"
    if expected.startswith("tb:"):
        found = expected in text
    else:
        found = re.search(r"sdram_model \S+ at \d+ ps: " + re.escape(expected) + r": ", text) is not None
    if not found:
        lines = [line for line in text.splitlines() if "sdram_model" in line or "tb:" in line]
        return False, f"expected '{expected}', got: " + (lines[0] if lines else text.strip()[-200:])
    # the first error must be the expected one
    first = next((line for line in text.splitlines() if "sdram_model" in line or "tb:" in line), "")
    if expected not in first:
        return False, f"first error is not '{expected}': {first.strip()}"
    return True, f"stops with '{expected}'"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--model", default=MODEL, help="model source, e.g. a copy with a planted fault")
    parser.add_argument("--build", default=BUILD)
    arguments = parser.parse_args()

    binaries = {}
    failed = 0
    builds = sorted({(simulator, case[2]) for case in CASES for simulator in case[4]})
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(build, simulator, variant, arguments.model, arguments.build): (simulator, variant)
                   for simulator, variant in builds}
        for future in futures:
            code, text, binary = future.result()
            if code != 0:
                print(f"FAIL build {futures[future]}: " + " | ".join(text.strip().splitlines()[-5:]))
                failed += 1
            else:
                binaries[futures[future]] = binary

    jobs = []
    for case in CASES:
        for simulator in case[4]:
            jobs.append((case, simulator))
    passed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = []
        for case, simulator in jobs:
            binary = binaries.get((simulator, case[2]))
            if binary is None:
                futures.append((case, simulator, None))
                continue
            futures.append((case, simulator, pool.submit(run, binary + [f"+case={case[0]}"] + case[1])))
        for case, simulator, future in futures:
            if future is None:
                ok, detail = False, "not built"
            else:
                code, text = future.result()
                ok, detail = judge(case, code, text)
            print(f"{'PASS' if ok else 'FAIL'} {simulator} {case[0]}: {detail}", flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
