"""Builds and runs the merge tests, one PASS or FAIL line each, then a summary line."""
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", os.environ.get("MERGE_BUILD", "merge"))
RTL_NAMES = ("merge.v", "merge_fifo.v", "merge_divider.v", "merge_descan.v", "merge_rotate.v")
RTL = [os.path.join(ROOT, "rtl", "merge", name) for name in RTL_NAMES]
BENCH = os.path.join(HERE, "tb_merge.sv")
CASES = os.path.join(BUILD, "cases")
FIFO_DEPTH = 16
TIME_LIMIT = 900

# Faults planted in copies of the RTL: name, file, replacements, the run that
# must catch it (a case, a bench or "lint") and the message it must print.
MUTANTS = [
    ("equal remainder does not fit", "merge_divider.v",
     [("wire        fits    = !reduced[19];", "wire        fits    = !reduced[19] && reduced != 20'd0;")],
     "divider", "quotients wrong"),
    ("negative quotient bits kept", "merge_divider.v",
     [("assign quotient_bit[stage]   = fits ^ negative[stage];", "assign quotient_bit[stage]   = fits;")],
     "divider", "quotients wrong"),
    ("descan rounding lost", "merge_descan.v",
     [("high_offset <= high_sum + {{4{d0[23]}}, d0, 2'b10};",
       "high_offset <= high_sum + {{4{d0[23]}}, d0, 2'b00};")], "descan", "values wrong"),
    ("descan upper limb without the lower carry", "merge_descan.v",
     [("wire signed [17:0] p_upper = {{3{p_sum[32]}}, p_sum[32:18]} + p_high_held;",
       "wire signed [17:0] p_upper = p_high_held;")], "descan", "values wrong"),
    ("com rounding constant lost", "merge_rotate.v",
     [("sum_x <= 38'sd1 <<< 34;", "sum_x <= 38'sd0;")], "rotate", "positions wrong"),
    ("half count left out of the dividend", "merge.v",
     [("dividend_x      <= $signed({sum_x_total, 3'b000}) + $signed({20'd0, count_total[17:1]});",
       "dividend_x      <= $signed({sum_x_total, 3'b000});")], "rotation_physical", "result data differs"),
    ("descan column and line swapped", "merge.v",
     [(".column       (column[5]),\n        .line         (line[5]),\n        .coefficients (descan_x_held),",
       ".column       (line[5]),\n        .line         (column[5]),\n        .coefficients (descan_x_held),")],
     "random_physical", "result data differs"),
    ("sine term added in x", "merge_rotate.v",
     [("step_x <= cos_x - sin_y;", "step_x <= cos_x + sin_y;")], "rotation_physical", "result data differs"),
    ("com clamp range doubled", "merge_rotate.v",
     [("wire fits_x = sum_x[37:3] == {35{sum_x[3]}};", "wire fits_x = sum_x[37:4] == {34{sum_x[4]}};")],
     "specials", "result data differs"),
    ("ring clamp at 16,383 itself", "merge.v",
     [("ring_over = ring_over || ring_total[ring] > LIMIT[15:0];",
       "ring_over = ring_over || ring_total[ring] >= LIMIT[15:0];")], "specials", "result data differs"),
    ("count not clamped", "merge.v",
     [("count_clamped   <= count_total > LIMIT ? LIMIT[13:0] : count_total[13:0];",
       "count_clamped   <= count_total[13:0];")], "specials", "result data differs"),
    ("empty result keeps its com", "merge.v",
     [("wire [19:0] out_x     = empty ? 20'd0 : com_x;", "wire [19:0] out_x     = com_x;")],
     "random_physical", "result data differs"),
    ("lane ahead not left out", "merge.v",
     [("assign record_blank = {4{emit}} & ahead;", "assign record_blank = 4'd0;")],
     "misaligned_ahead", "result data differs"),
    ("stale record drops every lane", "merge.v",
     [("(drop ? behind : ~ahead)", "(drop ? 4'hF : ~ahead)")], "misaligned_behind",
     "misalignment count differs"),
    ("lane ahead not counted", "merge.v",
     [("count_misaligned <= decide && (drop || |ahead);", "count_misaligned <= decide && drop;")],
     "misaligned_ahead", "misalignment count differs"),
    ("position from the wrong slot", "merge.v",
     [("result_position <= index[6];", "result_position <= index[5];")], "basic",
     "result frame or position differs"),
    ("one position every other slot", "merge.v",
     [("decide <= phase == 3'd7 && &record_head_valid && position_head_valid;",
       "decide <= phase == 3'd7 && !slot_valid[0] && &record_head_valid && position_head_valid;")],
     "burst", "result later than the latency bound"),
    ("result_valid left unknown by reset", "merge.v",
     [("        if (rst)\n            result_valid <= 1'b0;\n        else\n            result_valid <= advance",
       "        result_valid <= advance")], "basic", "unknown control output"),
    ("pipeline runs through reset", "merge.v",
     [("        if (rst)\n            phase <= 3'd0;", "        if (1'b0)\n            phase <= 3'd0;"),
      ("        if (rst)\n            slot_valid <= 7'd0;", "        if (1'b0)\n            slot_valid <= 7'd0;"),
      ("        if (rst)\n            result_valid <= 1'b0;", "        if (1'b0)\n            result_valid <= 1'b0;")],
     "reset", "output active in reset"),
    ("slots keep moving in reset", "merge.v",
     [("        if (rst)\n            slot_valid <= 7'd0;", "        if (1'b0)\n            slot_valid <= 7'd0;")],
     "reset", "result beyond the expected ones"),
    ("queue keeps entries across reset", "merge_fifo.v",
     [("write_pointer <= {(DEPTH_LOG2 + 1){1'b0}};", "write_pointer <= write_pointer;")],
     "reset", "FAIL reset"),
    ("ring 4 left out of the result", "merge.v",
     [("rings[1]  <= {ring_clamped[0], ring_clamped[1], ring_clamped[2], ring_clamped[3],\n                          ring_clamped[4]};",
       "rings[1]  <= {ring_clamped[0], ring_clamped[1], ring_clamped[2], ring_clamped[3],\n                          14'd0};")],
     "ring4_random", "result data differs"),
    ("ring 4 clamp not saturated", "merge.v",
     [("for (integer ring = 0; ring < 5; ring = ring + 1)\n            ring_over = ring_over",
       "for (integer ring = 0; ring < 4; ring = ring + 1)\n            ring_over = ring_over")],
     "ring4", "result data differs"),
    ("ring 4 wraps instead of clamping", "merge.v",
     [("for (integer ring = 0; ring < 5; ring = ring + 1)\n                ring_clamped[ring] <= ring_total[ring] > LIMIT[15:0] ? LIMIT[13:0] : ring_total[ring][13:0];",
       "for (integer ring = 0; ring < 5; ring = ring + 1)\n                ring_clamped[ring] <= ring_total[ring] > LIMIT[15:0] && ring != 4 ? LIMIT[13:0] : ring_total[ring][13:0];")],
     "ring4", "result data differs"),
    ("ring 4 of one lane left out", "merge.v",
     [("assign head_ring[lane][4]   = record_head[lane][70:57];",
       "assign head_ring[lane][4]   = lane == 3 ? 14'd0 : record_head[lane][70:57];")],
     "ring4_random", "result data differs"),
    ("narrow result field", "merge.v",
     [("wire [19:0] out_x     = empty ? 20'd0 : com_x;", "wire [18:0] out_x     = empty ? 20'd0 : com_x;")],
     "lint", "%Warning"),
]
BENCHES = {
    # name: (top, bench file, module file, vector file, limit for the planted faults)
    "divider": ("tb_divider", "tb_divider.sv", "merge_divider.v", "divider.vec", 20000),
    "descan": ("tb_descan", "tb_descan.sv", "merge_descan.v", "descan.vec", 5000),
    "rotate": ("tb_rotate", "tb_rotate.sv", "merge_rotate.v", "rotate.vec", 5000),
}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail=""):
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def run(command, limit=TIME_LIMIT):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=limit)
        return result.returncode, result.stdout
    except FileNotFoundError as error:
        return 127, str(error)
    except subprocess.TimeoutExpired:
        return 124, "time-out after %d s" % limit


