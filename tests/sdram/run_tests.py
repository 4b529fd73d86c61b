"""Builds and runs the SDRAM unit tests, one PASS or FAIL line each, then a summary line."""
import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", "sdram_tests")
CASES = os.path.join(ROOT, "tests", "cases", "sdram", "scenarios.json")
COMMON = sorted(glob.glob(os.path.join(ROOT, "rtl", "common", "*.v")))
BENCH = [os.path.join(ROOT, "sim", "primitives", "ODDRX1F.v"), os.path.join(ROOT, "sim", "primitives", "IDDRX1F.v"),
         os.path.join(ROOT, "sim", "primitives", "DELAYF.v"),
         os.path.join(ROOT, "sim", "sdram_model.sv"), os.path.join(HERE, "tb_sdram.sv")]
SHORT = ["readback", "hold_drop", "aliasing", "overtake", "sdram_reset", "eth_reset", "core_reset", "efficiency",
         "restart_wait", "cut_request", "oldest_wrap"]
LONG = ["efficiency_long", "full_ring"]
JOBS = 3

# Faults planted in copies of the RTL: name, file, text, replacement, scenarios that must fail.
MUTANTS = [
    # The two quiet cycles after every row command give tRCD on their own, so a shorter T_RCD
    # alone changes nothing; the fault shortens both.
    ("tRCD one cycle short", "sdram/sdram_controller.v",
     [("T_RCD               = 3'd2;", "T_RCD               = 3'd1;"),
      ("            quiet        <= 2'd2;\n            quiet_column <= 2'd2;",
       "            quiet        <= 2'd1;\n            quiet_column <= 2'd2;")], None, ["readback"]),
    ("write to precharge one cycle short", "sdram/sdram_controller.v", "COLUMN_TO_PRECHARGE = 3'd5;",
     "COLUMN_TO_PRECHARGE = 3'd4;", ["readback", "efficiency"]),
    ("refresh interval of 800 cycles", "sdram/sdram_unit.v", "parameter REFRESH_CYCLES   = 750,",
     "parameter REFRESH_CYCLES   = 800,", ["readback"]),
    ("late refresh counted from 700 cycles", "sdram/sdram_controller.v", "REFRESH_LIMIT       = 10'd782;",
     "REFRESH_LIMIT       = 10'd700;", ["readback"]),
    ("overtake check one result late", "sdram/resend_reader.v",
     "overtaken <= (write_position - next_read) > STORE_RESULTS;",
     "overtaken <= (write_position - next_read) > STORE_RESULTS + 32'd1;", ["overtake"]),
    ("overwritten test one result late", "sdram/resend_reader.v", "|| age > STORE_RESULTS;",
     "|| age > STORE_RESULTS + 32'd1;", ["overtake"]),
    ("segment continues across a frame change", "sdram/frame_writer.v",
     "continues <= segment_valid && head_frame == segment_frame && {1'b0, head_position} == segment_next;",
     "continues <= segment_valid && {1'b0, head_position} == segment_next;", ["aliasing"]),
    ("busy no longer decided first", "sdram/resend_reader.v", "if (running) begin",
     "if (running && 1'b0) begin", ["readback"]),
    ("accepted and refused swapped", "sdram/sdram_unit.v",
     "status        <= answer_eth[0] ? 2'd0 : answer_eth[1] ? 2'd1 : 2'd2;",
     "status        <= answer_eth[0] ? 2'd1 : answer_eth[1] ? 2'd0 : 2'd2;", ["hold_drop"]),
    ("end marker position one high", "sdram/resend_reader.v", "drain_position[19:0], 128'd0}",
     "drain_position[19:0] + 20'd1, 128'd0}", ["hold_drop"]),
    ("drops at a full FIFO not counted", "sdram/sdram_unit.v",
     "count_result_dropped <= intake_valid && !(intake_write && result_fifo_ready);",
     "count_result_dropped <= intake_valid && !intake_write;", ["efficiency"]),
    ("requests taken while the SDRAM side is in reset", "sdram/sdram_unit.v",
     "assign resend_request_ready = eth_state == ETH_IDLE && alive_eth && !eth_rst;",
     "assign resend_request_ready = eth_state == ETH_IDLE && !eth_rst;", ["sdram_reset"]),
    ("request side restarts 8 cycles early", "sdram/sdram_unit.v", "eth_settle    <= 4'd15;",
     "eth_settle    <= 4'd7;", ["restart_wait"]),
    ("oldest not sticky over the wrap", "sdram/sdram_unit.v", "(store_full || position_core >= STORE_RESULTS)",
     "(position_core >= STORE_RESULTS)", ["oldest_wrap"]),
    ("cut request still run", "sdram/resend_reader.v", "if (commit != commit_before) begin",
     "if (1'b1) begin", ["cut_request"]),
    ("accepted level dropped with the status", "sdram/sdram_unit.v", "request_level <= answer_eth[0];",
     "request_level <= 1'b0;", ["readback"]),
    ("DQ drivers off a cycle early", "top/sdram_io.v",
     "data_drive          <= write_enable || write_enable_staged;",
     "data_drive          <= write_enable;", ["readback"]),
]


