import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", os.environ.get("ACC_BUILD", "acc"))
RTL = [os.path.join(ROOT, "rtl", "acc", name) for name in ("acc_bank.v", "acc_ram.v")]
SCENARIOS = os.path.join(ROOT, "tests", "cases", "acc", "scenarios.json")
BAD_SCENARIOS = os.path.join(ROOT, "tests", "cases", "acc", "bad_scenarios.json")
CASES = os.path.join(BUILD, "cases")
BENCH = os.path.join(HERE, "tb_acc.sv")
TIME_LIMIT = 900
DEFINE = "ACC_COLLISION_JUNK"

sys.path.insert(0, HERE)
import acc_golden  # noqa: E402

# Faults planted in copies of the RTL: name, file, text, replacement, case,
# simulator, and the message of the check that must report it.
MUTANTS = [
    ("no forwarding from W", "acc_bank.v",
     "wire r2_from_w  = m_valid && m_slot == r2_slot;", "wire r2_from_w  = 1'b0;",
     "same_slot_run", "icarus", "record differs"),
    ("no forwarding from W+1", "acc_bank.v",
     "wire r2_from_w1 = w_valid && w_slot == r2_slot;", "wire r2_from_w1 = 1'b0;",
     "alternating", "icarus", "record differs"),
    ("no forwarding from W+2", "acc_bank.v",
     "wire r2_from_w2 = w1_valid && w1_slot == r2_slot;", "wire r2_from_w2 = 1'b0;",
     "distances", "icarus", "record differs"),
    ("oldest write wins", "acc_bank.v",
     "m_fallback <= r2_from_w1 ? w_data : r2_from_w2 ? w1_data : r2_read;",
     "m_fallback <= r2_from_w2 ? w1_data : r2_from_w1 ? w_data : r2_read;",
     "distances", "icarus", "record differs"),
    ("no forwarding from W+2 (counterexample)", "acc_bank.v",
     "wire r2_from_w2 = w1_valid && w1_slot == r2_slot;", "wire r2_from_w2 = 1'b0;",
     "rumur_no_forward_w2", "icarus", "record differs"),
    ("no forwarding from W+1 (counterexample)", "acc_bank.v",
     "wire r2_from_w1 = w_valid && w_slot == r2_slot;", "wire r2_from_w1 = 1'b0;",
     "rumur_no_forward_w1", "icarus", "record differs"),
    ("no forwarding from W (counterexample)", "acc_bank.v",
     "wire r2_from_w  = m_valid && m_slot == r2_slot;", "wire r2_from_w  = 1'b0;",
     "rumur_no_forward_w", "icarus", "record differs"),
    # The Rumur variant puts W+2 ahead of W+1 ahead of W.
    ("oldest write wins (counterexample)", "acc_bank.v",
     "wire r2_from_w  = m_valid && m_slot == r2_slot;\n"
     "    wire r2_from_w1 = w_valid && w_slot == r2_slot;\n"
     "    wire r2_from_w2 = w1_valid && w1_slot == r2_slot;",
     "wire r2_from_w2 = w1_valid && w1_slot == r2_slot;\n"
     "    wire r2_from_w1 = w_valid && w_slot == r2_slot && !r2_from_w2;\n"
     "    wire r2_from_w  = m_valid && m_slot == r2_slot && !r2_from_w1 && !r2_from_w2;",
     "rumur_oldest_first", "icarus", "record differs"),
    ("retire writes the record back (counterexample)", "acc_bank.v",
     "w_data  <= m_event ? result : {WIDTH{1'b0}};", "w_data  <= m_valid ? operand : {WIDTH{1'b0}};",
     "rumur_retire_keeps_record", "icarus", "record differs"),
    ("overrun binned (counterexample)", "acc_bank.v",
     "wire        overrun     = !distance[15] && distance[14:11] != 4'd0;",
     "wire        overrun     = 1'b0;",
     "rumur_overrun_binned", "icarus", "counter pulse differs"),
    ("W+1 select compared one stage late", "acc_bank.v",
     "wire r2_from_w1 = w_valid && w_slot == r2_slot;", "wire r2_from_w1 = w1_valid && w1_slot == r2_slot;",
     "distances", "icarus", "record differs"),
    ("read address taken one stage late", "acc_bank.v",
     ".read(r1_valid), .read_address(r1_slot)", ".read(r2_valid), .read_address(r2_slot)",
     "distances", "icarus", "unknown record data"),
    ("retire writes the record back", "acc_bank.v",
     "w_data  <= m_event ? result : {WIDTH{1'b0}};", "w_data  <= m_valid ? operand : {WIDTH{1'b0}};",
     "retire_then_event", "icarus", "record differs"),
    ("event taken in a retire cycle", "acc_bank.v",
     "assign      bin_ready   = ready && !retire_valid && !rst;", "assign      bin_ready   = ready && !rst;",
     "retire_then_event", "icarus", "bin_ready differs"),
    ("bank takes every other event", "acc_bank.v",
     "assign      bin_ready   = ready && !retire_valid && !rst;",
     "assign      bin_ready   = ready && !retire_valid && !rst && !count_binned;",
     "basic", "icarus", "bin_ready differs"),
    ("bin_ready high in reset", "acc_bank.v",
     "assign      bin_ready   = ready && !retire_valid && !rst;", "assign      bin_ready   = ready && !retire_valid;",
     "reset_mid_traffic", "icarus", "bin_ready high in reset"),
    ("window twice as wide", "acc_bank.v",
     "wire        overrun     = !distance[15] && distance[14:11] != 4'd0;",
     "wire        overrun     = !distance[15] && distance[14:12] != 3'd0;",
     "window", "icarus", "counter pulse differs"),
    ("late events binned", "acc_bank.v",
     "wire        closed      = distance[15];", "wire        closed      = 1'b0;",
     "window", "icarus", "counter pulse differs"),
    ("pointer never advances", "acc_bank.v",
     "pointer <= retire_seq + 16'd1;", "pointer <= pointer;",
     "window", "icarus", "counter pulse differs"),
    ("late count never pulses", "acc_bank.v",
     "count_closed  <= bin_take && closed;", "count_closed  <= 1'b0;",
     "window", "icarus", "counter pulse missing"),
    ("sum wraps", "acc_bank.v",
     "wire [31:0] sum_x_next = x_high ? 32'h7FFF_FFFF : x_low ? 32'h8000_0000 : wide_x[31:0];",
     "wire [31:0] sum_x_next = wide_x[31:0];",
     "saturation", "icarus", "record differs"),
    ("saturated bit not sticky", "acc_bank.v",
     "wire        sticky_next = sticky || count_full ||", "wire        sticky_next = count_full ||",
     "saturation", "icarus", "record differs"),
    ("count wraps", "acc_bank.v",
     "wire [15:0] count_next = count + {15'd0, !count_full};", "wire [15:0] count_next = count + 16'd1;",
     "saturation", "icarus", "record differs"),
    ("rings wrap", "acc_bank.v",
     "wire [4:0]  ring_step  = m_ring & ~ring_full;", "wire [4:0]  ring_step  = m_ring;",
     "saturation", "icarus", "record differs"),
    ("no clear after reset", "acc_bank.v",
     "            clearing   <= 1'b1;", "            clearing   <= 1'b0;",
     "reset_mid_traffic", "verilator", "before the clear could end"),
    ("clear writes nothing", "acc_bank.v",
     "w_valid  <= m_valid || clearing;", "w_valid  <= m_valid;",
     "reset_mid_traffic", "verilator", "record differs"),
    ("ring 4 never counts", "acc_bank.v",
     "wire [13:0] ring4_next = ring4 + {13'd0, ring_step[4]};", "wire [13:0] ring4_next = ring4;",
     "ring4_forwarding", "icarus", "record differs"),
    ("ring 4 record from ring 3", "acc_bank.v",
     "record_ring4     <= ring4;", "record_ring4     <= ring3;",
     "ring4_distances", "icarus", "record differs"),
    ("ring 4 wraps", "acc_bank.v",
     "wire [4:0]  ring_full  = {&ring4, &ring3, &ring2, &ring1, &ring0};",
     "wire [4:0]  ring_full  = {1'b0, &ring3, &ring2, &ring1, &ring0};",
     "ring4_saturation", "icarus", "record differs"),
    ("ring 4 limit not sticky", "acc_bank.v",
     "(m_ring & ring_full) != 5'd0;", "(m_ring[3:0] & ring_full[3:0]) != 4'd0;",
     "ring4_saturation", "icarus", "record differs"),
    ("ring 4 not forwarded from W", "acc_bank.v",
     "wire [70:0]      operand_rings   = m_from_w_other ? w_data[150:80] : m_fallback[150:80];",
     "wire [70:0]      operand_rings   = {m_fallback[150:136], m_from_w_other ? w_data[135:80] : m_fallback[135:80]};",
     "ring4_forwarding", "icarus", "record differs"),
    ("ring 4 not forwarded from W+1", "acc_bank.v",
     "m_fallback <= r2_from_w1 ? w_data : r2_from_w2 ? w1_data : r2_read;",
     "m_fallback <= r2_from_w1 ? {r2_read[150:136], w_data[135:0]} : r2_from_w2 ? w1_data : r2_read;",
     "ring4_forwarding", "icarus", "record differs"),
    ("ring 4 not forwarded from W+2", "acc_bank.v",
     "m_fallback <= r2_from_w1 ? w_data : r2_from_w2 ? w1_data : r2_read;",
     "m_fallback <= r2_from_w1 ? w_data : r2_from_w2 ? {r2_read[150:136], w1_data[135:0]} : r2_read;",
     "ring4_forwarding", "icarus", "record differs"),
    ("ready never rises", "acc_bank.v",
     "            ready <= !clearing;", "            ready <= 1'b0;",
     "basic", "icarus", "ready did not rise while waiting"),
    ("record_valid left unknown by reset", "acc_bank.v",
     "        if (rst)\n            record_valid <= 1'b0;\n        else\n            record_valid <= m_valid && m_retire;",
     "        record_valid <= m_valid && m_retire;",
     "basic", "icarus", "unknown control output"),
    ("records never leave", "acc_bank.v",
     "            record_valid <= m_valid && m_retire;", "            record_valid <= 1'b0;",
     "basic", "icarus", "record missing"),
    ("every operation sends a record", "acc_bank.v",
     "            record_valid <= m_valid && m_retire;", "            record_valid <= m_valid;",
     "basic", "icarus", "record without a retire"),
]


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


