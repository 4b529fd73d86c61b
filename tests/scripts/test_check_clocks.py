import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "check_clocks.py"
LPF = REPO / "constraints" / "pothos_stem.lpf"
CASES = REPO / "tests" / "cases" / "clocks"

sys.path.insert(0, str(SCRIPT.parent))
import check_clocks  # noqa: E402

# The release 1.0 names, which no net of the netlist carries
DEAD_NAMES = {f'"path[{chip}].rx_clk"': f'"chip{chip}_rx_clk"' for chip in range(4)}


def lpf_with_dead_names():
    text = LPF.read_text()
    for live, dead in DEAD_NAMES.items():
        assert live in text
        text = text.replace(live, dead)
    return text


def test_committed_lpf_applies_in_full():
    assert check_clocks.problems((CASES / "pack_good.log").read_text(), LPF.read_text()) == []


def test_dead_net_lines_fail():
    found = check_clocks.problems((CASES / "pack_dead_lines.log").read_text(), lpf_with_dead_names())
    assert sum("does not exist in design" in line for line in found) == 4
    assert sum("was not applied by nextpnr" in line for line in found) == 4


@pytest.mark.parametrize("case, words", [
    ("pack_wrong_frequency.log", "applied at 99 MHz"),
    ("pack_missing_derived.log", "eth_txc_clk (125 MHz in the plan) has no constraint"),
    ("pack_cut_short.log", "log ends before packing"),
])
def test_bad_logs_fail(case, words):
    found = check_clocks.problems((CASES / case).read_text(), LPF.read_text())
    assert any(words in line for line in found), found


def test_frequency_changed_in_lpf_and_log_fails_against_plan():
    lpf = LPF.read_text().replace('FREQUENCY NET "time_clk" 160 MHZ;', 'FREQUENCY NET "time_clk" 176 MHZ;')
    log = (CASES / "pack_good.log").read_text().replace("'time_clk' to 160.00 MHz", "'time_clk' to 176.00 MHz")
    found = check_clocks.problems(log, lpf)
    assert found == ["time_clk constrained at 176 MHz, the plan has 160"]


def test_command_line_exit_status(tmp_path):
    good = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "pack_good.log"), "--lpf", str(LPF)],
                          capture_output=True, text=True, timeout=60)
    assert good.returncode == 0, good.stdout
    missing = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.log"), "--lpf", str(LPF)],
                             capture_output=True, text=True, timeout=60)
    assert missing.returncode == 1 and "FAIL" in missing.stdout
