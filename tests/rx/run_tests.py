#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build" / os.environ.get("RX_BUILD", "rx")
COMMON = sorted(str(path) for path in (ROOT / "rtl" / "common").glob("*.v"))
RX = sorted(str(path) for path in (ROOT / "rtl" / "rx").glob("*.v"))
MODELS = [str(ROOT / "sim" / "primitives" / name) for name in
          ("ECLKSYNCB.v", "CLKDIVF.v", "DELAYF.v", "IDDRX2F.v")]
PHY = str(ROOT / "rtl" / "top" / "rx_phy.v")
SCENARIO = ROOT / "tests" / "cases" / "rx" / "scenario.json"
VERILATOR = ["verilator", "--binary", "--timing", "--build-jobs", "2", "-Wno-fatal", "-Wno-WIDTH",
             "-Wno-TIMESCALEMOD", "-Wno-VARHIDDEN", "-O2"]


def run(command, log, limit):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
            return result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"time-out after {limit} s\n")
            return None
        except FileNotFoundError as error:
            handle.write(f"cannot run: {error}\n")
            return 127


def result_line(log):
    lines = [line for line in open(log, errors="replace") if line.startswith(("RESULT", "PASS", "FAIL"))]
    return lines[-1].strip() if lines else ""


# Each test returns (passed, note). A test that must catch a planted fault
# passes only when its own checker reports the failure, never on a crash or
# a time-out.
def verilate(name, top, sources, extra):
    directory = BUILD / "obj" / name
    log = BUILD / "logs" / f"build_{name}.log"
    log.write_text("")
    code = run(VERILATOR + extra + ["--top-module", top, "-Mdir", str(directory), "-o", top] + sources, log, 1500)
    return directory / top if code == 0 else None


def simulate(binary, arguments, log, expect_pass, limit=1200):
    if binary is None:
        return False, "build failed"
    code = run([str(binary)] + arguments, log, limit)
    verdict = result_line(log)
    if code is None:
        return False, "time-out"
    if expect_pass:
        return verdict.startswith("RESULT PASS") and code == 0, verdict
    return verdict.startswith("RESULT FAIL"), "planted fault caught" if verdict.startswith("RESULT FAIL") else verdict


def test_lint(name):
    log = BUILD / "logs" / f"{name}.log"
    log.write_text("")
    codes = [run(["verilator", "--lint-only", "-Wall", "--top-module", "rx_link"] + COMMON + RX, log, 300)]
    for path in COMMON:
        top = pathlib.Path(path).stem
        codes.append(run(["verilator", "--lint-only", "-Wall", "--top-module", top] + COMMON, log, 300))
    codes.append(run(["verilator", "--lint-only", "-Wall", "--timing", str(HERE / "lint.vlt"),
                      "--top-module", "rx_phy", PHY] + MODELS, log, 300))
    warnings = [line for line in open(log) if line.startswith("%")]
    return all(code == 0 for code in codes) and not warnings, f"{len(warnings)} warnings"


def test_lint_planted(name):
    log = BUILD / "logs" / f"{name}.log"
    log.write_text("")
    broken = BUILD / "broken" / "rx_gearing.v"
    broken.parent.mkdir(parents=True, exist_ok=True)
    text = (ROOT / "rtl" / "rx" / "rx_gearing.v").read_text().replace("endmodule", "    wire spare;\nendmodule")
    broken.write_text(text)
    code = run(["verilator", "--lint-only", "-Wall", str(broken)], log, 300)
    caught = code != 0 and "UNUSEDSIGNAL" in log.read_text()
    return caught, "planted unused signal caught" if caught else "not caught"


def test_crc_constants(name, planted):
    log = BUILD / "logs" / f"{name}.log"
    log.write_text("")
    source = ROOT / "rtl" / "rx" / "rx_crc_window.v"
    if planted:
        broken = BUILD / "broken" / "rx_crc_window.v"
        broken.parent.mkdir(parents=True, exist_ok=True)
        broken.write_text(source.read_text().replace("32'ha434f61c,", "32'ha434f61d,"))
        source = broken
    code = run(["python3", str(HERE / "crc_constants.py"), "--check", str(source)], log, 120)
    verdict = result_line(log)
    if planted:
        return code not in (0, None) and verdict.startswith("FAIL"), verdict
    return code == 0 and verdict.startswith("PASS"), verdict


