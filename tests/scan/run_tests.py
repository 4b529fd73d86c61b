"""Usage: run_tests.py BUILD_DIR [--quick] [--jobs N]"""
import concurrent.futures
import filecmp
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

import scan_cases  # noqa: E402

SCAN_RTL = [os.path.join(ROOT, "rtl", "scan", "scan.v")]
TIMEBASE_RTL = [os.path.join(ROOT, "rtl", "scan", "timebase.v")] + [
    os.path.join(ROOT, "rtl", "common", name) for name in ("async_fifo.v", "sync_bit.v", "reset_handshake.v")]
CASES = os.path.join(ROOT, "tests", "cases", "scan")
LONG = {"sequence_wrap"}
ICARUS_CASES = ["four_columns", "glitch_extra", "taint_edges", "taint_merge", "core_reset", "time_glitch",
                "restart_lines"]
MODEL_CASES = ["back_to_back", "abort_restart", "four_columns", "offset_flyback", "long_dwell", "truncation",
               "glitch_extra", "dense_lines", "dense_truncation", "taint_edges", "taint_overflow", "taint_merge"]

# Faults planted in copies of the RTL: name, file, text, replacement
SCAN_MUTANTS = [
    ("closure_one_bucket_early", "parameter CLOSURE_DELAY = 140800", "parameter CLOSURE_DELAY = 140672"),
    ("glitch_limit_130", "parameter GLITCH_TICKS  = 128", "parameter GLITCH_TICKS  = 130"),
    ("bucket_written_early", "parameter BUCKET_DELAY  = 384", "parameter BUCKET_DELAY  = 256"),
    ("truncation_floor", "wire [24:0] from_start_one = from_start[24:0] - 25'd1;",
     "wire [24:0] from_start_one = from_start[24:0];"),
    ("meet_inclusive", "negative(read_start - candidate_end)", "!negative(candidate_end - read_start)"),
    ("merge_into_slot_zero", "write_address = full ? newest : free_slot;", "write_address = full ? 3'd0 : free_slot;"),
    ("hold_too_short", "parameter TAINT_HOLD    = 185600", "parameter TAINT_HOLD    = 1856"),
    ("flush_unflagged", "candidate_flush ? 4'hF", "candidate_flush ? 4'h0"),
    ("frames_from_one", "current_frame     <= 16'hFFFF;", "current_frame     <= 16'h0000;"),
    ("cut_without_plus_one", ": {1'b0, divide_quotient} + 11'd1;", ": {1'b0, divide_quotient};"),
    ("ring_old_base", "line_data    <= {last_start[25:0], next_base[15:0], n_cols};",
     "line_data    <= {last_start[25:0], last_base[15:0], n_cols};"),
    ("marker_port_late", "assign marker_ready = !rst && (mp_state == MP_IDLE) && !abort_pending;",
     "assign marker_ready = !rst && (mp_state == MP_IDLE) && !abort_pending && clear_done;"),
    ("clear_half_ring", "wire       clear_done = clear_count[11];", "wire       clear_done = clear_count[10];"),
    ("next_start_two_buckets", "next_gap[35:7] == 29'd0", "next_gap[35:8] == 28'd0"),
    ("link_level_ignored", "(candidate_taint | taint_meet | ~link_up_q)", "(candidate_taint | taint_meet)"),
    ("extra_line_taken", "room           = armed || (running && lines_started < n_lines);",
     "room           = armed || (running && lines_started <= n_lines);"),
    ("retire_slot_cut_short", "slot            <= slot + 3'd1;", "slot            <= {1'b0, slot[1:0] + 2'd1};"),
    ("clip_choice_swapped", "union_stale  = arrive_older ? arrive_stale : newest_stale;",
     "union_stale  = arrive_older ? newest_stale : arrive_stale;"),
    ("clip_one_tick_late", "union_stale ? now_hold :", "union_stale ? now_hold + 36'd1 :"),
    ("newest_never_clipped", "wire        newest_stale = negative(newest_start - now_hold);",
     "wire        newest_stale = 1'b0;"),
    ("merge_keeps_old_newest", "newest_start <= write_data[71:36];",
     "newest_start <= full ? newest_start : write_data[71:36];"),
    ("line_start_on_bucket_edge_missed", "negative(next_gap) || negative(bucket_next_start + ~bucket_start)",
     "negative(next_gap)"),
    ("head_test_one_tick_short", "head_early <= marker_stamp + {20'd0, offset} - 36'd128;",
     "head_early <= marker_stamp + {20'd0, offset} - 36'd127;"),
    ("restart_keeps_old_line",
     "bucket_line         <= line_count - 16'd1;", "bucket_line         <= bucket_line;"),
]

