import json
import os
import random
import sys

SLOTS = 2048
SEQUENCES = 1 << 16
X_MAX = (1 << 21) - 1
X_MIN = -(1 << 21)
SPACING = 8

OP_PUSH, OP_CYCLE, OP_IDLE, OP_RESET, OP_WAIT_READY, OP_DRAIN = 1, 2, 3, 4, 5, 6


class Ops:
    """Operation list with the retire pointer and a lower bound of the cycles used."""

    def __init__(self):
        self.lines = []
        self.pointer = 0
        self.clock = 0
        self.last_retire = None
        self.ring_bits = 4

    def emit(self, code, a=0, b=0, c=0, d=0):
        self.lines.append(f"{code:x} {a & 0xFFFFFFFF:x} {b & 0xFFFFFFFF:x} {c & 0xFFFFFFFF:x} {d & 0xFFFFFFFF:x}")

    def push(self, sequence, x=0, y=0, rings=0):
        assert X_MIN <= x <= X_MAX and X_MIN <= y <= X_MAX
        self.emit(OP_PUSH, sequence % SEQUENCES, x & 0x3FFFFF, y & 0x3FFFFF, rings)

    def idle(self, cycles):
        if cycles > 0:
            self.emit(OP_IDLE, cycles)
            self.clock += cycles

    def retire(self, wait=True):
        """Retires the oldest open number, waiting out the spacing when asked."""
        if self.last_retire is not None:
            short = SPACING - (self.clock - self.last_retire)
            if short > 0:
                if not wait:
                    raise ValueError("retires closer than the spacing")
                self.idle(short)
        self.emit(OP_CYCLE, 1, self.pointer)
        self.last_retire = self.clock
        self.clock += 1
        self.pointer = (self.pointer + 1) % SEQUENCES

    def reset(self, cycles, keep=False):
        self.emit(OP_RESET, cycles, int(keep))
        self.clock += cycles
        self.pointer = 0
        self.last_retire = None

    def wait_ready(self):
        self.emit(OP_WAIT_READY)
        self.clock += 1

    def drain(self, cycles=8):
        self.emit(OP_DRAIN, cycles)
        self.clock += cycles

    def start(self):
        self.reset(4)
        self.wait_ready()


def random_event(rng, sequence, ops, low=X_MIN, high=X_MAX):
    ops.push(sequence, rng.randint(low, high), rng.randint(low, high), rng.randrange(1 << ops.ring_bits))


# GENERATORS

def basic(rng, ops, parameters):
    ops.start()
    for sequence in (0, 1, 2, 0, 3, 0, 1):
        random_event(rng, sequence, ops)
    ops.drain()
    for _ in range(6):
        ops.retire()
    ops.drain()


