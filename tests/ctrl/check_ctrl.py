"""Usage: check_ctrl.py CASE_FOLDER LOG"""
import bisect
import json
import os
import sys

import numpy as np

import ctrl_golden as golden

OP_ACCESS, OP_IDLE, OP_UNTIL, OP_QUIET, OP_STATUS, OP_STAMPS, OP_PRELOAD, OP_FINISH, OP_STORE = range(1, 10)
POWER_UP = 8

# A counter read taken at cycle a returns at least every pulse that came before a - LAG. The counters
# may lag their pulses by 128 cycles, and the rest covers the read pipeline.
LAG = 136
# For the first cycles after a clear or a power-up reset the prescalers keep their pulses until the
# block RAM has been zeroed and each counter has been visited once more.
CLEAR_LAG = 272
PRELOAD_QUIET = 300      # cycles without pulses before a counter is preloaded
GROUPS = 5               # pulse totals per chip and for the globals
LOG_FIELDS = {"H": 4, "D": 3, "C": 25, "P": 10, "S": 2, "K": 4, "L": 3, "R": 4, "F": 1, "W": 3}
DECIMAL_FIELDS = {"H": (0,), "K": (0,), "L": (0,), "R": (0, 1, 2)}


class Failure(Exception):
    pass


# INPUT FILES
def read_case(folder):
    with open(os.path.join(folder, "case.json")) as handle:
        meta = json.load(handle)
    ops = []
    with open(os.path.join(folder, "ops.txt")) as handle:
        for text in handle:
            words = text.split()
            if len(words) != 4:
                raise Failure("unreadable operation line %r" % text)
            ops.append([int(w, 16) for w in words])
    pulses, resets = [], []
    with open(os.path.join(folder, "timeline.txt")) as handle:
        for text in handle:
            words = text.split()
            if len(words) != 5:
                raise Failure("unreadable timeline line %r" % text)
            kind, start, length, lane, globals_ = [int(w, 16) for w in words]
            if kind == 1:
                pulses.append((start, length, lane, globals_))
            elif kind == 2:
                resets.append((start, start + length))
            else:
                raise Failure("unknown timeline entry %r" % text)
    return meta, ops, pulses, resets


def hex_or_unknown(word):
    """Value of a hex field, or None when the simulator printed an unknown or floating bit."""
    try:
        return int(word, 16)
    except ValueError:
        if all(ch in "0123456789abcdefABCDEFxXzZ" for ch in word):
            return None
        raise


def read_log(path):
    events = []
    totals = None
    finished = False
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if not words:
                raise Failure("empty log line")
            kind = words[0]
            if kind == "X":
                raise Failure("testbench stopped: %s" % text.strip())
            if kind == "E":
                try:
                    totals = [int(w) for w in words[1:]]
                except ValueError:
                    raise Failure("unreadable log line %r" % text)
                if len(totals) != GROUPS:
                    raise Failure("unreadable log line %r" % text)
                continue
            if kind not in LOG_FIELDS or len(words) != LOG_FIELDS[kind] + 1:
                raise Failure("unreadable log line %r" % text)
            decimal = DECIMAL_FIELDS.get(kind, ())
            try:
                cycle = int(words[1])
                values = [int(w) if n in decimal else hex_or_unknown(w) for n, w in enumerate(words[2:])]
            except ValueError:
                raise Failure("unreadable log line %r" % text.strip())
            if kind == "F":
                finished = True
            events.append((cycle, kind, values))
    if not finished or totals is None:
        raise Failure("log ends before the finish")
    return events, totals


# PULSE COUNTS
class Pulses:
    def __init__(self, pulses, last_cycle):
        n = max([last_cycle] + [s + l for s, l, _, _ in pulses]) + 2
        matrix = np.zeros((n, golden.INPUTS), dtype=np.int64)
        for start, length, lane, globals_ in pulses:
            vector = [(lane >> b) & 1 for b in range(52)] + [(globals_ >> b) & 1 for b in range(golden.GLOBAL_COUNTERS)]
            matrix[start:start + length, :] += np.array(vector, dtype=np.int64)
        self.cumulative = np.zeros((n + 1, golden.INPUTS), dtype=np.int64)
        np.cumsum(matrix, axis=0, out=self.cumulative[1:])
        self.n = n

    def count(self, index, first, stop):
        """Pulses on input index at cycles first .. stop - 1."""
        first = min(max(first, 0), self.n)
        stop = min(max(stop, 0), self.n)
        if stop <= first:
            return 0
        return int(self.cumulative[stop, index] - self.cumulative[first, index])

    def totals(self):
        last = self.cumulative[-1]
        lanes = [int(last[13 * chip:13 * chip + 13].sum()) for chip in range(4)]
        return lanes + [int(last[52:].sum())]


