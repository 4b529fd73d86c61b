"""Usage: run_tests.py [BUILD_DIR [RTL_DIR]]"""
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

import ctrl_cases  # noqa: E402

RTL_FOLDER = os.path.join(ROOT, "rtl", "ctrl")
RTL_FILES = ["ctrl.v", "counter_bank.v"]
TESTBENCH = os.path.join(HERE, "tb_ctrl.sv")
CHECKER = os.path.join(HERE, "check_ctrl.py")
SIMULATION_LIMIT = 300
BUILD_LIMIT = 600

# PLANTED FAULTS
# Each fault goes into a copy of the RTL and must make every case named with it fail. A fault is a list
# of (file, old text, new text), and the old text must occur exactly once.
FAULTS = [
    # Registers, status codes and the busy rule
    ("reset_dwell_129", ["reset_values", "reset_restore"], [
        ("ctrl.v", "dwell           <= 15'd128;", "dwell           <= 15'd129;")]),
    ("offset_y_field_shifted", ["readback"], [
        ("ctrl.v", "<= pending_wdata[27:16];", "<= pending_wdata[26:15];")]),
    ("write_answers_read_value", ["readback", "status_codes"], [
        ("ctrl.v", "reg_resp_data   <= pending_write ? pending_wdata : read_value_held;",
         "reg_resp_data   <= read_value_held;")]),
    ("descan_sign_from_bit_22", ["signed"], [
        ("ctrl.v", "sign_extend_24 = {{8{value[23]}}, value};", "sign_extend_24 = {{8{value[22]}}, value};")]),
    ("a12_zero_extended", ["signed"], [
        ("ctrl.v", "4'd12:   scan_value = {{14{a12[17]}}, a12};", "4'd12:   scan_value = {14'd0, a12};")]),
    ("read_only_write_done", ["status_codes"], [
        ("ctrl.v", "reg_resp_status <= STATUS_READONLY;", "reg_resp_status <= STATUS_DONE;")]),
    ("holes_read", ["status_codes"], [
        ("ctrl.v", "read_hit_held      <= word_mapped || counter_hit;", "read_hit_held      <= 1'b1;")]),
    ("mask_data_taken_while_busy", ["busy", "mask", "mask_data_read"], [
        ("ctrl.v", "pending_address <= 16'h00C4);", "pending_address <= 16'h00C0);")]),
    ("busy_from_scan_active", ["busy"], [
        ("ctrl.v", "refused_held      <= configuration_word && scan_busy;",
         "refused_held      <= configuration_word && scan_active;")]),
    ("holes_refused_while_busy", ["busy_unmapped"], [
        ("ctrl.v", "refused_held      <= configuration_word && scan_busy;", "refused_held      <= scan_busy;"),
        ("ctrl.v", "end else if (!read_hit_held) begin", "end else if (!read_hit_held && !refused_held) begin")]),
    ("status_bits_swapped", ["status_inputs"], [
        ("ctrl.v", "pll_locked, scan_busy, scan_active", "scan_busy, pll_locked, scan_active")]),
    ("up_stamp_high_from_down", ["status_inputs"], [
        ("ctrl.v", "assign stamp_high[stamp_slot + 4] = link_up_stamp[36*stamp_slot + 32 +: 4];",
         "assign stamp_high[stamp_slot + 4] = link_down_stamp[36*stamp_slot + 32 +: 4];")]),
    ("status_bit_7_while_clearing", ["status_during_clear"], [
        ("ctrl.v", "time_valid, clear_running, pll_locked", "time_valid, clear_running || counters.clear_active, pll_locked")]),

    # Commands
    ("retrain_bits_shifted", ["commands"], [
        ("ctrl.v", "retrain          <= pending_wdata[7:4];", "retrain          <= pending_wdata[6:3];")]),
    ("sdram_reset_from_bit_9", ["commands"], [
        ("ctrl.v", "sdram_soft_reset <= pending_wdata[10];", "sdram_soft_reset <= pending_wdata[9];")]),
    ("t0_on_every_command", ["commands"], [
        ("ctrl.v", "if (pending_wdata[0]) t0_toggle <= !t0_toggle;", "t0_toggle <= !t0_toggle;")]),
    ("enable_from_bit_1", ["scan_control"], [
        ("ctrl.v", "scan_enable <= pending_wdata[0];", "scan_enable <= pending_wdata[1];")]),

    # Mask pointer and mask writes
    ("mask_chip_from_word", ["mask"], [
        ("ctrl.v", "mask_write[mask_pointer[12:11]] <= 1'b1;", "mask_write[mask_pointer[1:0]] <= 1'b1;")]),
    ("mask_word_without_carry", ["mask"], [
        ("ctrl.v", "wire [12:0] mask_next = mask_pointer + 13'd1;",
         "wire [12:0] mask_next = {mask_pointer[12:11], mask_pointer[10:0] + 11'd1};")]),
    ("mask_written_one_word_late", ["mask"], [
        ("ctrl.v", "mask_address <= mask_pointer[10:0];", "mask_address <= mask_next[10:0];")]),
    ("mask_pointer_reads_next", ["mask"], [
        ("ctrl.v", "4'd0:    mask_value = {19'd0, mask_pointer};", "4'd0:    mask_value = {19'd0, mask_next};")]),
    ("mask_pointer_chip_dropped", ["mask"], [
        ("ctrl.v", "mask_pointer <= pending_wdata[12:0];", "mask_pointer <= {2'd0, pending_wdata[10:0]};")]),
    ("mask_data_bit_flipped", ["mask", "mask_data_read"], [
        ("ctrl.v", "mask_data    <= pending_wdata;", "mask_data    <= pending_wdata ^ 32'd1;")]),
    ("mask_data_unreadable", ["mask_data_read"], [
        ("ctrl.v", "4'd1:    mask_value = mask_data;", "4'd1:    mask_value = 32'd0;")]),

    # Counter addressing, prescalers and visits
    ("lanes_reversed", ["counters", "counters_live"], [
        ("ctrl.v", "lane_count[LANE_COUNTERS*lane_index +: LANE_COUNTERS];",
         "lane_count[LANE_COUNTERS*(3-lane_index) +: LANE_COUNTERS];")]),
    ("global_counters_shifted", ["counters"], [
        ("ctrl.v", "counter_index = {3'b100, pending_address[6:3]};",
         "counter_index = {3'b100, pending_address[6:3] + 4'd1};")]),
    ("prescaler_two_bits_short", ["counters"], [
        ("counter_bank.v", "PRESCALE_BITS  = INDEX_BITS + 2;", "PRESCALE_BITS  = INDEX_BITS;")]),
    ("prescaler_one_bit_short", ["clear_window"], [
        ("counter_bank.v", "PRESCALE_BITS  = INDEX_BITS + 2;", "PRESCALE_BITS  = INDEX_BITS + 1;")]),
    ("pulse_lost_at_visit", ["counters", "clear"], [
        ("counter_bank.v", "&& !clear_active)\n                prescaler[index] <= {{PRESCALE_BITS-1{1'b0}}, pulse[index]};",
         "&& !clear_active)\n                prescaler[index] <= {PRESCALE_BITS{1'b0}};")]),
    ("counters_visited_every_256", ["counters_live"], [
        ("ctrl.v", "counter_bank #(.COUNTERS(128), .WIDTH(48))", "counter_bank #(.COUNTERS(256), .WIDTH(48))")]),

    # High word latch
    ("high_word_from_low_word", ["preload"], [
        ("ctrl.v", "{16'd0, counter_high_latch}", "{16'd0, counter_selected[31:16]}")]),
    ("high_word_read_live", ["preload"], [
        ("ctrl.v", "{16'd0, counter_high_latch}", "{16'd0, counter_selected[47:32]}")]),
    ("high_word_never_latched", ["preload"], [
        ("ctrl.v", "counter_high_latch <= counter_high_held;", "counter_high_latch <= counter_high_latch;")]),
    ("high_word_from_the_next_read", ["preload"], [
        ("ctrl.v", "counter_high_latch <= counter_high_held;", "counter_high_latch <= counter_selected[47:32];")]),

    # Clear and power-up sweep
    ("clear_ignored", ["clear", "clear_window"], [
        ("ctrl.v", "clear_counters   <= pending_wdata[2];", "clear_counters   <= 1'b0;")]),
    ("clear_skips_the_sweep", ["clear", "clear_window"], [
        ("counter_bank.v", "clear_active <= 1'b1;", "clear_active <= 1'b0;")]),
    ("prescalers_kept_over_clear", ["clear_window"], [
        ("counter_bank.v", "if (rst || clear)\n                prescaler", "if (rst)\n                prescaler")]),
    ("prescalers_not_held_in_clear", ["clear_window", "reset_counters"], [
        ("counter_bank.v", "== visit && !clear_active)", "== visit)")]),
    ("reads_in_clear_not_zero", ["clear_window", "reset_counters"], [
        ("counter_bank.v", "read_memory <= clear_active ? {WIDTH{1'b0}} : memory[read_index];",
         "read_memory <= memory[read_index];")]),
    ("clear_twice_as_long", ["clear_window"], [
        ("counter_bank.v", "clear_index <= clear_index + 1'b1;", "clear_index <= clear_index + visit[0];")]),
    ("no_sweep_after_reset", ["reset_values", "reset_counters"], [
        ("counter_bank.v", "clear_active   <= 1'b1;", "clear_active   <= 1'b0;")]),

    # Reset and bus handshake
    ("reset_keeps_t0_load", ["reset_restore"], [
        ("ctrl.v", "t0_load         <= 36'd0;", "t0_load         <= t0_load;")]),
    ("reset_keeps_mask_pointer", ["reset_restore"], [
        ("ctrl.v", "mask_pointer    <= 13'd0;", "mask_pointer    <= mask_pointer;")]),
    ("ready_in_reset", ["reset_ready"], [
        ("ctrl.v", "assign reg_ready = !busy && !rst;", "assign reg_ready = !busy;")]),
    ("second_access_taken_early", ["back_to_back"], [
        ("ctrl.v", "if (reg_valid && !busy) begin", "if (reg_valid && !selecting) begin")]),

    # Frame store registers and counters
    ("store_hold_from_bit_1", ["store_registers"], [
        ("ctrl.v", "16'h0190: store_hold     <= pending_wdata[0];", "16'h0190: store_hold     <= pending_wdata[1];")]),
    ("store_oldest_reads_write_position", ["store_registers"], [
        ("ctrl.v", "4'd3:    store_value = store_oldest;", "4'd3:    store_value = store_write_position;")]),
    ("status_bits_9_and_10_swapped", ["status_inputs"], [
        ("ctrl.v", "{21'd0, resend_busy, store_ready, time_valid", "{21'd0, store_ready, resend_busy, time_valid")]),
    ("global_counter_14_missing", ["store_counters"], [
        ("ctrl.v", "localparam GLOBAL_COUNTERS = 15;", "localparam GLOBAL_COUNTERS = 14;")]),
    # Segmented-detector mode and range checks
    ("version_of_release_1_0", ["reset_values", "ring4_registers"], [
        ("ctrl.v", "scan_value = 32'h0001_0001;", "scan_value = 32'h0001_0000;")]),
    ("mode_from_bit_1", ["ring4_registers"], [
        ("ctrl.v", "16'h003C: segmented_mode <= pending_wdata[0];", "16'h003C: segmented_mode <= pending_wdata[1];")]),
    ("mode_kept_over_reset", ["reset_new_registers"], [
        ("ctrl.v", "            segmented_mode  <= 1'b0;\n", "")]),
    ("ring_inner4_reads_outer", ["ring4_registers"], [
        ("ctrl.v", "4'd6:    chip_value = ring_inner[159:128];", "4'd6:    chip_value = ring_outer[159:128];")]),
    ("ring_inner4_written_at_outer", ["ring4_registers"], [
        ("ctrl.v", "ring_inner_select[4] <= pending_address == 16'h0098;",
         "ring_inner_select[4] <= pending_address == 16'h009C;")]),
    ("mode_taken_while_busy", ["ring4_registers"], [
        ("ctrl.v", "configuration_word <= (pending_address >= 16'h0014 && pending_address <= 16'h00C4);",
         "configuration_word <= (pending_address >= 16'h0040 && pending_address <= 16'h00C4);")]),
    ("n_cols_zero_taken", ["range_checks"], [
        ("ctrl.v", "(pending_wdata == 32'd0 || pending_wdata > 32'd1024)", "(pending_wdata > 32'd1024)")]),
    ("n_cols_1025_taken", ["range_checks"], [
        ("ctrl.v", "(pending_wdata == 32'd0 || pending_wdata > 32'd1024)", "(pending_wdata == 32'd0 || pending_wdata > 32'd1025)")]),
    ("dwell_127_taken", ["range_checks"], [
        ("ctrl.v", "pending_wdata < 32'd128 ||", "pending_wdata < 32'd127 ||")]),
    ("dwell_32001_taken", ["range_checks"], [
        ("ctrl.v", "pending_wdata > 32'd32000)", "pending_wdata > 32'd32001)")]),
    ("offset_checked_in_the_field_only", ["range_checks"], [
        ("ctrl.v", "pending_wdata[31:16] != 16'd0", "pending_wdata[31:17] != 15'd0")]),
    ("range_before_busy", ["range_checks"], [
        ("ctrl.v", "end else if (refused_held) begin\n                    reg_resp_status <= STATUS_BUSY;\n"
                   "                end else if (range_refused) begin\n                    reg_resp_status <= STATUS_RANGE;",
         "end else if (range_refused) begin\n                    reg_resp_status <= STATUS_RANGE;\n"
         "                end else if (refused_held) begin\n                    reg_resp_status <= STATUS_BUSY;")]),
    ("range_refusal_answers_done", ["range_checks"], [
        ("ctrl.v", "reg_resp_status <= STATUS_RANGE;", "reg_resp_status <= STATUS_DONE;")]),
    ("store_hold_kept_over_reset", ["reset_restore"], [
        ("ctrl.v", "            store_hold      <= 1'b0;\n", "")]),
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


# RTL COPIES
def substitute(text, old, new):
    if text.count(old) != 1:
        return None
    return text.replace(old, new)


def make_copy(folder, edits):
    """Writes the RTL with the edits into folder; returns the list of files or an error text."""
    os.makedirs(folder, exist_ok=True)
    texts = {}
    for name in RTL_FILES:
        with open(os.path.join(RTL_FOLDER, name)) as handle:
            texts[name] = handle.read()
    for name, old, new in edits:
        changed = substitute(texts[name], old, new)
        if changed is None:
            return "text %r not found exactly once in %s" % (old.strip()[:60], name)
        texts[name] = changed
    paths = []
    for name in RTL_FILES:
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write(texts[name])
        paths.append(path)
    return paths


# SIMULATORS
def icarus_build(sources, folder, preload):
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, "tb_ctrl%s.vvp" % ("_preload" if preload else ""))
    command = ["iverilog", "-g2012", "-o", output] + (["-DPRELOAD"] if preload else []) + [TESTBENCH] + sources
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, "iverilog could not run: %s" % error
    if done.returncode != 0:
        return None, "iverilog: " + done.stderr.strip()[-300:]
    return ["vvp", "-n", output], ""


