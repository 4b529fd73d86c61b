import re
from pathlib import Path

import numpy as np
import pytest

from checks import compare_counters, compare_results, run_model

SCENARIO = Path(__file__).resolve().parents[1] / "cases" / "top" / "full_rate_link_peak.toml"
EVERY_FIELD = ("seq", "frame", "position", "line", "column", "com_x", "com_y", "count", "rings", "flags", "data",
               "lane_incomplete")
LINES = 3
NO_LOSS = ("too_late", "early", "late_after_closure", "slot_overrun")


def short_copy(folder, extra=""):
    text, count = re.subn(r"^n_lines\s*=\s*\d+", "n_lines = %d" % LINES, SCENARIO.read_text(), count=1, flags=re.M)
    assert count == 1
    path = folder / SCENARIO.name
    path.write_text(text + extra)
    return path


class PeakRun:
    def __init__(self, folder):
        from stemmodel.scene import generate, load_case
        from expected import expected_output
        self.case = load_case(str(short_copy(folder)))
        self.stimulus, self.truth = generate(self.case)
        self.output = run_model(self.stimulus, "link peak")
        self.expected = expected_output(self.stimulus)


@pytest.fixture(scope="module")
def run(tmp_path_factory):
    return PeakRun(tmp_path_factory.mktemp("link_peak"))


def detector_coordinates(x, y, chip, config):
    """Detector coordinates in eighth pixels of chip-local ones, as the lane orients and places them."""
    orient = np.array(config.chip_orient)[chip]
    first = np.where(orient & 1, y, x)
    second = np.where(orient & 1, x, y)
    first = np.where(orient & 2, 2047 - first, first)
    second = np.where(orient & 4, 2047 - second, second)
    return first + np.array(config.chip_offset_x)[chip], second + np.array(config.chip_offset_y)[chip]


# LINK LOAD

def test_every_payload_word_carries_an_event(run):
    from stemmodel.link import KIND_EVENT
    for chip, stream in enumerate(run.stimulus.chips):
        kinds = stream.words >> np.uint64(62)
        events = np.flatnonzero(kinds == KIND_EVENT)
        assert len(events) > 30_000, f"chip {chip}"
        first, last = events[0], events[-1]
        index = stream.index[first:last + 1]
        assert np.all(np.diff(index) == 1), f"chip {chip}: words missing between events"
        payload = index % 256 < 255
        empty = int(np.sum(payload & (kinds[first:last + 1] != KIND_EVENT)))
        assert empty == 0, f"chip {chip}: {empty} payload words without an event"


def test_rate_is_the_link_capacity(run):
    from stemmodel.link import KIND_EVENT
    drift = run.case.data["link"]["drift_ppm"]
    for chip, stream in enumerate(run.stimulus.chips):
        events = np.flatnonzero((stream.words >> np.uint64(62)) == KIND_EVENT)
        span_s = (stream.pin_end_ps[events[-1]] - stream.pin_end_ps[events[0]]) * 1e-12
        rate = (len(events) - 1) / span_s
        capacity = 60e6 * 255 / 256 / (1 + drift[chip] * 1e-6)
        assert abs(rate / capacity - 1) < 4e-5, f"chip {chip}: {rate * 1e-6:.4f} M/s"


def test_every_event_waits_within_bounds(run):
    from stemmodel.constants import LATE
    from stemmodel.scene import LinkTimeline, ticks
    events = run.truth.events
    assert np.all(events["sent"]) and not np.any(events["guard_dropped"])
    minimum = ticks(run.case.data["latency"]["min_ns"])
    for chip in range(4):
        mine = events["chip"] == chip
        timeline = LinkTimeline(chip, run.case, run.truth.origin, run.truth.end_time)
        start = timeline.start_ticks(events["word"][mine])
        assert np.all(events["time"][mine] <= start - minimum + 1), f"chip {chip}: event sent before it was ready"
    delay = events["arrival"] - events["time"]
    assert delay.min() > minimum and delay.max() < LATE // 10


def test_events_land_on_the_beam_disc(run):
    from stemmodel.scene import _pattern_center
    config = run.stimulus.config
    events = run.truth.events
    u, v = detector_coordinates(events["x"], events["y"], events["chip"], config)
    line = np.where(events["line"] >= 0, events["line"], 0).astype(np.float64)
    column = np.where(events["column"] >= 0, events["column"], 0).astype(np.float64)
    mean_x, mean_y = _pattern_center(run.case, config, line, column)
    distance = np.hypot(u - config.center_x - 8 * mean_x, v - config.center_y - 8 * mean_y) / 8.0
    radius = float(run.case.data["beam"]["radius_px"])
    assert distance.max() <= radius + 0.25
    inner = np.mean(distance < radius / np.sqrt(2.0))
    assert abs(inner - 0.5) < 0.01, f"{inner:.4f} of the events within half the disc area"
    for chip in range(4):
        share = np.mean(distance[events["chip"] == chip] < radius / 2.0)
        assert abs(share - 0.25) < 0.02, f"chip {chip}: {share:.4f} within half the radius"


# MODEL

def test_model_bit_exact_without_loss(run):
    problems = compare_results(run.output.results, run.expected.results, EVERY_FIELD)
    problems += compare_counters(run.output, run.expected)
    assert problems == []
    for chip, counters in enumerate(run.output.lane_counters):
        assert [counters[key] for key in NO_LOSS] == [0] * len(NO_LOSS), f"chip {chip}: {counters}"


# BAD INPUTS

@pytest.mark.parametrize("extra", [
    "\n[[malformed]]\nchip = 0\ntime_us = 20.0\n",
    "\n[[placed]]\nchip = 1\ntime_us = 20.0\nlateness_us = 199.0\n",
    "\n[[beam.burst]]\nchip = 0\nframe = 0\nline = 0\ncolumn = 3\ncount = 10\nat_px = [200.0, 200.0]\n",
], ids=["malformed", "placed", "burst"])
def test_full_link_refuses_extra_words(tmp_path, extra):
    from stemmodel.scene import load_case
    with pytest.raises(ValueError, match="fill_every_slot"):
        load_case(str(short_copy(tmp_path, extra)))


def test_full_link_refuses_an_idle_beam(tmp_path):
    from stemmodel.scene import load_case
    text = short_copy(tmp_path).read_text().replace("[beam]\n", "[beam]\nidle_rate_fraction = 0.5\n", 1)
    (tmp_path / "idle.toml").write_text(text)
    with pytest.raises(ValueError, match="idle_rate_fraction"):
        load_case(str(tmp_path / "idle.toml"))


def test_beam_off_the_chip_is_refused(tmp_path):
    from stemmodel.scene import generate, load_case
    text = short_copy(tmp_path).read_text().replace("home_px = [255.94, 255.94]", "home_px = [100.0, 100.0]")
    (tmp_path / "off.toml").write_text(text)
    with pytest.raises(ValueError, match="hardly reaches chip 1"):
        generate(load_case(str(tmp_path / "off.toml")))
