"""Checks the log of one SDRAM unit run against the frame store rules, with the golden of sdram_golden.py."""
import bisect
import json
import os
import sys

from sdram_golden import (ACCEPTED, BUSY, POSITION_LIMIT, REFUSED, STATUS_NAMES, Result, cut_is_legal, decide,
                          end_item, resend_plan)

US = 1_000_000                    # ps
CORE_PERIOD_PS = 11_111
DRIVE_PS = 100
REFRESH_LIMIT_PS = 7_812_500
EFFICIENCY_LIMIT = 0.70
CROSSING = 0.5 * US               # bound on the lag of every level and counter crossing
HOLD_SETTLE = 1.0 * US
WRITE_LAG = 1.0 * US              # a result offered this long before a reset may still be in flight
POWER_UP_PS = 100 * US
INIT_BOUND_PS = 500 * US
ITEM_BUFFER = 256                 # items that may sit between the reader and the testbench


class Run:
    def __init__(self, directory):
        self.results = []
        self.quiet_runs = []
        self.quiet_ignored = []
        self.drops = []
        self.counters = {}
        self.positions = []
        self.ready = []
        self.busy = []
        self.resets = {"core": [], "sdram": [], "eth": []}
        self.holds = []
        self.settles = []
        self.measures = {}
        self.requests = []
        self.statuses = []
        self.items = []
        self.errors = []
        self.final = None
        self.unparsed = []
        open_run = None
        with open(os.path.join(directory, "log.txt")) as log:
            for line in log:
                fields = line.split()
                if not fields:
                    continue
                kind, values = fields[0], fields[1:]
                try:
                    if kind == "R":
                        t, frame, position, seed, reset = map(int, values)
                        self.results.append({"t": t, "frame": frame, "position": position, "seed": seed,
                                             "rst": reset})
                    elif kind == "U":
                        t, count, frame, first, seed, spacing, mode = map(int, values)
                        open_run = {"t": t, "count": count, "frame": frame, "first": first, "seed": seed,
                                    "spacing": spacing, "mode": mode}
                    elif kind == "V":
                        open_run["end"] = int(values[0])
                        self.quiet_runs.append(open_run)
                        open_run = None
                    elif kind == "K":
                        self.quiet_ignored.append(int(values[0]))
                    elif kind == "D":
                        self.drops.append(int(values[0]))
                    elif kind == "C":
                        self.counters.setdefault(values[0], []).append(int(values[1]))
                    elif kind == "W":
                        self.positions.append(tuple(map(int, values)))
                    elif kind == "Y":
                        self.ready.append(tuple(map(int, values)))
                    elif kind == "B":
                        self.busy.append(tuple(map(int, values)))
                    elif kind == "X":
                        self.resets[values[0]].append((int(values[1]), int(values[2])))
                    elif kind == "H":
                        self.holds.append(tuple(map(int, values)))
                    elif kind == "T":
                        self.settles.append(tuple(map(int, values)))
                    elif kind == "M":
                        self.measures[int(values[0])] = tuple(map(int, values[1:]))
                    elif kind == "Q":
                        self.requests.append(tuple(map(int, values)))
                    elif kind == "S":
                        self.statuses.append(tuple(map(int, values)))
                    elif kind == "I":
                        t, end, cut, frame, position = map(int, values[:5])
                        self.items.append({"t": t, "end": end, "cut": cut, "frame": frame, "position": position,
                                           "data": int(values[5], 16)})
                    elif kind == "E":
                        self.errors.append(" ".join(values))
                    elif kind == "Z":
                        self.final = tuple(map(int, values))
                    else:
                        self.unparsed.append(line.strip())
                except (ValueError, IndexError, TypeError):
                    self.unparsed.append(line.strip())


def level_at(timeline, t, initial=0):
    """Value of a logged level at time t."""
    value = initial
    for time, level in timeline:
        if time > t:
            break
        value = level
    return value


