import copy
from pathlib import Path

import numpy as np
import pytest

from checks import compare_counters, compare_results, layout_problems
from expected import expected_output

CASES = Path(__file__).resolve().parents[1] / "cases" / "model"
EVERY_FIELD = ("seq", "frame", "position", "line", "column", "com_x", "com_y", "count", "rings", "flags", "data",
               "lane_incomplete")
TIME_MASK = (1 << 36) - 1

_runs = {}


def run_case(name, **settings):
    """Generator and model on one of our scenes, with config keys changed where given."""
    key = (name, repr(sorted(settings.items())))
    if key not in _runs:
        from stemmodel import model, scene
        case = scene.load_case(str(CASES / f"{name}.toml"))
        for path, value in settings.items():
            table = case.data
            *parents, last = path.split(".")
            for part in parents:
                table = table[part]
            table[last] = value
        stimulus, truth = scene.generate(case)
        _runs[key] = (stimulus, truth, model.run(stimulus))
    return _runs[key]


def placed_ring_bits(output, truth):
    """Ring bits the lanes gave each event that the generator placed at an exact R2."""
    placed = truth.placed
    bits = np.zeros((5, len(placed["r2"])), dtype=bool)
    found = np.zeros(len(placed["r2"]), dtype=bool)
    for chip, events in enumerate(output.lane_events):
        index = {(int(x), int(y), int(t)): n for n, (x, y, t) in
                 enumerate(zip(events["x"], events["y"], events["time"]))}
        for n in np.flatnonzero(placed["chip"] == chip):
            hit = index.get((int(placed["x"][n]), int(placed["y"][n]), int(placed["time"][n]) & TIME_MASK))
            if hit is not None and events["status"][hit] == 0:
                bits[:, n] = events["rings"][:, hit]
                found[n] = True
    return bits, found


def edge_problems(output, truth, inner, outer, mode):
    bits, found = placed_ring_bits(output, truth)
    problems = [] if found.all() else [f"{int((~found).sum())} placed events were not binned"]
    r2 = truth.placed["r2"]
    wanted = bool(mode) & (r2 >= inner) & (r2 < outer)
    for n in np.flatnonzero(found & (bits[4] != wanted)):
        problems.append(f"event at R2 {int(r2[n])}: ring 4 bit {bool(bits[4, n])}, expected {bool(wanted[n])}")
    return problems


# REGISTERS

def test_version_and_addresses():
    from stemmodel import config
    assert config.VERSION == 0x0004 and config.VERSION_VALUE == 0x0001_0001
    assert (config.DETECTOR_MODE, config.RING_INNER4, config.RING_OUTER4) == (0x003C, 0x0098, 0x009C)


def test_new_registers_round_trip():
    from stemmodel.config import Config, DETECTOR_MODE, RING_INNER4, RING_OUTER4, config_from_writes
    written = Config(detector_mode=1, ring_inner4=257, ring_outer4=0xFFFF_FFFF)
    writes = written.register_writes()
    assert (DETECTOR_MODE, 1) in writes and (RING_INNER4, 257) in writes and (RING_OUTER4, 0xFFFF_FFFF) in writes
    read = config_from_writes(writes)
    assert (read.detector_mode, read.ring_inner4, read.ring_outer4) == (1, 257, 0xFFFF_FFFF)
    assert config_from_writes([(DETECTOR_MODE, 0xFFFF_FFFE)]).detector_mode == 0


def test_write_status():
    from stemmodel.config import (DETECTOR_MODE, DWELL, N_COLS, OFFSET, SCAN_CONTROL, STATUS_BUSY, STATUS_OK,
                                  STATUS_RANGE, write_status)
    assert write_status(DETECTOR_MODE, 1, busy=True) == STATUS_BUSY
    assert write_status(DETECTOR_MODE, 1, busy=False) == STATUS_OK
    assert write_status(N_COLS, 0, busy=True) == STATUS_BUSY
    for address, bad, good in ((N_COLS, 1025, 1024), (DWELL, 127, 128), (DWELL, 32_001, 32_000),
                               (OFFSET, 65_536, 65_535), (N_COLS, 0, 1)):
        assert write_status(address, bad, busy=False) == STATUS_RANGE
        assert write_status(address, good, busy=False) == STATUS_OK
    assert write_status(SCAN_CONTROL, 0, busy=True) == STATUS_OK


