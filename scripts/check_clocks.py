#!/usr/bin/env python3
"""Check the clock constraints that nextpnr-ecp5 applied, read from its log, against the clock plan."""
import argparse
import re
import sys

# CLOCK PLAN
# Frequencies of the clock and reset plan, MHz. Every clock named here must be
# constrained, from an LPF line or derived by nextpnr, and nothing else may be.
PLAN = {
    "chip0_clk_p": 240.0, "chip1_clk_p": 240.0, "chip2_clk_p": 240.0, "chip3_clk_p": 240.0,
    "ref_clk": 40.0, "eth_rxc": 125.0,
    "path[0].rx_clk": 120.0, "path[1].rx_clk": 120.0, "path[2].rx_clk": 120.0, "path[3].rx_clk": 120.0,
    "core_clk": 90.0, "time_clk": 160.0, "sdram_clk_int": 100.0,
    "eth_tx_clk": 125.0, "eth_txc_clk": 125.0, "eth_rx_clk": 125.0,
}
# The edge clocks and their bridge copies are derived, one or more per chip.
DERIVED_ONLY = [(re.compile(r"path\[[0-3]\]\.phy\.edge_clk(\$eclk\d+_\d+)?"), 240.0)]
PLL_INPUT = 40.0

APPLIED = re.compile(r"^Info: constraining clock net '([^']+)' to ([\d.]+) MHz$")
DERIVED = re.compile(r"^Info: +Derived frequency constraint of ([\d.]+) MHz for net (\S+)$")
PLL_IN = re.compile(r"^Info: +Input frequency of PLL '([^']+)' is constrained to ([\d.]+) MHz$")
LPF_FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;', re.IGNORECASE)
PACKING_STARTS = "Info: Logic utilisation before packing:"
DERIVING_STARTS = "Info: Generating derived timing constraints..."


def planned(name):
    if name in PLAN:
        return PLAN[name]
    for pattern, frequency in DERIVED_ONLY:
        if pattern.fullmatch(name):
            return frequency
    return None


def problems(log_text, lpf_text, plan=True):
    """Every way in which the log's clock constraints differ from the LPF and, with plan, the clock plan."""
    found = []
    lines = log_text.splitlines()
    if PACKING_STARTS not in lines:
        found.append("log ends before packing, so the constraints were never all read")
    if plan and DERIVING_STARTS not in lines:
        found.append("log has no derived timing constraints")

    # Warnings before packing come from reading the LPF.
    head = lines[:lines.index(PACKING_STARTS)] if PACKING_STARTS in lines else lines
    found += [f"LPF: {line}" for line in head if line.startswith(("Warning:", "ERROR:"))]
    found += [f"ignored constraint: {line}" for line in lines[len(head):]
              if line.startswith("Warning:") and ("ignoring" in line or "constraint" in line)]

    applied = {}
    derived = {}
    for line in lines:
        match = APPLIED.match(line)
        if match:
            applied[match.group(1)] = float(match.group(2))
            continue
        match = DERIVED.match(line)
        if match:
            derived[match.group(2)] = float(match.group(1))
            continue
        match = PLL_IN.match(line)
        if match and plan and abs(float(match.group(2)) - PLL_INPUT) > 1e-6:
            found.append(f"PLL {match.group(1)} input at {match.group(2)} MHz, the plan has {PLL_INPUT:g}")

    # LPF LINES
    for number, line in enumerate((lpf_text or "").splitlines(), 1):
        match = LPF_FREQUENCY.match(line.split("#", 1)[0])
        if not match:
            continue
        name, frequency = match.group(2), float(match.group(3))
        if name not in applied:
            found.append(f"LPF line {number}: {name} at {frequency:g} MHz was not applied by nextpnr")
        elif abs(applied[name] - frequency) > 1e-6:
            found.append(f"LPF line {number}: {name} applied at {applied[name]:g} MHz, written {frequency:g}")

    # AGAINST THE PLAN
    if not plan:
        return found
    for source, table in (("constrained", applied), ("derived", derived)):
        for name, frequency in table.items():
            want = planned(name)
            if want is None:
                found.append(f"{name} {source} at {frequency:g} MHz is not a clock of the plan")
            elif abs(frequency - want) > 0.05:
                found.append(f"{name} {source} at {frequency:g} MHz, the plan has {want:g}")
    for name, frequency in PLAN.items():
        if name not in applied and name not in derived:
            found.append(f"{name} ({frequency:g} MHz in the plan) has no constraint")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr-ecp5 log of a pack or place-and-route run")
    parser.add_argument("--lpf", required=True)
    args = parser.parse_args()
    try:
        log_text = open(args.log, errors="replace").read()
        lpf_text = open(args.lpf).read()
    except OSError as error:
        print(f"FAIL clock constraints: {error}")
        return 1
    found = problems(log_text, lpf_text)
    for line in found:
        print(f"FAIL {line}")
    if found:
        print(f"FAIL clock constraints: {len(found)} problems in {args.log}")
        return 1
    print(f"PASS clock constraints: every LPF frequency applied and every clock at its planned frequency")
    return 0


if __name__ == "__main__":
    sys.exit(main())