def tail(output, count=8):
    return "\n".join("    " + line for line in output.splitlines()[-count:])


# BUILDS
def build_verilator(directory, sources, parameters=()):
    return run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", f"+define+{DEFINE}",
                "--top-module", "tb_acc", "-Mdir", directory, "-o", "tb_acc"] + list(parameters) +
               [BENCH] + sources)


def build_icarus(output, sources, parameters=()):
    return run(["iverilog", "-g2012", f"-D{DEFINE}", "-s", "tb_acc", "-o", output] + list(parameters) +
               [BENCH] + sources)


def simulate(simulator, binary, case, ops, log):
    arguments = [f"+case={case}", f"+ops={ops}", f"+log={log}"]
    if simulator == "verilator":
        return run([binary] + arguments)
    return run(["vvp", "-n", binary] + arguments)


def run_and_check(simulator, binary, case, ops, log, coverage):
    """Returns (ok, message) of a bench run followed by the log check."""
    if os.path.exists(log):
        os.remove(log)
    code, output = simulate(simulator, binary, case, ops, log)
    if code != 0 or "DONE" not in output:
        bench_line = next((line for line in output.splitlines() if line.startswith("FAIL ")), None)
        return False, (bench_line[5:] if bench_line else "bench did not finish\n" + tail(output))
    try:
        return True, acc_golden.check(ops, log, coverage)
    except acc_golden.CheckFailure as failure:
        return False, str(failure)


