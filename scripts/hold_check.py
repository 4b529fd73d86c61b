#!/usr/bin/env python3
"""Place and route a planted hold violation and its clean variant, and check what nextpnr-ecp5 reports."""
import argparse
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pnr_report import UnparsedLog, missing_sections, parse_log  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(REPO, "tests", "cases", "hold", "hold_pair.v")
LPF = os.path.join(REPO, "tests", "cases", "hold", "hold_pair.lpf")
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
TIME_LIMIT = 120

# name, GATED_CAPTURE, extra nextpnr options, expected outcome
RUNS = [
    ("planted", 1, [], "violation"),
    ("clean", 0, [], "clean"),
    ("planted-allow-fail", 1, ["--timing-allow-fail"], "violation passed"),
]


def run_tool(command, log_path):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return f"time-out after {TIME_LIMIT} s"


def check(name, gated, options, expected, args):
    folder = os.path.join(args.build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    netlist = os.path.join(folder, "hold_pair.json")

    # SYNTHESIS
    script = (f"read_slang {args.case} --top hold_pair -G GATED_CAPTURE={gated}; "
              f"synth_ecp5 -top hold_pair -json {netlist}")
    status = run_tool(["yosys", "-q", "-p", script], os.path.join(folder, "yosys.log"))
    if status != 0:
        return False, f"synthesis failed ({status})"

    # PLACE AND ROUTE
    log_path = os.path.join(folder, "nextpnr.log")
    command = ["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf", args.lpf, "--seed", str(args.seed),
               "--log", log_path, *options]
    status = run_tool(command, os.path.join(folder, "stdout.txt"))
    if isinstance(status, str):
        return False, status
    try:
        figures = parse_log(open(log_path).read())
    except (OSError, UnparsedLog) as error:
        return False, f"log not read: {error}"
    missing = missing_sections(figures)
    if missing:
        return False, "log lacks " + ", ".join(missing) + f", nextpnr exit {status}"

    count = figures["hold_count"]
    worst = figures["hold_worst"]
    seen = f"{count} hold violation{'s' if count != 1 else ''}"
    if worst is not None:
        seen += f", worst slack {worst:.2f} ns"
    seen += f", nextpnr exit {status}"
    if expected == "violation":
        ok = count >= 1 and worst is not None and worst <= 0 and status != 0
    elif expected == "clean":
        ok = count == 0 and status == 0
    else:
        ok = count >= 1 and status == 0
    return ok, f"{seen} (expected {expected})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default=CASE)
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--build", default=os.path.join(REPO, "build", "hold", "check"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.case = os.path.abspath(args.case)
    args.lpf = os.path.abspath(args.lpf)

    passed = failed = 0
    missing_tools = [tool for tool in ("yosys", "nextpnr-ecp5") if shutil.which(tool) is None]
    if missing_tools:
        print(f"FAIL tools: {' '.join(missing_tools)} not on PATH")
        failed += 1
    else:
        for name, gated, options, expected in RUNS:
            ok, text = check(name, gated, options, expected, args)
            print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(RUNS) else 1


if __name__ == "__main__":
    sys.exit(main())