def verilator_build(sources, folder, preload):
    folder = os.path.join(folder, "preload" if preload else "plain")
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "0", "-Wno-fatal", "--top-module", "tb_ctrl",
               "-o", "tb_ctrl", "-Mdir", folder] + (["-DPRELOAD"] if preload else []) + [TESTBENCH] + sources
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, "verilator could not run: %s" % error
    binary = os.path.join(folder, "tb_ctrl")
    if done.returncode != 0 or not os.path.exists(binary):
        return None, "verilator: " + (done.stdout + done.stderr).strip()[-300:]
    return [binary], ""


def run_case(command, case_folder, log):
    """Runs one case and its checker; returns (ok, detail)."""
    if os.path.exists(log):
        os.remove(log)
    arguments = ["+ops=" + os.path.join(case_folder, "ops.txt"),
                 "+timeline=" + os.path.join(case_folder, "timeline.txt"), "+log=" + log]
    try:
        done = subprocess.run(command + arguments, capture_output=True, text=True, timeout=SIMULATION_LIMIT)
    except subprocess.TimeoutExpired:
        return False, "simulation timed out"
    except OSError as error:
        return False, "simulation could not run: %s" % error
    if not os.path.exists(log):
        return False, "simulation wrote no log: " + (done.stdout + done.stderr).strip()[-200:]
    return check_log(case_folder, log, done.returncode)


