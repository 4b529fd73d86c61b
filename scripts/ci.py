#!/usr/bin/env python3
"""Run the CI checks side by side and end with one 'N passed, N failed' line."""
import os
import queue
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

# name, command, time limit in seconds, and the step that must pass before it starts.
# Steps start in this order, the longest first, so that the long poles are not left to the end.
STEPS = [
    ("synthesis packed for the device", "make pack", 1500),
    ("netlist smoke test", "python3 tests/netlist/run.py", 1800, "synthesis packed for the device"),
    ("top-level testbench", "make -C tests/top test", 2400),
    ("planted faults", "python3 scripts/mutants.py run", 1800),
    ("four-state runs", "python3 tests/fourstate/run.py", 1500),
    ("eth unit tests", "make -C tests/eth test", 900),
    ("scan unit tests", "make -C tests/scan test", 900),
    ("rx unit tests", "make -C tests/rx test", 900),
    ("acc unit tests", "make -C tests/acc test", 900),
    ("ctrl unit tests", "make -C tests/ctrl test", 900),
    ("pin check tests", "python3 -m pytest -q tests/scripts", 900),
    ("lane unit tests", "make -C tests/lane test", 900),
    ("sdram unit tests and model checks", "make -C tests/sdram test", 900),
    ("primitive models", "bash tests/primitives/run.sh", 600),
    ("merge unit tests", "make -C tests/merge test", 900),
    ("model tests", "python3 -m pytest -q tests/model", 900),
    ("planted fault script tests", "python3 -m pytest -q tests/mutants", 300),
    ("model self check", "PYTHONPATH=model python3 -m stemmodel.selfcheck --negative tests/cases/scenes/faults.toml", 600),
    ("lint", "make lint", 300),
    ("pin plan check", "python3 scripts/check_lpf.py constraints/pothos_stem.lpf", 120),
]

PARALLEL = int(os.environ.get("CI_JOBS", "6"))

# The two longest chains keep the CI's own priority and every other step runs niced, so that
# the others fill the cores that the long poles leave idle instead of slowing them down. The
# planted faults are niced too, because their four bench builds at the start would otherwise
# hold back the top-level bench build that every scene waits for.
LONG_POLES = {"synthesis packed for the device", "netlist smoke test", "top-level testbench"}


def wait(process, limit):
    """Exit status and CPU seconds of the step and every process it waited for, or None on a time-out."""
    deadline = time.monotonic() + limit
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            process.returncode = os.waitstatus_to_exitcode(status)
            return process.returncode, usage.ru_utime + usage.ru_stime
        if time.monotonic() > deadline:
            return None, 0.0
        time.sleep(0.5)


def run(name, command, limit, log_dir):
    log_path = os.path.join(log_dir, name.replace(" ", "_") + ".log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        if name not in LONG_POLES:
            command = "nice -n 5 sh -c " + shlex.quote(command)
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        code, cpu = wait(process, limit)
        if code is None:
            os.killpg(process.pid, signal.SIGKILL)
            code, cpu = wait(process, 60)
            ok, why = False, f"time-out after {limit} s"
        else:
            ok = code == 0
            why = "" if ok else f"exit {code}"
    seconds = time.monotonic() - start
    lines = [f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s, {cpu:.0f} CPU s){' ' + why if why else ''}"]
    if not ok:
        with open(log_path) as log:
            lines += ["    " + line.rstrip() for line in log.readlines()[-30:]]
    return ok, "\n".join(lines)


def report(finished, name, command, limit, log_dir):
    try:
        finished.put((name, *run(name, command, limit, log_dir)))
    except Exception as error:  # a step that cannot be started fails, it never hangs the run
        finished.put((name, False, f"FAIL {name} (0 s) could not run: {error}"))


def main():
    only = sys.argv[1:]
    log_dir = os.path.join("build", "ci")
    os.makedirs(log_dir, exist_ok=True)
    steps = [step for step in STEPS if not only or any(word in step[0] for word in only)]
    names = {step[0] for step in steps}

    # Compiler cache for the many Verilator builds, kept under build/ so that it needs no HOME
    if shutil.which("ccache"):
        os.environ.setdefault("OBJCACHE", "ccache")
        os.environ.setdefault("CCACHE_DIR", os.path.abspath(os.path.join("build", "ccache")))
        os.environ.setdefault("CCACHE_BASEDIR", os.path.abspath("."))
        os.environ.setdefault("CCACHE_NOHASHDIR", "1")
        os.environ.setdefault("CCACHE_MAXSIZE", "5G")
        print("compiler cache: ccache in " + os.environ["CCACHE_DIR"], flush=True)
    else:
        print("compiler cache: none, ccache not on PATH", flush=True)

    # A step starts in list order once a worker is free, except that a step whose
    # predecessor has just passed goes ahead of every step still waiting.
    waiting = [step for step in steps if len(step) < 4 or step[3] not in names]
    blocked = [step for step in steps if len(step) == 4 and step[3] in names]
    finished = queue.Queue()
    running = 0
    passed = failed = 0
    start = time.monotonic()
    while waiting or blocked or running:
        while waiting and running < PARALLEL:
            name, command, limit, *_ = waiting.pop(0)
            threading.Thread(target=report, args=(finished, name, command, limit, log_dir), daemon=True).start()
            running += 1
        if not running:
            break
        name, ok, text = finished.get()
        running -= 1
        print(text, flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
        for step in [step for step in blocked if step[3] == name]:
            blocked.remove(step)
            if ok:
                waiting.insert(0, step)
            else:
                print(f"FAIL {step[0]} (0 s) not started, a step it needs failed", flush=True)
                failed += 1
    print(f"CI took {time.monotonic() - start:.0f} s with {PARALLEL} steps side by side")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
