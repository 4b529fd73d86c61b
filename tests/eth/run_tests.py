"""Builds and runs the eth unit tests, one PASS or FAIL line each, then a summary line."""
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", "eth")
RTL = os.path.join(ROOT, "rtl", "eth")
CASES = os.path.join(ROOT, "tests", "cases", "eth", "scenarios.json")
RTL_NAMES = ["eth_top.v", "eth_rgmii_rx.v", "eth_frame_rx.v", "eth_bridge.v", "eth_bridge_core.v",
             "eth_packetizer.v", "eth_resend_packetizer.v", "eth_tx.v", "eth_ram.v", "eth_crc32_byte.v",
             "eth_result_queue.v"]
COMMON = [os.path.join(ROOT, "rtl", "common", name)
          for name in ("async_fifo.v", "reset_handshake.v", "sync_bit.v", "reset_sync.v")]
BENCH = [os.path.join(ROOT, "rtl", "top", "rgmii_io.v"), os.path.join(ROOT, "sim", "primitives", "IDDRX1F.v"),
         os.path.join(ROOT, "sim", "primitives", "ODDRX1F.v"), os.path.join(HERE, "tb_eth.sv")]
SCENARIOS = ["protocol", "packets", "eth_reset", "core_reset", "overload", "resend_requests", "resend_packets",
             "resend_priority", "resend_reset", "burst", "frame_change"]
SHORT = ["protocol", "packets", "eth_reset", "core_reset", "overload", "resend_requests", "resend_packets",
         "resend_priority", "resend_reset", "burst"]
TIME_LIMIT = 900

# Faults planted in the log before checking: name, scenario, and the failure that must be reported.
PLANTS = [("fcs", "protocol", "bad FCS"), ("ip_checksum", "protocol", "IP header checksum"),
          ("udp_port", "protocol", "UDP ports"), ("result_data", "packets", "result data"),
          ("reply_data", "protocol", "reply payload"), ("gap", "protocol", "inter-frame gap"),
          ("order", "packets", "out of order"), ("counter", "protocol", "packet counter"),
          ("drop", "eth_reset", "neither sent nor counted"), ("priority", "protocol", "sent ahead of a live packet"),
          ("flush", "packets", "before it closed"), ("preamble", "protocol", "preamble"),
          ("padding", "protocol", "ARP reply"), ("arp", "protocol", "ARP reply"),
          ("udp_length", "protocol", "UDP length"), ("sequence", "packets", "packet sequence number"),
          ("deadline", "packets", "us after it was offered"), ("phy_reset", "protocol", "PHY reset released at"),
          ("first_cycle", "eth_reset", "first cycle out of reset"), ("core_access", "protocol", "core access"),
          ("unknown", "protocol", "unknown value after reset"), ("management", "protocol", "MDC planted"),
          ("resend_end_flag", "resend_packets", "byte 10 of a resend end packet"),
          ("resend_end_position", "resend_packets", "matches no item"),
          ("resend_sequence", "resend_packets", "resend packet sequence number"),
          ("resend_data", "resend_packets", "resend result data"),
          ("resend_lost", "resend_packets", "skipped with no eth reset"),
          ("resend_addressing", "resend_packets", "resend packet addressing"),
          ("resend_early", "resend_packets", "before it closed"),
          ("resend_idle", "resend_packets", "waited while the wire was idle"),
          ("resend_split", "resend_packets", "closed before the next result"),
          ("resend_priority", "resend_priority", "sent ahead of a live packet"),
          ("resend_reply_priority", "resend_priority", "resend packet sent ahead of a reply"),
          ("resend_request_fields", "resend_requests", "passed to the store as"),
          ("resend_request_twice", "resend_requests", "or twice"),
          ("resend_status", "resend_requests", "reply payload"),
          ("resend_item_in_reset", "resend_reset", "taken during an eth reset"),
          ("resend_first", "resend_reset", "first cycle after the reset"),
          ("resend_unfinished", "resend_packets", "resend items not all taken"),
          ("resend_never_passed", "resend_requests", "was never passed to the store"),
          ("resend_passed_early", "resend_requests", "before it was received"),
          ("resend_passed_in_reset", "resend_requests", "passed to the store during an eth reset"),
          ("resend_status_in_reset", "resend_requests", "taken during an eth reset"),
          ("resend_take_early", "resend_requests", "from the end of its reply"),
          ("resend_item_changed", "resend_packets", "does not follow the items taken"),
          ("resend_item_missing", "resend_packets", "resend items taken of"),
          ("resend_header", "resend_packets", "resend packet header"),
          ("resend_never_sent", "resend_packets", "never sent"),
          ("overload_drops", "overload", "no result dropped"),
          ("burst_spacing", "burst", "core cycles after the one before"),
          ("burst_wait", "burst", "waited until")]

