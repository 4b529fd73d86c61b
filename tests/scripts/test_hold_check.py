import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
HOLD_CHECK = REPO / "scripts" / "hold_check.py"
PNR_REPORT = REPO / "scripts" / "pnr_report.py"
CASE = REPO / "tests" / "cases" / "hold" / "hold_pair.v"
CROSSINGS = REPO / "tests" / "cases" / "crossing" / "classified.json"

sys.path.insert(0, str(PNR_REPORT.parent))
import pnr_report  # noqa: E402


def run_hold_check(build, *arguments, env=None):
    command = [sys.executable, str(HOLD_CHECK), "--build", str(build), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, env=env, timeout=300)


@pytest.fixture(scope="module")
def logs(tmp_path_factory):
    build = tmp_path_factory.mktemp("hold")
    result = run_hold_check(build)
    assert result.returncode == 0, result.stdout + result.stderr
    return build, result.stdout


# PLANTED CASE
def test_planted_violation_and_clean_variant(logs):
    _, output = logs
    assert "PASS planted: 1 hold violation" in output
    assert "PASS clean: 0 hold violations, nextpnr exit 0" in output
    assert "PASS planted-allow-fail" in output
    assert "3 passed, 0 failed" in output


def test_planted_log_figures(logs):
    build, _ = logs
    figures = pnr_report.parse_log((build / "planted" / "nextpnr.log").read_text())
    assert pnr_report.missing_sections(figures) == []
    assert figures["hold_count"] == 1
    assert figures["hold_worst"] < -0.5
    clean = pnr_report.parse_log((build / "clean" / "nextpnr.log").read_text())
    assert clean["hold_count"] == 0 and clean["hold_worst"] is None


def test_swapped_case_fails(tmp_path):
    # The gate moved to the clean variant: every expectation must fail.
    text = CASE.read_text()
    swapped = text.replace("GATED_CAPTURE ? (clk & gate) : clk", "GATED_CAPTURE ? clk : (clk & gate)")
    assert swapped != text
    case = tmp_path / "hold_pair.v"
    case.write_text(swapped)
    result = run_hold_check(tmp_path / "build", "--case", case)
    assert result.returncode == 1
    assert "FAIL planted:" in result.stdout
    assert "FAIL clean:" in result.stdout
    assert "FAIL planted-allow-fail:" in result.stdout


def test_missing_tool_fails(tmp_path):
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir()
    (bin_dir / "yosys").symlink_to(shutil.which("yosys"))
    env = dict(os.environ, PATH=str(bin_dir))
    result = run_hold_check(tmp_path / "build", env=env)
    assert result.returncode == 1
    assert "FAIL tools: nextpnr-ecp5 not on PATH" in result.stdout


# LOG PARSER ON BROKEN LOGS
def edited(logs, variant, edit):
    build, _ = logs
    return edit((build / variant / "nextpnr.log").read_text())


def test_log_cut_before_routing_is_incomplete(logs):
    text = edited(logs, "clean", lambda t: t[: t.index("Info: Routing complete.")])
    assert "routing complete" in pnr_report.missing_sections(pnr_report.parse_log(text))


def test_log_without_normal_end_is_incomplete(logs):
    text = edited(logs, "clean", lambda t: t.replace("Info: Program finished normally.", ""))
    assert "normal end of program" in pnr_report.missing_sections(pnr_report.parse_log(text))


def test_hold_path_missing_is_unparsed(logs):
    def drop_path(text):
        return "\n".join(line for line in text.splitlines() if "Hold/min time violation for" not in line)
    with pytest.raises(pnr_report.UnparsedLog):
        pnr_report.parse_log(edited(logs, "planted", drop_path))


def test_garbled_fmax_line_is_unparsed(logs):
    with pytest.raises(pnr_report.UnparsedLog):
        pnr_report.parse_log(edited(logs, "clean", lambda t: t.replace("MHz (PASS", "GHz (PASS")))


# RELEASE SUMMARY
def make_seed(logs, folder, seed, variant, status, extra=""):
    build, _ = logs
    folder.mkdir(parents=True)
    # A release seed also needs a routed report for its crossing check. The hold pair has no crossing
    # of its own, so the image's classified case stands in.
    if variant:
        shutil.copy(build / variant / "nextpnr.log", folder / "nextpnr.log")
        shutil.copy(CROSSINGS, folder / "report.json")
    (folder / "exit_status").write_text(f"{status}\n")
    (folder / "command.txt").write_text(f"nextpnr-ecp5 --json none.json --seed {seed}{extra}\n")
    return folder


def release(folders, *extra):
    command = [sys.executable, str(PNR_REPORT), "--release", "--target", "clk=100", *map(str, extra), *folders]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_release_rule_met(logs, tmp_path):
    folders = [make_seed(logs, tmp_path / f"seed{n}", n, "clean", 0) for n in (1, 2, 3, 4)]
    result = release(folders, "--summary", tmp_path / "summary.txt")
    assert result.returncode == 0, result.stdout
    assert "RELEASE RULE MET (passing seeds: 1, 2, 3, 4)" in result.stdout
    assert (tmp_path / "summary.txt").read_text() == result.stdout


def test_release_hold_on_committed_seed_fails(logs, tmp_path):
    folders = [make_seed(logs, tmp_path / "seed1", 1, "planted", 1)]
    folders += [make_seed(logs, tmp_path / f"seed{n}", n, "clean", 0) for n in (2, 3, 4)]
    result = release(folders)
    assert result.returncode == 1
    assert "committed seed 1 does not pass" in result.stdout
    assert "1 hold violations, worst slack" in result.stdout


def test_release_needs_another_seed(logs, tmp_path):
    folders = [make_seed(logs, tmp_path / "seed1", 1, "clean", 0)]
    folders += [make_seed(logs, tmp_path / f"seed{n}", n, "planted", 1) for n in (2, 3, 4)]
    result = release(folders)
    assert result.returncode == 1
    assert "no other seed passes" in result.stdout


def test_release_rejects_allow_fail(logs, tmp_path):
    folders = [make_seed(logs, tmp_path / "seed1", 1, "clean", 0, " --timing-allow-fail")]
    folders += [make_seed(logs, tmp_path / f"seed{n}", n, "clean", 0) for n in (2, 3, 4)]
    result = release(folders)
    assert result.returncode == 1
    assert "forbidden option --timing-allow-fail" in result.stdout


def test_release_reports_a_seed_without_log(logs, tmp_path):
    folders = [make_seed(logs, tmp_path / "seed1", 1, "clean", 0),
               make_seed(logs, tmp_path / "seed2", 2, None, 137),
               make_seed(logs, tmp_path / "seed3", 3, "planted", 1),
               make_seed(logs, tmp_path / "seed4", 4, "clean", 0)]
    result = release(folders)
    assert result.returncode == 0, result.stdout
    assert "no nextpnr.log" in result.stdout
    assert "RELEASE RULE MET (passing seeds: 1, 4)" in result.stdout


def test_release_needs_four_seeds(logs, tmp_path):
    folders = [make_seed(logs, tmp_path / f"seed{n}", n, "clean", 0) for n in (1, 2, 3)]
    result = release(folders)
    assert result.returncode == 1
    assert "four different seeds are needed" in result.stdout


def test_missed_clock_fails(logs, tmp_path):
    folder = make_seed(logs, tmp_path / "seed1", 1, "clean", 0)
    command = [sys.executable, str(PNR_REPORT), "--target", "clk=5000", str(folder)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "MISSED" in result.stdout