class Checker:
    def __init__(self, directory):
        self.directory = directory
        with open(os.path.join(directory, "expect.json")) as source:
            self.expect = json.load(source)
        self.run = Run(directory)
        self.log2 = self.expect["store_log2"]
        self.failures = []
        self.notes = []
        self.abandoned = 0

    def fail(self, message):
        self.failures.append(message)

    # TIMELINE
    def timeline(self):
        run = self.run
        self.sdram_asserts = [t for t, v in run.resets["sdram"] if v == 1]
        self.sdram_releases = [t for t, v in run.resets["sdram"] if v == 0]
        self.core_asserts = [t for t, v in run.resets["core"] if v == 1]
        self.core_releases = [t for t, v in run.resets["core"] if v == 0]
        self.ready_rises = [t for t, v in run.ready if v == 1]

        # epoch e starts at reset assertion e (time 0 for the power-up) and is open from its ready rise
        starts = [0] + self.sdram_asserts
        self.epoch_starts = starts
        self.epoch_ready = []
        for start in starts:
            index = bisect.bisect_right(self.ready_rises, start)
            self.epoch_ready.append(self.ready_rises[index] if index < len(self.ready_rises) else None)

    def epoch_of(self, t):
        return bisect.bisect_right(self.sdram_asserts, t)

    def in_core_reset(self, t, after=0.0):
        """True while core_rst is high, or within `after` of its release."""
        for start, end in zip(self.core_asserts, self.core_releases[1:] + [float("inf")]):
            if start <= t <= end + after:
                return True
        return False

    def w_observed(self, t):
        """Writer position seen in the core domain at t, skipping values taken in or just after a core reset."""
        if not hasattr(self, "observed_times"):
            kept = [(time, position) for time, position, _, reset in self.run.positions
                    if not reset and not self.in_core_reset(time, CROSSING)]
            self.observed_times = [time for time, _ in kept]
            self.observed_values = [position for _, position in kept]
        index = bisect.bisect_right(self.observed_times, t) - 1
        epoch_start = self.epoch_starts[self.epoch_of(t)]
        if index < 0 or self.observed_times[index] < epoch_start + CROSSING:
            return 0
        return self.observed_values[index]

    # RESULTS
    def classify(self, t, reset):
        if reset:
            return "ignore"
        epoch = self.epoch_of(t)
        start = self.epoch_starts[epoch]
        ready = self.epoch_ready[epoch]
        if epoch > 0 and t < start + CROSSING:
            return "lost"
        if ready is None or t < ready - CROSSING:
            return "drop"
        if t < ready + CROSSING:
            return "start"
        following = bisect.bisect_right(self.sdram_asserts, t)
        if following < len(self.sdram_asserts) and self.sdram_asserts[following] - t < WRITE_LAG:
            return "lost"
        hold_time, hold_value = 0, 0
        for time, value in self.run.holds:
            if time > t:
                break
            hold_time, hold_value = time, value
        # Held writes either drop a result at once or queue it until the input FIFO is full; both leave the
        # results that were written as the first of those offered during the hold.
        if hold_value == 1:
            return "hold_stop"
        if self.run.holds and hold_time > 0 and t - hold_time < HOLD_SETTLE:
            return "start"
        for start_time in self.core_asserts:
            if 0 <= start_time - t < WRITE_LAG:
                return "core_stop"
        return "keep"

    def core_reset_anchors(self):
        """The writer position that the core sees again right after a core reset ends.

        The crossing restarts with the core reset, so its first value after the release counts the results
        written before the reset, ahead of any result offered after it. That resolves the results offered
        just before the reset without confusing them with a lost result after it."""
        anchors = []
        for release in self.core_releases[1:]:
            lines = [(t, w, oldest) for t, w, oldest, reset in self.run.positions
                     if release < t <= release + 0.1 * US and not reset]
            if lines:
                t, w, oldest = lines[-1]
                anchors.append((release - 1, 2, (t, w, oldest, 1, 0)))
            else:
                self.notes.append(f"no writer position seen within 0.1 us of the core reset release at "
                                  f"{release / US:.1f} us")
        return anchors

    def written_sequences(self):
        """Per epoch, the results in the order they were written, resolved at every settle line."""
        run = self.run
        events = []
        for result in run.results:
            events.append((result["t"], 0, result))
        for quiet in run.quiet_runs:
            if quiet["mode"] == 2:
                # every result of the run is offered at its spacing from the first core_clk edge
                first_edge = quiet["t"] - DRIVE_PS + CORE_PERIOD_PS
                for index in range(quiet["count"]):
                    t = first_edge + index * max(1, quiet["spacing"]) * CORE_PERIOD_PS
                    events.append((t, 0, {"t": t, "frame": quiet["frame"], "position": quiet["first"] + index,
                                          "seed": quiet["seed"], "rst": int(self.in_core_reset(t))}))
            else:
                events.append((quiet["t"], 0, {"quiet": quiet}))
        for settle in run.settles:
            events.append((settle[0], 1, settle))
        for anchor in self.core_reset_anchors():
            events.append(anchor)
        events.sort(key=lambda event: (event[0], event[1]))

        epochs = {}
        self.must_drop = 0
        self.lower_drop = 0
        self.upper_drop = 0
        self.unresolved = {}
        for t, kind, payload in events:
            epoch = self.epoch_of(t)
            entries = epochs.setdefault(epoch, [])
            if kind == 0 and "quiet" in payload:
                quiet = payload["quiet"]
                ignored = sum(1 for time in run.quiet_ignored if quiet["t"] <= time <= quiet["end"])
                entries.append({"kind": "saturated", "results": [None] * (quiet["count"] - ignored),
                                "frame": quiet["frame"], "resolved": None})
                continue
            if kind == 0:
                result = payload
                category = self.classify(t, result["rst"])
                item = Result(result["frame"], result["position"], result["seed"], t)
                if category == "keep":
                    entries.append({"kind": "keep", "results": [item], "resolved": [item]})
                elif category == "ignore":
                    continue
                elif category == "drop":
                    self.must_drop += 1
                elif category == "lost":
                    self.upper_drop += 1
                else:
                    if entries and entries[-1]["kind"] == category and entries[-1]["resolved"] is None:
                        entries[-1]["results"].append(item)
                    else:
                        entries.append({"kind": category, "results": [item], "resolved": None})
                continue

            # settle line, or the writer position seen just after a core reset
            # A scenario with a first position starts the writer there and makes no requests, so only
            # these lines need the offset.
            _, shown, oldest, ready, _ = payload
            first = self.expect.get("first_position", 0)
            w = (shown - first) % (1 << 32)
            written = first + w
            expected_oldest = (written - (1 << self.log2)) % (1 << 32) if written >= 1 << self.log2 else 0
            if kind == 2:
                pass
            elif oldest != expected_oldest:
                self.fail(f"store_oldest {oldest} at writer position {shown} (settle at {t / US:.1f} us), "
                          f"expected {expected_oldest}")
            if kind == 1 and not ready:
                self.fail(f"store_ready low at the settle at {t / US:.1f} us")
            known = sum(len(entry["resolved"]) for entry in entries if entry["resolved"] is not None)
            open_entries = [entry for entry in entries if entry["resolved"] is None]
            if not open_entries:
                if w != known:
                    self.fail(f"writer position {w} at {t / US:.1f} us, the golden has {known} results written "
                              f"in this epoch")
                continue
            if len(open_entries) > 1:
                self.fail(f"{len(open_entries)} uncertain groups before the settle at {t / US:.1f} us; "
                          f"the scenario must settle between them")
                for entry in open_entries:
                    entry["resolved"] = []
                continue
            entry = open_entries[0]
            taken = w - known
            size = len(entry["results"])
            if not 0 <= taken <= size:
                self.fail(f"writer position {w} at {t / US:.1f} us: {taken} of {size} uncertain "
                          f"{entry['kind']} results would have been written")
                entry["resolved"] = []
                continue
            if entry["kind"] == "saturated":
                entry["resolved"] = [Result(entry["frame"], None, 0)] * taken
                self.lower_drop += size - taken
            elif entry["kind"] == "start":
                entry["resolved"] = entry["results"][size - taken:]
                self.lower_drop += size - taken
            elif entry["kind"] == "hold_stop":
                entry["resolved"] = entry["results"][:taken]
                self.lower_drop += size - taken
            else:
                entry["resolved"] = entry["results"][:taken]
                self.upper_drop += size - taken
            self.notes.append(f"{taken} of {size} uncertain {entry['kind']} results written "
                              f"(settle at {t / US:.1f} us)")

        self.written = {}
        for epoch, entries in epochs.items():
            sequence = []
            for entry in entries:
                if entry["resolved"] is None:
                    self.unresolved[epoch] = len(sequence)
                    break
                sequence.extend(entry["resolved"])
            self.written[epoch] = sequence

    # DROPS
    def check_drops(self):
        counted = len(self.run.drops)
        lower = self.must_drop + self.lower_drop
        upper = lower + self.upper_drop
        if not lower <= counted <= upper:
            self.fail(f"{counted} results counted as dropped, expected {lower}" +
                      (f" to {upper}" if upper != lower else ""))
        else:
            self.notes.append(f"{counted} drops counted ({lower} to {upper} expected)")

    # REQUESTS
    def ready_candidates(self, epoch, t_request, t_status):
        ready = self.epoch_ready[epoch]
        if ready is None or t_status < ready - CROSSING:
            return {False}
        if t_request > ready + CROSSING:
            return {True}
        return {True, False}

    def assign_items(self, accepted):
        """Items to accepted resends in order; a resend ends at its end marker, an SDRAM reset or a stop."""
        items = list(self.run.items)
        index = 0
        for number, resend in enumerate(accepted):
            resend["items"] = []
            resend["end"] = None
            resend["killed"] = None
            resend["stopped"] = False
            following = accepted[number + 1]["t_status"] if number + 1 < len(accepted) else float("inf")
            kill = next((t for t in self.sdram_asserts if t > resend["t_request"]), float("inf"))
            resend["kill_time"] = kill
            while index < len(items):
                item = items[index]
                if item["t"] > kill + 2 * US:
                    resend["killed"] = kill
                    break
                if resend["tolerant"] and item["t"] > following:
                    resend["stopped"] = True
                    break
                index += 1
                if item["end"]:
                    resend["end"] = item
                    break
                resend["items"].append(item)
            else:
                if kill != float("inf"):
                    resend["killed"] = kill
        self.stray_items = items[index:]

    def running_candidates(self, previous, t_request, t_status):
        if previous is None:
            return {False}
        end = previous["end"]["t"] if previous["end"] else None
        if previous["killed"] is not None and previous["killed"] < t_request:
            return {False}
        if end is not None and end < t_request:
            return {False}
        if previous["stopped"]:
            return {True, False}
        if end is not None and end <= t_status:
            return {True, False}
        delivered = sum(1 for item in previous["items"] if item["t"] <= t_status)
        if delivered + ITEM_BUFFER < previous["count"]:
            return {True}
        return {True, False}

    def pair_statuses(self):
        """Each status falls between its own request and the next one. A request without a status is
        abandoned, which only an eth reset before the next request may do."""
        run = self.run
        eth_resets = [t for t, v in run.resets["eth"] if v == 1]
        pairs = []
        self.abandoned = 0
        for number, request in enumerate(run.requests):
            following = run.requests[number + 1][0] if number + 1 < len(run.requests) else float("inf")
            statuses = [status for status in run.statuses if request[0] <= status[0] < following]
            if len(statuses) == 1:
                pairs.append((number, request, statuses[0]))
            elif not statuses and any(request[0] <= t < following for t in eth_resets):
                self.abandoned += 1
            else:
                self.fail(f"request {number} at {request[0] / US:.1f} us has {len(statuses)} statuses")
        if run.statuses and (not run.requests or run.statuses[0][0] < run.requests[0][0]):
            self.fail(f"status at {run.statuses[0][0] / US:.1f} us before any request")
        return pairs

    def check_requests(self):
        run = self.run
        intents = self.expect["intents"]
        if len(run.requests) != len(intents):
            self.fail(f"{len(run.requests)} requests taken, the scenario makes {len(intents)}")
        pairs = self.pair_statuses()
        if len(run.statuses) + self.abandoned != len(run.requests):
            self.fail(f"{len(run.statuses)} statuses for {len(run.requests)} requests, "
                      f"{self.abandoned} abandoned by an eth reset")

        # resends in the order the unit accepted them
        accepted = []
        eth_resets = [t for t, v in run.resets["eth"] if v == 1]
        for _, (t_request, frame, position, count), (t_status, status) in pairs:
            if status == ACCEPTED:
                tolerant = self.expect["eth_reset_tolerant"]
                accepted.append({"t_request": t_request, "t_status": t_status, "frame": frame,
                                 "position": position, "count": count, "tolerant": tolerant,
                                 "expected": None})
        self.assign_items(accepted)
        for resend in accepted:
            spans_reset = any(resend["t_request"] < t < (resend["end"]["t"] if resend["end"] else float("inf"))
                              for t in eth_resets)
            resend["tolerant"] = resend["tolerant"] and spans_reset
        self.assign_items(accepted)

        # decisions
        previous = None
        accepted_index = 0
        self.cuts = 0
        self.status_counts = {ACCEPTED: 0, REFUSED: 0, BUSY: 0}
        for number, (t_request, frame, position, count), (t_status, status) in pairs:
            intent = intents[number] if number < len(intents) else None
            label = f"request {number} (frame {frame}, p {position}, n {count}) at {t_request / US:.1f} us"
            self.status_counts[status] = self.status_counts.get(status, 0) + 1
            epoch = self.epoch_of(t_request)
            written = self.written.get(epoch, [])
            w_low = self.w_observed(t_request)
            w_high = self.w_observed(t_status + CROSSING)
            limit = self.unresolved.get(epoch, len(written))
            if w_high > limit:
                self.fail(f"{label}: writer position up to {w_high}, the golden knows {limit} results")
                w_high = limit
            w_low = min(w_low, w_high)
            outcomes = {}
            for ready in self.ready_candidates(epoch, t_request, t_status):
                for running in self.running_candidates(previous, t_request, t_status):
                    for w in range(w_low, w_high + 1):
                        try:
                            outcome = decide(written, w, frame, position, count, self.log2, ready, running)
                        except TypeError:
                            outcome = (None, "saturated results in the segment")
                        outcomes.setdefault(outcome, w)
            statuses = {outcome[0] for outcome in outcomes}
            reasons = {outcome[1] for outcome in outcomes}
            if status not in statuses:
                self.fail(f"{label}: status {STATUS_NAMES.get(status, status)}, the golden gives " +
                          ", ".join(f"{STATUS_NAMES.get(s, s)} ({r})" for s, r in sorted(outcomes, key=str)))
            if intent is not None:
                matching = [reason for (s, reason) in outcomes if s == status]
                if intent not in reasons:
                    self.fail(f"{label}: the scenario meant '{intent}', the golden finds " + ", ".join(sorted(reasons)))
                elif len(reasons) > 1 and intent not in matching:
                    self.fail(f"{label}: timing leaves {sorted(reasons)} open, meant '{intent}'")
            if status == ACCEPTED:
                resend = accepted[accepted_index]
                accepted_index += 1
                held = [w for (s, _), w in outcomes.items() if s == ACCEPTED]
                if held:
                    plan = resend_plan(written, held[0], frame, position, count)
                    resend["expected"] = [(position + index, writer, written[writer])
                                          for index, writer in enumerate(plan)]
                resend["label"] = label
                previous = resend
        for resend in accepted:
            self.check_resend(resend)
        for item in self.stray_items:
            self.fail(f"resend item at {item['t'] / US:.1f} us (frame {item['frame']}, position "
                      f"{item['position']}, end {item['end']}) outside every accepted resend")
            break
        if self.expect["cut_expected"] and self.cuts == 0:
            self.fail("no resend was cut short although the scenario overtakes one")

    def check_resend(self, resend):
        label = resend["label"]
        expected = resend["expected"]
        if expected is None:
            self.notes.append(f"{label}: items not checked, the golden could not place the range")
            return
        items = resend["items"]
        by_position = {entry[0]: entry for entry in expected}
        last = None
        for number, item in enumerate(items):
            if item["frame"] != resend["frame"] or item["cut"] != 0:
                self.fail(f"{label}: item {number} carries frame {item['frame']}, cut {item['cut']}")
                return
            if resend["tolerant"]:
                entry = by_position.get(item["position"])
                if entry is None or (last is not None and item["position"] <= last):
                    self.fail(f"{label}: item at position {item['position']} out of order or outside the range")
                    return
            else:
                if number >= len(expected) or item["position"] != expected[number][0] % POSITION_LIMIT:
                    self.fail(f"{label}: item {number} at position {item['position']}, expected "
                              f"{expected[number][0] if number < len(expected) else 'none'}")
                    return
                entry = expected[number]
            last = item["position"]
            if item["data"] != entry[2].data:
                self.fail(f"{label}: position {entry[0]} (writer position {entry[1]}) reads "
                          f"{item['data']:032x}, expected {entry[2].data:032x}")
                return
        sent = len(items)
        end = resend["end"]
        if end is None:
            if resend["killed"] is not None:
                self.notes.append(f"{label}: stopped by the SDRAM reset after {sent} items")
                return
            if resend["tolerant"] and resend["stopped"]:
                self.notes.append(f"{label}: stopped by the Ethernet reset after {sent} items")
                return
            self.fail(f"{label}: no end marker after {sent} of {len(expected)} items")
            return
        if resend["killed"] is not None and end["t"] > resend["kill_time"]:
            self.fail(f"{label}: end marker after the SDRAM reset that stopped it")
        if end["frame"] != resend["frame"] or end["data"] != 0:
            self.fail(f"{label}: end marker carries frame {end['frame']} and result {end['data']:x}")
        if resend["tolerant"]:
            first_not_sent = resend["position"] + resend["count"]
            if end["cut"] or end["position"] != first_not_sent % POSITION_LIMIT:
                self.fail(f"{label}: end marker at {end['position']}, cut {end['cut']} after an Ethernet reset")
            self.notes.append(f"{label}: continued through the Ethernet reset, {sent} items seen")
            return
        first_not_sent = resend["position"] + sent
        marker = end_item(resend["frame"], first_not_sent, sent < resend["count"])
        if end["position"] != marker["position"]:
            self.fail(f"{label}: end marker says position {end['position']}, first not sent is "
                      f"{marker['position']}")
        if sent == resend["count"]:
            if end["cut"]:
                self.fail(f"{label}: end marker cut although every result was sent")
            return
        if not end["cut"]:
            self.fail(f"{label}: {sent} of {resend['count']} results sent without the cut flag")
            return
        self.cuts += 1
        writer = expected[sent][1]
        reached = self.w_observed(end["t"] + CROSSING)
        if not cut_is_legal(writer, reached, self.log2):
            self.fail(f"{label}: cut at position {first_not_sent} (writer position {writer}) although the writer "
                      f"had reached at most {reached}")
        else:
            self.notes.append(f"{label}: cut at position {first_not_sent} after {sent} items, writer near {reached}")

    # COUNTERS AND LEVELS
    def near_core_reset(self, t):
        return any(start - WRITE_LAG <= t <= end + WRITE_LAG
                   for start, end in zip(self.core_asserts, self.core_releases[1:] + [float("inf")]))

    def check_counters(self):
        counters = self.run.counters
        statuses = self.run.statuses
        loose = any(self.near_core_reset(t) for t, _ in statuses)
        # An abandoned request may still have been decided, of any kind.
        extra = 0
        # An abandoned request is never run, so it is never counted as accepted.
        for name, code in (("accepted", ACCEPTED), ("refused", REFUSED), ("busy", BUSY)):
            pulses = len(counters.get(name, []))
            expected = sum(1 for _, status in statuses if status == code)
            extra += max(0, pulses - expected)
            allowed = 0 if code == ACCEPTED else self.abandoned
            if not expected <= pulses <= expected + allowed and not (loose and pulses <= expected):
                self.fail(f"count_resend_{name}: {pulses} pulses for {expected} statuses")
        if extra > self.abandoned:
            self.fail(f"{extra} decisions without a status for {self.abandoned} abandoned requests")
        pulses = len(counters.get("cut", []))
        if pulses != self.cuts and not (loose and pulses <= self.cuts):
            self.fail(f"count_resend_cut: {pulses} pulses for {self.cuts} cut resends")
        late = len(counters.get("refresh_late", []))
        if late:
            self.fail(f"count_refresh_late pulsed {late} times")

    def check_levels(self):
        run = self.run
        releases = self.sdram_releases
        for number, start in enumerate(self.sdram_asserts):
            after = [t for t, v in run.ready if t >= start and v == 0]
            was_ready = level_at(run.ready, start) == 1
            if was_ready and (not after or after[0] > start + CROSSING):
                self.fail(f"store_ready still high {CROSSING / US} us after the SDRAM reset at {start / US:.1f} us")
        for release in releases:
            rise = next((t for t in self.ready_rises if t > release), None)
            if rise is None:
                if self.run.final and self.run.final[0] - release > INIT_BOUND_PS:
                    self.fail(f"store_ready never rose after the SDRAM reset released at {release / US:.1f} us")
                continue
            if rise - release < POWER_UP_PS:
                self.fail(f"store_ready rose {(rise - release) / US:.1f} us after the SDRAM reset")
            if rise - release > INIT_BOUND_PS:
                self.fail(f"store_ready rose only {(rise - release) / US:.1f} us after the SDRAM reset")
        for t, value in run.ready:
            if value == 1 and level_at(run.resets["sdram"], t, 1) == 1:
                self.fail(f"store_ready high at {t / US:.1f} us while sdram_rst is high")
        for t_status, status in run.statuses:
            if status == BUSY and level_at(run.busy, t_status) != 1:
                self.fail(f"resend_busy low at {t_status / US:.1f} us when a request was answered busy")

    def check_efficiency(self):
        if not self.expect["efficiency"]:
            return
        measures = self.run.measures
        if 0 not in measures or 1 not in measures:
            self.fail("efficiency window not measured")
            return
        (t0, cycles0, beats0, refreshes0), (t1, cycles1, beats1, refreshes1) = measures[0], measures[1]
        cycles = cycles1 - cycles0
        beats = beats1 - beats0
        if cycles <= 0:
            self.fail("efficiency window holds no SDRAM cycle")
            return
        efficiency = beats / cycles
        rate = efficiency * 400.0
        drops = sum(1 for t in self.run.drops if t0 <= t <= t1)
        reads = sum(1 for item in self.run.items if t0 <= item["t"] <= t1 and not item["end"])
        line = (f"efficiency {100 * efficiency:.1f}% ({beats} beats in {cycles} cycles, {refreshes1 - refreshes0} "
                f"refreshes) = {rate:.0f} MB/s against 280 MB/s, 160 MB/s needed; {reads} results resent and "
                f"{drops} dropped in the window")
        self.notes.append(line)
        if drops == 0:
            self.fail("write port not saturated in the efficiency window (no result dropped)")
        if reads == 0:
            self.fail("read port idle in the efficiency window")
        else:
            ends = [item["t"] for item in self.run.items if item["end"] and item["t"] > t0]
            if ends and ends[0] < t1:
                self.fail("the resend ended inside the efficiency window")
        if efficiency < EFFICIENCY_LIMIT:
            self.fail(f"efficiency {100 * efficiency:.1f}% below {100 * EFFICIENCY_LIMIT:.0f}%")

    def check(self):
        run = self.run
        for error in run.errors:
            self.fail("testbench: " + error)
        for line in run.unparsed[:3]:
            self.fail("unparsed log line: " + line)
        if run.final is None:
            self.fail("run did not reach its end")
        self.timeline()
        self.written_sequences()
        self.check_drops()
        self.check_requests()
        self.check_counters()
        self.check_levels()
        self.check_efficiency()
        if run.final is None:
            return
        cycles, beats, refreshes, longest, initializations = run.final[1:6]
        lapses = run.final[7] if len(run.final) > 7 else 0
        self.notes.append(f"model: {refreshes} refreshes, longest interval {longest / 1000:.0f} ns, "
                          f"{initializations} power-ups and {lapses} refresh lapses ended by a new power-up "
                          f"sequence, {beats} data beats")
        if longest > REFRESH_LIMIT_PS:
            self.fail(f"longest refresh interval {longest} ps")
        if initializations + lapses > 1 + len(self.sdram_asserts) or initializations < 1:
            self.fail(f"{initializations} power-up sequences and {lapses} lapses for {len(self.sdram_asserts)} "
                      f"SDRAM resets")


def main():
    directory = sys.argv[1]
    checker = Checker(directory)
    try:
        checker.check()
    except Exception as error:
        checker.fail(f"checker stopped: {type(error).__name__}: {error}")
    for note in checker.notes:
        print("note: " + note)
    for failure in checker.failures:
        print("FAIL: " + failure)
    requests = len(checker.run.requests)
    items = len(checker.run.items)
    print(f"{checker.expect['name']}: {requests} requests, {items} resend items, "
          f"{len(checker.failures)} failures")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
