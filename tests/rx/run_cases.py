#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CASES = ROOT / "tests" / "cases" / "rx" / "retrain"
VERILATOR = ["verilator", "--binary", "--timing", "--build-jobs", "2", "-Wno-fatal", "-Wno-WIDTH",
             "-Wno-TIMESCALEMOD", "-Wno-VARHIDDEN", "-O2"]
MERGE_SEEDS = (1, 2, 3)

# A planted fault is a text substitution in a copy of the RTL. The check
# fails when the text is not found, so a rewritten module cannot pass it
# silently.
MERGE_PLANTS = {
    "newer_first": ("a fold that keeps the newer first stamp",
                    [("                    held[35:0]  <= in_data[35:0];\n",
                      "                    held[35:0]  <= in_data[35:0];\n"
                      "                    held[71:36] <= in_data[71:36];\n")]),
    "dropped": ("a failed-block window dropped at a full FIFO",
                [("end else if (held_bad && in_bad) begin", "end else if (1'b0) begin")]),
    "status": ("a fold of CRC failures counted as an overflow",
               [("wire [1:0] merged_status = in_data[73:72] != BLOCK_OVERFLOW ? in_data[73:72] : held[73:72];",
                 "wire [1:0] merged_status = held[73:72];")]),
}


def run(command, log, limit):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=limit)
            return result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"time-out after {limit} s\n")
            return None
        except FileNotFoundError as error:
            handle.write(f"cannot run: {error}\n")
            return 127


def lines(log, prefix):
    return [line.strip() for line in open(log, errors="replace") if line.startswith(prefix)]


