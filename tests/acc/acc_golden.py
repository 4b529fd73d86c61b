SLOTS = 2048
SEQUENCES = 1 << 16
COUNT_LIMIT = 65535
RING_LIMIT = 16383
RINGS = 5
SUM_MAX = (1 << 31) - 1
SUM_MIN = -(1 << 31)
CLEAR_CYCLES = 2048

BINNED, CLOSED, OVERRUN = 0, 1, 2
KIND_NAMES = {BINNED: "binned", CLOSED: "late after closure", OVERRUN: "slot overrun"}

RECORD_LATENCY = 4          # record_valid this many cycles after the retire
PULSE_LATENCY = 1           # counter pulse in the cycle after the transfer
READY_SLACK = 4             # cycles allowed beyond the clear for ready to rise
RETIRE_SPACING = 8

ZERO = (0, 0, 0) + (0,) * RINGS + (False,)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Bank:
    """Slots as a dictionary, each event added on its own in arrival order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = {}
        self.pointer = 0

    def classify(self, sequence):
        distance = (sequence - self.pointer) % SEQUENCES
        if distance >= SEQUENCES // 2:
            return CLOSED
        if distance >= SLOTS:
            return OVERRUN
        return BINNED

    def event(self, sequence, x, y, rings):
        kind = self.classify(sequence)
        if kind != BINNED:
            return kind
        count, sum_x, sum_y, *ring_values, saturated = self.slots.get(sequence % SLOTS, ZERO)
        if count == COUNT_LIMIT:
            saturated = True
        else:
            count += 1
        for index in range(RINGS):
            if rings >> index & 1:
                if ring_values[index] == RING_LIMIT:
                    saturated = True
                else:
                    ring_values[index] += 1
        new_sums = []
        for total, value in ((sum_x, x), (sum_y, y)):
            total += value
            if total > SUM_MAX or total < SUM_MIN:
                saturated = True
                total = max(SUM_MIN, min(SUM_MAX, total))
            new_sums.append(total)
        self.slots[sequence % SLOTS] = (count, new_sums[0], new_sums[1], *ring_values, saturated)
        return BINNED

    def retire(self, sequence):
        record = self.slots.pop(sequence % SLOTS, ZERO)
        self.pointer = (sequence + 1) % SEQUENCES
        return record

    def busy_slots(self):
        return sum(1 for record in self.slots.values() if record != ZERO)


def format_record(record):
    count, sum_x, sum_y, *rings, saturated = record
    return (f"count {count} sum_x {sum_x} sum_y {sum_y} rings {' '.join(str(ring) for ring in rings)} "
            f"saturated {int(saturated)}")


# LOG CHECKER

class CheckFailure(Exception):
    pass


def read_ops(path):
    ops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise CheckFailure(f"unparsed operation line {number}")
            try:
                ops.append(tuple(int(field, 16) for field in fields))
            except ValueError:
                raise CheckFailure(f"unparsed operation line {number}")
    return ops


def read_log(path):
    try:
        handle = open(path)
    except OSError:
        raise CheckFailure("cannot open the log")
    entries = []
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            try:
                if tag == "Z":
                    raise CheckFailure("bench failed: " + " ".join(fields[1:]))
                if tag == "G" and len(fields) == 7:
                    entries.append((tag, int(fields[1]), tuple(int(bit, 2) for bit in fields[2:])))
                elif tag == "V" and len(fields) == 7 + RINGS:
                    values = [int(field, 16) for field in fields[2:6 + RINGS]]
                    if fields[6 + RINGS] not in ("0", "1"):
                        raise ValueError
                    record = (values[1], signed(values[2], 32), signed(values[3], 32), *values[4:],
                              fields[6 + RINGS] == "1")
                    entries.append((tag, int(fields[1]), (values[0], record)))
                elif tag == "P" and len(fields) == 3:
                    entries.append((tag, int(fields[1]), int(fields[2])))
                elif tag == "T" and len(fields) == 3:
                    entries.append((tag, int(fields[1]), int(fields[2], 16)))
                elif tag == "A" and len(fields) == 7:
                    entries.append((tag, int(fields[1]), (int(fields[2]), int(fields[3], 16),
                                                          signed(int(fields[4], 16), 22),
                                                          signed(int(fields[5], 16), 22), int(fields[6], 16))))
                elif tag == "D" and len(fields) == 4:
                    entries.append((tag, int(fields[1]), (int(fields[2]), int(fields[3]))))
                elif tag == "F" and len(fields) == 2:
                    entries.append((tag, int(fields[1]), None))
                else:
                    raise ValueError
            except ValueError:
                raise CheckFailure(f"unparsed log line {number}: {line.strip()}")
    if not entries or entries[-1][0] != "F":
        raise CheckFailure("log ends before the final drain")
    return entries


class Coverage:
    """What a case really exercised, measured on the log."""

    def __init__(self):
        self.write_distance = set()      # cycles since the last operation on the slot
        self.retire_distance = set()     # binned event after a retire of its slot
        self.retire_read_distance = set()  # retire after a binned event on its slot
        self.kinds = {BINNED: 0, CLOSED: 0, OVERRUN: 0}
        self.saturated_records = 0
        self.count_limit_records = 0
        self.ring_limit_records = 0
        self.ring4_limit_records = 0
        self.ring4_binned = 0
        self.ring4_saturated_records = 0
        self.ring4_write_distance = set()   # same slot, both events on ring 4
        self.sum_limit_records = 0
        self.busy_resets = 0
        self.first_ready_access = 0
        self.ready_rises = 0
        self.resets_offering = 0
        self.sequence_wraps = 0
        self.records = 0
        self.nonzero_records = 0


def check(ops_path, log_path, requirements=None):
    """Replays the log against the reference bank. Returns a summary string or raises CheckFailure."""
    ops = read_ops(ops_path)
    pushes = [op[1:] for op in ops if op[0] == 1]
    entries = read_log(log_path)
    bank = Bank()
    coverage = Coverage()

    by_cycle = {}
    for tag, cycle, value in entries:
        by_cycle.setdefault(cycle, []).append((tag, value))
    last_cycle = entries[-1][1]

    levels = None
    expected_records = []        # (cycle of the retire, sequence, record)
    expected_pulses = []         # (cycle of the event, kind)
    next_event = 0
    last_op_cycle = {}           # slot -> (cycle, retire?)
    last_retire = None
    reset_start = 0
    release = None
    ready_seen = True
    previous_rst = 1

    first_cycle = min((cycle for tag, cycle, _ in entries if tag == "G"), default=last_cycle + 1)
    if first_cycle > last_cycle:
        raise CheckFailure("no level line in the log")
    if any(cycle < first_cycle and tag != "G" for tag, cycle, _ in entries):
        raise CheckFailure("port activity before the first level line")
    for cycle in range(first_cycle, last_cycle + 1):
        items = by_cycle.get(cycle, [])
        for tag, value in items:
            if tag == "G":
                levels = value
        rst, ready, bin_ready, retire_valid, bin_valid = levels

        # PORT RULES
        if rst and bin_ready:
            raise CheckFailure(f"bin_ready high in reset at cycle {cycle}")
        if not rst and bin_ready != (ready and not retire_valid):
            raise CheckFailure(f"bin_ready differs from ready and no retire at cycle {cycle}")
        if retire_valid and (rst or not ready):
            raise CheckFailure(f"stimulus: retire offered while not ready at cycle {cycle}")

        # RESET
        # Outputs seen in the first reset cycle come from the edge before it,
        # so expectations are dropped one cycle later.
        if rst and not previous_rst:
            reset_start = cycle
            recent = any(entry[0] >= cycle - 4 for entry in last_op_cycle.values())
            if bank.busy_slots() and recent:
                coverage.busy_resets += 1
            if bin_valid:
                coverage.resets_offering += 1
        if rst and cycle == reset_start + 1:
            expected_records.clear()
            expected_pulses.clear()
        if rst:
            bank.reset()
            last_op_cycle.clear()
            last_retire = None
        if not rst and previous_rst:
            release = cycle
            ready_seen = False
        previous_rst = rst

        if not rst and not ready_seen:
            if ready:
                waited = cycle - release
                if waited < CLEAR_CYCLES:
                    raise CheckFailure(f"ready rose {waited} cycles after reset, before the clear could end")
                ready_seen = True
                coverage.ready_rises += 1
                if bin_valid and bin_ready:
                    coverage.first_ready_access += 1
            elif cycle - release > CLEAR_CYCLES + READY_SLACK:
                raise CheckFailure(f"ready did not rise within {CLEAR_CYCLES + READY_SLACK} cycles of reset")

        # OUTPUTS
        for tag, value in items:
            if tag == "V":
                if rst and reset_start is not None and cycle > reset_start:
                    raise CheckFailure(f"record during reset at cycle {cycle}")
                if not expected_records:
                    raise CheckFailure(f"record without a retire at cycle {cycle}")
                if expected_records[0][0] + RECORD_LATENCY > cycle:
                    raise CheckFailure(f"record early at cycle {cycle} for the retire at cycle "
                                       f"{expected_records[0][0]}")
                retire_cycle, sequence, record = expected_records.pop(0)
                seen_sequence, seen_record = value
                if seen_sequence != sequence or seen_record != record:
                    raise CheckFailure(
                        f"record differs at cycle {cycle} for the retire at cycle {retire_cycle}:\n"
                        f"    got      seq {seen_sequence} {format_record(seen_record)}\n"
                        f"    expected seq {sequence} {format_record(record)}")
                coverage.records += 1
                if record != ZERO:
                    coverage.nonzero_records += 1
                if record[-1]:
                    coverage.saturated_records += 1
                if record[0] == COUNT_LIMIT:
                    coverage.count_limit_records += 1
                if RING_LIMIT in record[3:3 + RINGS]:
                    coverage.ring_limit_records += 1
                if record[3 + 4] == RING_LIMIT:
                    coverage.ring4_limit_records += 1
                if record[3 + 4] and record[-1]:
                    coverage.ring4_saturated_records += 1
                if record[1] in (SUM_MAX, SUM_MIN) or record[2] in (SUM_MAX, SUM_MIN):
                    coverage.sum_limit_records += 1
            elif tag == "P":
                if rst and reset_start is not None and cycle > reset_start:
                    raise CheckFailure(f"counter pulse during reset at cycle {cycle}")
                if expected_pulses and expected_pulses[0][0] + PULSE_LATENCY < cycle:
                    raise CheckFailure(f"counter pulse missing for the event of cycle {expected_pulses[0][0]}")
                if not expected_pulses or expected_pulses[0][0] + PULSE_LATENCY != cycle:
                    raise CheckFailure(f"counter pulse without an event at cycle {cycle}")
                event_cycle, kind = expected_pulses.pop(0)
                if kind != value:
                    raise CheckFailure(f"counter pulse differs at cycle {cycle}: {KIND_NAMES.get(value, value)}, "
                                       f"expected {KIND_NAMES[kind]} for the event of cycle {event_cycle}")
        if expected_records and cycle - expected_records[0][0] >= RECORD_LATENCY:
            raise CheckFailure(f"record missing for the retire at cycle {expected_records[0][0]}")
        if expected_pulses and expected_pulses[0][0] + PULSE_LATENCY <= cycle:
            raise CheckFailure(f"counter pulse missing for the event of cycle {expected_pulses[0][0]}")

        # TRANSFERS AT THE END OF THE CYCLE
        for tag, value in items:
            if tag == "D":
                first, end = value
                if first != next_event:
                    raise CheckFailure(f"events dropped out of order at cycle {cycle}")
                next_event = end
            elif tag == "T":
                if not retire_valid:
                    raise CheckFailure(f"retire logged without retire_valid at cycle {cycle}")
                if value != bank.pointer:
                    raise CheckFailure(f"stimulus: retire of {value} while the oldest open number is "
                                       f"{bank.pointer}")
                if last_retire is not None and cycle - last_retire < RETIRE_SPACING:
                    raise CheckFailure(f"stimulus: retires {cycle - last_retire} cycles apart")
                if bank.pointer == SEQUENCES - 1:
                    coverage.sequence_wraps += 1
                last_retire = cycle
                slot = value % SLOTS
                if slot in last_op_cycle and not last_op_cycle[slot][1]:
                    coverage.retire_read_distance.add(cycle - last_op_cycle[slot][0])
                expected_records.append((cycle, value, bank.retire(value)))
                last_op_cycle[slot] = (cycle, True, False)
            elif tag == "A":
                index, sequence, x, y, rings = value
                if not (bin_valid and bin_ready):
                    raise CheckFailure(f"transfer logged without bin_valid and bin_ready at cycle {cycle}")
                if index != next_event:
                    raise CheckFailure(f"event {next_event} skipped, {index} taken at cycle {cycle}")
                if index >= len(pushes) or pushes[index] != (sequence, x & 0x3FFFFF, y & 0x3FFFFF, rings):
                    raise CheckFailure(f"event {index} taken with other fields than offered")
                next_event += 1
                kind = bank.event(sequence, x, y, rings)
                coverage.kinds[kind] += 1
                expected_pulses.append((cycle, kind))
                if kind == BINNED:
                    slot = sequence % SLOTS
                    ring4 = bool(rings >> 4 & 1)
                    coverage.ring4_binned += ring4
                    if slot in last_op_cycle:
                        previous, was_retire = last_op_cycle[slot][:2]
                        if was_retire:
                            coverage.retire_distance.add(cycle - previous)
                        else:
                            coverage.write_distance.add(cycle - previous)
                            if ring4 and last_op_cycle[slot][2]:
                                coverage.ring4_write_distance.add(cycle - previous)
                    last_op_cycle[slot] = (cycle, False, ring4)

    if expected_records:
        raise CheckFailure(f"record missing for the retire at cycle {expected_records[0][0]}")
    if expected_pulses:
        raise CheckFailure(f"counter pulse missing for the event at cycle {expected_pulses[0][0]}")
    if next_event != len(pushes):
        raise CheckFailure(f"event {next_event} of {len(pushes)} never taken")

    check_coverage(coverage, requirements or {})
    return (f"{coverage.kinds[BINNED]} binned, {coverage.kinds[CLOSED]} closed, {coverage.kinds[OVERRUN]} overrun, "
            f"{coverage.records} records ({coverage.nonzero_records} non-zero, "
            f"{coverage.saturated_records} saturated), {last_cycle} cycles")


def check_coverage(coverage, requirements):
    for name, wanted in requirements.items():
        if name == "write_distance":
            missing = sorted(set(wanted) - coverage.write_distance)
            if missing:
                raise CheckFailure(f"coverage not met: same slot at distances {missing}")
        elif name == "retire_distance":
            missing = sorted(set(wanted) - coverage.retire_distance)
            if missing:
                raise CheckFailure(f"coverage not met: event after a retire of its slot at distances {missing}")
        elif name == "ring4_write_distance":
            missing = sorted(set(wanted) - coverage.ring4_write_distance)
            if missing:
                raise CheckFailure(f"coverage not met: ring 4 events on the same slot at distances {missing}")
        elif name == "retire_read_distance":
            missing = sorted(set(wanted) - coverage.retire_read_distance)
            if missing:
                raise CheckFailure(f"coverage not met: retire after an event on its slot at distances {missing}")
        elif name in ("binned", "closed", "overrun"):
            kind = {"binned": BINNED, "closed": CLOSED, "overrun": OVERRUN}[name]
            if coverage.kinds[kind] < wanted:
                raise CheckFailure(f"coverage not met: {coverage.kinds[kind]} {name}, at least {wanted} wanted")
        elif hasattr(coverage, name):
            if getattr(coverage, name) < wanted:
                raise CheckFailure(f"coverage not met: {name} {getattr(coverage, name)}, at least {wanted} wanted")
        else:
            raise CheckFailure(f"unknown coverage item {name}")
