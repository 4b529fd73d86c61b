import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
PNR_REPORT = REPO / "scripts" / "pnr_report.py"
LPF = REPO / "constraints" / "pothos_stem.lpf"
CROSSING_CASES = REPO / "tests" / "cases" / "crossing"
# The log is written by hand in the shape of a routed nextpnr-ecp5 log of the whole image.
PASSING_LOG = REPO / "tests" / "cases" / "pnr_release" / "routed_pass.log"
SEEDS = (1, 2, 3, 4)

sys.path.insert(0, str(PNR_REPORT.parent))
import check_clocks  # noqa: E402
import pnr_report  # noqa: E402


def release_command(folder, seed):
    return (f"nextpnr-ecp5 -q --85k --package CABGA554 --speed 8 --json {folder.parent / 'pothos_stem.json'} "
            f"--lpf {LPF} --placer static --seed {seed} --report {folder / 'report.json'} "
            f"--detailed-timing-report --write {folder / 'routed.json'} --textcfg {folder / 'pothos_stem.config'} "
            f"--log {folder / 'nextpnr.log'}\n")


def seed_folder(tmp_path, seed, report):
    folder = tmp_path / f"seed{seed}"
    folder.mkdir()
    (folder / "nextpnr.log").write_text(PASSING_LOG.read_text())
    (folder / "exit_status").write_text("0\n")
    (folder / "command.txt").write_text(release_command(folder, seed))
    if report is not None:
        (folder / "report.json").write_text(report)
    return folder


def run_release(tmp_path, reports=None):
    """Four seed folders, each with the classified crossings unless reports gives other text (None: no file)."""
    good = (CROSSING_CASES / "classified.json").read_text()
    reports = reports or {}
    folders = [seed_folder(tmp_path, seed, reports.get(seed, good)) for seed in SEEDS]
    summary = tmp_path / "summary.txt"
    command = [sys.executable, str(PNR_REPORT), "--release", *map(str, folders), "--summary", str(summary)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=tmp_path, timeout=120)
    assert result.stderr == ""
    assert summary.read_text() == result.stdout
    return result


def edited_report(edit):
    report = json.loads((CROSSING_CASES / "classified.json").read_text())
    edit({net["net"]: net for net in report["detailed_net_timings"]})
    return json.dumps(report)


# SUMMARY READING
def cell(output, label, seed):
    lines = output.splitlines()
    header = next(line for line in lines if line.lstrip().startswith("target") and "seed 1" in line)
    start = header.index(f"seed {seed}")
    end = header.index(f"seed {seed + 1}") if f"seed {seed + 1}" in header else None
    row = next(line for line in lines if line.startswith(label + "  "))
    return row[start:end].strip()


def reasons(output, tmp_path, seed):
    lines = output.splitlines()
    heading = f"{tmp_path / f'seed{seed}'} fails:"
    if heading not in lines:
        return []
    found = []
    for line in lines[lines.index(heading) + 1:]:
        if not line.startswith("  "):
            break
        found.append(line.strip())
    return found


def crossing_section(output):
    lines = output.splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("CLOCK CROSSINGS, SEED 1 "))
    section = []
    for line in lines[start + 1:]:
        if not line:
            break
        section.append(line)
    return section


def clocks_and_hold_pass(output, seed):
    for clock in pnr_report.TARGETS:
        figure = cell(output, clock, seed)
        assert figure and "MISSED" not in figure and figure != "-", (clock, figure)
    assert cell(output, "hold violations", seed) == "0"


# HAND-WRITTEN LOG
def test_passing_log_is_read_whole_and_matches_the_constraints():
    text = PASSING_LOG.read_text()
    figures = pnr_report.parse_log(text)
    assert pnr_report.missing_sections(figures) == []
    assert check_clocks.problems(text, LPF.read_text()) == []
    assert {pnr_report.canonical_clock(name) for name in figures["fmax"]} == set(pnr_report.TARGETS)
    assert figures["hold_count"] == 0