class Bench:
    def __init__(self, build, rtl):
        self.build = build
        self.rtl = rtl
        for folder in ("logs", "obj", "streams", "planted"):
            (build / folder).mkdir(parents=True, exist_ok=True)

    def log(self, name):
        path = self.build / "logs" / f"{name}.log"
        path.write_text("")
        return path

    def sources(self, folder):
        return sorted(str(path) for path in (self.rtl / folder).glob("*.v"))

    def verilate(self, name, top, sources, extra=()):
        log = self.log(f"build_{name}")
        directory = self.build / "obj" / name
        code = run(VERILATOR + list(extra) + ["--top-module", top, "-Mdir", directory, "-o", top] + sources,
                   log, 1500)
        return directory / top if code == 0 else None

    # REPORT MERGE
    def merge_sources(self, module):
        return [str(HERE / "tb_report_merge.sv"), str(module)]

    def merge_module(self):
        return self.rtl / "rtl" / "rx" / "rx_report_merge.v"

    def merge_run(self, name, binary, expect_pass):
        if binary is None:
            return False, "build failed"
        verdicts = []
        figures = ""
        for seed in MERGE_SEEDS:
            log = self.log(f"{name}_{seed}")
            code = run([binary, f"+verilator+seed+{seed}", f"+seed={seed}"], log, 600)
            result = lines(log, "RESULT")
            if code is None:
                return False, f"time-out on seed {seed}"
            verdicts.append(result[-1] if result else "")
            if seed == MERGE_SEEDS[0]:
                windows = lines(log, "failed-block windows")
                stalls = lines(log, "FIFO stalled")
                figures = "; ".join(windows + stalls)
        if expect_pass:
            ok = all(verdict.startswith("RESULT PASS") for verdict in verdicts)
            return ok, f"{len(MERGE_SEEDS)} seeds, {figures}" if ok else "; ".join(verdicts)
        caught = all(verdict.startswith("RESULT FAIL") for verdict in verdicts)
        return caught, "planted fault caught on every seed" if caught else "; ".join(verdicts)

    def merge_icarus(self):
        module = self.merge_module()
        log = self.log("merge_icarus")
        binary = self.build / "obj" / "merge_icarus.vvp"
        if run(["iverilog", "-g2012", "-o", binary] + self.merge_sources(module), log, 300) != 0:
            return False, "build failed"
        code = run(["vvp", "-n", binary, "+seed=1"], log, 600)
        result = lines(log, "RESULT")
        if code is None:
            return False, "time-out"
        return bool(result) and result[-1].startswith("RESULT PASS"), result[-1] if result else "no verdict"

    def plant_merge(self, name):
        source = self.merge_module()
        if not source.exists():
            return None, "rx_report_merge.v not found"
        text = source.read_text()
        for old, new in MERGE_PLANTS[name][1]:
            if old not in text:
                return None, f"planted text not found: {old.strip()}"
            text = text.replace(old, new, 1)
        if not MERGE_PLANTS[name][1]:
            return None, "no substitution written for this module"
        path = self.build / "planted" / f"rx_report_merge_{name}.v"
        path.write_text(text)
        return path, ""

    # RETRAIN CASES
    def retrain_sources(self):
        primitives = [str(self.rtl / "sim" / "primitives" / f"{name}.v")
                      for name in ("ECLKSYNCB", "CLKDIVF", "DELAYF", "IDDRX2F")]
        return [str(HERE / "tb_retrain.sv"), str(self.rtl / "rtl" / "top" / "rx_phy.v")] + primitives + \
            self.sources("rtl/common") + self.sources("rtl/rx")

    def stream(self, case, planted=False):
        path = self.build / "streams" / f"{case.stem}{'_planted' if planted else ''}.txt"
        command = [sys.executable, HERE / "retrain_stream.py", case, path] + (["--plant"] if planted else [])
        code = subprocess.run([str(part) for part in command], cwd=HERE, capture_output=True, text=True)
        return path if code.returncode == 0 else None

    # EYE THRESHOLD
    # Every judged sweep must be refused exactly when its narrowest run is below the case's threshold, and each
    # run that the case names must have been measured, because the bench's eye is soft and its measured run can
    # differ from the eye that was set by a tap or two.
    def eye_judgement(self, case, log):
        rules = json.loads(case.read_text()).get("eye_threshold")
        if rules is None:
            return True, ""
        text = pathlib.Path(log).read_text(errors="replace")
        sweeps = [(verdict, int(narrowest)) for verdict, narrowest in
                  re.findall(r"sweep \d+ +(accepted|refused), runs in taps[ 0-9]*, narrowest (\d+)", text)]
        total = re.findall(r"^sweeps (\d+), refused", text, re.M)
        if not sweeps or not total or int(total[-1]) != len(sweeps):
            return False, f"{len(sweeps)} sweeps read from the log, the bench counted {total[-1] if total else 'none'}"
        wrong = sorted({narrowest for verdict, narrowest in sweeps
                        if (verdict == "accepted") != (narrowest >= rules["taps"])})
        if wrong:
            return False, f"narrowest runs of {wrong} taps judged the wrong way against {rules['taps']} taps"
        measured = [narrowest for _, narrowest in sweeps]
        missing = [taps for taps in rules["seen"] if taps not in measured]
        if missing:
            return False, f"no sweep measured a narrowest run of {missing} taps"
        return True, "narrowest runs " + " ".join(str(taps) for taps in measured)

    def retrain_run(self, binary, case, planted=False):
        if binary is None:
            return False, "build failed"
        stream = self.stream(case, planted)
        if stream is None:
            return False, "stream not written"
        log = self.log(f"retrain_{case.stem}{'_planted' if planted else ''}")
        code = run([binary, f"+stream={stream}"], log, 900)
        result = lines(log, "RESULT")
        verdict = result[-1] if result else ""
        if code is None:
            return False, "time-out"
        if planted:
            caught = verdict.startswith("RESULT FAIL") and any("over 1 ms" in line or "no lock within" in line
                                                                 for line in lines(log, "ERROR"))
            return caught, "planted slow relock caught" if caught else verdict or "no verdict"
        note = "no fault relocked"
        worst = lines(log, "worst lock")
        numbers = re.findall(r"([0-9.]+) us", worst[-1]) if worst else []
        if len(numbers) == 2:
            reference = json.loads(case.read_text())["from"]
            note = f"lock {numbers[1]} us after {reference}"
            if reference != "detection":
                note += f", {numbers[0]} us after detection"
        power_up = lines(log, "power-up lock") + lines(log, "link never up")
        sweeps = lines(log, "sweeps ")
        if power_up:
            note += "; " + power_up[-1].replace(" after train_rst", "")
        if sweeps:
            note += "; " + sweeps[-1]
        eyes_ok, eyes = self.eye_judgement(case, log)
        if eyes:
            note += "; " + eyes
        if not verdict.startswith("RESULT PASS"):
            errors = sorted(lines(log, "ERROR"), key=lambda line: " fault " not in line)
            note = f"{note}; {errors[0].split(': ', 1)[-1]}" if errors else f"{note}; {verdict or 'no verdict'}"
        return verdict.startswith("RESULT PASS") and code == 0 and eyes_ok, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", default=os.environ.get("RX_CASES_BUILD", str(ROOT / "build" / "rx_cases")))
    parser.add_argument("--rtl", default=str(ROOT), help="folder holding rtl/ and sim/primitives/")
    parser.add_argument("--only", choices=("merge", "retrain"))
    args = parser.parse_args()
    bench = Bench((ROOT / args.build).resolve(), (ROOT / args.rtl).resolve())
    cases = sorted(CASES.glob("*.json"))
    planted_case = next((case for case in cases if "plant" in json.loads(case.read_text())), None)

    started = time.monotonic()
    builds = {}
    if args.only != "retrain":
        module = bench.merge_module()
        builds["merge"] = ("tb_report_merge", bench.merge_sources(module), ())
        for name in MERGE_PLANTS:
            planted, reason = bench.plant_merge(name)
            builds[f"merge_{name}"] = ("tb_report_merge", bench.merge_sources(planted), ()) if planted else reason
    if args.only != "merge":
        builds["retrain"] = ("tb_retrain", bench.retrain_sources(), ())

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {name: pool.submit(bench.verilate, name, *spec) for name, spec in builds.items()
                   if isinstance(spec, tuple)}
        binaries = {name: future.result() for name, future in futures.items()}

    tests = []
    if args.only != "retrain":
        tests.append(("rx_report_merge keeps every failed-block window and passes other reports in order",
                      lambda: bench.merge_run("merge", binaries["merge"], True)))
        tests.append(("rx_report_merge against the same checks (Icarus)", bench.merge_icarus))
        for name, (title, _) in MERGE_PLANTS.items():
            key = f"merge_{name}"
            if key in binaries:
                tests.append((f"report merge check catches {title}",
                              lambda key=key: bench.merge_run(key, binaries[key], False)))
            else:
                tests.append((f"report merge check catches {title}", lambda reason=builds[key]: (False, reason)))
    if args.only != "merge":
        for case in cases:
            row = json.loads(case.read_text())["row"]
            tests.append((f"retrain within 1 ms, {row}",
                          lambda case=case: bench.retrain_run(binaries["retrain"], case)))
        if planted_case is None:
            tests.append(("retrain check catches a relock over 1 ms", lambda: (False, "no case has a plant")))
        else:
            tests.append(("retrain check catches a relock over 1 ms",
                          lambda: bench.retrain_run(binaries["retrain"], planted_case, True)))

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
    print(f"rx case tests took {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