def verdict(output):
    for line in reversed(output.splitlines()):
        if line.startswith("PASS ") or line.startswith("FAIL "):
            return line
    return None


def tail(output, count=8):
    return "\n" + "\n".join("    " + line for line in output.splitlines()[-count:])


def lint(sources):
    return run(["verilator", "--lint-only", "-Wall", "--top-module", "merge"] + sources)


def build_verilator(directory, top, bench, sources):
    return run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "--top-module", top,
                "-Mdir", directory, "-o", top, bench] + sources)


def build_icarus(output, top, bench, sources):
    return run(["iverilog", "-g2012", "-s", top, "-o", output, bench] + sources)


def case_command(simulator, binary, case):
    arguments = ["+case=" + case, "+stim=" + os.path.join(CASES, case + ".stim"),
                 "+expect=" + os.path.join(CASES, case + ".expect")]
    return ([binary] if simulator == "verilator" else ["vvp", "-n", binary]) + arguments


def bench_command(simulator, binary, vectors, limit=None):
    arguments = ["+vectors=" + os.path.join(BUILD, vectors)] + (["+limit=%d" % limit] if limit else [])
    return ([binary] if simulator == "verilator" else ["vvp", "-n", binary]) + arguments


def passed(code, output):
    line = verdict(output)
    return code == 0 and line is not None and line.startswith("PASS")