TIMEBASE_MUTANTS = [
    ("stamp_one_cycle_late", "parameter MARKER_DELAY = 2", "parameter MARKER_DELAY = 1"),
    ("halves_swapped", "{1'b0, sample_time, !line_rise_early, 1'b0}", "{1'b0, sample_time, line_rise_early, 1'b0}"),
    ("line_always_first", "wire        line_first  = line_edge && frame_edge && line_rise_early && !frame_rise_early;",
     "wire        line_first  = line_edge && frame_edge;"),
    ("load_ignores_tick_bits", "count <= t0_load[35:2];", "count <= t0_load[33:0];"),
    ("valid_before_load", "parameter T0_VALID_STEP = 16", "parameter T0_VALID_STEP = 6"),
    ("count_runs_in_reset", "        else if (running)\n            count <= count + 34'd1;",
     "        else\n            count <= count + 34'd1;"),
    ("stamps_without_time", "wire line_edge  = (line_rise_early || line_rise_late) && time_valid;",
     "wire line_edge  = (line_rise_early || line_rise_late);"),
]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def tool(name):
    return shutil.which(name) is not None


def verilator_build(sources, top, folder):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", top, "-o", top,
               "-Mdir", folder] + sources
    done = subprocess.run(command, capture_output=True, text=True)
    binary = os.path.join(folder, top)
    if done.returncode != 0 or not os.path.exists(binary):
        return None, done.stdout[-2000:] + done.stderr[-2000:]
    return binary, ""


def icarus_build(sources, folder, name):
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, name + ".vvp")
    done = subprocess.run(["iverilog", "-g2012", "-o", output] + sources, capture_output=True, text=True)
    if done.returncode != 0:
        return None, done.stderr[-2000:]
    return ["vvp", "-n", output], ""