def scan_control_problems(enabled_markers):
    from stemmodel import model
    from stemmodel.config import SCAN_CONTROL, Config
    config = Config(n_cols=4, n_lines=4, dwell=128)
    markers = [(1000, "frame"), (2000, "line"), (3000, "line"), (10_000, "frame"), (11_000, "line")]
    writes = [model.HostWrite(3100, SCAN_CONTROL, 0), model.HostWrite(12_000, SCAN_CONTROL, 1)]
    lines, counters = model.scan_lines(enabled_markers(markers, writes), config, 100_000)
    problems = [] if lines["count"].tolist() == [4, 1] else [f"columns {lines['count'].tolist()}"]
    if counters != dict(frames_started=1, frames_aborted=1, markers_ignored=0):
        problems.append(f"counters {counters}")
    return problems


def test_scan_control_stops_and_drops_markers():
    from stemmodel import model
    assert scan_control_problems(model.enabled_markers) == []


# RING 4 EDGES

@pytest.mark.parametrize("mode", [1, 0])
def test_ring4_edges(mode):
    stimulus, truth, output = run_case("ring4_edges", **{"config.detector_mode": mode})
    assert output.warnings == []
    assert sorted(set(truth.placed["r2"].tolist())) == [256, 257, 57_600, 57_601]
    assert edge_problems(output, truth, 257, 57_601, mode) == []
    assert layout_problems(output.results) == []
    ring4 = [result.rings[4] for result in output.results]
    assert (max(ring4) > 0) == bool(mode)


def test_ring4_edges_against_own_expectation():
    for mode in (1, 0):
        stimulus, truth, output = run_case("ring4_edges", **{"config.detector_mode": mode})
        wanted = expected_output(stimulus)
        assert compare_results(output.results, wanted.results, EVERY_FIELD) == []
        assert compare_counters(output, wanted) == []


def test_mode_off_changes_only_ring_4():
    _, _, on = run_case("ring4_edges", **{"config.detector_mode": 1})
    _, _, off = run_case("ring4_edges", **{"config.detector_mode": 0})
    assert on.lane_counters == off.lane_counters
    for first, second in zip(on.results, off.results):
        assert first.rings[:4] == second.rings[:4] and second.rings[4] == 0
        assert (first.com_x, first.com_y, first.count, first.flags) == \
            (second.com_x, second.com_y, second.count, second.flags)
        assert first.data & ~(0x3FFF << 4) == second.data


def test_ring4_overlaps_every_ring():
    _, _, output = run_case("ring4_edges")
    both = [0] * 4
    for events in output.lane_events:
        binned = events["status"] == 0
        for k in range(4):
            both[k] += int(np.sum(binned & events["rings"][4] & events["rings"][k]))
    assert min(both) > 0, both


# SATURATION

def test_ring4_saturates_across_lanes():
    stimulus, truth, output = run_case("ring4_saturation")
    assert output.warnings == []
    result = next(r for r in output.results if (r.frame, r.line, r.column) == (0, 1, 2))
    lanes = []
    for events in output.lane_events:
        chosen = (events["status"] == 0) & (events["sequence"] == result.seq)
        lanes.append(int(np.sum(events["rings"][4][chosen])))
    assert sum(lanes) > 16_383 and max(lanes) <= 15_000, lanes
    assert result.rings[4] == 16_383 and result.count == 16_383 and result.flags & 4
    wanted = expected_output(stimulus)
    assert compare_results(output.results, wanted.results, EVERY_FIELD) == []


# MODE SWITCH BETWEEN FRAMES

