#!/usr/bin/env python3
"""List every routed net that crosses between clock domains, with its class and its delays against the plan's bounds."""
import argparse
import json
import re
import sys
from collections import Counter, namedtuple

PERIOD_NS = {
    "core_clk": 1000 / 90, "time_clk": 1000 / 160, "sdram_clk_int": 10.0, "eth_tx_clk": 8.0,
    "eth_rxc": 8.0, "rx_clk": 1000 / 120,
}

# nextpnr marks the board reset, the PLL locks and every unclocked input (pins, ECLKSYNCB, CLKDIVF)
# as asynchronous. They are listed under this pseudo clock, except the output pins, whose timing is
# in the I/O budgets.
ASYNC = "async"

# CROSSING CLASSES
# Every endpoint must match one rule below, or the report fails. A new crossing therefore needs a
# rule here and a line in the crossing list of the clock and reset plan. A rule names the class,
# the destination cell, the destination ports and, where it matters, the driver cell. The
# synchronizer rules also need the first stage to be fed straight from a register (driver port Q),
# because logic in front of it could glitch into the synchronizer.
Class = namedtuple("Class", "name measure bound_periods bound_side reason")

CLASSES = {
    "gray": Class("Gray count", "skew", 1, "source",
                  "Gray code, one bit changes per source cycle"),
    "held": Class("held value", "delay", 2, "destination",
                  "sampled two cycles after its toggle or request reached the destination"),
    "load": Class("load value", "delay", 8, "destination",
                  "loaded 8 cycles after its toggle passed a synchronizer"),
    "reset": Class("reset synchronizer", None, None, None,
                   "asserted asynchronously, released through the chain"),
    "level": Class("level", None, None, None,
                   "status level that holds for many destination cycles"),
    "activity": Class("clock activity", None, None, None,
                      "rx_clk / 16, only its changes are counted"),
    "toggle": Class("toggle", None, None, None,
                    "one change per event, events spaced wider than the synchronizer"),
    "handshake": Class("four-phase handshake", None, None, None,
                       "level held until the other side answers"),
    "io": Class("I/O cell control", None, None, None,
                "one register, taken asynchronously by the I/O or clock cell"),
}

Rule = namedtuple("Rule", "kind cell ports driver from_register")

RULES = [
    # BOUNDED
    Rule("gray", r"(^time_to_core|\.time_sync|\.position_gray_sync)\.chain_TRELLIS_FF", {"M"}, None, True),
    Rule("gray", r"\.(wr|rd)_gray_meta_TRELLIS_FF", {"M"}, None, True),
    Rule("held", r"\.burst_buffer\.rd_visible_TRELLIS_FF", {"M"}, r"\.burst_buffer\.published_TRELLIS_FF", False),
    Rule("held", r"^path\[\d\]\.link\.", {"M"}, r"\.link\.train\.command_(offsets|search|align)_TRELLIS_FF", False),
    Rule("held", r"\.link\.measure_start_TRELLIS_FF", {"DI"}, r"\.link\.measure_start_TRELLIS_FF_Q_DI_LUT4", False),
    Rule("held", r"^store\.reader\.held_(count|frame|position)_TRELLIS_FF", {"M"},
         r"^store\.request_(count|frame|position)_TRELLIS_FF", False),
    Rule("load", r"^timebase\.count_TRELLIS_FF", {"DI"}, r"^timebase\.", False),

    # RESETS
    Rule("reset", r"(_reset\.chain|\.rst|_rst|_por)_TRELLIS_FF", {"LSR"},
         r"^(eth\.bridge\.rst_TRELLIS_FF|path\[\d\]\.link\.train\.rx_reset_request_TRELLIS_FF|clocks\.\w+\.rst_in_LUT4)",
         False),

    # SYNCHRONIZED LEVELS, TOGGLES AND HANDSHAKES
    Rule("level", r"(^time_valid_to_core|\.locked_sync_bit|^store\.(ready_to_core|alive_to_core|alive_to_eth"
         r"|busy_to_core|hold_to_sdram))\.chain_TRELLIS_FF", {"M"}, None, True),
    Rule("activity", r"\.link\.activity_sync_bit\.chain_TRELLIS_FF", {"M"}, None, True),
    Rule("toggle", r"(^eth_soft_sync|^sdram_soft_sync|^timebase\.request_sync|\.link\.command_sync"
         r"|\.event_sync_bit|\.event_to_core|^store\.commit_to_sdram)\.chain_TRELLIS_FF", {"M"}, None, True),
    Rule("toggle", r"\.burst_buffer\.(publish|acknowledge)_chain_TRELLIS_FF", {"M"}, None, True),
    Rule("handshake", r"\.(read|write)_reset\.(request|acknowledge)_sync\.chain_TRELLIS_FF", {"M"}, None, True),
    Rule("handshake", r"^store\.(request_to_sdram|answer_crossing\[\d+\]\.answer_to_eth)\.chain_TRELLIS_FF",
         {"M"}, None, True),

    # I/O CELLS
    Rule("io", r"^chip\d_data_p\[\d\]\$tr_io\$IOL$", {"LOADN", "MOVE", "DIRECTION", "LSR"},
         r"\.link\.train\.(delay_loadn|delay_move|delay_direction|clkdiv_rst)_TRELLIS_FF", False),
    Rule("io", r"^path\[\d\]\.phy\.edge_sync$", {"STOP"}, r"\.link\.train\.eclk_stop_TRELLIS_FF", False),
    Rule("io", r"^path\[\d\]\.phy\.divider$", {"RST"}, r"\.link\.train\.clkdiv_rst_TRELLIS_FF", False),
]


