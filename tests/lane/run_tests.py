import argparse
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", os.environ.get("LANE_BUILD", "lane"))
RTL = [os.path.join(ROOT, "rtl", "lane", name) for name in (
    "lane.v", "lane_ram.v", "lane_mask.v", "lane_position.v", "lane_divider.v",
    "lane_geometry.v", "lane_ring_classifier.v")]
SCENARIOS = os.path.join(ROOT, "tests", "cases", "lane", "scenarios.json")
CASES = os.path.join(BUILD, "cases")
BENCH = os.path.join(HERE, "tb_lane.sv")
HARNESS = os.path.join(HERE, "divider_harness.cpp")
TIME_LIMIT = 900

# Faults planted in copies of the RTL: name, file, text, replacement, case
# (or divider harness arguments), and the check that must report it.
MUTANTS = [
    ("divider correction compares with >", "lane_divider.v",
     "remainder >= {11'd0, dwell_active}", "remainder > {11'd0, dwell_active}",
     "divider", "  quotient:"),
    ("divider estimate halved", "lane_divider.v",
     "estimate   <= product[25:14];", "estimate   <= product[26:15];", "divider", "  estimate:"),
    ("reciprocal never valid", "lane_divider.v",
     "reciprocal_valid <= 1'b1;", "reciprocal_valid <= 1'b0;", "divider", "did not finish"),
    ("masked ranks above early", "lane.v",
     "wire drop_mask  = !drop_late && !early[DEPTH] && masked[DEPTH];",
     "wire drop_mask  = !drop_late && masked[DEPTH];", "basic", "more than one counter pulse"),
    ("ellipse rounds with 511", "lane_geometry.v", "32'sd512;\n    wire signed [31:0] sum_y",
     "32'sd511;\n    wire signed [31:0] sum_y", "basic", "bin differs"),
    ("next line chosen one tick late", "lane_position.v",
     "time_2[6:0] >= next_offset", "time_2[6:0] > next_offset", "review_short_lines", "bin differs"),
    ("pipeline ignores back-pressure", "lane.v",
     "wire            advance = !skid_valid;", "wire            advance = 1'b1;", "stall_heavy",
     "bin differs"),
    ("events taken while the ring clears", "lane.v",
     "assign event_ready = advance && accepting && !rst;", "assign event_ready = advance && !rst;",
     "reset", "event_ready high in reset"),
    ("lane takes every other cycle", "lane.v",
     "accepting <= ready && !busy;", "accepting <= ready && !busy && !accepting;", "full_rate",
     "refused events at full rate"),
    ("bin_valid left unknown by reset", "lane.v",
     "            bin_valid  <= 1'b0;\n            skid_valid <= 1'b0;",
     "            skid_valid <= 1'b0;", "basic", "unknown control output"),
    ("bins never leave", "lane.v", "            bin_valid <= push;", "            bin_valid <= 1'b0;",
     "review_long_line", "drain did not finish"),
    ("line length ignored", "lane_position.v",
     "outside <= !found_10 || beyond_10 ||", "outside <= !found_10 ||", "random_rings", "bin differs"),
    ("ring 4 takes inner - 1", "lane_ring_classifier.v",
     "ring[4] <= radius2 >= ring_inner4 &&", "ring[4] <= radius2 + 32'd1 >= ring_inner4 &&",
     "ring4_edges", "bin differs"),
    ("ring 4 leaves out inner", "lane_ring_classifier.v",
     "ring[4] <= radius2 >= ring_inner4 &&", "ring[4] <= radius2 > ring_inner4 &&", "ring4_edges",
     "bin differs"),
    ("ring 4 takes outer", "lane_ring_classifier.v",
     "radius2 < ring_outer4 && segmented_mode;", "radius2 <= ring_outer4 && segmented_mode;", "ring4_edges",
     "bin differs"),
    ("ring 4 counts with the mode off", "lane_ring_classifier.v",
     "radius2 < ring_outer4 && segmented_mode;", "radius2 < ring_outer4;", "ring4_edges", "bin differs"),
    ("ring 4 compared signed", "lane_ring_classifier.v",
     "ring[4] <= radius2 >= ring_inner4 && radius2 < ring_outer4",
     "ring[4] <= $signed(radius2) >= $signed(ring_inner4) && $signed(radius2) < $signed(ring_outer4)",
     "ring4_edges", "bin differs"),
    ("ring 4 with the bounds of ring 3", "lane_ring_classifier.v",
     "radius2 < ring_outer4 && segmented_mode;", "radius2 < ring_outer3 && segmented_mode;", "ring4_edges",
     "bin differs"),
    ("ring 4 lost in the skid register", "lane.v",
     "{skid_seq, skid_coordinate, skid_ring} <= {seq_11, coordinate[DEPTH], ring[DEPTH]};",
     "{skid_seq, skid_coordinate, skid_ring} <= {seq_11, coordinate[DEPTH], 1'b0, ring[DEPTH][3:0]};",
     "ring4_edges", "bin differs"),
    ("drops counted twice", "lane.v",
     "count_outside <= advance && last && drop_out;",
     "count_outside <= advance && last && (drop_out || drop_mask);", "basic",
     "more than one counter pulse"),
]
DIVIDER_FAULT_RUN = ["exhaustive", "128", "777"]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.missed = []

    def record(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.missed.append(name)


def run(command, cwd=ROOT, limit=TIME_LIMIT):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=limit)
        return result.returncode, result.stdout
    except FileNotFoundError as error:
        return 127, str(error)
    except subprocess.TimeoutExpired:
        return 124, f"time-out after {limit} s"