def check_case(command, stimulus, log):
    """Runs one case and its checks; returns (ok, first failing line or summary)."""
    if os.path.exists(log):
        os.remove(log)
    try:
        done = subprocess.run(command + ["+stim=" + stimulus, "+log=" + log], capture_output=True,
                              text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return False, "simulation timed out"
    if done.returncode != 0 or not os.path.exists(log):
        return False, "simulation failed: " + (done.stdout + done.stderr)[-300:]
    return run_checker(stimulus, log)


def run_checker(stimulus, log):
    done = subprocess.run([sys.executable, os.path.join(HERE, "check_scan.py"), stimulus, log],
                          capture_output=True, text=True, timeout=900)
    lines = done.stdout.splitlines()
    failing = [line for line in lines if line.startswith("FAIL")]
    if done.returncode != 0 or failing or not lines:
        return False, failing[0] if failing else "checker could not run: " + done.stderr[-300:]
    return True, "%d check groups" % len(lines)


# CHECKER SELF-TEST
# Each corruption hits one check group on a passing log and must be caught.
def corruptions():
    def drop_kind(kind, which=0):
        def change(lines):
            hits = [n for n, l in enumerate(lines) if l.split()[2] == str(kind)]
            del lines[hits[which]]
            return lines
        return change

    def edit_field(kind, field, function, which=0):
        def change(lines):
            hits = [n for n, l in enumerate(lines) if l.split()[2] == str(kind)]
            words = lines[hits[which]].split()
            words[field] = str(function(int(words[field])))
            lines[hits[which]] = " ".join(words) + "\n"
            return lines
        return change

    def retire_early(lines):
        hits = [n for n, l in enumerate(lines) if l.split()[2] in ("3", "4")]
        for n in hits[:2]:
            words = lines[n].split()
            words[0] = str(int(words[0]) - 4000)
            lines[n] = " ".join(words) + "\n"
        return lines

    def garbage(lines):
        return lines[:10] + ["not a log line\n"] + lines[10:]

    return [
        ("missing retirement", "log", lambda lines: drop_kind(4, 5)(drop_kind(3, 5)(lines))),
        ("wrong incomplete flag", "log", edit_field(4, 8, lambda v: v ^ 2, 3)),
        ("wrong position index", "log", edit_field(4, 5, lambda v: v + 1, 7)),
        ("retired before closure", "log", retire_early),
        ("bucket valid bit flipped", "log", edit_field(1, 4, lambda v: v ^ (1 << 24), 2300)),
        ("bucket start offset wrong", "log", edit_field_next_offset()),
        ("bucket line before a line start wrong", "log", edit_field_next_line()),
        ("line ring column count wrong", "log", edit_field(2, 4, lambda v: v ^ 1, 2049)),
        ("ring clear entry missing", "log", drop_kind(1, 100)),
        ("counter pulse missing", "log", drop_kind(5, 3)),
        ("marker port not ready after reset", "log", edit_field(9, 3, lambda v: 0)),
        ("status probe wrong", "log", edit_field(8, 4, lambda v: v ^ 1)),
        ("unreadable log", "log", garbage),
        ("empty log", "log", lambda lines: []),
        ("stimulus without finish", "stim", lambda lines: [l for l in lines if not l.split()[1:2] == ["12"]]),
        ("scenario expectation not met", "stim",
         lambda lines: [l.replace("# expect frames 3", "# expect frames 4") for l in lines]),
    ]


def edit_field_next_offset():
    def change(lines):
        for n, line in enumerate(lines):
            words = line.split()
            if words[2] == "1" and (int(words[4]) >> 7) & 1:
                words[4] = str(int(words[4]) ^ 1)
                lines[n] = " ".join(words) + "\n"
                break
        return lines
    return change


def edit_field_next_line():
    def change(lines):
        for n, line in enumerate(lines):
            words = line.split()
            data = int(words[4])
            if words[2] == "1" and (data >> 7) & 1 and not (data >> 24) & 1:
                words[4] = str(data ^ (1 << 8))
                lines[n] = " ".join(words) + "\n"
                break
        return lines
    return change


def self_test(results, build, stimulus, log):
    folder = os.path.join(build, "corrupt")
    os.makedirs(folder, exist_ok=True)
    ok, detail = run_checker(stimulus, log)
    results.report(ok, "checker accepts the good abort_restart log: %s" % detail)
    for name, target, change in corruptions():
        with open(stimulus) as handle:
            stim_lines = handle.readlines()
        with open(log) as handle:
            log_lines = handle.readlines()
        if target == "log":
            log_lines = change(log_lines)
        else:
            stim_lines = change(stim_lines)
        bad_stimulus = os.path.join(folder, "bad.stim")
        bad_log = os.path.join(folder, "bad.log")
        with open(bad_stimulus, "w") as handle:
            handle.writelines(stim_lines)
        with open(bad_log, "w") as handle:
            handle.writelines(log_lines)
        ok, detail = run_checker(bad_stimulus, bad_log)
        results.report(not ok, "checker catches %s: %s" % (name, detail))


def merged_self_test(results, build, stimulus, log):
    folder = os.path.join(build, "corrupt")
    os.makedirs(folder, exist_ok=True)
    with open(log) as handle:
        lines = handle.readlines()
    hits = [n for n, line in enumerate(lines) if line.split()[2] == "10"]
    if not hits:
        results.report(False, "checker self-test: %s holds no merged window" % os.path.basename(log))
        return

    def start_moved(lines):
        words = lines[hits[-1]].split()
        words[4] = str(int(words[4]) + 1)
        lines[hits[-1]] = " ".join(words) + "\n"
        return lines

    def missing(lines):
        del lines[hits[0]]
        return lines

    for name, change in (("merged window one tick late", start_moved), ("merged window not logged", missing)):
        bad_log = os.path.join(folder, "bad_merged.log")
        with open(bad_log, "w") as handle:
            handle.writelines(change(list(lines)))
        ok, detail = run_checker(stimulus, bad_log)
        results.report(not ok and "merged" in detail, "checker catches %s: %s" % (name, detail[:160]))


def mutant_sources(build, group, name, sources, text, replacement):
    folder = os.path.join(build, "mutants", group, name)
    os.makedirs(folder, exist_ok=True)
    copied = []
    applied = False
    for source in sources:
        with open(source) as handle:
            content = handle.read()
        if os.path.basename(source) == group + ".v" and text in content:
            content = content.replace(text, replacement, 1)
            applied = True
        target = os.path.join(folder, os.path.basename(source))
        with open(target, "w") as handle:
            handle.write(content)
        copied.append(target)
    return folder, copied, applied


def scan_mutant(build, name, text, replacement, case_names):
    folder, sources, applied = mutant_sources(build, "scan", name, SCAN_RTL, text, replacement)
    if not applied:
        return False, "fault site not found in scan.v"
    binary, error = verilator_build([os.path.join(HERE, "tb_scan.sv")] + sources, "tb_scan",
                                    os.path.join(folder, "obj"))
    if binary is None:
        return False, "mutant does not build: " + error[-200:]
    for case in case_names:
        ok, detail = check_case([binary], os.path.join(CASES, case + ".stim"), os.path.join(folder, case + ".log"))
        if not ok:
            return True, "caught by %s (%s)" % (case, detail[:120])
    return False, "no case fails"


def timebase_mutant(build, name, text, replacement):
    folder, sources, applied = mutant_sources(build, "timebase", name, TIMEBASE_RTL, text, replacement)
    if not applied:
        return False, "fault site not found in timebase.v"
    binary, error = verilator_build([os.path.join(HERE, "tb_timebase.sv")] + sources, "tb_timebase",
                                    os.path.join(folder, "obj"))
    if binary is None:
        return False, "mutant does not build: " + error[-200:]
    done = subprocess.run([binary], capture_output=True, text=True, timeout=600)
    if "PASS timebase" in done.stdout:
        return False, "timebase testbench passes"
    return True, "timebase testbench fails"


def run_together(command):
    done = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return "PASS scan with time base" in done.stdout


def main():
    build = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else os.path.join(ROOT, "build", "scan")
    quick = "--quick" in sys.argv
    jobs = int(sys.argv[sys.argv.index("--jobs") + 1]) if "--jobs" in sys.argv else None
    results = Results()
    os.makedirs(build, exist_ok=True)

    for name in ("verilator", "iverilog", "vvp"):
        results.report(tool(name), "tool %s on PATH" % name)

    # Lint and synthesis
    def lint(sources, top):
        done = subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", top] + sources,
                              capture_output=True, text=True)
        warnings = [l for l in (done.stdout + done.stderr).splitlines() if l.startswith("%")]
        return done.returncode == 0 and not warnings, ("clean under -Wall" if not warnings else warnings[0])

    def synthesize(sources, top):
        folder = os.path.join(build, "synth")
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, top + ".json")
        if os.path.exists(netlist):
            os.remove(netlist)
        report = os.path.join(folder, top + "_stat.txt")
        if os.path.exists(report):
            os.remove(report)
        script = "read_slang %s --top %s; synth_ecp5 -nowidelut -top %s -json %s; tee -o %s stat" % (
            " ".join(sources), top, top, netlist, report)
        done = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        cells = {}
        text = open(report).read() if os.path.exists(report) else ""
        for line in text.splitlines():
            words = line.split()
            if len(words) == 2 and words[0].isdigit() and words[1] in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD",
                                                                        "TRELLIS_DPR16X4", "MULT18X18D"):
                cells[words[1]] = int(words[0])
        ok = done.returncode == 0 and os.path.exists(netlist)
        return ok, " ".join("%s %d" % item for item in sorted(cells.items())) or done.stderr[-300:]

    results.report(tool("yosys"), "tool yosys on PATH")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs or 4) as pool:
        checks = [("lint scan", pool.submit(lint, SCAN_RTL, "scan")),
                ("lint timebase", pool.submit(lint, TIMEBASE_RTL, "timebase")),
                ("synth_ecp5 scan", pool.submit(synthesize, SCAN_RTL, "scan")),
                ("synth_ecp5 timebase", pool.submit(synthesize, TIMEBASE_RTL, "timebase"))]
        for label, job in checks:
            ok, detail = job.result()
            results.report(ok, "%s: %s" % (label, detail))

    # Committed cases match their generator
    fresh = os.path.join(build, "cases_fresh")
    shutil.rmtree(fresh, ignore_errors=True)
    sys.argv = [sys.argv[0], fresh]
    scan_cases.main()
    names = sorted(f[:-5] for f in os.listdir(fresh) if f.endswith(".stim"))
    current = all(os.path.exists(os.path.join(CASES, n + ".stim"))
                  and filecmp.cmp(os.path.join(fresh, n + ".stim"), os.path.join(CASES, n + ".stim"), shallow=False)
                  for n in names)
    results.report(current, "committed cases match scan_cases.py (%d cases)" % len(names))

    # Scan cases under Verilator
    binary, error = verilator_build([os.path.join(HERE, "tb_scan.sv")] + SCAN_RTL, "tb_scan",
                                    os.path.join(build, "obj_scan"))
    results.report(binary is not None, "tb_scan builds under Verilator %s" % error[-300:])
    run_names = [n for n in names if not (quick and n in LONG)]
    if binary is not None:
        def one(case):
            return case, check_case([binary], os.path.join(CASES, case + ".stim"), os.path.join(build, case + ".log"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs or 8) as pool:
            for case, (ok, detail) in pool.map(one, run_names):
                results.report(ok, "scan %s (Verilator): %s" % (case, detail))

    # Scan cases under Icarus
    command, error = icarus_build([os.path.join(HERE, "tb_scan.sv")] + SCAN_RTL, build, "tb_scan")
    results.report(command is not None, "tb_scan builds under Icarus %s" % error[-300:])
    if command is not None:
        def one_icarus(case):
            return case, check_case(command, os.path.join(CASES, case + ".stim"), os.path.join(build, case + ".ivl.log"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs or 8) as pool:
            for case, (ok, detail) in pool.map(one_icarus, ICARUS_CASES):
                results.report(ok, "scan %s (Icarus): %s" % (case, detail))

    # Time base
    timebase, error = verilator_build([os.path.join(HERE, "tb_timebase.sv")] + TIMEBASE_RTL, "tb_timebase",
                                      os.path.join(build, "obj_timebase"))
    if timebase is None:
        results.report(False, "tb_timebase builds under Verilator %s" % error[-300:])
    else:
        done = subprocess.run([timebase], capture_output=True, text=True, timeout=600)
        summary = [l for l in done.stdout.splitlines() if l.startswith("tb_timebase:")]
        results.report("PASS timebase" in done.stdout, "timebase (Verilator): %s" % (summary[-1] if summary else "no summary"))
    command, error = icarus_build([os.path.join(HERE, "tb_timebase.sv")] + TIMEBASE_RTL, build, "tb_timebase")
    if command is None:
        results.report(False, "tb_timebase builds under Icarus %s" % error[-300:])
    else:
        done = subprocess.run(command, capture_output=True, text=True, timeout=600)
        summary = [l for l in done.stdout.splitlines() if l.startswith("tb_timebase:")]
        results.report("PASS timebase" in done.stdout, "timebase (Icarus): %s" % (summary[-1] if summary else "no summary"))

    # Time base and scan together
    together = [os.path.join(HERE, "tb_scan_timebase.sv")] + SCAN_RTL + TIMEBASE_RTL + [
        os.path.join(ROOT, "rtl", "common", "gray_sync.v")]
    binary, error = verilator_build(together, "tb_scan_timebase", os.path.join(build, "obj_together"))
    results.report(binary is not None and run_together([binary]), "scan with time base (Verilator) %s" % error[-200:])
    command, error = icarus_build(together, build, "tb_scan_timebase")
    results.report(command is not None and run_together(command), "scan with time base (Icarus) %s" % error[-200:])
    folder, sources, applied = mutant_sources(build, "scan", "together_flush_unflagged", SCAN_RTL,
                                              "candidate_flush ? 4'hF", "candidate_flush ? 4'h0")
    binary, error = verilator_build([together[0]] + sources + together[2:], "tb_scan_timebase",
                                    os.path.join(folder, "obj_together"))
    results.report(applied and binary is not None and not run_together([binary]),
                   "scan with time base fails with flushed positions left unflagged")

    # Lines agree with the project model where it applies
    for case in MODEL_CASES:
        log = os.path.join(build, case + ".log")
        done = subprocess.run([sys.executable, os.path.join(HERE, "crosscheck_model.py"),
                               os.path.join(CASES, case + ".stim"), log], capture_output=True, text=True)
        lines = done.stdout.strip().splitlines()
        detail = lines[-1] if lines else done.stderr.strip()[-200:]
        results.report(done.returncode == 0 and detail.startswith("PASS"),
                       "project model cross-check %s" % detail[5:])
    done = subprocess.run([sys.executable, os.path.join(HERE, "crosscheck_model.py"),
                           os.path.join(CASES, "four_columns.stim"), os.path.join(build, "four_columns.log"),
                           "--plant"], capture_output=True, text=True)
    results.report(done.returncode != 0 and "FAIL" in done.stdout,
                   "project model cross-check fails on a planted offset error: %s" % done.stdout.strip()[-120:])

    # Checks fail on bad input
    self_test(results, build, os.path.join(CASES, "abort_restart.stim"), os.path.join(build, "abort_restart.log"))
    merged_self_test(results, build, os.path.join(CASES, "taint_merge.stim"), os.path.join(build, "taint_merge.log"))

    # Planted faults
    short = [n for n in ["four_columns", "glitch_extra", "truncation", "taint_edges", "taint_overflow", "taint_merge",
                         "core_reset", "time_glitch", "taint_idle", "abort_restart", "back_to_back",
                         "dense_truncation", "head_edge", "restart_lines"] if n in names]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs or 12) as pool:
        futures = [pool.submit(scan_mutant, build, name, text, replacement, short)
                   for name, text, replacement in SCAN_MUTANTS]
        futures += [pool.submit(timebase_mutant, build, name, text, replacement)
                    for name, text, replacement in TIMEBASE_MUTANTS]
        labels = ["scan " + m[0] for m in SCAN_MUTANTS] + ["timebase " + m[0] for m in TIMEBASE_MUTANTS]
        for label, future in zip(labels, futures):
            ok, detail = future.result()
            results.report(ok, "planted fault %s: %s" % (label, detail))

    print("%d passed, %d failed" % (results.passed, results.failed))
    sys.exit(0 if results.failed == 0 else 1)


if __name__ == "__main__":
    main()