# FAULTS PLANTED IN PASSING LOGS
# Each changes the log or expectation of a passing scenario; the checker must report the given failure.
def lines_of(kind):
    return lambda line: line.startswith(kind + " ")


def change_first(match, change, skip=0):
    def plant(lines, expect):
        seen = 0
        for index, line in enumerate(lines):
            if match(line):
                if seen == skip:
                    lines[index] = change(line)
                    return True
                seen += 1
        return False
    return plant


def delete_first(match, skip=0):
    def plant(lines, expect):
        seen = 0
        for index, line in enumerate(lines):
            if match(line):
                if seen == skip:
                    del lines[index]
                    return True
                seen += 1
        return False
    return plant


def field(line, index, value):
    fields = line.split()
    fields[index] = str(value(fields[index]))
    return " ".join(fields) + "\n"


def append_line(text):
    def plant(lines, expect):
        lines.insert(len(lines) - 1, text + "\n")
        return True
    return plant


def change_intent(lines, expect):
    expect["intents"][0] = "frame not found"
    return True


def lower_writer_near_cut(lines, expect):
    cuts = [line for line in lines if line.startswith("I ") and line.split()[2:4] == ["1", "1"]]
    if not cuts:
        return False
    end_time = int(cuts[0].split()[1])
    for index, line in enumerate(lines):
        if line.startswith("W ") and int(line.split()[1]) > end_time - 5_000_000:
            lines[index] = field(line, 2, lambda value: max(0, int(value) - 2000))
    return True


def is_data_item(line):
    return line.startswith("I ") and line.split()[2] == "0"


def is_end_item(line):
    return line.startswith("I ") and line.split()[2] == "1"


PLANTS = [
    ("item data", "readback", change_first(is_data_item, lambda line: field(line, 6, lambda v: f"{int(v, 16) ^ 1:032x}"), 5),
     "expected"),
    ("item lost", "readback", delete_first(is_data_item, 7), "at position"),
    ("item frame", "aliasing", change_first(is_data_item, lambda line: field(line, 4, lambda v: int(v) + 1)),
     "carries frame"),
    ("end position", "readback", change_first(is_end_item, lambda line: field(line, 5, lambda v: int(v) + 1)),
     "end marker says position"),
    ("end cut flag", "readback", change_first(is_end_item, lambda line: field(line, 3, lambda v: 1)),
     "end marker cut although"),
    ("end marker twice", "readback", lambda lines, expect: (lines.insert(
        next(i for i, line in enumerate(lines) if is_end_item(line)), next(line for line in lines if is_end_item(line)))
        or True), "outside every accepted resend"),
    ("status lost", "readback", delete_first(lines_of("S")), "has 0 statuses"),
    ("status", "readback", change_first(lambda line: line.startswith("S ") and line.split()[2] == "1",
                                        lambda line: field(line, 2, lambda v: 2)), "the golden gives"),
    ("intent", "readback", change_intent, "the scenario meant"),
    ("counter pulse lost", "readback", delete_first(lines_of("C refused")), "count_resend_refused"),
    ("refresh late", "readback", append_line("C refresh_late 5000000"), "count_refresh_late"),
    ("drop not counted", "hold_drop", delete_first(lines_of("D")), "counted as dropped"),
    ("oldest", "hold_drop", change_first(lines_of("T"), lambda line: field(line, 3, lambda v: int(v) + 1)),
     "store_oldest"),
    ("writer position", "hold_drop", change_first(lines_of("T"), lambda line: field(line, 2, lambda v: int(v) + 1)),
     "writer position"),
    ("busy level", "readback", lambda lines, expect: (lines.insert(
        next(i for i, line in enumerate(lines) if line.startswith("S ") and line.split()[2] == "2"),
        "B " + str(int(next(line for line in lines if line.startswith("S ") and line.split()[2] == "2").split()[1]) - 1)
        + " 0\n") or True), "resend_busy low"),
    ("cut too early", "overtake", lower_writer_near_cut, "although the writer"),
    ("ready early", "sdram_reset", change_first(lambda line: line.startswith("Y ") and line.split()[2] == "1",
                                                lambda line: field(line, 1, lambda v: int(v) - 150_000_000), 1),
     "store_ready rose"),
    ("ready in reset", "readback", append_line("E 5000000 resend_request_ready high while sdram_rst is high"),
     "testbench:"),
    ("efficiency", "efficiency", change_first(lambda line: line.startswith("M 1 "),
                                              lambda line: field(line, 3, lambda v: 2 * int(v))), "below 70%"),
    ("initializations", "readback", change_first(lines_of("Z"), lambda line: field(line, 6, lambda v: int(v) + 1)),
     "power-up sequences"),
    ("no end of run", "hold_drop", delete_first(lines_of("Z")), "did not reach its end"),
    ("unparsed line", "hold_drop", append_line("Q 12 x"), "unparsed log line"),
]