# GOOD RELEASE
def test_four_good_seeds_meet_the_rule_with_crossing_figures(tmp_path):
    result = run_release(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "RELEASE RULE MET (passing seeds: 1, 2, 3, 4)" in result.stdout
    for seed in SEEDS:
        clocks_and_hold_pass(result.stdout, seed)
        assert cell(result.stdout, "clock crossings", seed) == "5 met"
        assert cell(result.stdout, "verdict", seed) == "PASS"
        listing = (tmp_path / f"seed{seed}" / "crossings.txt").read_text()
        assert "5 crossings, 0 missed their bound, 0 without a class" in listing

    section = crossing_section(result.stdout)
    assert "5 crossings, 0 missed their bound, 0 without a class (1 endpoints on output pins left to the I/O " \
           "timing budgets)" in section
    assert any(line.split()[:2] == ["1", "Gray"] for line in section)
    assert not any("FAIL" in line or "MISSED" in line for line in section)


# COMMITTED SEED FAILS ON ITS CROSSINGS
def test_unclassified_crossing_on_committed_seed_breaks_the_rule(tmp_path):
    result = run_release(tmp_path, {1: (CROSSING_CASES / "unclassified.json").read_text()})
    assert result.returncode == 1
    assert "RELEASE RULE NOT MET: committed seed 1 does not pass (passing seeds: 2, 3, 4)" in result.stdout

    clocks_and_hold_pass(result.stdout, 1)
    assert cell(result.stdout, "clock crossings", 1) == "6, 0 missed, 1 no class"
    assert cell(result.stdout, "verdict", 1) == "FAIL"
    found = reasons(result.stdout, tmp_path, 1)
    assert len(found) == 1 and found[0].startswith("crossings: 0 missed their bound, 1 without a class")

    section = crossing_section(result.stdout)
    named = [line for line in section if line.startswith("eth.packetizer.mode ")]
    assert len(named) == 1 and "NO CLASS" in named[0] and "no rule covers this crossing" in named[0]
    assert "6 crossings, 0 missed their bound, 1 without a class" in " ".join(section)


def test_missed_bound_on_committed_seed_breaks_the_rule(tmp_path):
    def skewed(nets):
        nets["eth.result_fifo.wr_gray[1]"]["endpoints"][0]["delay"] = [12.0, 12.5]
    result = run_release(tmp_path, {1: edited_report(skewed)})
    assert result.returncode == 1
    assert "RELEASE RULE NOT MET: committed seed 1 does not pass" in result.stdout

    clocks_and_hold_pass(result.stdout, 1)
    assert cell(result.stdout, "clock crossings", 1) == "5, 1 missed, 0 no class"
    found = reasons(result.stdout, tmp_path, 1)
    assert len(found) == 1 and found[0].startswith("crossings: 1 missed their bound, 0 without a class")

    section = crossing_section(result.stdout)
    gray = [line for line in section if line.startswith("eth.result_fifo.wr_gray_meta ")]
    assert len(gray) == 1 and "skew < 11.11 ns MISSED" in gray[0]


# A CROSSING CHECK THAT CANNOT RUN
@pytest.mark.parametrize("report, words", [
    (None, "crossings not checked: no report.json"),
    (json.dumps({"fmax": {}}), "crossings not checked: no detailed_net_timings"),
    ('{"detailed_net_timings": [', "crossings not checked: "),
])
def test_committed_seed_without_a_crossing_check_breaks_the_rule(tmp_path, report, words):
    result = run_release(tmp_path, {1: report})
    assert result.returncode == 1
    assert "RELEASE RULE NOT MET: committed seed 1 does not pass" in result.stdout
    assert cell(result.stdout, "clock crossings", 1) == "not checked"
    found = reasons(result.stdout, tmp_path, 1)
    assert len(found) == 1 and found[0].startswith(words), found
    assert not (tmp_path / "seed1" / "crossings.txt").exists()


# OTHER SEED FAILS ON ITS CROSSINGS
def test_unclassified_crossing_on_another_seed_fails_that_seed_only(tmp_path):
    result = run_release(tmp_path, {3: (CROSSING_CASES / "unclassified.json").read_text()})
    assert result.returncode == 0, result.stdout
    assert "RELEASE RULE MET (passing seeds: 1, 2, 4)" in result.stdout
    assert [cell(result.stdout, "verdict", seed) for seed in SEEDS] == ["PASS", "PASS", "FAIL", "PASS"]
    assert cell(result.stdout, "clock crossings", 3) == "6, 0 missed, 1 no class"
    assert reasons(result.stdout, tmp_path, 3)[0].startswith("crossings: 0 missed their bound, 1 without a class")
    assert "NO CLASS" in (tmp_path / "seed3" / "crossings.txt").read_text()
    assert not any("NO CLASS" in line for line in crossing_section(result.stdout))
