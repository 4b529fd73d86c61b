"""Usage: ctrl_cases.py FOLDER"""
import json
import os
import sys

import numpy as np

import ctrl_golden as golden

OP_ACCESS, OP_IDLE, OP_UNTIL, OP_QUIET, OP_STATUS, OP_STAMPS, OP_PRELOAD, OP_FINISH, OP_STORE = range(1, 10)
POWER_UP = 8
ACCESS_COST = 8          # cycles a schedule allows per access, twice what the bus needs
COUNTERS_SETTLED = 300   # cycles from the last pulse to an exact counter read

BUSY_BIT = 1 << 5
ACTIVE_BIT = 1 << 4


class Case:
    def __init__(self, name, seed, preload=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.preload_build = preload
        self.ops = []
        self.pulse_segments = []
        self.resets = []
        self.clock = POWER_UP + 1
        self.expect = {}

    # OPERATIONS
    def access(self, write, address, data=0):
        self.ops.append((OP_ACCESS, int(write), address & 0xFFFF, data & 0xFFFFFFFF))
        self.clock += ACCESS_COST

    def read(self, address):
        self.access(0, address)

    def write(self, address, data):
        self.access(1, address, data)

    def idle(self, cycles):
        self.ops.append((OP_IDLE, cycles, 0, 0))
        self.clock += cycles

    def until(self, cycle):
        if cycle < self.clock:
            raise ValueError("%s: schedule needs cycle %d, already at %d" % (self.name, cycle, self.clock))
        self.ops.append((OP_UNTIL, cycle, 0, 0))
        self.clock = cycle

    def quiet(self, cycles=0):
        self.ops.append((OP_QUIET, cycles, 0, 0))
        self.clock += ACCESS_COST + cycles

    def status(self, bits):
        self.quiet()
        self.ops.append((OP_STATUS, bits & ((1 << golden.STATUS_BITS) - 1), 0, 0))

    def store(self, write_position, oldest):
        self.quiet()
        self.ops.append((OP_STORE, 0, write_position & 0xFFFFFFFF, oldest & 0xFFFFFFFF))

    def stamps(self, chip, down, up):
        self.quiet()
        self.ops.append((OP_STAMPS, chip, down & (2 ** 36 - 1), up & (2 ** 36 - 1)))

    def preload(self, index, value):
        slot = bank_slot(index)
        self.quiet()
        self.ops.append((OP_PRELOAD, index, value, slot))
        self.idle(3)
        self.ops.append((OP_PRELOAD, index, value, slot))

    def read_counter(self, index):
        address = golden.counter_address(index)
        self.read(address)
        self.read(address + 4)

    def read_all_counters(self, order=None):
        for index in (order if order is not None else self.rng.permutation(golden.INPUTS)):
            self.read_counter(int(index))

    # TIMELINE
    def pulses(self, start, vectors):
        """Drives one row of 61 pulse bits per cycle from start on, runs of equal rows as one segment."""
        vectors = np.asarray(vectors, dtype=bool)
        weights = np.array([1 << b for b in range(52)], dtype=object)
        row = 0
        while row < len(vectors):
            stop = row + 1
            while stop < len(vectors) and np.array_equal(vectors[stop], vectors[row]):
                stop += 1
            lane = int(np.dot(vectors[row, :52].astype(object), weights))
            globals_ = int(sum(1 << b for b in range(golden.GLOBAL_COUNTERS) if vectors[row, 52 + b]))
            if lane or globals_:
                self.pulse_segments.append((start + row, stop - row, lane, globals_))
            row = stop

    def steady_pulses(self, start, length, inputs=None):
        vector = np.zeros(golden.INPUTS, dtype=bool)
        vector[list(range(golden.INPUTS)) if inputs is None else list(inputs)] = True
        self.pulses(start, np.tile(vector, (length, 1)))

    def random_pulses(self, start, length, densities):
        self.pulses(start, self.rng.random((length, golden.INPUTS)) < np.asarray(densities))

    def reset(self, start, length):
        self.resets.append((start, length))

    # OUTPUT
    def save(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.quiet()
        self.ops.append((OP_FINISH, 0, 0, 0))
        with open(os.path.join(folder, "ops.txt"), "w") as handle:
            for op in self.ops:
                handle.write("%x %x %x %x\n" % op)
        segments = sorted(self.pulse_segments)
        for (start, length, _, _), following in zip(segments, segments[1:]):
            if following[0] < start + length:
                raise ValueError("%s: pulse segments overlap at cycle %d" % (self.name, following[0]))
        entries = [(1,) + s for s in segments] + [(2, start, length, 0, 0) for start, length in self.resets]
        entries.sort(key=lambda e: (e[0], e[1]))
        with open(os.path.join(folder, "timeline.txt"), "w") as handle:
            for entry in entries:
                handle.write("%x %x %x %x %x\n" % entry)
        with open(os.path.join(folder, "case.json"), "w") as handle:
            json.dump({"name": self.name, "preload": self.preload_build, "expect": self.expect}, handle, indent=1)


def bank_slot(index):
    """Block RAM word of a counter input in the RTL, lane k counter n at 16 k + n and global n at 64 + n."""
    if index < 4 * golden.LANE_COUNTERS:
        return 16 * (index // golden.LANE_COUNTERS) + index % golden.LANE_COUNTERS
    return 64 + index - 4 * golden.LANE_COUNTERS


# VALUES
READ_BACK = [a for a in golden.WRITABLE if a not in (golden.MASK_ADDRESS_ADDRESS, golden.MASK_DATA_ADDRESS)]


def random_value(case, address):
    field = golden.REGISTERS[address]
    if field.low is not None:
        return int(case.rng.integers(field.low, field.high + 1))
    return int(case.rng.integers(0, 1 << 32))


def new_value(case, address, current):
    """A random value that changes the stored field."""
    field = golden.REGISTERS[address]
    while True:
        value = random_value(case, address)
        if field.stored(value) != current:
            return value


def misaligned(case, address):
    return address | int(case.rng.integers(1, 4)) if case.rng.random() < 0.25 else address


def densities(case):
    return case.rng.permutation(np.linspace(0.05, 0.65, golden.INPUTS))


# CASES
def reset_values():
    case = Case("reset_values", 1)
    case.until(COUNTERS_SETTLED)
    for address in sorted(golden.REGISTERS):
        if address != golden.MASK_DATA_ADDRESS:
            case.read(address)
    case.read(golden.STATUS_ADDRESS)
    case.read(golden.COMMAND_ADDRESS)
    for address in sorted(golden.STAMP_WORDS):
        case.read(address)
    case.read_all_counters(range(golden.INPUTS))
    case.expect = {"status0": 180, "high_pairs": golden.INPUTS}
    return case


def readback():
    case = Case("readback", 2)
    case.until(COUNTERS_SETTLED)
    for round_number in range(4):
        addresses = list(case.rng.permutation(READ_BACK))
        for address in addresses:
            field = golden.REGISTERS[int(address)]
            if field.low is not None and round_number < 2:
                value = field.low if round_number == 0 else field.high
            else:
                value = random_value(case, int(address))
            case.write(misaligned(case, int(address)), value)
            case.idle(int(case.rng.integers(0, 4)))
        for address in case.rng.permutation(READ_BACK):
            case.read(misaligned(case, int(address)))
            case.idle(int(case.rng.integers(0, 4)))
    case.expect = {"status0": 300, "reads": 150}
    return case


def signed():
    case = Case("signed", 3)
    case.until(COUNTERS_SETTLED)
    for address in golden.SIGNED:
        width = golden.REGISTERS[address].width
        values = [0, 1, 0xFFFFFFFF, (1 << (width - 1)) - 1, 1 << (width - 1), 0x7FFFFFFF, 0x80000000,
                  (1 << width) - 1, ~((1 << (width - 1)) - 1) & 0xFFFFFFFF]
        values += [int(v) for v in case.rng.integers(0, 1 << 32, 3)]
        for value in values:
            case.write(address, value)
            case.read(address)
    case.expect = {"status0": 400}
    return case


def status_codes():
    case = Case("status_codes", 4)
    case.until(COUNTERS_SETTLED)
    for address in golden.HOLES:
        case.read(address)
        case.write(address, int(case.rng.integers(0, 1 << 32)))
    case.read(0x003D)
    case.write(0x009E, 0x12345678)
    read_only = golden.CONSTANT + [golden.STATUS_ADDRESS] + sorted(golden.STAMP_WORDS) + sorted(
        golden.STORE_WORDS) + sorted(golden.COUNTER_LOW) + sorted(golden.COUNTER_HIGH)
    for address in read_only:
        case.write(address, int(case.rng.integers(0, 1 << 32)))
    for address in golden.CONSTANT + READ_BACK:
        case.read(address)
    case.expect = {"status1": 150, "status3": 140, "status0": 45}
    return case


def busy():
    case = Case("busy", 5)
    case.until(COUNTERS_SETTLED)
    configuration = [a for a in golden.CONFIGURATION if a != golden.MASK_DATA_ADDRESS]
    values = {a: golden.REGISTERS[a].reset for a in golden.REGISTERS}
    for round_number in range(4):
        other = int(case.rng.integers(0, 1 << 9)) & ~(BUSY_BIT | ACTIVE_BIT)
        case.status(other | BUSY_BIT | (ACTIVE_BIT if round_number % 2 else 0))
        for address in case.rng.permutation(golden.CONFIGURATION):
            case.write(int(address), new_value(case, int(address), values[int(address)]))
        for address in case.rng.permutation(configuration):
            case.read(int(address))
        case.write(golden.SCAN_CONTROL_ADDRESS, round_number & 1)
        case.write(0x0180, int(case.rng.integers(0, 1 << 32)))
        case.write(0x0184, int(case.rng.integers(0, 1 << 32)))
        case.write(golden.COMMAND_ADDRESS, 1 << int(case.rng.choice(golden.RETRAIN_BITS)))
        case.write(0x0000, 0)
        case.write(0x0208, 5)
        case.read(golden.STATUS_ADDRESS)

        case.status(other | (0 if round_number % 2 else ACTIVE_BIT))
        for address in case.rng.permutation(configuration):
            value = new_value(case, int(address), values[int(address)])
            case.write(int(address), value)
            values[int(address)] = golden.REGISTERS[int(address)].stored(value)
        for address in case.rng.permutation(configuration):
            case.read(int(address))
    case.expect = {"busy_refused": 4 * len(golden.CONFIGURATION), "status0": 300, "pulses": 4, "status3": 8}
    return case


def status_inputs():
    case = Case("status_inputs", 6)
    case.until(COUNTERS_SETTLED)
    for step in range(60):
        case.status(int(case.rng.integers(0, 1 << golden.STATUS_BITS)))
        chip = int(case.rng.integers(0, 4))
        case.stamps(chip, int(case.rng.integers(0, 1 << 36)), int(case.rng.integers(0, 1 << 36)))
        case.read(golden.STATUS_ADDRESS)
        for kind in ("down", "up"):
            base = golden.stamp_address(kind, chip)
            case.read(base)
            case.read(base + 4)
        if step % 10 == 9:
            for address in sorted(golden.STAMP_WORDS):
                case.read(address)
    for bit in range(golden.STATUS_BITS):
        case.status(1 << bit)
        case.read(golden.STATUS_ADDRESS)
    case.expect = {"stamp_reads": 300, "status0": 350, "status_bit9": 20, "status_bit10": 20}
    return case


def commands():
    case = Case("commands", 7)
    case.until(COUNTERS_SETTLED)
    for bit in range(32):
        case.write(golden.COMMAND_ADDRESS, 1 << bit)
        case.read(golden.COMMAND_ADDRESS)
        case.idle(int(case.rng.integers(0, 4)))
    for _ in range(30):
        case.write(golden.COMMAND_ADDRESS, int(case.rng.integers(0, 1 << 32)))
        case.idle(int(case.rng.integers(0, 4)))
    for data in (0x2, 0x1, 0x700, 0xF0, 0x1):
        for _ in range(3):
            case.write(golden.COMMAND_ADDRESS, data)
    case.status(BUSY_BIT | ACTIVE_BIT)
    for data in (0x1, 0x2, 0x10, 0x80, 0x100, 0x400, 0x7F3):
        case.write(golden.COMMAND_ADDRESS, data)
    case.status(0)
    case.write(golden.COMMAND_ADDRESS, 0)
    case.read(golden.COMMAND_ADDRESS)
    case.expect = {"pulses": 120, "held_accesses": 14}
    return case


def scan_control():
    case = Case("scan_control", 8)
    case.until(COUNTERS_SETTLED)
    pattern = [1, 1, 0, 0, 1, 0xFFFFFFFE, 3, 2, 0x80000001, 0]
    pattern += [int(v) for v in case.rng.integers(0, 1 << 32, 30)]
    for number, data in enumerate(pattern):
        if number == 20:
            case.status(BUSY_BIT | ACTIVE_BIT)
        case.write(golden.SCAN_CONTROL_ADDRESS, data)
        case.read(golden.SCAN_CONTROL_ADDRESS)
    case.expect = {"status0": 80}
    return case


def mask():
    case = Case("mask", 9)
    case.until(COUNTERS_SETTLED)
    runs = [(0, 2045, 5), (1, 2047, 2), (2, 2046, 3), (3, 2046, 4)]
    runs += [(int(case.rng.integers(0, 4)), int(case.rng.integers(0, 2048)), int(case.rng.integers(1, 7)))
             for _ in range(12)]
    for chip, word, count in runs:
        garbage = int(case.rng.integers(0, 1 << 19)) << 13
        case.write(golden.MASK_ADDRESS_ADDRESS, garbage | chip << 11 | word)
        case.read(golden.MASK_ADDRESS_ADDRESS)
        for _ in range(count):
            case.write(golden.MASK_DATA_ADDRESS, int(case.rng.integers(0, 1 << 32)))
            if case.rng.random() < 0.5:
                case.idle(int(case.rng.integers(1, 4)))
        case.read(golden.MASK_ADDRESS_ADDRESS)
    case.write(golden.MASK_ADDRESS_ADDRESS, 2 << 11 | 100)
    for _ in range(64):
        case.write(golden.MASK_DATA_ADDRESS, int(case.rng.integers(0, 1 << 32)))
    case.read(golden.MASK_ADDRESS_ADDRESS)

    case.status(BUSY_BIT | ACTIVE_BIT)
    case.write(golden.MASK_DATA_ADDRESS, 0xDEADBEEF)
    case.write(golden.MASK_ADDRESS_ADDRESS, 1 << 11 | 7)
    case.read(golden.MASK_ADDRESS_ADDRESS)
    case.status(0)
    for _ in range(3):
        case.write(golden.MASK_DATA_ADDRESS, int(case.rng.integers(0, 1 << 32)))
    case.read(golden.MASK_ADDRESS_ADDRESS)
    case.expect = {"mask_writes": 120, "busy_refused": 2, "held_accesses": 60}
    return case


def mask_data_read():
    case = Case("mask_data_read", 10)
    case.until(COUNTERS_SETTLED)
    case.read(golden.MASK_DATA_ADDRESS)
    for _ in range(8):
        case.write(golden.MASK_DATA_ADDRESS, int(case.rng.integers(0, 1 << 32)))
        case.read(golden.MASK_DATA_ADDRESS)
    case.status(BUSY_BIT)
    case.write(golden.MASK_DATA_ADDRESS, 0x12345678)
    case.read(golden.MASK_DATA_ADDRESS)
    case.expect = {"reads": 10}
    return case


def counters():
    case = Case("counters", 11)
    start = 400
    case.random_pulses(start, 3000, densities(case))
    case.steady_pulses(start + 3000, 5000)
    case.random_pulses(start + 8000, 2000, densities(case) / 10)
    case.until(start + 10000 + COUNTERS_SETTLED)
    case.read_all_counters()

    start = case.clock + 20
    case.random_pulses(start, 3000, densities(case))
    case.until(start + 3000 + COUNTERS_SETTLED)
    case.read_all_counters()
    case.expect = {"exact_counter_reads": 2 * golden.INPUTS, "high_pairs": 2 * golden.INPUTS}
    return case


def counters_live():
    case = Case("counters_live", 12)
    start, length = 400, 12000
    for block in range(0, length, 1000):
        case.random_pulses(start + block, 1000, case.rng.random(golden.INPUTS) * 0.9)
    for moment in range(600, start + length - 200, 3 * ACCESS_COST):
        case.until(moment)
        case.read_counter(int(case.rng.integers(0, golden.INPUTS)))
        if case.rng.random() < 0.5:
            case.read(int(case.rng.choice(READ_BACK)))
    case.until(start + length + COUNTERS_SETTLED)
    case.read_all_counters()
    case.expect = {"live_counter_reads": 300, "exact_counter_reads": golden.INPUTS}
    return case


def preload():
    """Counters preloaded near 2^32 through the testbench, with a low word read in every cycle around the
    write that carries into the high word."""
    case = Case("preload", 13, preload=True)
    case.until(COUNTERS_SETTLED)
    order = [int(i) for i in case.rng.permutation(golden.INPUTS)]
    crossing, fixed = order[:24], order[24:40]
    for index in fixed:
        case.preload(index, int(case.rng.integers(1 << 32, 1 << 48)))
    for index in fixed:
        case.read_counter(index)

    # Slot s is read at edge 9 + s + 128 m and written two edges later. The carry write of each counter
    # is placed 24 cycles after the previous read pair, and its low word read is taken d cycles before it.
    start = 1500
    last_read = start + 200
    plans = []
    for number, index in enumerate(crossing):
        offset = number - 8
        slot = bank_slot(index)
        visit = POWER_UP + 1 + slot
        while visit + 2 - offset < last_read + 3 * ACCESS_COST:
            visit += 128
        preload_value = (1 << 32) - (visit - start) + 64
        case.preload(index, preload_value)
        last_read = visit + 2 - offset
        plans.append((last_read, index))
    case.steady_pulses(start, last_read + 400 - start, crossing)
    for moment, index in plans:
        case.until(moment)
        case.read_counter(index)
    case.until(last_read + 400 + COUNTERS_SETTLED)
    for index in crossing + fixed:
        case.read_counter(index)
    case.expect = {"preloads": 2 * 40, "high_nonzero": 50, "live_counter_reads": 20}
    return case


def clear():
    case = Case("clear", 14)
    case.random_pulses(400, 3000, densities(case))
    case.until(3400 + COUNTERS_SETTLED)
    case.read_all_counters()
    case.write(golden.COMMAND_ADDRESS, 1 << golden.CLEAR_BIT)
    case.idle(COUNTERS_SETTLED)
    case.read_all_counters()

    start = case.clock + 20
    case.random_pulses(start, 2000, densities(case))
    case.until(start + 2000 + COUNTERS_SETTLED)
    case.read_all_counters()
    case.write(golden.COMMAND_ADDRESS, 1 << golden.CLEAR_BIT | 1 << golden.ABORT_BIT | 1 << 4)
    case.idle(COUNTERS_SETTLED)
    case.read_all_counters()
    case.expect = {"clears": 2, "exact_counter_reads": golden.INPUTS * 2}
    return case


def clear_window():
    case = Case("clear_window", 15)
    case.steady_pulses(400, 4000)

    # Taken at cycle 1992, the clear leaves global counter 4 (slot 68) to be visited last after the sweep,
    # when its prescaler holds 256 pulses, the most it can hold.
    case.until(1992)
    case.write(golden.COMMAND_ADDRESS, 1 << golden.CLEAR_BIT)
    for index in case.rng.choice(golden.INPUTS, 14, replace=False):
        case.read_counter(int(index))

    # Reads from 240 to 720 cycles after the clear hold the counters to the lag bound once it applies again
    for moment in range(1992 + 240, 1992 + 720, 16):
        case.until(moment)
        case.read_counter(int(case.rng.integers(0, golden.INPUTS)))
    case.until(4400 + COUNTERS_SETTLED)
    case.read_all_counters()
    case.expect = {"clears": 1, "live_counter_reads": golden.INPUTS + 44}
    return case


def reset_ready():
    case = Case("reset_ready", 16)
    case.until(COUNTERS_SETTLED)
    case.write(0x0014, 77)
    case.write(0x0020, 1234)
    case.quiet()
    start = 1000
    case.reset(start, 20)
    case.until(start - 24)
    for number in range(30):
        case.read(0x0014 if number % 2 else 0x0020)
    case.quiet()
    case.read(0x0014)
    case.expect = {"after_reset_accesses": 1, "resets": 1}
    return case


def reset_restore():
    case = Case("reset_restore", 17)
    case.random_pulses(300, 1708, densities(case))
    case.until(COUNTERS_SETTLED)
    for address in READ_BACK + [golden.MASK_ADDRESS_ADDRESS]:
        field = golden.REGISTERS[address]
        case.write(address, new_value(case, address, field.stored(field.reset)))
    case.write(golden.COMMAND_ADDRESS, 1 << golden.T0_BIT)
    case.quiet()
    start, length = 2000, 16
    case.reset(start, length)
    case.until(start - 2)
    case.write(0x0018, 99)
    case.until(start + length)
    case.read(0x0018)
    for address in READ_BACK + [golden.MASK_ADDRESS_ADDRESS]:
        case.read(address)
    case.until(max(case.clock, start + length + COUNTERS_SETTLED))
    case.read_all_counters()
    begin = case.clock + 20
    case.random_pulses(begin, 1000, densities(case))
    case.until(begin + 1000 + COUNTERS_SETTLED)
    case.read_all_counters()
    case.expect = {"after_reset_accesses": 1, "resets": 1, "live_counter_reads": 80}
    return case


def reset_counters():
    case = Case("reset_counters", 18)
    start, length = 1500, 16
    case.steady_pulses(300, start + 1000 - 300)
    case.reset(start, length)
    case.until(start + length)
    case.read_counter(golden.INPUTS - 1)
    case.read_counter(4 * golden.LANE_COUNTERS - 1)
    for index in case.rng.choice(golden.INPUTS, 12, replace=False):
        case.read_counter(int(index))
    for moment in range(start + length + 240, start + length + 720, 16):
        case.until(moment)
        case.read_counter(int(case.rng.integers(0, golden.INPUTS)))
    case.until(start + 1000 + COUNTERS_SETTLED)
    case.read_all_counters()
    case.expect = {"after_reset_accesses": 1, "resets": 1, "live_counter_reads": golden.INPUTS + 44}
    return case


def back_to_back():
    case = Case("back_to_back", 19)
    case.random_pulses(300, 3000, densities(case) / 4)
    case.until(COUNTERS_SETTLED)
    for _ in range(300):
        choice = case.rng.random()
        if choice < 0.3:
            address = int(case.rng.choice(READ_BACK))
            case.write(misaligned(case, address), random_value(case, address))
            case.read(address)
        elif choice < 0.45:
            case.read(int(case.rng.choice(READ_BACK)))
        elif choice < 0.6:
            case.write(golden.COMMAND_ADDRESS, int(case.rng.integers(0, 1 << 11)) & ~(1 << golden.CLEAR_BIT))
        elif choice < 0.7:
            case.write(golden.MASK_ADDRESS_ADDRESS, int(case.rng.integers(0, 1 << 32)))
            case.read(golden.MASK_ADDRESS_ADDRESS)
        elif choice < 0.9:
            case.read_counter(int(case.rng.integers(0, golden.INPUTS)))
        else:
            case.read(int(case.rng.choice(golden.HOLES)))
    case.until(max(case.clock, 3300 + COUNTERS_SETTLED))
    case.read_all_counters()
    case.expect = {"held_accesses": 500, "pulses": 50}
    return case


def status_during_clear():
    case = Case("status_during_clear", 20)
    case.until(POWER_UP + 1)
    for _ in range(40):
        case.read(golden.STATUS_ADDRESS)
    case.until(COUNTERS_SETTLED + 200)
    case.status(0x16F)
    case.write(golden.COMMAND_ADDRESS, 1 << golden.CLEAR_BIT)
    for _ in range(40):
        case.read(golden.STATUS_ADDRESS)
    case.status(0x0EF)
    case.write(golden.COMMAND_ADDRESS, 1 << golden.CLEAR_BIT)
    for _ in range(40):
        case.read(golden.STATUS_ADDRESS)
    case.expect = {"status0": 120, "clears": 2}
    return case


def busy_unmapped():
    case = Case("busy_unmapped", 21)
    case.until(COUNTERS_SETTLED)
    # The configuration range has no hole left since ring 4, so the holes just above it are used too.
    holes = golden.CONFIGURATION_HOLES + [a for a in golden.HOLES if golden.CONFIGURATION[-1] < a < 0x0100]
    for bits in (BUSY_BIT | ACTIVE_BIT, 0):
        case.status(bits)
        for address in holes:
            case.write(address, 0xFFFFFFFF)
            case.read(address)
    case.expect = {"status1": 4 * len(holes)}
    return case


def store_registers():
    case = Case("store_registers", 22)
    case.until(COUNTERS_SETTLED)
    for address in (golden.STORE_WRITE_POSITION_ADDRESS, golden.STORE_OLDEST_ADDRESS, golden.STORE_CONTROL_ADDRESS):
        case.read(address)

    # Write position and oldest position as the store shows them, across 2^21 and the 32-bit ends.
    # Writes to both answer read only and change nothing.
    window = 1 << 21
    pairs = [(0, 0), (1, 0), (window - 1, 0), (window, 0), (window + 1, 1), (0xFFFFFFFF, 0xFFFFFFFF - window),
             (0x80000000, 0x80000000 - window)]
    pairs += [(position, max(0, position - window)) for position in
              (int(value) for value in case.rng.integers(0, 1 << 32, 25))]
    pairs += [(int(case.rng.integers(0, 1 << 32)), int(case.rng.integers(0, 1 << 32))) for _ in range(8)]
    for position, oldest in pairs:
        case.store(position, oldest)
        case.read(misaligned(case, golden.STORE_WRITE_POSITION_ADDRESS))
        case.read(misaligned(case, golden.STORE_OLDEST_ADDRESS))
        case.write(int(case.rng.choice(list(golden.STORE_WORDS))), int(case.rng.integers(0, 1 << 32)))
        case.read(golden.STORE_WRITE_POSITION_ADDRESS)
        case.read(golden.STORE_OLDEST_ADDRESS)

    # STORE_CONTROL keeps bit 0 only, and is taken while the scan is busy
    values = [1, 0, 0xFFFFFFFE, 0xFFFFFFFF, 0x80000001, 2, 1, 1, 0]
    values += [int(value) for value in case.rng.integers(0, 1 << 32, 12)]
    for number, value in enumerate(values):
        if number == 10:
            case.status(BUSY_BIT | ACTIVE_BIT)
        case.write(misaligned(case, golden.STORE_CONTROL_ADDRESS), value)
        case.read(golden.STORE_CONTROL_ADDRESS)
        case.idle(int(case.rng.integers(0, 4)))
    case.status(0)
    case.write(golden.STORE_CONTROL_ADDRESS, 1)
    case.expect = {"store_reads": 160, "status3": 40, "status0": 200}
    return case


def store_counters():
    """Pulses on the frame store's global counters only, counted exactly, read while they run, and cleared."""
    case = Case("store_counters", 23)
    store = list(range(4 * golden.LANE_COUNTERS + 9, golden.INPUTS))
    order = [golden.counter_address(index) for index in store]
    densities_store = np.zeros(golden.INPUTS)
    densities_store[store] = case.rng.permutation(np.linspace(0.02, 0.9, len(store)))
    case.random_pulses(400, 3000, densities_store)
    for moment in range(500, 3300, 3 * ACCESS_COST):
        case.until(moment)
        case.read_counter(int(case.rng.choice(store)))
    case.until(3400 + COUNTERS_SETTLED)
    case.read_all_counters(store)
    case.read_all_counters(range(4 * golden.LANE_COUNTERS, 4 * golden.LANE_COUNTERS + 9))
    case.write(golden.COMMAND_ADDRESS, 1 << golden.CLEAR_BIT)
    case.idle(COUNTERS_SETTLED)
    case.read_all_counters(store)

    # Single pulses far apart, as the store's events come
    start = case.clock + 20
    vectors = np.zeros((2000, golden.INPUTS), dtype=bool)
    for row in range(0, 2000, 97):
        vectors[row, store[row % len(store)]] = True
    case.pulses(start, vectors)
    case.until(start + 2000 + COUNTERS_SETTLED)
    case.read_all_counters(store)
    case.expect = {"exact_counter_reads": 2 * len(order), "live_counter_reads": 100, "clears": 1}
    return case


def ring4_registers():
    """DETECTOR_MODE and the ring 4 bounds: write, read back, refused while busy, and the version."""
    case = Case("ring4_registers", 24)
    case.until(COUNTERS_SETTLED)
    case.read(0x0004)
    for address in (golden.DETECTOR_MODE_ADDRESS, golden.RING_INNER4_ADDRESS, golden.RING_OUTER4_ADDRESS):
        case.read(address)
    for value in (1, 0, 0xFFFFFFFF, 2, 0x80000001, 0xFFFFFFFE, 1):
        case.write(misaligned(case, golden.DETECTOR_MODE_ADDRESS), value)
        case.read(golden.DETECTOR_MODE_ADDRESS)
    bounds = [0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF] + [int(v) for v in case.rng.integers(0, 1 << 32, 6)]
    for inner, outer in zip(bounds, reversed(bounds)):
        case.write(golden.RING_INNER4_ADDRESS, inner)
        case.write(misaligned(case, golden.RING_OUTER4_ADDRESS), outer)
        case.read(golden.RING_INNER4_ADDRESS)
        case.read(misaligned(case, golden.RING_OUTER4_ADDRESS))
        case.read(0x004C)
        case.read(0x005C)
    case.write(golden.DETECTOR_MODE_ADDRESS, 1)

    # Refused while STATUS bit 5 is set, with and without bit 4, then taken once it clears
    for bits in (BUSY_BIT | ACTIVE_BIT, BUSY_BIT, BUSY_BIT | 1 << 7):
        case.status(bits)
        case.write(golden.DETECTOR_MODE_ADDRESS, 0)
        case.write(golden.RING_INNER4_ADDRESS, 0x1234)
        case.write(golden.RING_OUTER4_ADDRESS, 0x5678)
        for address in (golden.DETECTOR_MODE_ADDRESS, golden.RING_INNER4_ADDRESS, golden.RING_OUTER4_ADDRESS):
            case.read(address)
    case.status(ACTIVE_BIT)
    case.write(golden.DETECTOR_MODE_ADDRESS, 0)
    case.write(golden.RING_INNER4_ADDRESS, 0x1234)
    case.write(golden.RING_OUTER4_ADDRESS, 0x5678)
    for address in (golden.DETECTOR_MODE_ADDRESS, golden.RING_INNER4_ADDRESS, golden.RING_OUTER4_ADDRESS, 0x0004):
        case.read(address)
    case.expect = {"busy_refused": 9, "status0": 70, "reads": 40}
    return case


def range_checks():
    """N_COLS, N_LINES, DWELL and OFFSET at each bound and one past it, refused with 4 and left unchanged;
    while busy every write answers 2 whatever its value."""
    case = Case("range_checks", 25)
    case.until(COUNTERS_SETTLED)
    for address in (0x0014, 0x0018, 0x001C, 0x0020):
        field = golden.REGISTERS[address]
        low, high = field.low, field.high
        values = [low, high, (low - 1) & 0xFFFFFFFF, high + 1, 0, 0xFFFFFFFF, 0x80000000, high + 1 + (1 << 16),
                  1 << field.width, (1 << field.width) | low, low + (high - low) // 3, high - 1]
        values += [int(v) for v in case.rng.integers(0, 1 << 32, 4)]
        for value in values:
            case.write(misaligned(case, address), value)
            case.read(address)
        case.write(address, low + 1)
    for bits in (BUSY_BIT | ACTIVE_BIT, BUSY_BIT):
        case.status(bits)
        for address in (0x0014, 0x0018, 0x001C, 0x0020):
            field = golden.REGISTERS[address]
            for value in (field.low, field.high, (field.low - 1) & 0xFFFFFFFF, field.high + 1, 0xFFFFFFFF):
                case.write(address, value)
                case.read(address)
    case.status(0)
    for address in (0x0014, 0x0018, 0x001C, 0x0020):
        case.write(address, golden.REGISTERS[address].high)
        case.read(address)
    case.expect = {"status4": 30, "busy_refused": 40, "status0": 120}
    return case


def reset_new_registers():
    """The mode and ring 4 bounds return to zero with the reset, and an access in the first cycle after it
    is taken."""
    case = Case("reset_new_registers", 26)
    case.until(COUNTERS_SETTLED)
    case.write(golden.DETECTOR_MODE_ADDRESS, 1)
    case.write(golden.RING_INNER4_ADDRESS, 0xDEAD)
    case.write(golden.RING_OUTER4_ADDRESS, 0xBEEF0000)
    case.write(0x0014, 5000)
    case.quiet()
    start = 1000
    case.reset(start, 12)
    case.until(start - 24)
    for number in range(30):
        if number % 3 == 0:
            case.write(golden.DETECTOR_MODE_ADDRESS, 1)
        elif number % 3 == 1:
            case.read(golden.DETECTOR_MODE_ADDRESS)
        else:
            case.read(golden.RING_OUTER4_ADDRESS)
    case.quiet()
    for address in (golden.DETECTOR_MODE_ADDRESS, golden.RING_INNER4_ADDRESS, golden.RING_OUTER4_ADDRESS, 0x0014):
        case.read(address)
    case.expect = {"after_reset_accesses": 1, "resets": 1}
    return case


CASES = [reset_values, readback, signed, status_codes, busy, status_inputs, commands, scan_control, mask,
         mask_data_read, counters, counters_live, preload, clear, clear_window, reset_ready, reset_restore,
         reset_counters, back_to_back, status_during_clear, busy_unmapped, store_registers, store_counters,
         ring4_registers, range_checks, reset_new_registers]


def write_all(folder):
    names = []
    for build in CASES:
        case = build()
        case.save(os.path.join(folder, case.name))
        names.append((case.name, case.preload_build))
    return names


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: ctrl_cases.py FOLDER")
    for name, _ in write_all(sys.argv[1]):
        print(name)
