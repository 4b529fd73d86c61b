import argparse
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, HERE)

from stemmodel import model  # noqa: E402
import acc_golden  # noqa: E402

X_MAX = (1 << 21) - 1
X_MIN = -(1 << 21)


def streams(rng):
    """Sequence, x, y and ring bits of the events, in lane order."""
    events = []
    for _ in range(15000):
        events.append((0, rng.randint(X_MAX - 8000, X_MAX), rng.randint(X_MIN, X_MIN + 8000), rng.randrange(32)))
    events += [(1, X_MAX, X_MIN, 0)] * 1100 + [(1, X_MIN, X_MAX, 0)] * 1100
    events += [(2, 1, -1, 0xF)] * 16384 + [(2, 1, -1, 0x10)] * 16384
    events += [(3, rng.randint(-9, 9), 0, 0) for _ in range(65536)]
    for _ in range(40000):
        sequence = rng.randrange(4, 40)
        edge = rng.random() < 0.3
        low, high = (X_MAX - 2000, X_MAX) if edge else (X_MIN, X_MAX)
        events.append((sequence, rng.randint(low, high), rng.randint(low, high), rng.randrange(32)))
    rng.shuffle(events[-40000:])
    return events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", action="store_true", help="give the reference one event changed by one")
    arguments = parser.parse_args()

    events = streams(random.Random(21))
    total = 40
    bank = acc_golden.Bank()
    for index, (sequence, x, y, rings) in enumerate(events):
        if arguments.fault and index == 40000:
            x += 1
        bank.event(sequence, x, y, rings)

    columns = list(zip(*events))
    rings = np.array([[(value >> bit) & 1 for value in columns[3]] for bit in range(acc_golden.RINGS)], dtype=np.int64)
    stream = dict(status=np.full(len(events), model.STATUS_BINNED, dtype=np.int64),
                  sequence=np.array(columns[0], dtype=np.int64), big_x=np.array(columns[1], dtype=np.int64),
                  big_y=np.array(columns[2], dtype=np.int64), rings=rings)
    records = model.accumulate(stream, total)

    differences = 0
    for sequence in range(total):
        expected = (int(records["count"][sequence]), int(records["sum_x"][sequence]), int(records["sum_y"][sequence]),
                    *(int(records["rings"][k][sequence]) for k in range(len(records["rings"]))), bool(records["saturated"][sequence]))
        got = bank.retire(sequence)
        if got != expected:
            differences += 1
            print(f"  sequence {sequence}: reference {acc_golden.format_record(got)}")
            print(f"  {'':{len(str(sequence)) + 10}}model     {acc_golden.format_record(expected)}")
    saturated = int(np.count_nonzero(records["saturated"]))
    if differences:
        print(f"FAIL model agreement: {differences} of {total} records differ")
        return 1
    if saturated < 4:
        print(f"FAIL model agreement: only {saturated} saturated records, the streams do not reach the limits")
        return 1
    print(f"PASS model agreement: {total} records over {len(events)} events, {saturated} saturated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
