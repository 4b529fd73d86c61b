import functools

import numpy as np
import pytest

import expected
import scenarios
from checks import compare_results, outcome
from streams import EventRequest

RESULT_FIELDS = ("seq", "line", "column", "com_x", "com_y", "count", "rings", "flags", "data")
D_MAX = (1 << 23) - 1
D_MIN = -(1 << 23)
A_MAX = (1 << 17) - 1
A_MIN = -(1 << 17)

CORNER_CONFIGS = {
    "descan_max": dict(descan_x=[D_MAX] * 6, descan_y=[D_MAX, 0, D_MAX, 0, D_MAX, 0]),
    "descan_min": dict(descan_x=[D_MIN] * 6, descan_y=[0, D_MIN, 0, D_MIN, 0, D_MIN], rot_cos=-65536, rot_sin=0),
    "rotation_clamp": dict(rot_cos=A_MAX, rot_sin=A_MAX, a11=A_MAX, a22=A_MIN, center_x=0, center_y=8191,
                           descan_x=[5000, -3, 7, 11, -13, 17], descan_y=[-5000, 3, -7, -11, 13, -17]),
    "mixed": dict(descan_x=[123_456, -2345, 678, -9, 10, -11], descan_y=[-654_321, 5432, -876, 9, -10, 11],
                  rot_cos=-40_000, rot_sin=51_000, a11=70_000, a12=-3000, a21=2500, a22=60_000,
                  center_x=2100, center_y=1950, ring_inner=[0, 50, 900, 1 << 30], ring_outer=[50, 900, 1 << 22, 0],
                  chip_orient=[1, 2, 4, 7], chip_offset_x=[0, 4095, 17, 2048], chip_offset_y=[4095, 0, 2048, 33]),
}


def corner_case(name, seed):
    stimulus = scenarios.corner_scan(seed, **CORNER_CONFIGS[name])
    return stimulus, [], {}


@functools.lru_cache(maxsize=None)
def rounding_scan():
    """Sixteen events per position with odd coordinate sums, so 8 Sx / N falls on a half."""
    generator = np.random.default_rng(41)
    dwell, n_cols = 256, 64
    config = scenarios.make_config(n_cols=n_cols, n_lines=1, dwell=dwell, offset=0, a11=1024, a22=1024,
                                   center_x=1024, center_y=1024)
    start = 30_000
    markers = [(start - 300, "frame"), (start, "line")]
    requests = [[], [], [], []]
    for column in range(n_cols):
        offsets = generator.integers(-900, 900, (16, 2))
        if int(offsets[:, 0].sum()) % 2 == 0:
            offsets[0, 0] += 1
        if int(offsets[:, 1].sum()) % 2 == 0 and column % 2:
            offsets[0, 1] += 1
        for index, (du, dv) in enumerate(offsets.tolist()):
            t = start + column * dwell + 8 * index
            requests[index % 4].append(EventRequest(1024 + du, 1024 + dv, t=t))
    end = scenarios.closing_time(start + n_cols * dwell)
    stimulus, streams = scenarios.make_stimulus(config, markers, requests, end)
    return stimulus, streams, {}


CASES = {f"corner_{name}": functools.partial(corner_case, name, 50 + index)
         for index, name in enumerate(CORNER_CONFIGS)}
CASES["rounding"] = rounding_scan
CASES["deflection"] = scenarios.deflection_scan


@pytest.mark.parametrize("name", list(CASES))
def test_results_bit_exact(name):
    run = outcome(name, CASES[name])
    assert compare_results(run.output.results, run.expected.results, RESULT_FIELDS) == []


def test_corner_scans_reach_the_extremes():
    run = outcome("corner_rotation_clamp", CASES["corner_rotation_clamp"])
    lines = {int(result.line) for result in run.output.results}
    columns = {int(result.column) for result in run.output.results}
    assert {0, 1023} <= lines and {0, 1023} <= columns
    clamped = [result for result in run.expected.results
               if abs(result.com_x) == (1 << 19) or result.com_x == (1 << 19) - 1]
    assert clamped, "no com value reaches the clamp"


def test_rounding_scan_hits_halves():
    run = outcome("rounding", rounding_scan)
    halves = [result for result in run.expected.results if result.count == 16]
    assert len(halves) == 64


# OWN ARITHMETIC BY HAND

DIVISIONS = [(3, 2, 12), (1, 16, 1), (-1, 16, 0), (-3, 16, -1), (17, 16, 9), (-17, 16, -8), (0, 5, 0),
             (1, 3, 3), (-1, 3, -3), ((1 << 33) - 1, 1, 8 * ((1 << 33) - 1))]
DESCANS = [([1, 0, 0, 0, 0, 0], 0, 0, 1), ([0, 1, 0, 0, 0, 0], 0, 2048, 1), ([0, 0, 0, 1, 0, 0], 0, 724, 0),
           ([0, 0, 0, 1, 0, 0], 0, 725, 1), ([0, 0, 0, 0, 0, -1], 725, 0, -1), ([0, 0, 0, 0, 0, -1], 724, 0, 0)]
ROTATIONS = [((4, 0, 65536, 0), (1, 0)), ((2, 0, 65536, 0), (1, 0)), ((-2, 0, 65536, 0), (0, 0)),
             ((0, 4, 0, 65536), (-1, 0))]


def hand_problems(divide, descan_units, rotate):
    problems = [f"divide{(total, count)} = {divide(total, count)}" for total, count, wanted in DIVISIONS
                if divide(total, count) != wanted]
    problems += [f"descan {d} at {line}, {column}" for d, line, column, wanted in DESCANS
                 if descan_units(d, line, column) != wanted]
    problems += [f"rotate{arguments}" for arguments, wanted in ROTATIONS if rotate(*arguments) != wanted]
    return problems


def test_own_arithmetic_by_hand():
    assert hand_problems(expected.divide, expected.descan_units, expected.rotate) == []


def test_hand_check_catches_rounding_half_down():
    def half_down(total, count):
        return -((-16 * total + count) // (2 * count))
    assert hand_problems(half_down, expected.descan_units, expected.rotate)


def test_merge_flags_by_hand():
    config = scenarios.make_config()
    empty = (0, 0, 0, [0, 0, 0, 0, 0], False)
    assert expected.merge([empty] * 4, config, 0, 0, (False,) * 4)[4] == expected.FLAG_EMPTY
    full = (16_000, 0, 0, [16_000, 0, 0, 0, 0], False)
    com_x, com_y, count, rings, flags = expected.merge([full, full, empty, empty], config, 0, 0,
                                                       (False, True, False, False))
    assert count == 16_383 and rings[0] == 16_383
    assert flags == expected.FLAG_SATURATED | expected.FLAG_INCOMPLETE


# BAD INPUTS

def test_check_catches_truncating_division(monkeypatch):
    run = outcome("rounding", rounding_scan)
    monkeypatch.setattr(expected, "divide", lambda total, count: (8 * total) // count)
    wrong = expected.expected_output(run.stimulus)
    assert compare_results(run.output.results, wrong.results, RESULT_FIELDS)


def test_check_catches_descan_without_rounding(monkeypatch):
    run = outcome("corner_mixed", CASES["corner_mixed"])

    def truncated(d, line, column):
        d = [int(value) for value in d]
        value = (d[0] << 20) + ((d[1] * column + d[2] * line) << 8) + d[3] * column * column \
            + d[4] * column * line + d[5] * line * line
        return value >> 20
    monkeypatch.setattr(expected, "descan_units", truncated)
    wrong = expected.expected_output(run.stimulus)
    assert compare_results(run.output.results, wrong.results, RESULT_FIELDS)