def mutant_sources(name, file_name, replacements):
    directory = os.path.join(BUILD, "mutants", name.replace(" ", "_").replace(",", ""))
    os.makedirs(directory, exist_ok=True)
    sources = []
    for path in RTL:
        with open(path) as handle:
            text = handle.read()
        if os.path.basename(path) == file_name:
            for old, new in replacements:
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
    parser.add_argument("--scale", type=int, default=1, help="multiplies the random case lengths")
    arguments = parser.parse_args()
    results = Results()
    os.makedirs(BUILD, exist_ok=True)

    # CASES
    code, output = run([sys.executable, os.path.join(HERE, "merge_cases.py"), CASES,
                        "--depth", str(FIFO_DEPTH), "--scale", str(arguments.scale)])
    results.record("case generation", code == 0, "" if code == 0 else tail(output))
    cases_file = os.path.join(CASES, "cases.txt")
    cases = open(cases_file).read().split() if code == 0 and os.path.exists(cases_file) else []
    code, output = run([sys.executable, os.path.join(HERE, "divider_vectors.py"),
                        os.path.join(BUILD, "divider.vec")])
    results.record("divider vectors", code == 0, output.strip() if code == 0 else tail(output))
    code, output = run([sys.executable, os.path.join(HERE, "arith_vectors.py"),
                        os.path.join(BUILD, "descan.vec"), os.path.join(BUILD, "rotate.vec")])
    results.record("descan and rotation vectors", code == 0, output.strip() if code == 0 else tail(output))

    # LINT
    code, output = lint(RTL)
    results.record("verilator lint -Wall", code == 0 and "%Warning" not in output,
                   "" if code == 0 else tail(output))

    # BUILDS
    verilator_dir = os.path.join(BUILD, "verilator")
    code, output = build_verilator(verilator_dir, "tb_merge", BENCH, RTL)
    results.record("verilator build", code == 0, "" if code == 0 else tail(output))
    icarus_bin = os.path.join(BUILD, "tb_merge.vvp")
    code, output = build_icarus(icarus_bin, "tb_merge", BENCH, RTL)
    results.record("icarus build", code == 0, "" if code == 0 else tail(output))

    # MODULE BENCHES
    for name, (top, bench, module, vectors, limit) in BENCHES.items():
        bench_path = os.path.join(HERE, bench)
        module_path = os.path.join(ROOT, "rtl", "merge", module)
        directory = os.path.join(BUILD, name)
        code, output = build_verilator(directory, top, bench_path, [module_path])
        results.record("verilator %s build" % name, code == 0, "" if code == 0 else tail(output))
        if code == 0:
            code, output = run(bench_command("verilator", os.path.join(directory, top), vectors))
            ok = passed(code, output)
            results.record("verilator %s" % name, ok, verdict(output)[5:] if ok else tail(output))
        binary = os.path.join(BUILD, top + ".vvp")
        code, output = build_icarus(binary, top, bench_path, [module_path])
        results.record("icarus %s build" % name, code == 0, "" if code == 0 else tail(output))
        if code == 0:
            code, output = run(bench_command("icarus", binary, vectors, limit))
            ok = passed(code, output)
            results.record("icarus %s" % name, ok, verdict(output)[5:] if ok else tail(output))

    # UNIT CASES
    for case in cases:
        for simulator, binary in (("verilator", os.path.join(verilator_dir, "tb_merge")),
                                  ("icarus", icarus_bin)):
            code, output = run(case_command(simulator, binary, case))
            ok = passed(code, output)
            results.record("%s %s" % (simulator, case), ok,
                           verdict(output).split(": ", 1)[-1] if ok else tail(output))

    # PLANTED FAULTS
    for name, file_name, replacements, target, message in MUTANTS:
        directory, sources = mutant_sources(name, file_name, replacements)
        label = "fault caught: " + name
        if sources is None:
            results.record(label, False, "text to replace not found once in " + file_name)
            continue
        if target == "lint":
            code, output = lint(sources)
            results.record(label, code != 0 and message in output, "" if code != 0 else "lint clean")
            continue
        if target in BENCHES:
            top, bench, module, vectors, limit = BENCHES[target]
            binary = os.path.join(directory, top + ".vvp")
            module_source = [source for source in sources if source.endswith(module)]
            code, output = build_icarus(binary, top, os.path.join(HERE, bench), module_source)
            command = bench_command("icarus", binary, vectors, limit)
        else:
            binary = os.path.join(directory, "tb_merge.vvp")
            code, output = build_icarus(binary, "tb_merge", BENCH, sources)
            command = case_command("icarus", binary, target)
        if code != 0:
            results.record(label, False, "mutant did not build" + tail(output))
            continue
        code, output = run(command)
        line = verdict(output)
        caught = code != 0 and line is not None and line.startswith("FAIL") and message in output
        if caught:
            results.record(label, True, line[5:])
        elif code != 0:
            results.record(label, False, "failed without the expected message" + tail(output))
        else:
            results.record(label, False, "not detected")

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
