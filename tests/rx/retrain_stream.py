#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

from gen_stream import Stream

HERE = pathlib.Path(__file__).resolve().parent
LINK = HERE.parent / "cases" / "rx" / "scenario.json"
TAP_PS = 25
TRAFFIC_BLOCKS = 4


def per_pair(value):
    return list(value) if isinstance(value, list) else [value] * 8


class RetrainStream(Stream):
    def wait_up(self, blocks, traffic):
        verb = "wait_up_traffic" if traffic else "wait_up"
        self.directive(f"{verb} {blocks} {self.idle_crc:016x}")

    def traffic(self, blocks):
        self.directive("traffic_begin")
        for _ in range(blocks):
            self.event_block(False)
        self.directive("traffic_end")

    def lost_pair(self, pair, microseconds, value="0"):
        self.directive(f"pair {pair} {value}")
        words = round(microseconds * 1e6 / (8 * self.ui))
        self.idle_blocks(max(1, round(words / 256)))
        self.directive(f"pair {pair} release")

    # The sampling cells of the bench have no setup or hold, so a pair whose
    # edges jitter by J either way has an eye of UI - 2J at the pins. A run of
    # N steady taps spans N - 1 tap steps, so that is the eye we set. Where
    # the taps fall against the soft edges of the uniform jitter moves the
    # run the sweep finds by about one tap either way.
    def eye(self, taps):
        for pair, width in enumerate(per_pair(taps)):
            if width is not None:
                jitter = round((self.ui - (width - 1) * self.tap_ps) / 2)
                self.directive(f"jitter {jitter} {pair}")

    def jitter(self, value):
        for pair, jitter in enumerate(per_pair(value)):
            if jitter is not None:
                self.directive(f"jitter {jitter} {pair}")

    # Drift moves the data edges against the clock, one value for every pair or a list.
    def drift(self, picoseconds):
        self.skews = [round(skew + shift) for skew, shift in zip(self.skews, per_pair(picoseconds))]
        for pair, skew in enumerate(self.skews):
            self.directive(f"skew {pair} {skew}")

    def phase(self, phase, plant):
        self.directive(f"phase {phase['name']}")
        if "fault" in phase:
            self.directive(f"fault {phase['fault']}" + (" onset" if phase.get("from_onset") else ""))
        self.idle_blocks(phase.get("lead_blocks", 0))
        if "jitter_ps" in phase:
            self.jitter(phase["jitter_ps"])
        if "eye_taps" in phase:
            self.eye(phase["eye_taps"])
        if "drift_taps" in phase:
            self.drift([self.tap_ps * taps for taps in per_pair(phase["drift_taps"])])
        if "drift_ps" in phase:
            self.drift(phase["drift_ps"])
        if "corrupt_blocks" in phase:
            for _ in range(phase["corrupt_blocks"]):
                self.event_block(True)
        if "gap_us" in phase:
            self.directive(f"gap {round(phase['gap_us'] * 1e6)}", round(phase["gap_us"] * 1e6))
        if "slip_bits" in phase:
            self.directive(f"slip {phase['slip_bits']}")
        if "lost_pair" in phase:
            self.lost_pair(phase["lost_pair"], phase["lost_us"], phase.get("lost_value", "0"))
        if phase.get("retrain"):
            self.directive("retrain")
        if "fault" in phase:
            self.directive("clear")
        if plant and phase.get("plant_here"):
            # An unmarked pair loss, so the relock lands past the limit unknown to the checker.
            self.directive("plant")
            self.directive(f"pair {plant['pair']} 0")
            self.idle_blocks(round(plant["us"] * 1e6 / (8 * self.ui * 256)))
            self.directive(f"pair {plant['pair']} release")
        self.idle_blocks(phase.get("idle_blocks", 0))
        if "event_blocks" in phase:
            for _ in range(phase["event_blocks"]):
                self.event_block(False)
        if "wait_up_blocks" in phase:
            self.wait_up(phase["wait_up_blocks"], phase.get("traffic", False))
            self.idle_blocks(phase.get("settle_blocks", 4))
            self.directive("expect up")
        elif "expect" in phase:
            self.directive(f"expect {phase['expect']}")
        if "expect_refused" in phase:
            self.directive(f"expect refused {phase['expect_refused']}")
        if "expect_narrowest" in phase:
            self.directive(f"expect narrowest {phase['expect_narrowest']}")

    def run_case(self, case, plant):
        skews = " ".join(str(skew) for skew in self.skews)
        self.out.write(f"T {self.config['time_base_start_count']}\n")
        phase_ps = round(self.config["clock_phase_ui"] * self.ui)
        self.out.write(f"S {skews} {phase_ps} {self.base} {self.config['jitter_ps']}\n")
        self.tap_ps = self.config.get("tap_ps", TAP_PS)
        if self.tap_ps != TAP_PS:
            self.directive(f"tap {self.tap_ps}")
        if "eye_taps" in self.config:
            self.eye(self.config["eye_taps"])
        self.traffic(TRAFFIC_BLOCKS)
        for phase in case["phases"]:
            self.phase(phase, plant)
        self.directive("end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("output")
    parser.add_argument("--plant", action="store_true", help="add the case's unmarked fault")
    args = parser.parse_args()
    with open(LINK) as handle:
        config = json.load(handle)
    with open(args.case) as handle:
        case = json.load(handle)
    config.update(case.get("link", {}))
    if args.plant and "plant" not in case:
        print(f"FAIL {args.case} has no planted fault")
        return 1
    with open(args.output, "w") as out:
        RetrainStream(config, out).run_case(case, case.get("plant") if args.plant else None)
    return 0


if __name__ == "__main__":
    sys.exit(main())