def test_generator(name, planted):
    log = BUILD / "logs" / f"{name}.log"
    log.write_text("")
    command = ["python3", str(HERE / "gen_stream.py"), "--self-test", str(SCENARIO), str(BUILD / "self_test.txt")]
    if planted:
        command.append("--plant-crc")
    code = run(command, log, 300)
    verdict = result_line(log)
    if planted:
        return code not in (0, None) and verdict.startswith("FAIL"), verdict
    return code == 0 and verdict.startswith("PASS"), verdict


def test_icarus(name, sources, defines, expect_pass, parameters=()):
    log = BUILD / "logs" / f"{name}.log"
    log.write_text("")
    output = BUILD / "icarus" / name
    output.parent.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-o", str(output)] + [f"-D{define}" for define in defines] + \
              [f"-P{parameter}" for parameter in parameters] + sources
    if run(command, log, 300) != 0:
        return False, "build failed"
    return simulate_vvp(output, log, expect_pass)


def simulate_vvp(output, log, expect_pass):
    code = run(["vvp", "-n", str(output)], log, 900)
    verdict = result_line(log)
    if code is None:
        return False, "time-out"
    if expect_pass:
        return verdict.startswith("RESULT PASS"), verdict
    return verdict.startswith("RESULT FAIL"), "planted fault caught" if verdict.startswith("RESULT FAIL") else verdict