# Faults planted in copies of the RTL: name, file, text, replacement, scenario.
MUTANTS = [
    ("gap of 11 bytes", "eth_tx.v", "GAP_CYCLES   = 6'd10;", "GAP_CYCLES   = 6'd9;", "protocol"),
    ("no padding of the last byte", "eth_tx.v", "MIN_LENGTH   = 6'd60;", "MIN_LENGTH   = 6'd59;", "protocol"),
    ("checksum misses a word", "eth_tx.v", "{live_total, ip_id, local_ip, host_ip}",
     "{live_total, 16'd0, local_ip, host_ip}", "protocol"),
    ("replies ahead of live packets", "eth_tx.v", "choice = live_waiting ? LIVE : (reply_waiting ? REPLY : ARP);",
     "choice = reply_waiting ? REPLY : (live_waiting ? LIVE : ARP);", "packets"),
    ("FCS not checked", "eth_frame_rx.v", "end_good   <= (crc == CRC_RESIDUE) && !byte_error;",
     "end_good   <= !byte_error;", "protocol"),
    ("any IP address accepted", "eth_frame_rx.v", "ip_destination_ok <= ip_destination_high && ip_low_match;",
     "ip_destination_ok <= 1'b1;", "protocol"),
    ("three request slots", "eth_bridge.v", "assign slot_available = (slots_used != 2'd2);",
     "assign slot_available = (slots_used != 2'd3);", "protocol"),
    ("register 0x011C answered as done", "eth_bridge.v", "status <= (local_index == 3'd7) ? STATUS_NONE : STATUS_DONE;",
     "status <= STATUS_DONE;", "protocol"),
    ("no flush", "eth_packetizer.v", "wire        flush = open && expired && queue_room;",
     "wire        flush = 1'b0;", "packets"),
    ("frame change ignored", "eth_packetizer.v",
     "(candidate[163:148] != open_frame) || (candidate[147:128] != open_next)",
     "(candidate[147:128] != open_next)", "packets"),
    ("drops in reset not counted", "eth_top.v", "count_result_dropped <= result_accept && !result_fifo_ready;",
     "count_result_dropped <= result_accept && !result_fifo_ready && !core_side_rst;", "eth_reset"),
    ("receiver starts by discarding", "eth_rgmii_rx.v", "            state       <= IDLE;\n            held_valid",
     "            state       <= DISCARD;\n            held_valid", "eth_reset"),
    ("counter pulse in reset", "eth_top.v", "            event_pulse <= 3'd0;",
     "            event_pulse <= event_sync ^ event_seen;", "eth_reset"),
    ("resend packets ahead of live packets", "eth_tx.v",
     "        if (!live_waiting && !reply_waiting && !arp_waiting)\n            choice = RESEND;",
     "        if (resend_waiting)\n            choice = RESEND;", "resend_priority"),
    ("resend packets ahead of replies", "eth_tx.v",
     "        if (!live_waiting && !reply_waiting && !arp_waiting)\n            choice = RESEND;",
     "        if (!live_waiting && resend_waiting)\n            choice = RESEND;", "resend_priority"),
    ("end packet flag bits swapped", "eth_tx.v", "resend_frame, 6'd0, resend_flags, 8'h00",
     "resend_frame, 6'd0, resend_flags[0], resend_flags[1], 8'h00", "resend_packets"),
    ("resend packets of 87 results", "eth_resend_packetizer.v", "(open_count == FULL_COUNT - 7'd1)",
     "(open_count == FULL_COUNT - 7'd2)", "resend_packets"),
    ("next resend position off by one", "eth_resend_packetizer.v", "open_next   <= {1'b0, in_position} + 21'd1;",
     "open_next   <= {1'b0, in_position} + 21'd2;", "resend_packets"),
    ("no resend flush", "eth_resend_packetizer.v", "expired <= (timer == FLUSH_CYCLES - 2);",
     "expired <= 1'b0;", "resend_packets"),
    ("resend sequence kept over reset", "eth_tx.v", "            resend_sequence <= 32'd0;\n", "", "resend_reset"),
    ("resend status lost", "eth_bridge.v", "slot_status[execute_slot] <= resend_status;",
     "slot_status[execute_slot] <= 2'd0;", "resend_requests"),
    ("resend frame from bytes 10-11", "eth_bridge.v", "resend_request_frame    = entry_address[31:16];",
     "resend_request_frame    = entry_address[15:0];", "resend_requests"),
    ("stale status answers the next request", "eth_bridge.v",
     ": !(state == RESEND_STATUS && resend_status == 2'd0));", ": state == RESEND_STATUS);", "resend_reset"),
    ("accepted status taken before its reply", "eth_bridge.v", "(reply_owed ? accepted_reply_sent",
     "(reply_owed ? 1'b1", "resend_requests"),
    ("long resend requests taken", "eth_frame_rx.v", "(resend_ok && udp_length == 16'd28)",
     "(resend_ok && udp_length >= 16'd28)", "resend_requests"),
    ("result queue of 16", "eth_top.v", "parameter QUEUE_LOG2       = 11", "parameter QUEUE_LOG2       = 4",
     "burst"),
    ("own MAC compared in its lower half only", "eth_frame_rx.v",
     "mac_local     <= mac_local_high && mac_low_match;", "mac_local     <= mac_low_match;", "protocol"),
    ("ARP target compared in its lower half only", "eth_frame_rx.v",
     "arp_target_ok <= arp_target_high && ip_low_match;", "arp_target_ok <= ip_low_match;", "protocol"),
    ("checksum loaded a byte late", "eth_tx.v", "state == HEADER && count == 6'd3;",
     "state == HEADER && count == 6'd4;", "protocol"),
    ("result queue never full", "eth_result_queue.v", "full     <= !pop && (full || (level_last && push));",
     "full     <= 1'b0;", "overload"),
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
    return [os.path.join(directory, name) for name in RTL_NAMES]


# BUILDS
def build_verilator(rtl_directory, output):
    os.makedirs(output, exist_ok=True)
    return run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
                "tb_eth", "-Mdir", output, "-o", "tb_eth", "-O1", "-j", "2"] +
               rtl_files(rtl_directory) + COMMON + BENCH)