def clock_of(event):
    if event == "<async>":
        return ASYNC
    if not event or "posedge" not in event and "negedge" not in event:
        return None
    name = event.split()[-1].replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name


def period_of(clock):
    for name, period in PERIOD_NS.items():
        if clock == name or clock.endswith("." + name) or clock.endswith(name):
            return period
    return None


def group_of(cell):
    group = re.sub(r"_TRELLIS_FF.*$|_DI.*$|_LUT4.*$", "", cell)
    group = re.sub(r"(\[\d+\])+$", "", group)
    return re.sub(r"\.(chain|q|d)$", "", group)


def classify(driver, driver_port, cell, port, source, destination):
    """Class of one crossing endpoint, or None when no rule covers it."""
    for rule in RULES:
        if source == ASYNC and rule.kind != "reset" or destination == ASYNC and rule.kind != "io":
            continue
        if not re.search(rule.cell, cell) or port not in rule.ports:
            continue
        if rule.driver and not re.search(rule.driver, driver):
            continue
        if rule.from_register and driver_port != "Q":
            continue
        return rule.kind
    return None


def collect(report):
    """Crossing groups keyed by (group, source, destination, class), each with its endpoint delays,
    and the number of output pins left out."""
    groups = {}
    pins = 0
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        for endpoint in net.get("endpoints", []):
            destination = clock_of(endpoint.get("event"))
            if source is None or destination is None or source == destination:
                continue
            if destination == ASYNC and endpoint["cell"].endswith("$tr_io"):
                pins += 1
                continue
            kind = classify(net.get("driver", ""), net.get("port", ""), endpoint["cell"], endpoint["port"],
                            source, destination)
            key = (group_of(endpoint["cell"]), source, destination, kind)
            groups.setdefault(key, []).append(max(endpoint["delay"]))
    return groups, pins


def evaluate(report):
    """Listing of every crossing group with its verdict, and the counts (groups, missed, without a class).
    Raises ValueError when the report cannot be judged."""
    if "detailed_net_timings" not in report:
        raise ValueError("no detailed_net_timings in the report (run nextpnr with --detailed-timing-report)")

    groups, pins = collect(report)
    if not groups:
        raise ValueError("no crossing found, which cannot be right for this design")

    missed = 0
    unclassified = 0
    per_class = Counter()
    lines = [f"{'crossing':<54} {'from':<14} {'to':<14} {'bits':>4} {'max ns':>6} {'skew ns':>7}  "
             f"{'class':<20} bound or reason"]
    for (group, source, destination, kind), delays in sorted(groups.items(), key=lambda item: item[0][:3]):
        skew = max(delays) - min(delays)
        line = (f"{group[:54]:<54} {source[:14]:<14} {destination[:14]:<14} {len(delays):>4} "
                f"{max(delays):6.2f} {skew:7.2f}  ")
        if kind is None:
            unclassified += 1
            lines.append(line + f"{'NO CLASS':<20} FAIL: no rule covers this crossing")
            continue

        crossing_class = CLASSES[kind]
        per_class[kind] += 1
        if crossing_class.measure is None:
            lines.append(line + f"{crossing_class.name:<20} {crossing_class.reason}")
            continue

        period = period_of(source if crossing_class.bound_side == "source" else destination)
        if period is None:
            missed += 1
            lines.append(line + f"{crossing_class.name:<20} FAIL: no period known for its "
                         f"{crossing_class.bound_side} clock")
            continue
        bound = crossing_class.bound_periods * period
        measured = skew if crossing_class.measure == "skew" else max(delays)
        verdict = "met" if measured < bound else "MISSED"
        missed += verdict == "MISSED"
        lines.append(line + f"{crossing_class.name:<20} {crossing_class.measure} < {bound:.2f} ns {verdict}")

    lines.append("")
    for kind, crossing_class in CLASSES.items():
        bound = "bounded" if crossing_class.measure else "no bound"
        lines.append(f"{per_class[kind]:>4}  {crossing_class.name:<20} {bound}")
    if unclassified:
        lines.append(f"{unclassified:>4}  no class")
    lines.append(f"{len(groups)} crossings, {missed} missed their bound, {unclassified} without a class "
                 f"({pins} endpoints on output pins left to the I/O timing budgets)")
    return lines, len(groups), missed, unclassified


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_json")
    args = parser.parse_args()

    report = json.load(open(args.report_json))
    try:
        lines, _, missed, unclassified = evaluate(report)
    except ValueError as error:
        sys.exit(f"crossing_report: {error}")
    print("\n".join(lines))
    return 1 if missed or unclassified else 0


if __name__ == "__main__":
    sys.exit(main())