def same_slot_run(rng, ops, parameters):
    ops.start()
    for _ in range(parameters["run"]):
        random_event(rng, 3, ops)
    for _ in range(parameters["run"] // 4):
        random_event(rng, 4, ops)
    random_event(rng, 3, ops)
    ops.drain()
    for _ in range(6):
        ops.retire()
    ops.drain()


def alternating(rng, ops, parameters):
    ops.start()
    for index in range(parameters["run"]):
        random_event(rng, 1 + index % 2, ops)
    for index in range(parameters["run"]):
        random_event(rng, 5 + index % 3, ops)
    ops.drain()
    for _ in range(9):
        ops.retire()
    ops.drain()


def distances(rng, ops, parameters):
    """A, then distance - 1 other slots, then A again, at every distance, also after A A."""
    ops.start()
    used = set()
    next_filler = 100
    for distance in range(1, parameters["max_distance"] + 1):
        for repeat in range(parameters["repeats"]):
            target = rng.randrange(0, 64)
            used.add(target)
            random_event(rng, target, ops)
            for _ in range(distance - 1):
                random_event(rng, next_filler, ops)
                used.add(next_filler)
                next_filler = 100 + (next_filler - 99) % 900
            random_event(rng, target, ops)
            # A A, then the gap, then A: the two A writes sit in W+1 and W+2 together
            pair_target = rng.randrange(0, 64)
            used.add(pair_target)
            random_event(rng, pair_target, ops)
            random_event(rng, pair_target, ops)
            for _ in range(distance - 1):
                random_event(rng, next_filler, ops)
                used.add(next_filler)
                next_filler = 100 + (next_filler - 99) % 900
            random_event(rng, pair_target, ops)
            # A B A B: two slots both in flight
            if repeat % 2:
                other = target + 64
                used.add(other)
                for index in range(distance + 2):
                    random_event(rng, target if index % 2 == 0 else other, ops)
    ops.drain()
    for _ in range(max(used) + 1):
        ops.retire()
    ops.drain()


def retire_then_event(rng, ops, parameters):
    """Retires followed by the slot's next owner, and retires right after an event."""
    ops.start()
    maximum = parameters["max_distance"]
    for sequence in range(0, 2 * maximum + 4):
        for _ in range(3):
            random_event(rng, sequence, ops)
    ops.drain()

    # Next owner (sequence + 2048) after the retire, at every distance.
    for distance in range(1, maximum + 1):
        sequence = ops.pointer
        if distance == 1:
            random_event(rng, sequence + SLOTS, ops)    # waits in the retire cycle
            ops.retire()
        else:
            ops.retire()
            ops.idle(distance - 1)
            random_event(rng, sequence + SLOTS, ops)
        random_event(rng, sequence + SLOTS, ops)
        random_event(rng, sequence + SLOTS + 1, ops)
        random_event(rng, sequence + SLOTS, ops)
        ops.drain(1)

    # An event for the number being retired, offered in the retire cycle, is late.
    sequence = ops.pointer
    random_event(rng, sequence, ops)
    ops.retire()
    ops.drain()

    # Retire right after an event on the slot, at every distance.
    for distance in range(1, maximum + 1):
        sequence = ops.pointer
        ops.idle(SPACING)
        random_event(rng, sequence, ops)
        random_event(rng, sequence + 1, ops)
        ops.idle(distance)
        ops.retire(wait=False)
    ops.drain()

    while ops.pointer != (2 * maximum + 4 + SLOTS + 8) % SEQUENCES:
        ops.retire()
    ops.drain()


def window(rng, ops, parameters):
    """Late-after-closure and overrun numbers around the window, with the pointer moved."""
    ops.start()
    for steps in parameters["pointer_steps"]:
        for _ in range(steps):
            ops.retire()
        ops.drain()
        r = ops.pointer
        for offset in (-1, -2, -SLOTS, -32768, 32767, 0, SLOTS - 1, SLOTS, SLOTS + 1, 2 * SLOTS - 1, 4095, 30000):
            random_event(rng, r + offset, ops)
        ops.drain()
        # After the retire of r, r + 2048 is in the window and r is late.
        ops.retire()
        random_event(rng, r + SLOTS, ops)
        random_event(rng, r, ops)
        random_event(rng, r + SLOTS + 1, ops)
        ops.drain()
    for _ in range(SLOTS + 4):
        ops.retire()
    ops.drain()


def random_hot(rng, ops, parameters):
    """Random streams on a few hot numbers near the pointer, with retires in order.

    A hot number stays hot until it is retired, as a position stays lit for its dwell.
    """
    ops.start()
    hot = [ops.pointer]
    backlog = 0
    for _ in range(parameters["cycles"]):
        if rng.random() < parameters["hot_change"]:
            hot = [ops.pointer + 2 + rng.randrange(parameters["spread"])
                   for _ in range(rng.randint(1, parameters["hot"]))]
        hot = [sequence if (sequence - ops.pointer) % SEQUENCES < SLOTS
               else ops.pointer + 2 + rng.randrange(parameters["spread"]) for sequence in hot]
        if rng.random() < parameters["event_rate"] and backlog < parameters.get("backlog", 32):
            roll = rng.random()
            if roll < parameters["stray"]:
                sequence = ops.pointer - rng.randint(1, 4)
            elif roll < 2 * parameters["stray"]:
                sequence = ops.pointer + SLOTS + 8 + rng.randrange(8)
            else:
                sequence = rng.choice(hot)
            edge = rng.random() < 0.2
            low, high = (X_MAX - 4096, X_MAX) if edge else (X_MIN, X_MAX)
            random_event(rng, sequence, ops, low, high)
            backlog += 1
        # The bank takes one event in every cycle without a retire.
        if (ops.last_retire is None or ops.clock - ops.last_retire >= SPACING) and \
                rng.random() < parameters["retire_rate"]:
            # Sometimes the slot's next owner arrives at once.
            if rng.random() < parameters.get("successor", 0.0):
                random_event(rng, ops.pointer + SLOTS, ops)
                backlog += 1
            ops.retire(wait=False)
        else:
            ops.idle(1)
            backlog = max(0, backlog - 1)
    ops.drain()
    for _ in range(parameters["spread"] + 24):
        ops.retire()
    ops.drain()


def saturation(rng, ops, parameters):
    ops.start()
    # 15,000 events near the edge into one slot
    for _ in range(parameters["edge_events"]):
        ops.push(0, rng.randint(X_MAX - 8000, X_MAX), rng.randint(X_MIN, X_MIN + 8000), rng.randrange(16))
    # Up to the top and back down: only adding one event at a time gives this result.
    for _ in range(1100):
        ops.push(1, X_MAX, X_MIN, 0)
    for _ in range(1100):
        ops.push(1, X_MIN, X_MAX, 0)
    # Counts and rings exactly at their limits, unsaturated
    for _ in range(65535):
        ops.push(2, rng.randint(-100, 100), rng.randint(-100, 100), 0)
    for _ in range(16383):
        ops.push(3, 1, -1, 0xF)
    # One beyond each limit
    for _ in range(65536):
        ops.push(4, rng.randint(-100, 100), rng.randint(-100, 100), 0)
    for _ in range(16384):
        ops.push(5, 1, -1, 0x4)
    ops.drain()
    for _ in range(8):
        ops.retire()
    ops.drain()


def ring4_saturation(rng, ops, parameters):
    """Ring 4 up to its limit and one past it, on its own and while the slot is forwarded."""
    ops.start()
    ring4 = 1 << 4
    for _ in range(16383):
        ops.push(0, rng.randint(-100, 100), rng.randint(-100, 100), ring4)
    for _ in range(16384):
        ops.push(1, 1, -1, ring4)
    # Sticky after the limit, with later events on other rings only
    for _ in range(16384 + 3):
        ops.push(2, 2, -2, ring4 | 0x1)
    for _ in range(40):
        ops.push(2, 3, -3, 0x2)
    # The limit reached while two and three slots take turns
    for index in range(2 * (16384 + 2)):
        ops.push(3 + index % 2, 1, 1, ring4)
    for index in range(3 * (16384 + 1)):
        ops.push(5 + index % 3, -1, -1, ring4 if index % 3 != 2 or index < 3 * 16380 else ring4 | 0x8)
    ops.drain()
    for _ in range(10):
        ops.retire()
    ops.drain()


def reset_mid_traffic(rng, ops, parameters):
    """Partial sums in every slot when the reset comes; afterwards every slot reads zero."""
    ops.start()
    for sequence in range(SLOTS):
        random_event(rng, sequence, ops)
    ops.drain()
    for _ in range(parameters["retires_before"]):
        ops.retire()
    for _ in range(parameters["burst"]):
        random_event(rng, ops.pointer + rng.randrange(4), ops)
    ops.idle(parameters["burst"] // 2)
    ops.retire()
    ops.idle(2)
    ops.reset(parameters["reset_cycles"])
    ops.wait_ready()
    for _ in range(SLOTS):
        ops.retire()
    ops.drain()

    # Second reset while the lane keeps offering: nothing is taken before ready.
    for sequence in range(64):
        random_event(rng, sequence % 8, ops)
    ops.idle(10)
    ops.reset(parameters["reset_cycles"], keep=True)
    ops.wait_ready()
    ops.drain()
    for _ in range(16):
        ops.retire()
    ops.drain()


def first_access(rng, ops, parameters):
    """Events offered from the first cycle after the reset ends, taken when ready rises."""
    ops.reset(4)
    random_event(rng, 0, ops)
    random_event(rng, 0, ops)
    random_event(rng, 1, ops)
    random_event(rng, SLOTS, ops)        # binned after the first retire
    random_event(rng, SLOTS + 1, ops)    # overrun at r = 1
    random_event(rng, SEQUENCES - 1, ops)   # late after closure at r = 0
    ops.wait_ready()
    ops.retire()
    ops.drain()
    ops.retire()
    ops.drain()
    # Reset while events are offered, then offered through reset and clear.
    random_event(rng, 5, ops)
    ops.reset(3, keep=True)
    ops.wait_ready()
    ops.drain()
    for _ in range(8):
        ops.retire()
    ops.drain()


def sequence_wrap(rng, ops, parameters):
    """Runs the pointer past 2^16 with events near the window edges."""
    ops.start()
    for _ in range(parameters["retires"]):
        r = ops.pointer
        roll = rng.random()
        if roll < 0.5:
            random_event(rng, r + rng.randrange(8), ops)
        elif roll < 0.55:
            random_event(rng, r + SLOTS - 1, ops)
        elif roll < 0.60:
            random_event(rng, r + SLOTS, ops)
        elif roll < 0.65:
            random_event(rng, r - 1, ops)
        ops.retire()
    ops.drain()
    for _ in range(SLOTS + 8):
        ops.retire()
    ops.drain()


def directed(rng, ops, parameters):
    """A fixed event and retire list, given in the scenario file."""
    ops.start()
    for step in parameters["steps"]:
        kind = step[0]
        if kind == "event":
            sequence, x, y, rings = step[1:]
            ops.push(sequence, x, y, rings)
        elif kind == "retire":
            ops.retire()
        elif kind == "idle":
            ops.idle(step[1])
        elif kind == "drain":
            ops.drain(step[1])
        elif kind == "retire_until":
            while ops.pointer != step[1]:
                ops.retire()
        else:
            raise ValueError(f"unknown step {kind}")
    ops.drain()


GENERATORS = {name: function for name, function in globals().items()
              if callable(function) and name in (
                  "basic", "same_slot_run", "alternating", "distances", "retire_then_event", "window",
                  "random_hot", "saturation", "ring4_saturation", "reset_mid_traffic", "first_access",
                  "sequence_wrap", "directed")}


def main():
    if len(sys.argv) != 3:
        print("usage: acc_cases.py scenarios.json output-folder")
        return 2
    scenarios = json.load(open(sys.argv[1]))
    output = sys.argv[2]
    os.makedirs(output, exist_ok=True)
    names = []
    for scenario in scenarios:
        generator = GENERATORS.get(scenario["generator"])
        if generator is None:
            print(f"unknown generator {scenario['generator']} in {scenario['name']}")
            return 1
        ops = Ops()
        ops.ring_bits = scenario.get("parameters", {}).get("ring_bits", 4)
        generator(random.Random(scenario.get("seed", 1)), ops, scenario.get("parameters", {}))
        with open(os.path.join(output, scenario["name"] + ".ops"), "w") as handle:
            handle.write("\n".join(ops.lines) + "\n")
        names.append(scenario["name"])
        print(f"{scenario['name']}: {len(ops.lines)} operations")
    with open(os.path.join(output, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