def build_icarus(rtl_directory, output):
    os.makedirs(output, exist_ok=True)
    return run(["iverilog", "-g2012", "-s", "tb_eth", "-o", os.path.join(output, "tb_eth.vvp")] +
               rtl_files(rtl_directory) + COMMON + BENCH)


def generate(scenario, directory):
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    return run([sys.executable, os.path.join(HERE, "eth_cases.py"), CASES, scenario, directory])


def simulate(simulator, binary, directory):
    if simulator == "verilator":
        command = [binary, f"+dir={directory}"]
    else:
        command = ["vvp", "-n", binary, f"+dir={directory}"]
    code, output = run(command)
    with open(os.path.join(directory, "simulation.txt"), "w") as record:
        record.write(output)
    return code, output


def check(directory, plant=None):
    command = [sys.executable, os.path.join(HERE, "eth_check.py"), directory]
    if plant:
        command += ["--plant", plant]
    return run(command)


def scenario_run(simulator, binary, scenario, directory):
    code, output = generate(scenario, directory)
    if code != 0:
        return False, "generator: " + last_lines(output)
    code, output = simulate(simulator, binary, directory)
    if code != 0:
        return False, "simulation: " + last_lines(output)
    code, output = check(directory)
    return code == 0, output.strip().splitlines()[-1] if code == 0 else "\n" + last_lines(output, 12)


def frames_of(directory):
    with open(os.path.join(directory, "log.txt")) as log:
        return [" ".join(line.split()[3:]) for line in log if line.startswith("TX ")]