def expect_failure(results, name, ok, message, wanted):
    """Records a pass when the run failed for the intended reason."""
    if not ok and wanted in message:
        results.record(name, True, message.splitlines()[0])
    elif not ok:
        results.record(name, False, "failed for another reason: " + message)
    else:
        results.record(name, False, "not detected")


def mutant_copy(name, file_name, old, new):
    directory = os.path.join(BUILD, "mutants", "".join(c if c.isalnum() else "_" for c in name))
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
    results = Results()
    os.makedirs(BUILD, exist_ok=True)
    start = time.monotonic()

    # CASES
    code, output = run([sys.executable, os.path.join(HERE, "acc_cases.py"), SCENARIOS, CASES])
    results.record("case generation", code == 0, "" if code == 0 else "\n" + tail(output))
    scenarios = {scenario["name"]: scenario for scenario in json.load(open(SCENARIOS))}

    # LINT
    code, output = run(["verilator", "--lint-only", "-Wall", "--top-module", "acc_bank"] + RTL)
    results.record("verilator lint -Wall", code == 0 and "%Warning" not in output,
                   "" if code == 0 else "\n" + tail(output))
    code, output = run(["verilator", "--lint-only", "-Wall", f"+define+{DEFINE}", "--top-module", "acc_bank"] + RTL)
    results.record("verilator lint -Wall, simulation define", code == 0 and "%Warning" not in output,
                   "" if code == 0 else "\n" + tail(output))

    # BUILDS
    verilator_dir = os.path.join(BUILD, "verilator")
    code, output = build_verilator(verilator_dir, RTL)
    verilator_bin = os.path.join(verilator_dir, "tb_acc")
    results.record("verilator build", code == 0, "" if code == 0 else "\n" + tail(output))
    icarus_bin = os.path.join(BUILD, "tb_acc.vvp")
    code, output = build_icarus(icarus_bin, RTL)
    results.record("icarus build", code == 0, "" if code == 0 else "\n" + tail(output))
    binaries = {"verilator": verilator_bin, "icarus": icarus_bin}

    # REFERENCE AGAINST THE BIT-EXACT MODEL
    code, output = run([sys.executable, os.path.join(HERE, "model_agreement.py")])
    verdict = output.strip().splitlines()[-1] if output.strip() else ""
    results.record("model agreement", code == 0 and verdict.startswith("PASS"),
                   verdict.split(": ", 1)[-1] if code == 0 else "\n" + tail(output))

    # UNIT CASES
    for case, scenario in scenarios.items():
        ops = os.path.join(CASES, case + ".ops")
        for simulator in scenario.get("simulators", ["verilator", "icarus"]):
            log = os.path.join(BUILD, f"{case}.{simulator}.log")
            ok, message = run_and_check(simulator, binaries[simulator], case, ops, log, scenario.get("coverage"))
            results.record(f"{simulator} {case}", ok, message)

    # PLANTED FAULTS
    for name, file_name, old, new, case, simulator, wanted in MUTANTS:
        directory, sources = mutant_copy(name, file_name, old, new)
        if sources is None:
            results.record(f"fault caught: {name}", False, "the line to change was not found")
            continue
        if simulator == "icarus":
            binary = os.path.join(directory, "tb_acc.vvp")
            code, output = build_icarus(binary, sources)
        else:
            binary = os.path.join(directory, "verilator", "tb_acc")
            code, output = build_verilator(os.path.join(directory, "verilator"), sources)
        if code != 0:
            results.record(f"fault caught: {name}", False, "build failed\n" + tail(output))
            continue
        ok, message = run_and_check(simulator, binary, case, os.path.join(CASES, case + ".ops"),
                                    os.path.join(directory, case + ".log"), scenarios[case].get("coverage"))
        expect_failure(results, f"fault caught: {name}", ok, message, wanted)

    code, output = run([sys.executable, os.path.join(HERE, "model_agreement.py"), "--fault"])
    expect_failure(results, "fault caught: reference off by one event", code == 0, output, "records differ")

    bad_inputs(results, icarus_bin, scenarios)

    print(f"{results.passed} passed, {results.failed} failed ({time.monotonic() - start:.0f} s)")
    for name in results.missed:
        print(f"  missed: {name}")
    return 0 if results.failed == 0 and results.passed > 0 else 1