def stream(name, phases=None):
    path = BUILD / f"stream_{name}.txt"
    command = ["python3", str(HERE / "gen_stream.py"), str(SCENARIO), str(path)]
    if phases:
        command += ["--phases", phases]
    subprocess.run(command, cwd=ROOT, check=True)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()
    for folder in ("logs", "obj", "broken"):
        (BUILD / folder).mkdir(parents=True, exist_ok=True)

    fifo_sources = [str(HERE / "tb_fifo.sv")] + COMMON
    rx_sources = [str(HERE / "tb_rx.sv"), PHY] + MODELS + COMMON + RX
    unknown_sources = [str(HERE / "tb_rx_unknown.v")] + COMMON + RX

    # BUILDS
    builds = {
        "fifo_async": ("tb_fifo", fifo_sources, ["-GCOMMIT=0"]),
        "fifo_async_fault": ("tb_fifo", fifo_sources, ["-GCOMMIT=0", "+define+PLANT_FAULT"]),
        "fifo_early": ("tb_fifo", fifo_sources, ["-GCOMMIT=0", "-GEARLY_FULL=1"]),
        "fifo_commit": ("tb_fifo", fifo_sources, ["-GCOMMIT=1"]),
        "fifo_commit_fault": ("tb_fifo", fifo_sources, ["-GCOMMIT=1", "+define+PLANT_FAULT"]),
        "fifo_commit_rollback": ("tb_fifo", fifo_sources, ["-GCOMMIT=1", "+define+PLANT_ROLLBACK"]),
        "rx": ("tb_rx", rx_sources, []),
        "rx_crc": ("tb_rx", rx_sources, ["+define+PLANT_CRC"]),
        "rx_late": ("tb_rx", rx_sources, ["+define+PLANT_LATE"]),
        "rx_dead": ("tb_rx", rx_sources, ["+define+PLANT_DEAD"]),
        "rx_commit": ("tb_rx", rx_sources, ["+define+PLANT_COMMIT"]),
        "rx_taint": ("tb_rx", rx_sources, ["+define+PLANT_TAINT"]),
        "rx_stamp": ("tb_rx", rx_sources, ["-GSTAMP_ADJUST=36'hfffffffe0"]),
    }
    streams = {
        "full": stream("full"),
        "short": stream("short", "0,1,2"),
        "clock": stream("clock", "0,5,6"),
    }

    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        binaries = {name: pool.submit(verilate, name, *spec) for name, spec in builds.items()}
        binaries = {name: future.result() for name, future in binaries.items()}

    log = lambda name: BUILD / "logs" / f"{name}.log"
    for name in builds:
        log(name).write_text("")

    tests = [
        ("lint of rtl/common, rtl/rx and rx_phy", lambda: test_lint("lint")),
        ("lint catches a planted unused signal", lambda: test_lint_planted("lint_planted")),
        ("CRC removal constants", lambda: test_crc_constants("crc_constants", False)),
        ("CRC removal constants catch a planted error", lambda: test_crc_constants("crc_constants_planted", True)),
        ("stream generator CRC self-test", lambda: test_generator("generator", False)),
        ("stream generator self-test catches a planted CRC error", lambda: test_generator("generator_planted", True)),
        ("async_fifo with resets (Verilator)",
         lambda: simulate(binaries["fifo_async"], [], log("fifo_async"), True)),
        ("async_fifo with the early full flag, as the report FIFO (Verilator)",
         lambda: simulate(binaries["fifo_early"], [], log("fifo_early"), True)),
        ("async_fifo catches a side that never clears (Verilator)",
         lambda: simulate(binaries["fifo_async_fault"], [], log("fifo_async_fault"), False)),
        ("commit_fifo with resets (Verilator)",
         lambda: simulate(binaries["fifo_commit"], [], log("fifo_commit"), True)),
        ("commit_fifo catches a side that never clears (Verilator)",
         lambda: simulate(binaries["fifo_commit_fault"], [], log("fifo_commit_fault"), False)),
        ("commit_fifo catches a rollback taken as a commit (Verilator)",
         lambda: simulate(binaries["fifo_commit_rollback"], [], log("fifo_commit_rollback"), False)),
        ("async_fifo with resets (Icarus)",
         lambda: test_icarus("fifo_async_icarus", fifo_sources, [], True, ["tb_fifo.COMMIT=0"])),
        ("commit_fifo with resets (Icarus)",
         lambda: test_icarus("fifo_commit_icarus", fifo_sources, [], True, ["tb_fifo.COMMIT=1"])),
        ("rx_link control outputs known after reset (Icarus)",
         lambda: test_icarus("unknown", unknown_sources, [], True)),
        ("four-state check catches a planted unknown (Icarus)",
         lambda: test_icarus("unknown_planted", unknown_sources, ["PLANT_UNKNOWN"], False)),
        ("rx_phy and rx_link, full scenario",
         lambda: simulate(binaries["rx"], [f"+stream={streams['full']}"], log("rx"), True, 1800)),
        ("rx catches a corrupted block let through",
         lambda: simulate(binaries["rx_crc"], [f"+stream={streams['short']}"], log("rx_crc"), False)),
        ("rx catches a wrong late mark",
         lambda: simulate(binaries["rx_late"], [f"+stream={streams['short']}"], log("rx_late"), False)),
        ("rx catches a stamp earlier than the pins",
         lambda: simulate(binaries["rx_stamp"], [f"+stream={streams['short']}"], log("rx_stamp"), False)),
        ("rx catches a good block never committed",
         lambda: simulate(binaries["rx_commit"], [f"+stream={streams['short']}"], log("rx_commit"), False)),
        ("rx catches a wrong taint window",
         lambda: simulate(binaries["rx_taint"], [f"+stream={streams['short']}"], log("rx_taint"), False)),
        ("rx catches a dead clock that is not detected",
         lambda: simulate(binaries["rx_dead"], [f"+stream={streams['clock']}"], log("rx_dead"), False)),
    ]

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [(name, pool.submit(function)) for name, function in tests]
        passed = failed = 0
        for name, future in futures:
            try:
                ok, note = future.result()
            except Exception as error:
                ok, note = False, f"crashed: {error}"
            print(f"{'PASS' if ok else 'FAIL'} {name}{' (' + note + ')' if note else ''}", flush=True)
            passed += ok
            failed += not ok
    print(f"rx tests took {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