def mutant_run(name, file_name, text, replacement, scenario):
    slug = "".join(character if character.isalnum() else "_" for character in name)
    directory = os.path.join(BUILD, "mutants", slug)
    rtl_directory = os.path.join(directory, "rtl")
    os.makedirs(rtl_directory, exist_ok=True)
    for source in RTL_NAMES:
        shutil.copy(os.path.join(RTL, source), rtl_directory)
    path = os.path.join(rtl_directory, file_name)
    with open(path) as source:
        content = source.read()
    if content.count(text) != 1:
        return False, f"planting site found {content.count(text)} times"
    with open(path, "w") as output:
        output.write(content.replace(text, replacement))
    code, output = build_verilator(rtl_directory, os.path.join(directory, "verilator"))
    if code != 0:
        return False, "mutant does not build: " + last_lines(output)
    case_directory = os.path.join(directory, scenario)
    code, output = generate(scenario, case_directory)
    if code != 0:
        return False, "generator failed"
    code, output = simulate("verilator", os.path.join(directory, "verilator", "tb_eth"), case_directory)
    if code != 0 and not os.path.exists(os.path.join(case_directory, "log.txt")):
        return True, "simulation stopped"
    code, output = check(case_directory)
    caught = code != 0
    first = [line.strip() for line in output.splitlines() if line.startswith("  ")][:1]
    return caught, (first[0] if first else "not caught")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quick", action="store_true", help="Verilator only, without the long frame")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    parser.add_argument("--build", help="build folder, build/eth by default")
    parser.add_argument("--rtl", help="folder of the unit's RTL, rtl/eth by default")
    parser.add_argument("--scenarios", nargs="+", help="run only these scenarios, and no planted faults")
    arguments = parser.parse_args()
    global BUILD, RTL
    BUILD = os.path.abspath(arguments.build) if arguments.build else BUILD
    RTL = os.path.abspath(arguments.rtl) if arguments.rtl else RTL
    results = Results()
    os.makedirs(BUILD, exist_ok=True)

    for tool in ("verilator", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            results.record(f"tool {tool}", False, "not on PATH")
    if results.failed:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    # LINT
    code, output = run(["verilator", "--lint-only", "-Wall", "--top-module", "eth_top"] +
                       rtl_files(RTL) + COMMON)
    results.record("lint eth_top", code == 0, "" if code == 0 else "\n" + last_lines(output))
    bad_directory = os.path.join(BUILD, "lint_bad")
    os.makedirs(bad_directory, exist_ok=True)
    for source in RTL_NAMES:
        shutil.copy(os.path.join(RTL, source), bad_directory)
    with open(os.path.join(bad_directory, "eth_ram.v")) as source:
        content = source.read()
    site = "    reg [WIDTH-1:0] memory_data;"
    with open(os.path.join(bad_directory, "eth_ram.v"), "w") as output:
        output.write(content.replace(site, site + "\n    reg spare;"))
    code, output = run(["verilator", "--lint-only", "-Wall", "--top-module", "eth_top"] +
                       rtl_files(bad_directory) + COMMON)
    results.record("lint catches an unused signal", content.count(site) == 1 and code != 0 and "UNUSED" in output)

    # Yosys reads with slang, which is stricter than the simulators on declaration order.
    code, output = run(["yosys", "-q", "-p", "read_slang " + " ".join(rtl_files(RTL) + COMMON) +
                        " --top eth_top; hierarchy -check"])
    results.record("yosys read_slang elaborates eth_top", code == 0, "" if code == 0 else "\n" + last_lines(output))

    # BUILDS
    rtl_directory = RTL
    simulators = ["verilator"] if arguments.quick else ["verilator", "icarus"]
    scenarios = SHORT if arguments.quick else SCENARIOS
    if arguments.scenarios:
        scenarios = arguments.scenarios
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {pool.submit(build_verilator, rtl_directory, os.path.join(BUILD, "verilator")): "verilator"}
        if "icarus" in simulators:
            futures[pool.submit(build_icarus, rtl_directory, os.path.join(BUILD, "icarus"))] = "icarus"
        for future in concurrent.futures.as_completed(futures):
            simulator = futures[future]
            code, output = future.result()
            results.record(f"build {simulator}", code == 0, "" if code == 0 else "\n" + last_lines(output))
            if code == 0:
                binaries[simulator] = os.path.join(BUILD, "verilator", "tb_eth") if simulator == "verilator" \
                    else os.path.join(BUILD, "icarus", "tb_eth.vvp")

    # SCENARIOS
    jobs = []
    for simulator in simulators:
        if simulator not in binaries:
            for scenario in scenarios:
                results.record(f"{simulator} {scenario}", False, "no simulator build")
            continue
        for scenario in scenarios:
            jobs.append((simulator, scenario))
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(scenario_run, simulator, binaries[simulator], scenario,
                               os.path.join(BUILD, simulator + "_cases", scenario)): (simulator, scenario)
                   for simulator, scenario in jobs}
        mutant_futures = {}
        if not arguments.quick and not arguments.scenarios:
            mutant_futures = {pool.submit(mutant_run, *mutant): mutant[0] for mutant in MUTANTS}
        for future in futures:
            simulator, scenario = futures[future]
            ok, detail = future.result()
            outcomes[(simulator, scenario)] = ok
            results.record(f"{simulator} {scenario}", ok, detail)

        # Both simulators must put the same frames on the wire.
        if "icarus" in simulators:
            for scenario in scenarios:
                if outcomes.get(("verilator", scenario)) is None or outcomes.get(("icarus", scenario)) is None:
                    continue
                try:
                    same = frames_of(os.path.join(BUILD, "verilator_cases", scenario)) == \
                        frames_of(os.path.join(BUILD, "icarus_cases", scenario))
                except OSError:
                    same = False
                results.record(f"simulators agree on {scenario}", same)

        # PLANTED FAULTS
        for name, scenario, message in PLANTS:
            if arguments.scenarios and scenario not in scenarios:
                continue
            directory = os.path.join(BUILD, "verilator_cases", scenario)
            if not outcomes.get(("verilator", scenario)):
                results.record(f"planted {name} caught", False, f"scenario {scenario} did not pass unplanted")
                continue
            code, output = check(directory, name)
            caught = code == 1 and message in output
            results.record(f"planted {name} caught", caught, "" if caught else "\n" + last_lines(output))

        for future in mutant_futures:
            caught, detail = future.result()
            results.record(f"mutant {mutant_futures[future]} caught", caught, detail)

    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
