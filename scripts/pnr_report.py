#!/usr/bin/env python3
"""Judge nextpnr-ecp5 runs from their logs: Fmax per clock against its target, hold, utilization, and at a
release the clock crossings of each routed report."""
import argparse
import hashlib
import json
import os
import re
import sys

import check_clocks
import crossing_report
from placement_png import unit_of

# clock net -> required MHz
TARGETS = {
    "core_clk": 90.0, "time_clk": 160.0, "sdram_clk_int": 100.0, "eth_tx_clk": 125.0, "eth_rx_clk": 125.0,
    "chip0_rx_clk": 120.0, "chip1_rx_clk": 120.0, "chip2_rx_clk": 120.0, "chip3_rx_clk": 120.0,
}

# A release run must not let nextpnr pass a failure or skip a check.
FORBIDDEN_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk", "--force", "-f")

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCCA", "EHXPLLL")

NUMBER = r"(-?[\d.]+|inf)"
FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'([^']+)': " + NUMBER
                       + r" MHz \((PASS|FAIL) at " + NUMBER + r" MHz\)$")
CROSS_FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for +(\S+ \S+) +-> (\S+ \S+) *: " + NUMBER
                             + r" MHz \((PASS|FAIL) at " + NUMBER + r" MHz\)$")
HOLD_COUNT_LINE = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH_LINE = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock|path) (.+):$")
HOLD_ROW = re.compile(r"^Info: +hold +" + NUMBER + " +" + NUMBER + " +Source ")
LOGIC_LINE = re.compile(r"^Info: +Total (LUT4s|DFFs): +(\d+)/ *(\d+) +\d+%$")
DEVICE_LINE = re.compile(r"^Info:\s+(\w+): +(\d+)/ *(\d+) +\d+%$")
SUMMARY_LINE = re.compile(r"^(\d+) warnings?, (\d+) errors?$")


class UnparsedLog(Exception):
    pass


def canonical_clock(name):
    name = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    match = re.fullmatch(r"path\[(\d)\]\.rx_clk", name)
    if match:
        return f"chip{match.group(1)}_rx_clk"
    if name == "eth_rxc":
        return "eth_rx_clk"
    return name