# CHANNELS OF COMMAND OUTPUTS
CHANNELS = ["t0", "abort", "retrain0", "retrain1", "retrain2", "retrain3", "core", "eth", "sdram", "mask"]


def command_effects(data):
    channels = []
    if data >> golden.T0_BIT & 1:
        channels.append("t0")
    if data >> golden.ABORT_BIT & 1:
        channels.append("abort")
    for chip, bit in enumerate(golden.RETRAIN_BITS):
        if data >> bit & 1:
            channels.append("retrain%d" % chip)
    for name, bit in (("core", golden.CORE_RESET_BIT), ("eth", golden.ETH_RESET_BIT),
                      ("sdram", golden.SDRAM_RESET_BIT)):
        if data >> bit & 1:
            channels.append(name)
    return channels


class Checker:
    def __init__(self, folder, log_path):
        self.failures = []
        self.metrics = {}
        self.meta, self.ops, pulse_segments, timeline_resets = read_case(folder)
        self.events, self.totals = read_log(log_path)
        last_cycle = max(e[0] for e in self.events)
        self.pulses = Pulses(pulse_segments, last_cycle)
        self.resets = [(1, POWER_UP + 1)] + sorted(timeline_resets)

    def fail(self, text):
        self.failures.append(text)

    def bump(self, name, amount=1):
        self.metrics[name] = self.metrics.get(name, 0) + amount

    def in_reset(self, cycle):
        return any(s <= cycle < e for s, e in self.resets)

    # ACCESS PAIRING
    def pair_accesses(self):
        accesses = []
        queue = []
        access_ops = [op for op in self.ops if op[0] == OP_ACCESS]
        order = {"R": 0, "D": 1, "H": 2}
        timed = sorted((e for e in self.events if e[1] in ("H", "D", "R")), key=lambda e: (e[0], order[e[1]]))
        for cycle, kind, values in timed:
            if kind == "R":
                if values[0] == 1:
                    for access in queue:
                        access["dropped"] = cycle
                    queue = []
                continue
            if self.in_reset(cycle):
                self.fail("cycle %d: %s during reset" % (cycle, "access taken" if kind == "H" else "response"))
            if kind == "H":
                index = len(accesses)
                if index >= len(access_ops):
                    self.fail("cycle %d: more accesses taken than offered" % cycle)
                    continue
                op = access_ops[index]
                write, address, data = values
                if (write, address, data) != (op[1] & 1, op[2] & 0xFFFF, op[3] & 0xFFFFFFFF):
                    self.fail("cycle %d: access taken does not match the operation file" % cycle)
                access = {"index": index, "accept": cycle, "write": write, "address": address & 0xFFFC,
                          "raw_address": address, "data": data, "response": None, "dropped": None}
                accesses.append(access)
                queue.append(access)
            else:
                if not queue:
                    self.fail("cycle %d: response without an access" % cycle)
                    continue
                access = queue.pop(0)
                if cycle <= access["accept"]:
                    self.fail("cycle %d: response in the cycle its access was taken" % cycle)
                access["response"] = cycle
                access["status"], access["read_data"] = values
        for access in queue:
            self.fail("access taken at cycle %d never answered" % access["accept"])
        if len(accesses) != len(access_ops):
            self.fail("%d accesses offered, %d taken" % (len(access_ops), len(accesses)))
        self.accesses = accesses

    def check_resets(self):
        expected = [(POWER_UP + 1, 0)]
        for start, end in self.resets[1:]:
            expected += [(start, 1), (end, 0)]
        seen = [(c, v[0]) for c, k, v in self.events if k == "R"]
        if seen != expected:
            self.fail("reset edges %s differ from the timeline %s" % (seen, expected))
        self.bump("resets", len(self.resets) - 1)
        taken = {a["accept"] for a in self.accesses}
        for cycle, kind, values in self.events:
            if kind == "R" and values[0] == 0 and values[1] == 1:
                self.bump("after_reset_accesses")
                if values[2] != 1 or cycle not in taken:
                    self.fail("cycle %d: access offered in the first cycle after reset not taken" % cycle)

    # INPUTS SEEN BY EACH ACCESS
    def check_input_changes(self):
        changes = sorted(c for c, k, _ in self.events if k in ("S", "K", "L", "W"))
        for access in self.accesses:
            end = access["response"] if access["response"] is not None else access["dropped"]
            if end is None:
                continue
            position = bisect.bisect_right(changes, access["accept"])
            if position < len(changes) and changes[position] <= end:
                self.fail("stimulus changes an input during the access taken at cycle %d" % access["accept"])

    # REGISTER MODEL
    def run_model(self):
        model = golden.Registers()
        inputs_events = sorted([(c, k, v) for c, k, v in self.events if k in ("S", "K", "L", "W")],
                               key=lambda e: e[0])
        input_position = 0
        epochs = {index: [(POWER_UP + 1, 1, 0)] for index in range(golden.INPUTS)}
        for start, end in self.resets[1:]:
            for index in range(golden.INPUTS):
                epochs[index].append((end, start, 0))
        self.expected_pulses = {name: [] for name in CHANNELS}
        previous_low = None
        reset_ends = sorted(e for _, e in self.resets)
        reset_position = 0

        for access in self.accesses:
            while reset_position < len(reset_ends) and reset_ends[reset_position] <= access["accept"]:
                model.reset()
                previous_low = None
                reset_position += 1
            while input_position < len(inputs_events) and inputs_events[input_position][0] <= access["accept"]:
                cycle, kind, values = inputs_events[input_position]
                if kind == "S":
                    model.inputs = values[0]
                elif kind == "K":
                    chip, down, up = values
                    model.stamps[("down", chip)] = down
                    model.stamps[("up", chip)] = up
                elif kind == "W":
                    model.store = list(values)
                else:
                    index, value = values
                    if self.pulses.count(index, cycle - PRELOAD_QUIET, cycle + 4):
                        self.fail("cycle %d: preload of counter %d while it pulses" % (cycle, index))
                    epochs[index].append((cycle, cycle, value))
                    self.bump("preloads")
                input_position += 1

            address, data = access["address"], access["data"]
            dropped = access["response"] is None
            end = access["dropped"] if dropped else access["response"] + 1
            if access["write"]:
                status, effects = model.write(address, data)
                for kind, payload in effects:
                    if kind == "command":
                        for channel in command_effects(payload):
                            self.expected_pulses[channel].append((access["accept"], end, not dropped, None))
                        if payload >> golden.CLEAR_BIT & 1 and not dropped:
                            for index in range(golden.INPUTS):
                                epochs[index].append((access["response"] + 2, access["accept"], 0))
                            self.bump("clears")
                    elif kind == "stop":
                        self.expected_pulses["abort"].append((access["accept"], end, False, None))
                    elif kind == "mask":
                        self.expected_pulses["mask"].append((access["accept"], end, not dropped, payload))
                previous_low = None
                if dropped:
                    continue
                self.check_status(access, status)
                if access["read_data"] != data:
                    self.fail("write 0x%04X at cycle %d: response data 0x%08X, expected the written 0x%08X" % (
                        access["raw_address"], access["accept"], access["read_data"], data))
                self.bump("status%d" % access["status"])
                if status == golden.BUSY:
                    self.bump("busy_refused")
                continue

            if dropped:
                previous_low = None
                continue
            self.bump("status%d" % access["status"])
            self.bump("reads")
            if address in golden.COUNTER_LOW:
                index = golden.COUNTER_LOW[address]
                low, high = self.counter_bounds(epochs[index], index, access)
                value = access["read_data"]
                self.check_status(access, golden.DONE)
                if high < (1 << 32) and not low <= value <= high:
                    self.fail("counter %s read at cycle %d: %d, expected %s" % (
                        counter_name(index), access["accept"], value, bounds_text(low, high)))
                elif high >= (1 << 32) and not low_word_fits(value, low, high):
                    self.fail("counter %s low word at cycle %d: 0x%08X outside %s" % (
                        counter_name(index), access["accept"], value, bounds_text(low, high)))
                self.bump("counter_reads")
                if low == high and value > 0:
                    self.bump("exact_counter_reads")
                if low != high:
                    self.bump("live_counter_reads")
                previous_low = (index, low, high, value, access["accept"])
                continue
            if address in golden.COUNTER_HIGH:
                index = golden.COUNTER_HIGH[address]
                self.check_status(access, golden.DONE)
                if previous_low is not None and previous_low[0] == index:
                    _, low, high, low_word, low_accept = previous_low
                    value = access["read_data"] << 32 | low_word
                    if access["read_data"] >> 16 or not low <= value <= high:
                        self.fail("counter %s read at cycle %d as 0x%08X_%08X, expected %s" % (
                            counter_name(index), low_accept, access["read_data"], low_word,
                            bounds_text(low, high)))
                    self.bump("high_pairs")
                    if value >> 32:
                        self.bump("high_nonzero")
                previous_low = None
                continue
            previous_low = None
            status, expected = model.read(address)
            self.check_status(access, status)
            if expected is not None and access["read_data"] != expected:
                self.fail("read 0x%04X at cycle %d: 0x%08X, expected 0x%08X" % (
                    access["raw_address"], access["accept"], access["read_data"], expected))
            if address in golden.STAMP_WORDS:
                self.bump("stamp_reads")
            if address in golden.STORE_WORDS:
                self.bump("store_reads")
            if address == golden.STATUS_ADDRESS and expected is not None:
                for bit in (golden.STORE_READY_BIT, golden.RESEND_BUSY_BIT):
                    if expected >> bit & 1:
                        self.bump("status_bit%d" % bit)

    def check_status(self, access, status):
        if access["status"] != status:
            self.fail("%s 0x%04X at cycle %d: status %d, expected %d" % (
                "write" if access["write"] else "read", access["raw_address"], access["accept"],
                access["status"], status))

    def counter_bounds(self, epochs, index, access):
        decided, undecided, base = max((e for e in epochs if e[1] <= access["accept"]), key=lambda e: e[1])
        lag = LAG if access["accept"] - decided >= CLEAR_LAG else CLEAR_LAG
        low = base + self.pulses.count(index, decided, access["accept"] - lag)
        high = base + self.pulses.count(index, undecided, access["response"] + 1)
        return low, high

    # CONFIGURATION OUTPUTS
    def expected_outputs(self):
        """Replays the writes to get, per access, the outputs before and after it, and the steady states."""
        model = golden.Registers()
        reset_ends = sorted(e for _, e in self.resets)
        reset_position = 0
        status_events = sorted((c, v[0]) for c, k, v in self.events if k == "S")
        status_position = 0
        steady = [(POWER_UP + 1, model.outputs())]
        windows = []
        for access in self.accesses:
            while reset_position < len(reset_ends) and reset_ends[reset_position] <= access["accept"]:
                model.reset()
                steady.append((reset_ends[reset_position], model.outputs()))
                reset_position += 1
            while status_position < len(status_events) and status_events[status_position][0] <= access["accept"]:
                model.inputs = status_events[status_position][1]
                status_position += 1
            before = model.outputs()
            if access["response"] is None:
                windows.append((access["accept"], access["dropped"], None))
                continue
            if access["write"]:
                model.write(access["address"], access["data"])
            after = model.outputs()
            windows.append((access["accept"], access["response"] + 1, [before, after]))
            steady.append((access["response"] + 1, after))
        while reset_position < len(reset_ends):
            model.reset()
            steady.append((reset_ends[reset_position], model.outputs()))
            reset_position += 1
        steady.sort(key=lambda entry: entry[0])
        return windows, steady

    def check_outputs(self):
        lines = [(c, v) for c, k, v in self.events if k == "C"]
        if not lines:
            self.fail("no configuration outputs logged")
            return
        cycles = [c for c, _ in lines]
        windows, steady = self.expected_outputs()
        steady_cycles = [c for c, _ in steady]

        def state_at(cycle):
            position = bisect.bisect_right(cycles, cycle) - 1
            return lines[position][1] if position >= 0 else None

        def differs(seen, expected):
            return [golden.OUTPUT_NAMES[n] for n, (s, e) in enumerate(zip(seen, expected))
                    if e is not None and s != e]

        for cycle, values in lines:
            if self.in_reset(cycle):
                continue
            allowed = []
            free = False
            for start, stop, states in windows:
                if start <= cycle <= stop:
                    if states is None:
                        free = True
                    else:
                        allowed += states
            if free:
                continue
            if not allowed:
                allowed = [steady[bisect.bisect_right(steady_cycles, cycle) - 1][1]]
            if all(differs(values, state) for state in allowed):
                self.fail("cycle %d: configuration outputs %s differ from the register state" % (
                    cycle, ", ".join(differs(values, allowed[-1]))))
                return
        for cycle, expected in steady:
            seen = state_at(cycle)
            if seen is None or differs(seen, expected):
                self.fail("cycle %d: configuration outputs %s not at the written values" % (
                    cycle, "all" if seen is None else ", ".join(differs(seen, expected))))
                return
        for cycle, _ in lines:
            for probe in (cycle, cycle + 1, cycle + 2):
                now, earlier = state_at(probe), state_at(probe - 1)
                if None in now or (earlier and None in earlier):
                    continue
                lengths = {now[1] * now[3]} | ({earlier[1] * earlier[3]} if earlier else set())
                if now[golden.LINE_LENGTH_FIELD] not in lengths and not self.in_reset(probe):
                    self.fail("cycle %d: line_length %d is not n_cols x dwell" % (
                        probe, now[golden.LINE_LENGTH_FIELD]))
                    return

    # COMMAND OUTPUTS
    def check_pulses(self):
        observed = {name: [] for name in CHANNELS}
        previous_toggle = 0
        for cycle, kind, values in self.events:
            if kind != "P" or None in values:
                continue
            t0, abort, retrain, core, eth, sdram, mask_write, mask_address, mask_data = values
            if t0 != previous_toggle:
                observed["t0"].append((cycle, None))
                previous_toggle = t0
            if abort:
                observed["abort"].append((cycle, None))
            for chip in range(4):
                if retrain >> chip & 1:
                    observed["retrain%d" % chip].append((cycle, None))
            for name, level in (("core", core), ("eth", eth), ("sdram", sdram)):
                if level:
                    observed[name].append((cycle, None))
            if mask_write:
                observed["mask"].append((cycle, (mask_write, mask_address, mask_data)))
        for name in CHANNELS:
            expected = sorted(self.expected_pulses[name], key=lambda e: (e[0], e[1]))
            position = 0
            for cycle, payload in observed[name]:
                self.bump("mask_writes" if name == "mask" else "pulses")
                while position < len(expected) and expected[position][1] < cycle:
                    if expected[position][2]:
                        self.fail("%s: no pulse for the write taken at cycle %d" % (name, expected[position][0]))
                        return
                    position += 1
                if position < len(expected) and expected[position][0] <= cycle <= expected[position][1]:
                    want = expected[position][3]
                    if want is not None:
                        chip, word, data = want
                        if payload != (1 << chip, word, data):
                            self.fail("cycle %d: mask write to chips 0x%X word %d data 0x%08X, expected chip %d "
                                      "word %d data 0x%08X" % ((cycle,) + payload + (chip, word, data)))
                            return
                    position += 1
                    continue
                if name == "t0" and self.in_reset(cycle):
                    continue
                self.fail("cycle %d: %s pulse without a write that asks for it" % (cycle, name))
                return
            for entry in expected[position:]:
                if entry[2]:
                    self.fail("%s: no pulse for the write taken at cycle %d" % (name, entry[0]))
                    return

    def check_totals(self):
        if self.totals != self.pulses.totals():
            self.fail("pulses driven by the testbench differ from the timeline")

    def check_metrics(self):
        held = 0
        access_positions = [n for n, op in enumerate(self.ops) if op[0] == OP_ACCESS]
        for first, second in zip(access_positions, access_positions[1:]):
            if second == first + 1:
                held += 1
        self.metrics["held_accesses"] = held
        for name, minimum in self.meta.get("expect", {}).items():
            if self.metrics.get(name, 0) < minimum:
                self.fail("case covers %s %d times, needs at least %d" % (name, self.metrics.get(name, 0), minimum))

    def check_unknown(self):
        for cycle, kind, values in self.events:
            if None in values and not self.in_reset(cycle):
                self.fail("cycle %d: unknown value on the ports (%s line)" % (cycle, kind))
                return

    def run(self):
        self.check_unknown()
        if self.failures:
            return
        self.pair_accesses()
        self.check_resets()
        self.check_input_changes()
        self.run_model()
        self.check_outputs()
        self.check_pulses()
        self.check_totals()
        self.check_metrics()


def bounds_text(low, high):
    return str(low) if low == high else "%d to %d" % (low, high)


def low_word_fits(value, low, high):
    """Whether some value in low .. high has this low word."""
    candidate = (low & ~0xFFFFFFFF) | value
    if candidate < low:
        candidate += 1 << 32
    return candidate <= high


def counter_name(index):
    if index < 4 * golden.LANE_COUNTERS:
        return "lane %d counter %d" % divmod(index, golden.LANE_COUNTERS)
    return "global %d" % (index - 4 * golden.LANE_COUNTERS)


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: check_ctrl.py CASE_FOLDER LOG")
        return 1
    try:
        checker = Checker(sys.argv[1], sys.argv[2])
        checker.run()
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s" % error)
        return 1
    for text in checker.failures[:20]:
        print("  " + text)
    summary = "%d accesses, %d counter reads, %d command pulses, %d mask writes" % (
        len(checker.accesses), checker.metrics.get("counter_reads", 0), checker.metrics.get("pulses", 0),
        checker.metrics.get("mask_writes", 0))
    if checker.failures:
        print("FAIL %s" % checker.failures[0])
        return 1
    print("PASS %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
