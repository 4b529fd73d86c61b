#!/usr/bin/env python3
"""Logic cells, flip-flops, block RAMs and multipliers of each unit in a routed nextpnr netlist."""
import argparse
import collections
import json
import re
import sys

# first hierarchy levels of the top level and the unit they belong to
UNITS = [
    (r"^path\[(\d)\]\.link\b", "rx"),
    (r"^path\[(\d)\]\.phy\b", "rx"),
    (r"^path\[(\d)\]\.lane\b", "lane"),
    (r"^path\[(\d)\]\.acc\b", "acc"),
    (r"^(scan|timebase|time_to_core)\b", "scan"),
    (r"^merge\b", "merge"),
    (r"^(eth|rgmii)\b", "eth"),
    (r"^(store|sdram)\b", "sdram"),
    (r"^ctrl\b", "ctrl"),
]
COUNTED = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]
ORDER = ["rx", "lane", "acc", "scan", "merge", "sdram", "eth", "ctrl", "other"]


def unit_of(name):
    name = name.lstrip("\\")
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    args = parser.parse_args()

    design = json.load(open(args.routed_json))
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1 or "cells" not in modules[0]:
        sys.exit("unit_utilization: expected one flattened module with cells")
    module = modules[0]

    # NET NAMES BY BIT
    # A cell named after a nextpnr-made net is given the unit of a named net it connects to.
    bit_unit = {}
    for name, net in module.get("netnames", {}).items():
        unit = unit_of(name)
        if unit is None:
            continue
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                bit_unit.setdefault(bit, unit)

    table = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in COUNTED:
            continue
        unit = unit_of(name)
        if unit is None:
            for bits in cell.get("connections", {}).values():
                found = [bit_unit[bit] for bit in bits if isinstance(bit, int) and bit in bit_unit]
                if found:
                    unit = found[0]
                    break
        table[unit or "other"][kind] += 1

    if not table:
        sys.exit("unit_utilization: no logic cell found")

    print(f"{'unit':<8}" + "".join(f"{kind:>14}" for kind in COUNTED))
    totals = collections.Counter()
    for unit in ORDER:
        if unit not in table:
            continue
        print(f"{unit:<8}" + "".join(f"{table[unit][kind]:>14}" for kind in COUNTED))
        totals.update(table[unit])
    print(f"{'total':<8}" + "".join(f"{totals[kind]:>14}" for kind in COUNTED))
    return 0


if __name__ == "__main__":
    sys.exit(main())