def plant_run(name, scenario, plant, expected):
    source = os.path.join(BUILD, "short", scenario)
    target = os.path.join(BUILD, "plants", "".join(c if c.isalnum() else "_" for c in name))
    if not os.path.isfile(os.path.join(source, "log.txt")):
        return False, f"no log of {scenario} to plant in"
    if os.path.isdir(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    with open(os.path.join(target, "log.txt")) as log:
        lines = log.readlines()
    with open(os.path.join(target, "expect.json")) as source_file:
        expect = json.load(source_file)
    if not plant(lines, expect):
        return False, "the fault could not be planted"
    with open(os.path.join(target, "log.txt"), "w") as log:
        log.writelines(lines)
    with open(os.path.join(target, "expect.json"), "w") as output:
        json.dump(expect, output)
    code, output = run([sys.executable, os.path.join(HERE, "sdram_check.py"), target])
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    if code == 0 or not any(expected in line for line in failures):
        return False, "not reported: " + (failures[0] if failures else "checker passed")
    return True, next(line for line in failures if expected in line)[6:]


def run(command, cwd=ROOT, limit=1800):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=limit)
        return result.returncode, result.stdout
    except subprocess.TimeoutExpired:
        return -1, f"time-out after {limit} s"
    except FileNotFoundError as error:
        return -2, str(error)


def last_lines(text, count=8):
    return "\n".join("    " + line for line in text.strip().splitlines()[-count:])


def rtl_files(directory):
    files = sorted(glob.glob(os.path.join(directory, "sdram", "*.v")))
    files.append(os.path.join(directory, "top", "sdram_io.v"))
    return files


def build(rtl_directory, variant, output):
    store_log2, first_position = variant
    os.makedirs(output, exist_ok=True)
    sources = rtl_files(rtl_directory)
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing or not glob.glob(os.path.join(rtl_directory, "sdram", "*.v")):
        return 1, "missing RTL: " + (", ".join(missing) if missing else os.path.join(rtl_directory, "sdram"))
    return run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
                "tb_sdram", f"-GSTORE_LOG2={store_log2}", f"-GFIRST_POSITION=32'd{first_position}", "-Mdir", output, "-o", "tb_sdram", "-O2", "-j", "2"] +
               sources + COMMON + BENCH)


def scenario_run(binary, name, parameters, directory):
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    code, output = run([sys.executable, os.path.join(HERE, "sdram_cases.py"), CASES, name, directory])
    if code != 0:
        return False, "generator:\n" + last_lines(output), 0.0
    start = time.time()
    limit_us = parameters.get("limit_us", 5000)
    code, output = run([binary, f"+dir={directory}", f"+limit_us={limit_us}"], limit=parameters.get("wall_s", 900))
    elapsed = time.time() - start
    with open(os.path.join(directory, "simulation.txt"), "w") as record:
        record.write(output)
    if code != 0:
        return False, "simulation:\n" + last_lines(output), elapsed
    code, output = run([sys.executable, os.path.join(HERE, "sdram_check.py"), directory])
    with open(os.path.join(directory, "check.txt"), "w") as record:
        record.write(output)
    lines = output.strip().splitlines()
    if code != 0:
        failures = [line for line in lines if line.startswith("FAIL")]
        return False, "\n" + "\n".join("    " + line for line in (failures[:10] or lines[-8:])), elapsed
    notes = [line[6:] for line in lines if line.startswith("note: efficiency") or line.startswith("note: model")]
    return True, (lines[-1] if lines else "") + ("; " + "; ".join(notes) if notes else ""), elapsed


