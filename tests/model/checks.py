import time

import summary
from expected import GLOBAL_COUNTERS, LANE_COUNTERS, reference_com, unpack_result

LIMIT = 12


def run_model(stimulus, name):
    from stemmodel.model import run
    begin = time.perf_counter()
    output = run(stimulus)
    summary.record(f"time model {name}", f"{time.perf_counter() - begin:.2f} s, {len(output.results)} results")
    return output


def _normal(field, value):
    if field in ("rings",):
        return [int(item) for item in value]
    if field == "lane_incomplete":
        return tuple(bool(item) for item in value)
    return int(value)


def compare_results(model_results, expected_results, fields, limit=LIMIT):
    """Field by field in sequence order; sequence and frame numbers relative to the first result."""
    problems = []
    if len(model_results) != len(expected_results):
        problems.append(f"{len(model_results)} results from the model, {len(expected_results)} expected")
    if not model_results or not expected_results:
        return problems
    seq_base = (int(model_results[0].seq), expected_results[0].seq)
    frame_base = (int(model_results[0].frame), expected_results[0].frame)
    for model, wanted in zip(model_results, expected_results):
        for field in fields:
            got = _normal(field, getattr(model, field))
            want = _normal(field, getattr(wanted, field))
            if field == "seq":
                got, want = got - seq_base[0], want - seq_base[1]
            if field == "frame":
                got, want = got - frame_base[0], want - frame_base[1]
            if got != want:
                problems.append(f"seq {wanted.seq} (frame {wanted.frame}, line {wanted.line}, "
                                f"column {wanted.column}): {field} {got} != expected {want}")
                if len(problems) >= limit:
                    return problems
    return problems


def compare_counters(output, expected, lane_names=LANE_COUNTERS, global_names=GLOBAL_COUNTERS):
    problems = []
    for chip in range(4):
        for name in lane_names:
            got = output.lane_counters[chip][name]
            if got != expected.lane_counters[chip][name]:
                problems.append(f"lane {chip} {name}: {got} != expected {expected.lane_counters[chip][name]}")
    for name in global_names:
        got = output.global_counters[name]
        if got != expected.global_counters[name]:
            problems.append(f"{name}: {got} != expected {expected.global_counters[name]}")
    return problems


def layout_problems(results, limit=LIMIT):
    """The 16-byte word must carry exactly the result's fields."""
    problems = []
    for result in results:
        data = int(result.data)
        fields = unpack_result(data)
        if data >> 128:
            problems.append(f"seq {result.seq}: data wider than 128 bits")
        for name in ("com_x", "com_y", "count", "flags"):
            if fields[name] != int(getattr(result, name)):
                problems.append(f"seq {result.seq}: {name} field {fields[name]} != {getattr(result, name)}")
        if fields["rings"] != [int(ring) for ring in result.rings]:
            problems.append(f"seq {result.seq}: ring fields {fields['rings']} != {list(result.rings)}")
        if fields["flags"] & 8:
            problems.append(f"seq {result.seq}: reserved flag set")
        if max(fields["rings"]) > fields["count"]:
            problems.append(f"seq {result.seq}: a ring counts more than the count field")
        incomplete = any(bool(flag) for flag in result.lane_incomplete)
        if bool(fields["flags"] & 1) != incomplete:
            problems.append(f"seq {result.seq}: incomplete flag is not the OR of the lane flags")
        if bool(fields["flags"] & 2) != (fields["count"] == 0):
            problems.append(f"seq {result.seq}: empty flag and count {fields['count']} disagree")
        if fields["count"] == 0 and (fields["com_x"] or fields["com_y"]):
            problems.append(f"seq {result.seq}: empty position with a nonzero centre of mass")
        if len(problems) >= limit:
            break
    return problems


def order_problems(results):
    problems = []
    for previous, current in zip(results, results[1:]):
        if int(current.seq) != int(previous.seq) + 1:
            problems.append(f"seq {current.seq} follows {previous.seq}")
    return problems


def accuracy(output, expected, config, name, reference=None, limit_px=1 / 256):
    """Worst |model - reference| in pixels over complete, nonempty positions, and the offenders."""
    worst = 0.0
    worst_where = None
    offenders = []
    checked = 0
    for model, wanted in zip(output.results, expected.results):
        if int(model.flags) & 1 or int(model.count) == 0 or int(model.flags) & 4:
            continue
        chips, xs, ys = expected.binned[wanted.seq]
        if reference is None:
            ref_x, ref_y = reference_com(config, chips, xs, ys, wanted.line, wanted.column)
        else:
            ref_x, ref_y = reference(chips, xs, ys, wanted.line, wanted.column)
        error = max(abs(int(model.com_x) / 1024 - ref_x), abs(int(model.com_y) / 1024 - ref_y))
        checked += 1
        if error > worst:
            worst, worst_where = error, f"{name} seq {wanted.seq}"
        if error >= limit_px and len(offenders) < LIMIT:
            offenders.append(f"{name} seq {wanted.seq}: error {error:.6f} px")
    return worst, worst_where, checked, offenders


# CACHED RUNS

class Outcome:
    def __init__(self, name, stimulus, streams, info, output, expected):
        self.name = name
        self.stimulus = stimulus
        self.streams = streams
        self.info = info
        self.output = output
        self.expected = expected


_outcomes = {}


def outcome(name, factory):
    """Model output and own expectation of a crafted scenario, computed once per session."""
    from expected import expected_output
    if name not in _outcomes:
        stimulus, streams, info = factory()
        output = run_model(stimulus, name)
        _outcomes[name] = Outcome(name, stimulus, streams, info, output, expected_output(stimulus))
    return _outcomes[name]


def placed_events(streams):
    """(chip, placed event) for every event word the scenario sent."""
    return [(chip, item) for chip, stream in enumerate(streams) for item in stream.placed]


def position_of(item_time, line_starts, n_cols, dwell):
    """Own direct position of a time on full lines: (line index, column) or None."""
    for index, start in enumerate(line_starts):
        if start <= item_time < start + n_cols * dwell:
            return index, (item_time - start) // dwell
    return None


def corrupted(run, mutate):
    """The same run with a deliberately damaged copy of the model output."""
    import copy
    output = copy.deepcopy(run.output)
    mutate(output)
    return Outcome(run.name, run.stimulus, run.streams, run.info, output, run.expected)