# BAD INPUTS
def bad_inputs(results, icarus_bin, scenarios):
    bad_dir = os.path.join(BUILD, "bad")
    os.makedirs(bad_dir, exist_ok=True)
    basic_ops = os.path.join(CASES, "basic.ops")
    window_ops = os.path.join(CASES, "window.ops")
    reset_ops = os.path.join(CASES, "reset_mid_traffic.ops")

    def write(name, lines):
        path = os.path.join(bad_dir, name)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
        return path

    def lines_of(path):
        return open(path).read().splitlines()

    # Good logs to edit
    logs = {}
    for case in ("basic", "window", "reset_mid_traffic"):
        logs[case] = os.path.join(bad_dir, case + ".log")
        run_and_check("icarus", icarus_bin, case, os.path.join(CASES, case + ".ops"), logs[case], None)

    def edited_log(name, case, edit):
        return write(name, edit(lines_of(logs[case])))

    def first(lines, tag):
        return next(index for index, line in enumerate(lines) if line.split()[0] == tag)

    def change_record(lines):
        index = first(lines, "V")
        fields = lines[index].split()
        fields[3] = f"{int(fields[3], 16) ^ 1:08x}"
        lines[index] = " ".join(fields)
        return lines

    def shift_record(offset):
        def edit(lines):
            index = first(lines, "V")
            fields = lines[index].split()
            fields[1] = str(int(fields[1]) + offset)
            lines[index] = " ".join(fields)
            return lines
        return edit

    def insert_after_reset(tag_line):
        def edit(lines):
            # Second level line that shows rst high: the reset in mid-traffic
            resets = [index for index, line in enumerate(lines) if line.startswith("G ") and line.split()[2] == "1"]
            index = resets[1]
            cycle = int(lines[index].split()[1]) + 2
            return lines[:index + 1] + [tag_line.format(cycle=cycle)] + lines[index + 1:]
        return edit

    def ready_never(lines):
        kept = []
        for line in lines:
            fields = line.split()
            if fields[0] == "G":
                fields[3] = fields[4] = "0"
                kept.append(" ".join(fields))
            elif fields[0] not in ("A", "P", "T", "V"):
                kept.append(line)
        return kept

    def change_event(lines):
        index = first(lines, "A")
        fields = lines[index].split()
        fields[4] = f"{int(fields[4], 16) ^ 1:06x}"
        lines[index] = " ".join(fields)
        return lines

    def skip_event(lines):
        index = first(lines, "A")
        fields = lines[index].split()
        fields[2] = str(int(fields[2]) + 1)
        lines[index] = " ".join(fields)
        return lines

    def extra_pulse(lines):
        index = first(lines, "P")
        return lines[:index + 1] + [lines[index]] + lines[index + 1:]

    def retire_without_valid(lines):
        index = first(lines, "T")
        cycle = int(lines[index].split()[1])
        return lines[:index] + [f"T {cycle + 1} {lines[index].split()[2]}"] + lines[index:]

    def taken_while_not_ready(lines):
        index = first(lines, "A")
        return lines[:index] + ["A 3 0 0000 000000 000000 0"] + lines[index:]

    def zero_line(lines):
        index = first(lines, "A")
        return lines[:index] + ["Z offer queue full"] + lines[index:]

    def dropped_out_of_order(lines):
        index = first(lines, "A")
        return lines[:index] + [f"D {lines[index].split()[1]} 3 4"] + lines[index:]

    # label, operation file, log file, coverage, message
    log_checks = [
        ("record value changed", basic_ops, edited_log("changed.log", "basic", change_record), None,
         "record differs"),
        ("record one cycle late", basic_ops, edited_log("record_late.log", "basic", shift_record(1)), None,
         "record missing"),
        ("record one cycle early", basic_ops, edited_log("record_early.log", "basic", shift_record(-1)), None,
         "record early"),
        ("record during reset", reset_ops, edited_log("record_in_reset.log", "reset_mid_traffic",
         insert_after_reset("V {cycle} 0000 0000 00000000 00000000 0000 0000 0000 0000 0000 0")), None,
         "record during reset"),
        ("pulse during reset", reset_ops, edited_log("pulse_in_reset.log", "reset_mid_traffic",
         insert_after_reset("P {cycle} 0")), None, "counter pulse during reset"),
        ("pulse without an event", basic_ops, edited_log("extra_pulse.log", "basic", extra_pulse), None,
         "counter pulse without an event"),
        ("event never taken", write("extra_push.ops", lines_of(basic_ops) + ["1 5 0 0 0"]), logs["basic"], None,
         "never taken"),
        ("ready late after reset", basic_ops, edited_log("ready_late.log", "basic", ready_never), None,
         "ready did not rise within"),
        ("event fields changed", basic_ops, edited_log("event_changed.log", "basic", change_event), None,
         "other fields than offered"),
        ("event skipped", basic_ops, edited_log("event_skipped.log", "basic", skip_event), None, "skipped"),
        ("retire without retire_valid", basic_ops,
         edited_log("retire_without_valid.log", "basic", retire_without_valid), None,
         "retire logged without retire_valid"),
        ("transfer without handshake", basic_ops,
         edited_log("no_handshake.log", "basic", taken_while_not_ready), None, "without bin_valid and bin_ready"),
        ("drop out of order", basic_ops, edited_log("drop_order.log", "basic", dropped_out_of_order), None,
         "dropped out of order"),
        ("bench failure line", basic_ops, edited_log("bench_failed.log", "basic", zero_line), None,
         "bench failed"),
        ("log without final line", basic_ops, edited_log("short.log", "basic", lambda lines: lines[:-1]), None,
         "log ends before the final drain"),
        ("log without level lines", basic_ops,
         edited_log("no_levels.log", "basic", lambda lines: [line for line in lines if not line.startswith("G")]),
         None, "no level line"),
        ("activity before the first level line", basic_ops,
         edited_log("early.log", "basic", lambda lines: ["P 1 0"] + lines), None, "before the first level line"),
        ("unparsed log line", basic_ops,
         edited_log("unparsed.log", "basic", lambda lines: lines[:5] + ["V 12 zz"] + lines[5:]), None,
         "unparsed log line"),
        ("missing log", basic_ops, os.path.join(bad_dir, "missing.log"), None, "cannot open the log"),
        ("unparsed operation line", write("unparsed.ops", lines_of(basic_ops)[:3] + ["2 1"]),
         logs["basic"], None, "unparsed operation line"),
        ("coverage not reached", basic_ops, logs["basic"], scenarios["distances"]["coverage"], "coverage not met"),
        ("unknown coverage item", basic_ops, logs["basic"], {"forwarded": 1}, "unknown coverage item"),
    ]
    for label, ops, log, coverage, wanted in log_checks:
        try:
            acc_golden.check(ops, log, coverage)
            ok, message = True, ""
        except acc_golden.CheckFailure as failure:
            ok, message = False, str(failure)
        expect_failure(results, f"bad input caught: {label}", ok, message, wanted)

    # Stimulus and bench inputs
    base = lines_of(basic_ops)
    retires = [index for index, line in enumerate(base) if line.startswith("2 1 ")]
    swapped = list(base)
    swapped[retires[0]], swapped[retires[1]] = swapped[retires[1]], swapped[retires[0]]
    close = [line for index, line in enumerate(base) if not (retires[0] < index < retires[1])]
    early_retire = ["4 4 0 0 0", "2 1 0 0 0"] + base
    bench_runs = [
        ("retire out of order", write("swapped.ops", swapped), [], "stimulus: retire of"),
        ("retires too close", write("close.ops", close), [], "stimulus: retires"),
        ("retire while clearing", write("early_retire.ops", early_retire), [], "retire offered while not ready"),
        ("missing operation file", os.path.join(bad_dir, "missing.ops"), [], "cannot open the operation file"),
        ("empty operation file", write("empty.ops", []), [], "empty operation file"),
        ("unparsed operation line in the bench", write("bench_unparsed.ops", base[:3] + ["zz"] + base[3:]), [],
         "unparsed operation line"),
        ("unknown operation", write("unknown.ops", ["9 0 0 0 0"] + base), [], "unknown operation"),
        ("operation file above its limit", basic_ops, ["-Ptb_acc.MAX_OPS=10"], "operation file too long"),
        ("offer queue above its limit", basic_ops, ["-Ptb_acc.QUEUE=4"], "offer queue full"),
        ("cycle limit reached", window_ops, ["-Ptb_acc.TIMEOUT=3000"], "time-out"),
    ]
    for label, ops, parameters, wanted in bench_runs:
        binary = icarus_bin
        if parameters:
            binary = os.path.join(bad_dir, "".join(c if c.isalnum() else "_" for c in label) + ".vvp")
            code, output = build_icarus(binary, RTL, parameters)
            if code != 0:
                results.record(f"bad input caught: {label}", False, "build failed\n" + tail(output))
                continue
        log = os.path.join(bad_dir, "".join(c if c.isalnum() else "_" for c in label) + ".log")
        ok, message = run_and_check("icarus", binary, label, ops, log, None)
        expect_failure(results, f"bad input caught: {label}", ok, message, wanted)

    code, output = run(["vvp", "-n", icarus_bin])
    expect_failure(results, "bad input caught: bench run without arguments", code == 0, output,
                   "no +ops file given")

    # Scenario checks of the generator
    code, output = run([sys.executable, os.path.join(HERE, "acc_cases.py"), BAD_SCENARIOS,
                        os.path.join(bad_dir, "cases")])
    expect_failure(results, "bad input caught: unknown generator", code == 0, output, "unknown generator")


if __name__ == "__main__":
    sys.exit(main())