def test_switch_replies():
    stimulus, truth, output = run_case("mode_switch")
    assert output.warnings == []
    statuses = [(reply["write"].address, reply["write"].repeat, reply["status"]) for reply in output.replies]
    assert statuses == [(0x0010, False, 0), (0x003C, False, 2), (0x003C, True, 0), (0x0010, False, 0)]
    accepted = output.replies[2]
    last_end = int(output.positions["end"][output.positions["frame"] == 0].max())
    assert accepted["earliest"] == last_end + 140_800
    assert accepted["latest"] - accepted["earliest"] == 264


def test_switch_keeps_each_frame_under_one_setting():
    _, truth, switched = run_case("mode_switch")
    _, _, never = run_case("mode_switch", switch=[])
    _, _, always = run_case("mode_switch", switch=[], **{"config.detector_mode": 1})
    frame_of = [result.frame for result in switched.results]
    first = [n for n, frame in enumerate(frame_of) if frame == 0]
    second = [n for n, frame in enumerate(frame_of) if frame == 1]
    assert first and second
    for chosen, reference in ((first, never), (second, always)):
        wanted = [reference.results[n] for n in chosen]
        assert compare_results([switched.results[n] for n in chosen], wanted, EVERY_FIELD) == []
    assert max(switched.results[n].rings[4] for n in first) == 0
    assert max(switched.results[n].rings[4] for n in second) > 0
    assert edge_problems(switched, truth, 257, 57_601, 1) == []


def test_switch_meets_late_events_of_the_first_frame():
    _, truth, output = run_case("mode_switch")
    latest = output.replies[2]["latest"]
    events = truth.events
    first_frame = events["frame"] == 0
    after = events["sent"] & first_frame & (events["arrival"] > latest)
    assert int(np.sum(after & events["too_late"])) > 0
    binned_late = events["binnable"] & first_frame & (events["arrival"] - events["time"] > 96_000)
    assert int(np.sum(binned_late)) > 0
    assert all(counters["late_after_closure"] == 0 for counters in output.lane_counters)


def test_model_refuses_what_it_cannot_follow():
    from stemmodel import model
    from stemmodel.config import N_COLS
    stimulus, _, _ = run_case("mode_switch")
    enabled = copy.copy(stimulus)
    enabled.writes = [model.HostWrite(stimulus.writes[1].stamp, 0x003C, 1, repeat=True)]
    with pytest.raises(ValueError, match="never accepted"):
        model.run(enabled)
    resized = copy.copy(stimulus)
    resized.writes = list(stimulus.writes[:1]) + [model.HostWrite(stimulus.writes[2].stamp, N_COLS, 4, repeat=True)]
    with pytest.raises(ValueError, match="scan size"):
        model.run(resized)


def test_our_scenes_pass_the_self_check():
    from stemmodel import selfcheck
    for path in sorted(CASES.glob("*.toml")):
        _, failures, _ = selfcheck.run_case(path)
        assert failures == [], path.stem


# BAD INPUTS

def test_edge_check_catches_inclusive_outer_bound(monkeypatch):
    from stemmodel import model
    from stemmodel.config import Config
    original = Config.ring_bounds

    def inclusive(self):
        bounds = original(self)
        return bounds[:4] + [(bounds[4][0], bounds[4][1] + 1)]
    monkeypatch.setattr(Config, "ring_bounds", inclusive)
    stimulus, truth, _ = run_case("ring4_edges")
    problems = edge_problems(model.run(stimulus), truth, 257, 57_601, 1)
    assert any("57601" in text for text in problems)


def test_scan_control_check_catches_ignored_writes():
    assert scan_control_problems(lambda markers, writes: markers)


def test_switch_check_catches_a_live_mode_bit(monkeypatch):
    from stemmodel import model
    stimulus, _, _ = run_case("mode_switch")
    original = model.classify

    def live_mode(x, y, chip, arrival, phases):
        return original(x, y, chip, arrival, [phases[-1]])
    monkeypatch.setattr(model, "classify", live_mode)
    output = model.run(stimulus)
    _, _, never = run_case("mode_switch", switch=[])
    first = [n for n, result in enumerate(output.results) if result.frame == 0]
    assert compare_results([output.results[n] for n in first], [never.results[n] for n in first], EVERY_FIELD)