def check_log(case_folder, log, simulator_status=0):
    try:
        done = subprocess.run([sys.executable, CHECKER, case_folder, log], capture_output=True, text=True,
                              timeout=SIMULATION_LIMIT)
    except subprocess.TimeoutExpired:
        return False, "checker timed out"
    lines = done.stdout.strip().splitlines()
    if not lines:
        return False, "checker could not run: " + done.stderr.strip()[-300:]
    last = lines[-1]
    if done.returncode == 0 and last.startswith("PASS ") and simulator_status == 0:
        return True, last[5:]
    if done.returncode == 0 and simulator_status != 0:
        return False, "simulator exited with status %d" % simulator_status
    return False, last[5:] if last.startswith("FAIL ") else last


# CHECKER SELF-TEST
# Each corruption of a passing log, or of its case, must be rejected by the checker.
def edit_first(kind, change_words, after=400):
    def change(lines):
        for number, line in enumerate(lines):
            words = line.split()
            if words[0] == kind and int(words[1]) > after:
                lines[number] = " ".join(change_words(words)) + "\n"
                return lines
        return None
    return change


def set_word(position, function):
    def change(words):
        words[position] = function(words[position])
        return words
    return change


def drop_first(kind):
    def change(lines):
        for number, line in enumerate(lines):
            if line.startswith(kind + " "):
                return lines[:number] + lines[number + 1:]
        return None
    return change


