import copy
import json
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
CROSSING_REPORT = REPO / "scripts" / "crossing_report.py"
CASES = REPO / "tests" / "cases" / "crossing"


def run_report(path):
    command = [sys.executable, str(CROSSING_REPORT), str(path)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def edited_case(tmp_path, edit):
    report = json.loads((CASES / "classified.json").read_text())
    nets = copy.deepcopy(report["detailed_net_timings"])
    edit({net["net"]: net for net in nets})
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"detailed_net_timings": nets}))
    return path


def line_of(output, group):
    return next(line for line in output.splitlines() if line.startswith(group + " "))


# CLASSIFIED CROSSINGS
def test_classified_case_passes():
    result = run_report(CASES / "classified.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "5 crossings, 0 missed their bound, 0 without a class" in result.stdout
    assert "1 endpoints on output pins left" in result.stdout
    assert "skew < 11.11 ns met" in line_of(result.stdout, "eth.result_fifo.wr_gray_meta")


def test_every_unbounded_group_prints_class_and_reason():
    result = run_report(CASES / "classified.json")
    expected = {
        "clocks.core_reset": ("reset synchronizer", "asserted asynchronously"),
        "eth.core_side_reset": ("reset synchronizer", "asserted asynchronously"),
        "path[0].phy.edge_sync": ("I/O cell control", "taken asynchronously"),
        "store.hold_to_sdram": ("level", "holds for many destination cycles"),
    }
    for group, (name, reason) in expected.items():
        line = line_of(result.stdout, group)
        assert name in line and reason in line, line


# CROSSINGS THAT MUST FAIL
def test_crossing_without_class_fails():
    result = run_report(CASES / "unclassified.json")
    assert result.returncode == 1
    line = line_of(result.stdout, "eth.packetizer.mode")
    assert "NO CLASS" in line and "no rule covers this crossing" in line
    assert "6 crossings, 0 missed their bound, 1 without a class" in result.stdout


def test_synchronizer_behind_logic_fails(tmp_path):
    def feed_from_lut(nets):
        nets["store_hold"]["driver"] = "ctrl.store_hold_LUT4_Z"
        nets["store_hold"]["port"] = "F"
    result = run_report(edited_case(tmp_path, feed_from_lut))
    assert result.returncode == 1
    assert "NO CLASS" in line_of(result.stdout, "store.hold_to_sdram")


def test_asynchronous_source_into_a_level_synchronizer_fails(tmp_path):
    def make_async(nets):
        nets["store_hold"]["event"] = "<async>"
    result = run_report(edited_case(tmp_path, make_async))
    assert result.returncode == 1
    assert "NO CLASS" in line_of(result.stdout, "store.hold_to_sdram")


def test_reset_from_an_unknown_driver_fails(tmp_path):
    def other_driver(nets):
        nets["eth_rst"]["driver"] = "eth.packetizer.state_TRELLIS_FF_Q"
    result = run_report(edited_case(tmp_path, other_driver))
    assert result.returncode == 1
    assert "NO CLASS" in line_of(result.stdout, "eth.core_side_reset")


def test_gray_skew_over_bound_fails(tmp_path):
    def skewed(nets):
        nets["eth.result_fifo.wr_gray[1]"]["endpoints"][0]["delay"] = [12.0, 12.5]
    result = run_report(edited_case(tmp_path, skewed))
    assert result.returncode == 1
    assert "skew < 11.11 ns MISSED" in line_of(result.stdout, "eth.result_fifo.wr_gray_meta")


def test_report_without_net_timings_fails(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"fmax": {}}))
    result = run_report(path)
    assert result.returncode != 0
    assert "no detailed_net_timings" in result.stderr