def parse_log(text):
    """Return the figures of one nextpnr-ecp5 0.11.1 log. Raises UnparsedLog on a line it cannot read."""
    lines = text.splitlines()
    result = {
        "logic": {}, "device": {}, "routed": False, "final_paths": False, "fmax": {}, "cross_fmax": [],
        "hold_count": 0, "hold_paths": 0, "hold_worst": None, "hold_rows": 0, "errors": [],
        "summary": None, "finished": False,
    }

    # UTILIZATION
    in_device = False
    for line in lines:
        match = LOGIC_LINE.match(line)
        if match:
            result["logic"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        if line.startswith("Info: Device utilisation:"):
            in_device = True
            continue
        if in_device:
            match = DEVICE_LINE.match(line)
            if match:
                result["device"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif line.strip() in ("", "Info:"):
                in_device = False
            else:
                raise UnparsedLog(f"utilisation line: {line}")

    # FINAL TIMING REPORT
    try:
        start = lines.index("Info: Routing complete.")
    except ValueError:
        return result
    result["routed"] = True
    for line in lines[start + 1:]:
        if line.startswith("Info: Critical path report for "):
            result["final_paths"] = True
        if "Max frequency for" in line:
            match = FMAX_LINE.match(line)
            if match:
                level, clock, achieved, verdict, constraint = match.groups()
                result["fmax"][clock] = (float(achieved), verdict, float(constraint))
                continue
            match = CROSS_FMAX_LINE.match(line)
            if match:
                level, launch, capture, achieved, verdict, constraint = match.groups()
                result["cross_fmax"].append((launch, capture, float(achieved), verdict, float(constraint)))
                continue
            raise UnparsedLog(f"Fmax line: {line}")
        if "Hold/min" in line:
            match = HOLD_COUNT_LINE.match(line)
            if match:
                if result["hold_count"]:
                    raise UnparsedLog(f"second hold count: {line}")
                result["hold_count"] = int(match.group(1))
                continue
            if HOLD_PATH_LINE.match(line):
                result["hold_paths"] += 1
                continue
            raise UnparsedLog(f"hold line: {line}")
        match = HOLD_ROW.match(line)
        if match:
            result["hold_rows"] += 1
            slack = float(match.group(2))
            if result["hold_worst"] is None or slack < result["hold_worst"]:
                result["hold_worst"] = slack
            continue
        if line.startswith("ERROR:"):
            result["errors"].append(line)
        match = SUMMARY_LINE.match(line)
        if match:
            result["summary"] = (int(match.group(1)), int(match.group(2)))
        if line == "Info: Program finished normally.":
            result["finished"] = True

    # nextpnr lists at most ten hold paths, each ending in one hold row
    shown = min(result["hold_count"], 10)
    if result["hold_paths"] != shown or result["hold_rows"] != shown:
        raise UnparsedLog(f"{result['hold_count']} hold violations announced, {result['hold_paths']} paths and "
                          f"{result['hold_rows']} hold rows found")
    return result


def missing_sections(figures):
    missing = []
    if set(figures["logic"]) != {"LUT4s", "DFFs"}:
        missing.append("logic utilisation")
    if not figures["device"]:
        missing.append("device utilisation")
    if not figures["routed"]:
        missing.append("routing complete")
    if not figures["final_paths"]:
        missing.append("critical path report after routing")
    if not figures["fmax"]:
        missing.append("Fmax after routing")
    if not figures["finished"]:
        missing.append("normal end of program")
    return missing


def judge_run(folder, targets, release):
    """Read one run folder (nextpnr.log, optional exit_status and command.txt) and give its verdict."""
    run = {"folder": folder, "seed": None, "reasons": [], "clocks": {}, "hold": None, "figures": None,
           "exit": None}
    match = re.search(r"(\d+)$", os.path.basename(os.path.normpath(folder)))
    if match:
        run["seed"] = int(match.group(1))

    # A run of another design (own targets) is checked against its own LPF only.
    whole_design = targets == TARGETS
    lpf_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "pothos_stem.lpf")
    if not whole_design:
        lpf_path = None
    command_path = os.path.join(folder, "command.txt")
    if os.path.isfile(command_path):
        command = open(command_path).read().split()
        if "--lpf" in command and command.index("--lpf") + 1 < len(command):
            lpf_path = command[command.index("--lpf") + 1]
        bad = [option for option in command if option in FORBIDDEN_OPTIONS]
        if bad:
            run["reasons"].append("forbidden option " + " ".join(bad))
        if "--seed" in command and command.index("--seed") + 1 < len(command):
            run["seed"] = int(command[command.index("--seed") + 1])
    elif release:
        run["reasons"].append("no command.txt")

    status_path = os.path.join(folder, "exit_status")
    if os.path.isfile(status_path):
        text = open(status_path).read().strip()
        run["exit"] = int(text) if text.lstrip("-").isdigit() else None
        if run["exit"] is None:
            run["reasons"].append(f"unreadable exit status '{text}'")
        elif run["exit"] != 0:
            run["reasons"].append(f"nextpnr exit status {run['exit']}")
    elif release:
        run["reasons"].append("no exit status")

    log_path = os.path.join(folder, "nextpnr.log")
    if not os.path.isfile(log_path):
        run["reasons"].append("no nextpnr.log")
        return run
    log_text = open(log_path, errors="replace").read()
    try:
        lpf_text = open(lpf_path).read() if lpf_path else None
    except OSError as error:
        run["reasons"].append(f"clock constraints not checked: {error}")
    else:
        run["reasons"] += [f"clock constraint: {problem}"
                           for problem in check_clocks.problems(log_text, lpf_text, plan=whole_design)]
    try:
        figures = parse_log(log_text)
    except UnparsedLog as error:
        run["reasons"].append(f"unparsed log: {error}")
        return run
    run["figures"] = figures
    missing = missing_sections(figures)
    if missing:
        run["reasons"].append("log lacks " + ", ".join(missing))

    # FMAX
    for clock, (achieved, verdict, constraint) in figures["fmax"].items():
        name = canonical_clock(clock)
        target = targets.get(name)
        met = target is not None and achieved >= target and verdict == "PASS"
        run["clocks"][name] = (achieved, target, met)
        if target is None:
            run["reasons"].append(f"{name} has no target")
        elif not met:
            run["reasons"].append(f"{name} {achieved:.1f} MHz against {target:.1f} (nextpnr {verdict})")
    if figures["routed"]:
        for name in targets:
            if name not in run["clocks"]:
                run["reasons"].append(f"no Fmax for {name}")
    for launch, capture, achieved, verdict, constraint in figures["cross_fmax"]:
        if verdict != "PASS":
            run["reasons"].append(f"{launch} -> {capture} {achieved:.1f} MHz, nextpnr {verdict}")

    # HOLD
    # nextpnr prints the count only when it is above zero, so zero needs the whole final report.
    if not missing:
        run["hold"] = figures["hold_count"]
        if figures["hold_count"]:
            run["reasons"].append(f"{figures['hold_count']} hold violations, worst slack "
                                  f"{figures['hold_worst']:.2f} ns")
    else:
        run["reasons"].append("hold not known, the final timing report is incomplete")

    other_errors = [line for line in figures["errors"]
                    if "Max frequency for" not in line and "Hold/min time violation" not in line]
    run["reasons"] += [f"nextpnr: {line}" for line in other_errors]
    return run


def judge_crossings(run):
    """Run the crossing report on the run's report.json, write crossings.txt beside it and add its verdict."""
    report_path = os.path.join(run["folder"], "report.json")
    listing_path = os.path.join(run["folder"], "crossings.txt")
    if os.path.exists(listing_path):
        os.remove(listing_path)
    if not os.path.isfile(report_path):
        run["reasons"].append("crossings not checked: no report.json")
        return
    try:
        lines, groups, missed, unclassified = crossing_report.evaluate(json.load(open(report_path)))
    except (ValueError, OSError) as error:
        run["reasons"].append(f"crossings not checked: {error}")
        return
    except (KeyError, TypeError, AttributeError) as error:
        run["reasons"].append(f"crossings not checked: report.json not in the expected form "
                              f"({type(error).__name__} {error})")
        return
    with open(listing_path, "w") as f:
        f.write("\n".join(lines) + "\n")
    run["crossings"] = (groups, missed, unclassified)
    run["crossing_lines"] = lines
    if missed or unclassified:
        run["reasons"].append(f"crossings: {missed} missed their bound, {unclassified} without a class "
                              f"(listed in {listing_path})")


def crossing_text(run):
    if run.get("crossings") is None:
        return "not checked"
    groups, missed, unclassified = run["crossings"]
    if not missed and not unclassified:
        return f"{groups} met"
    return f"{groups}, {missed} missed, {unclassified} no class"


def hold_text(run):
    if run["hold"] is None:
        return "unknown"
    if run["hold"] == 0:
        return "0"
    return f"{run['hold']} (worst {run['figures']['hold_worst']:.2f} ns)"


def usage_text(figures, name):
    if figures is None:
        return "-"
    if name in ("LUT4s", "DFFs"):
        used, available = figures["logic"].get(name, (None, None))
    else:
        used, available = figures["device"].get(name, (None, None))
    if used is None:
        return "-"
    return f"{used} ({100.0 * used / available:.0f}%)"


def summary_table(runs, targets):
    names = [f"seed {run['seed']}" if run["seed"] is not None else os.path.basename(run["folder"]) for run in runs]
    rows = [["", "target"] + names]
    for clock in sorted(set(targets) | {name for run in runs for name in run["clocks"]}):
        row = [clock, f"{targets[clock]:.1f}" if clock in targets else "-"]
        for run in runs:
            if clock in run["clocks"]:
                achieved, target, met = run["clocks"][clock]
                row.append(f"{achieved:.2f}" + ("" if met else " MISSED" if target else " no target"))
            else:
                row.append("-")
        rows.append(row)
    rows.append(["hold violations", "0"] + [hold_text(run) for run in runs])
    if any("crossings" in run for run in runs):
        rows.append(["clock crossings", ""] + [crossing_text(run) for run in runs])
    for resource in ("LUT4s", "DFFs") + RESOURCES:
        rows.append([resource, ""] + [usage_text(run["figures"], resource) for run in runs])
    rows.append(["nextpnr exit", "0"] + ["-" if run["exit"] is None else str(run["exit"]) for run in runs])
    rows.append(["verdict", ""] + ["PASS" if not run["reasons"] else "FAIL" for run in runs])
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def worst_paths(folder, count):
    lines = []
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        return [f"  no report.json in {folder}"]
    report = json.load(open(report_path))
    for path in report.get("critical_paths", [])[:count]:
        total = sum(step["delay"] for step in path["path"])
        logic = sum(step["delay"] for step in path["path"] if step["type"] == "logic")
        routing = sum(step["delay"] for step in path["path"] if step["type"] == "routing")
        source = path["path"][0]["from"]["cell"] if path["path"] else "?"
        sink = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        lines.append(f"  {path['from']} -> {path['to']}: {total:.2f} ns ({logic:.2f} logic, {routing:.2f} routing)")
        lines.append(f"    from {source[:100]}")
        lines.append(f"    to   {sink[:100]}")
    return lines


def memory_per_unit(routed_path):
    design = json.load(open(routed_path))
    module = next(iter(design["modules"].values()))
    per_unit = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ("DP16KD", "MULT18X18D", "ALU54B"):
            unit, _ = unit_of(name)
            per_unit.setdefault(unit, {}).setdefault(cell["type"], 0)
            per_unit[unit][cell["type"]] += 1
    return [f"  {unit:<8} " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
            for unit, counts in sorted(per_unit.items())]


def netlist_line(runs):
    for run in runs:
        command_path = os.path.join(run["folder"], "command.txt")
        if not os.path.isfile(command_path):
            continue
        command = open(command_path).read().split()
        if "--json" in command and command.index("--json") + 1 < len(command):
            netlist = command[command.index("--json") + 1]
            if os.path.isfile(netlist):
                digest = hashlib.sha256(open(netlist, "rb").read()).hexdigest()
                return f"netlist {netlist} sha256 {digest}"
    return "netlist not recorded"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="run folders holding nextpnr.log, or their report.json")
    parser.add_argument("--release", action="store_true",
                        help="judge four seeds by the release rule; needs exit_status and command.txt")
    parser.add_argument("--committed-seed", type=int, default=1)
    parser.add_argument("--summary", help="also write the summary to this file")
    parser.add_argument("--target", action="append", default=[], metavar="CLOCK=MHZ",
                        help="replace the clock targets of the design")
    parser.add_argument("--routed", help="routed netlist, for block RAM and multipliers per unit")
    parser.add_argument("--paths", type=int, default=0, help="worst paths to list from each report.json")
    args = parser.parse_args()

    targets = dict(TARGETS)
    if args.target:
        targets = {}
        for item in args.target:
            clock, _, frequency = item.partition("=")
            targets[clock] = float(frequency)

    folders = [(os.path.dirname(path) or ".") if path.endswith(".json") else path for path in args.runs]
    runs = [judge_run(folder, targets, args.release) for folder in folders]
    if args.release:
        for run in runs:
            run.setdefault("crossings", None)
            judge_crossings(run)

    out = [netlist_line(runs), ""]
    out += summary_table(runs, targets)
    for run in runs:
        if run["reasons"]:
            out.append("")
            out.append(f"{run['folder']} fails:")
            out += [f"  {reason}" for reason in run["reasons"]]
        if args.paths:
            out.append("")
            out.append(f"WORST PATHS {run['folder']}")
            out += worst_paths(run["folder"], args.paths)
    committed = [run for run in runs if run["seed"] == args.committed_seed]
    if args.release and committed:
        lines = committed[0].get("crossing_lines")
        out.append("")
        if lines:
            failing = [line for line in lines if "FAIL" in line or "MISSED" in line]
            totals = lines[lines.index("") + 1:]
            out.append(f"CLOCK CROSSINGS, SEED {args.committed_seed} (whole list in its crossings.txt)")
            out += failing + totals
        else:
            out.append(f"CLOCK CROSSINGS, SEED {args.committed_seed}: not checked")
    if args.routed:
        out.append("")
        out.append("BLOCK RAM AND MULTIPLIERS PER UNIT")
        out += memory_per_unit(args.routed)

    out.append("")
    passing = [run for run in runs if not run["reasons"]]
    if args.release:
        seeds = [run["seed"] for run in runs]
        committed = [run for run in runs if run["seed"] == args.committed_seed]
        others = [run for run in passing if run["seed"] != args.committed_seed]
        problems = []
        if len(runs) != 4 or len(set(seeds)) != 4 or None in seeds:
            problems.append(f"four different seeds are needed, got {seeds}")
        if len(committed) != 1 or committed[0]["reasons"]:
            problems.append(f"committed seed {args.committed_seed} does not pass")
        if not others:
            problems.append("no other seed passes")
        verdict = "RELEASE RULE MET" if not problems else "RELEASE RULE NOT MET: " + "; ".join(problems)
        out.append(f"{verdict} (passing seeds: {', '.join(str(run['seed']) for run in passing) or 'none'})")
        ok = not problems
    else:
        ok = len(passing) == len(runs)
        out.append(f"{len(passing)} of {len(runs)} runs pass")

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as f:
            f.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