def last_verdict(output):
    """PASS or FAIL line printed by a bench, or None when it printed neither."""
    for line in reversed(output.splitlines()):
        if line.startswith("PASS ") or line.startswith("FAIL "):
            return line
    return None


def tail(output, count=8):
    return "\n".join("    " + line for line in output.splitlines()[-count:])


# BUILDS
def build_verilator(directory, sources):
    return run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "--top-module", "tb_lane",
                "-Mdir", directory, "-o", "tb_lane", BENCH] + sources)


def build_icarus(output, sources, defines=()):
    return run(["iverilog", "-g2012", "-s", "tb_lane", "-o", output] + list(defines) + [BENCH] + sources)


def build_divider(directory, source):
    return run(["verilator", "--cc", "--exe", "--build", "-O2", "--public-flat-rw", "-Wno-fatal",
                "--top-module", "lane_divider", "-Mdir", directory, "-o", "divider_harness",
                source, HARNESS, "-CFLAGS", "-O2"])


def run_case(simulator, binary, case, seed, extra=()):
    arguments = [f"+case={case}", f"+ops={os.path.join(CASES, case + '.ops')}",
                 f"+expect={os.path.join(CASES, case + '.expect')}", f"+seed={seed}"] + list(extra)
    if simulator == "verilator":
        return run([binary] + arguments)
    return run(["vvp", "-n", binary] + arguments)


def expect_failure(results, name, code, output, message):
    """Records a pass when the run failed for the intended reason."""
    verdict = last_verdict(output)
    caught = code != 0 and verdict is not None and verdict.startswith("FAIL") and message in output
    if caught:
        results.record(name, True, verdict[5:])
    elif code != 0 and message not in output:
        results.record(name, False, "failed for another reason\n" + tail(output))
    else:
        results.record(name, False, "not detected")