def drop_last_response(lines):
    responses = [n for n, line in enumerate(lines) if line.startswith("D ")]
    if not responses:
        return None
    del lines[responses[-1]]
    return lines


def extra_pulse(lines):
    finish = [int(line.split()[1]) for line in lines if line.startswith("F ")]
    if not finish:
        return None
    toggle = [line.split()[2] for line in lines if line.startswith("P ")]
    level = toggle[-1] if toggle else "0"
    return lines[:-2] + ["P %d %s 0 1 0 0 0 0 000 00000000\n" % (finish[0] - 2, level)] + lines[-2:]


def status_inside_access(lines):
    accepts = [int(line.split()[1]) for line in lines if line.startswith("H ")]
    for number, line in enumerate(lines):
        words = line.split()
        if words[0] == "S":
            later = [a for a in accepts if a >= int(words[1])]
            if later:
                words[1] = str(later[0] + 1)
                lines[number] = " ".join(words) + "\n"
                return lines
    return None


def hex_plus(amount):
    return lambda word: "%0*x" % (len(word), int(word, 16) + amount)


def corruptions():
    """Name, case whose passing log is corrupted, what is corrupted, how."""
    return [
        ("empty log", "commands", "log", lambda lines: []),
        ("log without its finish", "commands", "log", lambda lines: [l for l in lines if not l.startswith("F ")]),
        ("unreadable line", "commands", "log", lambda lines: lines[:3] + ["counter 12\n"] + lines[3:]),
        ("read data changed", "commands", "log", edit_first("D", set_word(3, hex_plus(0x100)))),
        ("status changed", "commands", "log", edit_first("D", set_word(2, lambda word: "1"))),
        ("unknown bit after reset", "commands", "log", edit_first("D", set_word(3, lambda word: "0000x000"))),
        ("response missing", "commands", "log", drop_last_response),
        ("command pulse missing", "commands", "log", drop_first("P")),
        ("command pulse without a write", "commands", "log", extra_pulse),
        ("configuration outputs missing", "readback", "log", lambda lines: [l for l in lines if l[0] != "C"]),
        ("configuration output changed", "readback", "log", edit_first("C", set_word(3, hex_plus(1)), after=300)),
        ("line length changed", "readback", "log", edit_first("C", set_word(7, hex_plus(1)), after=300)),
        ("access differs from the operations", "commands", "log", edit_first("H", set_word(3, hex_plus(4)))),
        ("reset edge missing", "commands", "log", drop_first("R")),
        ("pulse totals changed", "counters", "log", lambda lines: [("E 1" + l[3:] if l[0] == "E" else l) for l in lines]),
        ("counter read changed", "counters", "log", edit_first("D", set_word(3, hex_plus(1)), after=10000)),
        ("status input moved into an access", "commands", "log", status_inside_access),
        ("expectation not met", "commands", "case", None),
    ]