def run_set(rtl_directory, names, tag, verbose=True):
    """Builds the variants the scenarios need and runs them; returns {name: (ok, detail)}."""
    with open(CASES) as source:
        cases = json.load(source)
    def variant_of(name):
        return cases[name].get("store_log2", 21), cases[name].get("first_position", 0)

    variants = sorted({variant_of(name) for name in names})
    binaries = {}
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {pool.submit(build, rtl_directory, variant,
                               os.path.join(BUILD, tag, "store{}_{}".format(*variant))): variant
                   for variant in variants}
        for future, variant in futures.items():
            code, output = future.result()
            if code != 0:
                binaries[variant] = None
                if verbose:
                    print("FAIL build STORE_LOG2={} FIRST_POSITION={}:\n".format(*variant) + last_lines(output, 12),
                          flush=True)
            else:
                binaries[variant] = os.path.join(BUILD, tag, "store{}_{}".format(*variant), "tb_sdram")
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {}
        for name in names:
            binary = binaries.get(variant_of(name))
            if binary is None:
                outcomes[name] = (False, "not built", 0.0)
                continue
            futures[pool.submit(scenario_run, binary, name, cases[name], os.path.join(BUILD, tag, name))] = name
        for future in concurrent.futures.as_completed(futures):
            outcomes[futures[future]] = future.result()
    return outcomes


def apply_mutant(rtl, filename, text, replacement, directory):
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    shutil.copytree(os.path.join(rtl, "sdram"), os.path.join(directory, "sdram"))
    os.makedirs(os.path.join(directory, "top"))
    shutil.copy(os.path.join(rtl, "top", "sdram_io.v"), os.path.join(directory, "top"))
    path = os.path.join(directory, filename)
    with open(path) as source:
        content = source.read()
    changes = text if isinstance(text, list) else [(text, replacement)]
    for old, new in changes:
        if content.count(old) != 1:
            return False
        content = content.replace(old, new)
    with open(path, "w") as output:
        output.write(content)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--long", action="store_true", help="run the long scenarios")
    parser.add_argument("--mutants", action="store_true", help="run the planted faults")
    parser.add_argument("--only", nargs="*", help="scenario names, or mutant names with --mutants")
    parser.add_argument("--plants-only", action="store_true", help="plant faults in the logs of the last run")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder holding sdram/ and top/sdram_io.v")
    parser.add_argument("--cases", default=None)
    arguments = parser.parse_args()
    if arguments.cases:
        global CASES
        CASES = arguments.cases

    passed = failed = 0
    start = time.time()
    if arguments.plants_only:
        for name, scenario, plant, expected in PLANTS:
            ok, detail = plant_run(name, scenario, plant, expected)
            print(f"{'PASS' if ok else 'FAIL'} plant {name}: {detail}", flush=True)
            passed += ok
            failed += not ok
    elif arguments.mutants:
        for name, filename, text, replacement, scenarios in MUTANTS:
            if arguments.only and name not in arguments.only:
                continue
            tag = "mutant_" + "".join(c if c.isalnum() else "_" for c in name)
            directory = os.path.join(BUILD, tag, "rtl")
            if not apply_mutant(arguments.rtl, filename, text, replacement, directory):
                print(f"FAIL mutant {name}: planted text not found exactly once in {filename}", flush=True)
                failed += 1
                continue
            outcomes = run_set(directory, scenarios, tag, verbose=False)
            caught = [scenario for scenario, (ok, _, _) in outcomes.items() if not ok]
            ok = len(caught) > 0 and not all(detail in ("not built",) for _, detail, _ in outcomes.values())
            print(f"{'PASS' if ok else 'FAIL'} mutant {name}: " +
                  (f"caught by {', '.join(sorted(caught))}" if ok else "missed"), flush=True)
            for scenario in sorted(caught):
                detail = outcomes[scenario][1].strip().splitlines()
                print(f"    {scenario}: {detail[0] if detail else ''}", flush=True)
            passed += ok
            failed += not ok
    else:
        names = arguments.only or (LONG if arguments.long else SHORT)
        outcomes = run_set(arguments.rtl, names, "long" if arguments.long else "short")
        for name in names:
            ok, detail, elapsed = outcomes[name]
            print(f"{'PASS' if ok else 'FAIL'} {name} ({elapsed:.0f} s): {detail}", flush=True)
            passed += ok
            failed += not ok
        # every group of checks must fail on a planted fault, on logs that passed
        if not arguments.long and not arguments.only:
            for name, scenario, plant, expected in PLANTS:
                if not outcomes[scenario][0]:
                    print(f"FAIL plant {name}: scenario {scenario} did not pass, nothing to plant in", flush=True)
                    failed += 1
                    continue
                ok, detail = plant_run(name, scenario, plant, expected)
                print(f"{'PASS' if ok else 'FAIL'} plant {name}: {detail}", flush=True)
                passed += ok
                failed += not ok
    print(f"{passed} passed, {failed} failed ({time.time() - start:.0f} s)")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