def mutant_copy(name, file_name, old, new):
    directory = os.path.join(BUILD, "mutants", name.replace(" ", "_").replace(">", "gt"))
    os.makedirs(directory, exist_ok=True)
    sources = []
    for path in RTL:
        with open(path) as handle:
            text = handle.read()
        if os.path.basename(path) == file_name:
            if text.count(old) != 1:
                return directory, None
            text = text.replace(old, new)
        target = os.path.join(directory, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        sources.append(target)
    return directory, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", action="store_true", help="also the long exhaustive divider run")
    arguments = parser.parse_args()
    results = Results()
    os.makedirs(BUILD, exist_ok=True)
    start = time.monotonic()

    # CASES
    code, output = run([sys.executable, os.path.join(HERE, "lane_cases.py"), SCENARIOS, CASES])
    results.record("case generation", code == 0, "" if code == 0 else "\n" + tail(output))
    with open(os.path.join(BUILD, "cases.log"), "w") as handle:
        handle.write(output)
    cases_file = os.path.join(CASES, "cases.txt")
    cases = open(cases_file).read().split() if os.path.exists(cases_file) else []

    # LINT
    code, output = run(["verilator", "--lint-only", "-Wall", "--top-module", "lane"] + RTL)
    results.record("verilator lint -Wall", code == 0 and "%Warning" not in output,
                   "" if code == 0 else "\n" + tail(output))

    # BUILDS
    verilator_dir = os.path.join(BUILD, "verilator")
    code, output = build_verilator(verilator_dir, RTL)
    verilator_bin = os.path.join(verilator_dir, "tb_lane")
    results.record("verilator build", code == 0, "" if code == 0 else "\n" + tail(output))
    icarus_bin = os.path.join(BUILD, "tb_lane.vvp")
    code, output = build_icarus(icarus_bin, RTL)
    results.record("icarus build", code == 0, "" if code == 0 else "\n" + tail(output))

    # UNIT CASES
    for case in cases:
        for simulator, binary, seed in (("verilator", verilator_bin, 1), ("icarus", icarus_bin, 2)):
            code, output = run_case(simulator, binary, case, seed)
            verdict = last_verdict(output)
            ok = code == 0 and verdict is not None and verdict.startswith("PASS")
            detail = verdict[5:] if ok else "\n" + tail(output)
            results.record(f"{simulator} {case}", ok, detail.split(": ", 1)[-1] if ok else detail)

    # DIVIDER
    divider_dir = os.path.join(BUILD, "divider")
    code, output = build_divider(divider_dir, os.path.join(ROOT, "rtl", "lane", "lane_divider.v"))
    results.record("divider harness build", code == 0, "" if code == 0 else "\n" + tail(output))
    harness = os.path.join(divider_dir, "divider_harness")
    runs = [["sweep", "64"], ["exhaustive", "128", "129", "191", "255", "256", "257", "383", "511",
                              "4095", "4096", "4097", "32000"]]
    if arguments.full:
        runs.append(["exhaustive"] + [str(value) for value in range(31990, 32001)] +
                    [str(value) for value in range(128, 160)])
    for command in runs:
        code, output = run([harness] + command)
        verdict = last_verdict(output)
        ok = code == 0 and verdict is not None and verdict.startswith("PASS")
        results.record(f"divider {command[0]}", ok, verdict[5:] if ok else "\n" + tail(output))

    # PLANTED FAULTS
    for name, file_name, old, new, target, message in MUTANTS:
        directory, sources = mutant_copy(name, file_name, old, new)
        if sources is None:
            results.record(f"fault caught: {name}", False, "the line to change was not found")
            continue
        if target == "divider":
            code, output = build_divider(os.path.join(directory, "divider"),
                                         os.path.join(directory, "lane_divider.v"))
            if code == 0:
                code, output = run([os.path.join(directory, "divider", "divider_harness")] + DIVIDER_FAULT_RUN)
        else:
            binary = os.path.join(directory, "tb_lane.vvp")
            code, output = build_icarus(binary, sources)
            if code == 0:
                code, output = run_case("icarus", binary, target, 3)
        expect_failure(results, f"fault caught: {name}", code, output, message)

    # BAD INPUTS
    bad_dir = os.path.join(BUILD, "bad")
    os.makedirs(bad_dir, exist_ok=True)
    basic_ops = os.path.join(CASES, "basic.ops")
    basic_expect = os.path.join(CASES, "basic.expect")

    def edited(name, source, edit):
        lines = open(source).read().splitlines() if source else []
        path = os.path.join(bad_dir, name)
        with open(path, "w") as handle:
            handle.write("\n".join(edit(lines)) + "\n")
        return path

    def first_of(lines, kind):
        return next(index for index, line in enumerate(lines) if line.split()[0] == kind)

    def wrong_seq(lines):
        index = first_of(lines, "0")
        fields = lines[index].split()
        fields[1] = f"{(int(fields[1], 16) + 1) & 0xFFFF:x}"
        lines[index] = " ".join(fields)
        return lines

    def wrong_kind(lines):
        lines[first_of(lines, "4")] = "3 0 0 0 0"
        return lines

    def without_bins_after(lines):
        last = max(index for index, line in enumerate(lines) if line.split()[0] == "0")
        return lines[:last]

    def without_final_drain(lines):
        while lines and lines[-1].split()[0] == "6":
            lines = lines[:-1]
        return lines

    # label, parameters, operation file, expected file, message
    bad_runs = [
        ("bin sequence number off by one", [], basic_ops,
         edited("wrong_seq.expect", basic_expect, wrong_seq), "bin differs"),
        ("outside counted as masked", [], basic_ops,
         edited("wrong_kind.expect", basic_expect, wrong_kind), "outcome counts differ"),
        ("one expected event too many", [], basic_ops,
         edited("extra.expect", basic_expect, lambda lines: lines + ["4 0 0 0 0"]),
         "not every expected event"),
        ("expected list ends before the last bin", [], basic_ops,
         edited("short.expect", basic_expect, without_bins_after), "bin beyond the expected events"),
        ("unparsed expected line", [], basic_ops,
         edited("unparsed.expect", basic_expect, lambda lines: lines[:5] + ["zz"] + lines[5:]),
         "unparsed expected line"),
        ("unparsed operation line", [],
         edited("unparsed.ops", basic_ops, lambda lines: lines[:5] + ["zz"] + lines[5:]), basic_expect,
         "unparsed operation line"),
        ("empty expected file", [], basic_ops, edited("empty.expect", None, lambda lines: []),
         "empty case"),
        ("missing operation file", [], os.path.join(bad_dir, "missing.ops"), basic_expect,
         "cannot open the operation file"),
        ("missing expected file", [], basic_ops, os.path.join(bad_dir, "missing.expect"),
         "cannot open the expected file"),
        ("unknown operation", [], edited("unknown.ops", basic_ops, lambda lines: ["1f 0 0 0"] + lines),
         basic_expect, "unknown operation"),
        ("unknown configuration field", [],
         edited("field.ops", basic_ops, lambda lines: ["1 63 0 0"] + lines), basic_expect,
         "unknown configuration field"),
        ("operation file above its limit", ["-Ptb_lane.MAX_OPS=100"], basic_ops, basic_expect,
         "operation file too long"),
        ("expected file above its limit", ["-Ptb_lane.MAX_EVENTS=100"], basic_ops, basic_expect,
         "expected file too long"),
        ("no events allowed in flight at reset", ["-Ptb_lane.PIPELINE=0"],
         os.path.join(CASES, "reset.ops"), os.path.join(CASES, "reset.expect"),
         "events lost in reset out of range"),
        ("cycle limit reached", ["-Ptb_lane.TIMEOUT=3000"], basic_ops, basic_expect, "time-out"),
    ]
    for label, parameters, ops, expect, message in bad_runs:
        binary = icarus_bin
        if parameters:
            binary = os.path.join(bad_dir, label.replace(" ", "_") + ".vvp")
            code, output = build_icarus(binary, RTL, parameters)
            if code != 0:
                results.record(f"bad input caught: {label}", False, "build failed\n" + tail(output))
                continue
        code, output = run(["vvp", "-n", binary, f"+case={label.replace(' ', '_')}", f"+ops={ops}",
                            f"+expect={expect}", "+seed=2"])
        expect_failure(results, f"bad input caught: {label}", code, output, message)

    # A lane whose bins never leave, on operations without a final drain.
    stuck = next(mutant for mutant in MUTANTS if mutant[0] == "bins never leave")
    directory, sources = mutant_copy(*stuck[:4])
    ops = edited("no_final_drain.ops", basic_ops, without_final_drain)
    code, output = run(["vvp", "-n", os.path.join(directory, "tb_lane.vvp"), "+case=no_final_drain",
                        f"+ops={ops}", f"+expect={basic_expect}", "+seed=2"])
    expect_failure(results, "bad input caught: final drain never ends", code, output,
                   "final drain did not finish")

    # Scenario checks of the generator, one scenario at a time.
    bad_scenarios = os.path.join(ROOT, "tests", "cases", "lane", "bad_scenarios.json")
    messages = {"abort_without_late_events": "fewer than", "bucket_offsets_one_late": "ring lookup differs"}
    for scenario in json.load(open(bad_scenarios)):
        path = os.path.join(bad_dir, scenario["name"] + ".json")
        with open(path, "w") as handle:
            json.dump([scenario], handle)
        code, output = run([sys.executable, os.path.join(HERE, "lane_cases.py"), path,
                            os.path.join(bad_dir, "cases")])
        expect_failure(results, f"bad input caught: scenario {scenario['name']}", code, output,
                       messages[scenario["name"]])

    code, output = run([harness, "exhaustive"])
    expect_failure(results, "bad input caught: divider run with nothing checked", code, output,
                   "0 quotients")

    print(f"{results.passed} passed, {results.failed} failed ({time.monotonic() - start:.0f} s)")
    for name in results.missed:
        print(f"  missed: {name}")
    return 0 if results.failed == 0 and results.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
