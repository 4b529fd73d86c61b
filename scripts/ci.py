#!/usr/bin/env python3
"""Run the CI checks side by side and end with one 'N passed, N failed' line."""
import concurrent.futures
import os
import subprocess
import sys
import time

# name, command, time limit in seconds, and the step that must pass before it starts
STEPS = [
    ("planted faults", "python3 scripts/mutants.py run", 1800),
    ("top-level testbench", "make -C tests/top test", 2400),
    ("synthesis packed for the device", "make pack", 1500),
    ("netlist smoke test", "python3 tests/netlist/run.py", 1800, "synthesis packed for the device"),
    ("four-state runs", "python3 tests/fourstate/run.py", 1500),
    ("eth unit tests", "make -C tests/eth test", 900),
    ("sdram unit tests and model checks", "make -C tests/sdram test", 900),
    ("pin plan check", "python3 scripts/check_lpf.py constraints/pothos_stem.lpf", 120),
    ("pin check tests", "python3 -m pytest -q tests/scripts", 900),
    ("primitive models", "bash tests/primitives/run.sh", 600),
    ("rx unit tests", "make -C tests/rx test", 900),
    ("lane unit tests", "make -C tests/lane test", 900),
    ("scan unit tests", "make -C tests/scan test", 900),
    ("acc unit tests", "make -C tests/acc test", 900),
    ("merge unit tests", "make -C tests/merge test", 900),
    ("ctrl unit tests", "make -C tests/ctrl test", 900),
    ("lint", "make lint", 300),
    ("planted fault script tests", "python3 -m pytest -q tests/mutants", 300),
    ("model tests", "python3 -m pytest -q tests/model", 900),
    ("model self check", "PYTHONPATH=model python3 -m stemmodel.selfcheck --negative tests/cases/scenes/faults.toml", 600),
]

PARALLEL = int(os.environ.get("CI_JOBS", "6"))


def run(name, command, limit, log_dir):
    log_path = os.path.join(log_dir, name.replace(" ", "_") + ".log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=limit, start_new_session=True)
            ok = result.returncode == 0
            why = "" if ok else f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            ok, why = False, f"time-out after {limit} s"
    seconds = time.monotonic() - start
    lines = [f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s){' ' + why if why else ''}"]
    if not ok:
        with open(log_path) as log:
            lines += ["    " + line.rstrip() for line in log.readlines()[-30:]]
    return ok, "\n".join(lines)


def follow(pool, first, name, command, limit, log_dir):
    """A step that starts when the one before it has passed, so that it takes no worker while it waits."""
    result = concurrent.futures.Future()

    def start(done):
        ok, text = done.result()
        if not ok:
            result.set_result((False, f"FAIL {name} (0 s) not started, a step it needs failed"))
            return
        job = pool.submit(run, name, command, limit, log_dir)
        job.add_done_callback(lambda finished: result.set_result(finished.result()))

    first.add_done_callback(start)
    return result


def main():
    only = sys.argv[1:]
    log_dir = os.path.join("build", "ci")
    os.makedirs(log_dir, exist_ok=True)
    steps = [step for step in STEPS if not only or any(word in step[0] for word in only)]
    passed = failed = 0
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        started = {}
        for name, command, limit, *before in steps:
            if before and before[0] in started:
                started[name] = follow(pool, started[before[0]], name, command, limit, log_dir)
            else:
                started[name] = pool.submit(run, name, command, limit, log_dir)
        for future in started.values():
            ok, text = future.result()
            print(text, flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    print(f"CI took {time.monotonic() - start:.0f} s with {PARALLEL} steps side by side")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