def self_test(results, build, case_root, log_folder):
    folder = os.path.join(build, "corrupt")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name, case, target, change in corruptions():
        case_folder = os.path.join(case_root, case)
        log = os.path.join(log_folder, case + ".log")
        if not os.path.exists(log):
            results.report(False, "checker rejects %s: no passing log of %s to corrupt" % (name, case))
            continue
        with open(log) as handle:
            original = handle.readlines()
        stem = os.path.join(folder, name.replace(" ", "_"))
        checked_case, bad = case_folder, log
        if target == "log":
            lines = change(list(original))
            if lines is None:
                results.report(False, "checker rejects %s: the log has nothing to corrupt" % name)
                continue
            bad = stem + ".log"
            with open(bad, "w") as handle:
                handle.writelines(lines)
        else:
            shutil.copytree(case_folder, stem)
            with open(os.path.join(stem, "case.json")) as handle:
                meta = json.load(handle)
            meta["expect"]["pulses"] = 10 ** 6
            with open(os.path.join(stem, "case.json"), "w") as handle:
                json.dump(meta, handle)
            checked_case = stem
        ok, detail = check_log(checked_case, bad)
        results.report(not ok, "checker rejects %s: %s" % (name, detail))


# MAIN
def main():
    global RTL_FOLDER
    build = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "ctrl_tests"))
    if len(sys.argv) > 2:
        RTL_FOLDER = os.path.abspath(sys.argv[2])
    results = Results()
    for tool in ("verilator", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            results.report(False, "%s is not on the path" % tool)

    case_root = os.path.join(build, "cases")
    shutil.rmtree(case_root, ignore_errors=True)
    cases = ctrl_cases.write_all(case_root)
    preload_of = dict(cases)
    names = [name for name, _ in cases]

    copies = {"rtl": [os.path.join(RTL_FOLDER, name) for name in RTL_FILES]}
    errors = {}
    for stale in ("faults", "logs", os.path.join("sim", "icarus")):
        shutil.rmtree(os.path.join(build, stale), ignore_errors=True)
    for name, _, edits in FAULTS:
        copies["fault " + name] = make_copy(os.path.join(build, "faults", name), edits)
    for key, value in list(copies.items()):
        if isinstance(value, str):
            errors[key] = value
            del copies[key]

    # Every case runs on the RTL under both simulators, and each fault's cases on its copy under Icarus.
    plan = [("verilator", "rtl", name) for name in names]
    plan += [("icarus", "rtl", name) for name in names]
    for name, case_names, _ in FAULTS:
        plan += [("icarus", "fault " + name, case) for case in case_names]
    builds_needed = sorted({(simulator, copy, preload_of[case]) for simulator, copy, case in plan})

    workers = int(os.environ.get("CTRL_JOBS", max(4, os.cpu_count() or 4)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        build_jobs = {}
        for simulator, copy, preload in builds_needed:
            if copy in errors:
                continue
            folder = os.path.join(build, "sim", simulator, copy.replace(" ", "_"))
            function = verilator_build if simulator == "verilator" else icarus_build
            build_jobs[(simulator, copy, preload)] = pool.submit(function, copies[copy], folder, preload)

        run_jobs = {}
        for simulator, copy, case in plan:
            key = (simulator, copy, preload_of[case])
            if copy in errors:
                continue

            def job(key=key, case=case, simulator=simulator, copy=copy):
                command, why = build_jobs[key].result()
                if command is None:
                    return False, why
                log = os.path.join(build, "logs", simulator, copy.replace(" ", "_"), case + ".log")
                os.makedirs(os.path.dirname(log), exist_ok=True)
                return run_case(command, os.path.join(case_root, case), log)
            run_jobs[(simulator, copy, case)] = pool.submit(job)

        # CASES ON THE RTL
        for simulator in ("verilator", "icarus"):
            for case in names:
                ok, detail = run_jobs[(simulator, "rtl", case)].result()
                results.report(ok, "%s %s: %s" % (simulator, case, detail))

        # PLANTED FAULTS
        caught = {name: [] for name in names}
        for name, case_names, _ in FAULTS:
            copy = "fault " + name
            if copy in errors:
                results.report(False, "fault %s does not apply: %s" % (name, errors[copy]))
                continue
            for case in case_names:
                ok, detail = run_jobs[("icarus", copy, case)].result()
                if not ok:
                    caught[case].append(name)
                results.report(not ok, "fault %s caught by %s: %s" % (name, case, detail if not ok else "case passed"))
        for case in names:
            results.report(bool(caught[case]), "case %s fails on a planted fault (%d)" % (case, len(caught[case])))

    # CHECKER SELF-TEST
    self_test(results, build, case_root, os.path.join(build, "logs", "icarus", "rtl"))

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
