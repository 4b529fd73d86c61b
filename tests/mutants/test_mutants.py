import argparse
import csv
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "mutants.py"
CASES = REPO / "tests" / "cases" / "mutants"
BUILD = REPO / "build" / "mutants" / "tests"

sys.path.insert(0, str(SCRIPT.parent))
import mutants  # noqa: E402


def run_script(*arguments, limit=600):
    command = [sys.executable, str(SCRIPT), *map(str, arguments)]
    return subprocess.run(command, cwd=REPO, capture_output=True, text=True, timeout=limit)


def run_table(table, name, *extra):
    work = BUILD / name
    if work.exists():
        shutil.rmtree(work)
    return run_script("run", "--table", table, "--work", work, *extra)


def verdicts(output):
    return {match.group(1): match.group(2)
            for match in re.finditer(r"^(m\d+) (caught|survived|line gone|equivalent|not built|error)\b",
                                     output, re.M)}


def applied(line, operator):
    """Every replacement text the operator can make of one Verilog line."""
    sites = mutants.verilog_sites(line).get(1, {})
    return [line[:start] + new + line[end:] for start, end, new in sites.get(operator, [])]


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(mutants.COLUMNS)
        for row in rows:
            writer.writerow([row[column] for column in mutants.COLUMNS])


def lane_row(identity, number, replacement):
    original = (REPO / "rtl/lane/lane.v").read_text().split("\n")[number - 1]
    return {"id": identity, "file": "rtl/lane/lane.v", "line": str(number), "original": original,
            "operator": "compare-flip", "replacement": replacement,
            "check": mutants.check_for("rtl/lane/lane.v"), "seed": "0", "status": "", "reason": ""}


# VERILOG OPERATORS
def test_compare_flip_leaves_nonblocking_assignment():
    line = "        ready <= count >= 4'd3;"
    assert applied(line, "compare-flip") == ["        ready <= count < 4'd3;"]


def test_compare_flip_inside_for_header():
    line = "for (stage = 7; stage <= 11; stage = stage + 1)"
    assert applied(line, "compare-flip") == ["for (stage = 7; stage > 11; stage = stage + 1)"]


def test_less_equal_in_continuous_assignment_is_a_comparison():
    line = "assign low = a <= b;"
    assert applied(line, "compare-flip") == ["assign low = a > b;"]
    assert applied(line, "nba-zero") == []


def test_nonblocking_after_condition_and_case_label():
    assert applied("if (write) memory[address] <= data;", "nba-zero") == \
        ["if (write) memory[address] <= '0;"]
    assert applied("default: state <= IDLE;", "nba-negate") == ["default: state <= ~(IDLE);"]
    assert applied("    <= {entry[24], entry[18:0]};", "nba-negate") == \
        ["    <= ~({entry[24], entry[18:0]});"]


def test_nonblocking_zero_skipped_when_already_zero():
    assert applied("valid <= {DEPTH{1'b0}};", "nba-zero") == []
    assert applied("count <= 16'd0;", "nba-zero") == []
    assert applied("count <= 16'd1;", "nba-zero") == ["count <= '0;"]


def test_nonblocking_spanning_lines_is_left_alone():
    assert applied("sum <= a +", "nba-negate") == []


def test_off_by_one_stays_inside_the_width():
    assert applied("x <= 1'b1;", "constant-off-by-one") == ["x <= 1'b0;"]
    assert applied("if (address == 11'h7FF)", "constant-off-by-one") == ["if (address == 11'h7FE)"]
    assert applied("y <= 2'b01;", "constant-off-by-one") == ["y <= 2'b10;", "y <= 2'b00;"]
    assert applied("z = 0;", "constant-off-by-one") == ["z = 1;"]


def test_off_by_one_keeps_a_cast_width_positive():
    assert applied("w = 1'(a);", "constant-off-by-one") == ["w = 2'(a);"]


def test_off_by_one_skips_unknown_digits_and_identifiers():
    assert applied("q <= 4'bx01z;", "constant-off-by-one") == []
    assert applied("p11_4 <= a11;", "constant-off-by-one") == []


def test_plus_minus_only_binary():
    assert applied("x = -y;", "plus-minus-swap") == []
    assert applied("x = a - b;", "plus-minus-swap") == ["x = a + b;"]
    assert applied("w = v[i +: 4];", "plus-minus-swap") == []


def test_and_or_only_binary():
    assert applied("x = &y;", "and-or-swap") == []
    assert applied("x = a & b;", "and-or-swap") == ["x = a | b;"]
    assert applied("x = a || b;", "and-or-swap") == ["x = a && b;"]


def test_condition_invert():
    assert applied("if (a && (b || c)) begin", "condition-invert") == ["if (!(a && (b || c))) begin"]


def test_comments_attributes_and_directives_are_not_mutated():
    text = "// a <= b + 1\n/* c == d\n e < 2 */\n(* keep *) reg [3:0] r;\n`define W 4\nx = y; // z + 1\n"
    sites = mutants.verilog_sites(text)
    assert set(sites) == {4}
    assert sites[4] == {"constant-off-by-one": sites[4]["constant-off-by-one"]}
    assert all(start >= text.split("\n")[3].index("reg") for start, _, _ in sites[4]["constant-off-by-one"])


# CONSTRAINT AND FLOW OPERATORS
def test_lpf_operators():
    text = ('LOCATE COMP "led[0]" SITE "AB25";\nLOCATE COMP "led[1]" SITE "AA25";\n'
            'IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;\nFREQUENCY NET "core_clk" 90 MHZ;\n# SITE "AA24"\n')
    sites = mutants.lpf_sites(text)
    assert set(sites) == {1, 2, 3, 4}
    moved = {new for _, _, new in sites[1]["locate-move"]}
    pins = mutants.package_pins()
    assert moved and "AA25" not in moved and "AB25" not in moved and "AA24" in moved
    assert {pins[site]["bank"] for site in moved} == {pins["AB25"]["bank"]}
    assert {new for _, _, new in sites[3]["io-type-change"]} == set(mutants.IO_STANDARDS) - {"LVCMOS33"}
    assert {new for _, _, new in sites[4]["frequency-change"]} == {"45", "81", "99", "180"}


def test_lpf_site_not_in_package_is_an_error():
    with pytest.raises(mutants.InputError):
        mutants.lpf_sites('LOCATE COMP "led[0]" SITE "ZZ99";\n')


def test_flow_operators():
    text = "synth_ecp5 -nowidelut -top pothos_stem_top -json out.json\n"
    sites = mutants.flow_sites(text, ["lane", "pothos_stem_top"])[1]
    line = text.rstrip("\n")
    dropped = {line[:start] + new + line[end:] for start, end, new in sites["option-drop"]}
    assert dropped == {"synth_ecp5 -top pothos_stem_top -json out.json",
                       "synth_ecp5 -nowidelut -json out.json",
                       "synth_ecp5 -nowidelut -top pothos_stem_top"}
    assert [new for _, _, new in sites["top-rename"]] == ["lane"]


# LINE FINDER
LINES = ["module a;", "x <= y;", "end", "z <= 1;", "end", "w <= z;", "end", "endmodule"]


def test_finder_keeps_a_line_in_place():
    assert mutants.find_line(LINES, 4, "z <= 1;") == (4, "")
    assert mutants.find_line(LINES, 5, "end") == (5, "")


def test_finder_follows_a_moved_line():
    assert mutants.find_line(LINES, 2, "z <= 1;") == (4, "moved from line 2 to 4")
    assert mutants.find_line(LINES, 40, "w <= z;") == (6, "moved from line 40 to 6")


def test_finder_reports_a_gone_line():
    found, note = mutants.find_line(LINES, 4, "z <= 2;")
    assert found is None and "no line reads" in note
    assert mutants.find_line(LINES, 99, "q <= 0;")[0] is None


def test_finder_takes_the_nearest_of_several():
    assert mutants.find_line(LINES, 8, "end") == (7, "3 lines read as recorded, took line 7, nearest to 8")
    assert mutants.find_line(LINES, 2, "end")[0] == 3
    assert mutants.find_line(LINES, 4, "end")[0] == 3  # a tie goes to the earlier line
    assert mutants.find_line(LINES, 60, "end")[0] == 7


# DRAW
def draw(table, seed, count, *patterns):
    return run_script("draw", "--table", table, "--seed", seed, "--count", count, "--files", *patterns)


def test_draw_appends_and_reproduces(tmp_path):
    first, second = tmp_path / "first.csv", tmp_path / "second.csv"
    result = draw(first, 11, 4, "rtl/lane/*.v")
    assert result.returncode == 0, result.stderr
    assert draw(second, 11, 4, "rtl/lane/*.v").returncode == 0
    assert first.read_text() == second.read_text()

    before = first.read_bytes()
    result = draw(first, 12, 2, "constraints/pothos_stem.lpf")
    assert result.returncode == 0, result.stderr
    assert first.read_bytes().startswith(before)

    rows = mutants.read_table(first)
    assert [row["id"] for row in rows] == ["m001", "m002", "m003", "m004", "m005", "m006"]
    for row in rows:
        text = (REPO / row["file"]).read_text().split("\n")
        assert text[int(row["line"]) - 1] == row["original"]
        assert row["replacement"] != row["original"]
        assert row["check"] == mutants.check_for(row["file"])
    assert {row["seed"] for row in rows} == {"11", "12"}
    assert len({(row["file"], row["line"]) for row in rows}) == 6


def test_draw_never_takes_a_line_twice(tmp_path):
    table = tmp_path / "table.csv"
    assert draw(table, 1, 1, "rtl/lane/lane_ram.v").returncode == 0
    total = len(mutants.verilog_sites((REPO / "rtl/lane/lane_ram.v").read_text()))
    assert draw(table, 2, total - 1, "rtl/lane/lane_ram.v").returncode == 0
    result = draw(table, 3, 1, "rtl/lane/lane_ram.v")
    assert result.returncode == 2 and "only 0 lines" in result.stderr


def test_draw_with_one_operator(tmp_path):
    table = tmp_path / "table.csv"
    result = run_script("draw", "--table", table, "--seed", 4, "--count", 3, "--files",
                        "constraints/pothos_stem.lpf", "--operator", "frequency-change")
    assert result.returncode == 0, result.stderr
    rows = mutants.read_table(table)
    assert len(rows) == 3
    for row in rows:
        assert row["operator"] == "frequency-change" and row["original"].startswith("FREQUENCY ")
    result = run_script("draw", "--table", tmp_path / "other.csv", "--seed", 4, "--count", 1,
                        "--files", "constraints/pothos_stem.lpf", "--operator", "nba-zero")
    assert result.returncode == 2 and "does not apply to constraints files" in result.stderr


def test_draw_skips_the_line_of_a_moved_row(tmp_path):
    file = "rtl/lane/lane_ram.v"
    text = (REPO / file).read_text().split("\n")
    sites = mutants.verilog_sites("\n".join(text))
    number = max(sites)
    empty = next(index for index, line in enumerate(text, 1) if index not in sites and index < number)
    start, end, new = next(iter(sites[number].values()))[0]
    operator = next(iter(sites[number]))
    row = {"id": "m001", "file": file, "line": str(empty), "original": text[number - 1],
           "operator": operator, "replacement": text[number - 1][:start] + new + text[number - 1][end:],
           "check": mutants.check_for(file), "seed": "0", "status": "", "reason": ""}
    table = tmp_path / "table.csv"
    write_table(table, [row])
    result = draw(table, 1, len(sites), file)
    assert result.returncode == 2 and f"only {len(sites) - 1} lines" in result.stderr
    assert draw(table, 1, len(sites) - 1, file).returncode == 0
    lines = {int(row["line"]) for row in mutants.read_table(table)[1:]}
    assert number not in lines and len(lines) == len(sites) - 1


def test_draw_refuses_a_used_seed(tmp_path):
    table = tmp_path / "table.csv"
    assert draw(table, 5, 1, "rtl/lane/lane.v").returncode == 0
    before = table.read_bytes()
    result = draw(table, 5, 1, "rtl/lane/lane.v")
    assert result.returncode == 2 and "seed 5" in result.stderr
    assert table.read_bytes() == before


def test_draw_refuses_files_without_a_check(tmp_path):
    result = draw(tmp_path / "table.csv", 1, 1, "sim/primitives/DELAYF.v")
    assert result.returncode == 2 and "no check is named" in result.stderr
    result = draw(tmp_path / "table.csv", 1, 1, "rtl/nothing/*.v")
    assert result.returncode == 2 and "matches no file" in result.stderr
    assert not (tmp_path / "table.csv").exists()


def test_draw_refuses_a_check_that_is_not_a_ci_step(tmp_path, monkeypatch):
    monkeypatch.setattr(mutants, "STEPS", [step for step in mutants.STEPS
                                           if step[1] != mutants.check_for("flow/synth.ys")])
    arguments = argparse.Namespace(table=str(tmp_path / "table.csv"), seed=1, count=1,
                                   files=["flow/synth.ys"], operator=None)
    with pytest.raises(mutants.InputError, match="not a step of scripts/ci.py"):
        mutants.command_draw(arguments)


def test_draw_refuses_a_malformed_table(tmp_path):
    table = tmp_path / "table.csv"
    shutil.copy(CASES / "bad" / "duplicate_id.csv", table)
    before = table.read_bytes()
    result = draw(table, 9, 1, "rtl/lane/lane.v")
    assert result.returncode == 2 and "used twice" in result.stderr
    assert table.read_bytes() == before


# RUN
def test_run_caught():
    result = run_table(CASES / "caught.csv", "caught")
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result.stdout) == {"m001": "caught", "m002": "caught", "m003": "caught"}
    assert "3 caught, 0 survived, 0 line gone, 0 equivalent, 0 not built" in result.stdout


def test_run_fails_on_a_survivor():
    result = run_table(CASES / "survivor.csv", "survivor")
    assert result.returncode == 1
    assert verdicts(result.stdout)["m004"] == "survived"
    assert "FAIL survived: m004" in result.stdout


def lpf_line(text):
    return (REPO / "constraints/pothos_stem.lpf").read_text().split("\n").index(text) + 1


def test_run_finds_moved_lines():
    result = run_table(CASES / "moved.csv", "moved")
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result.stdout) == {"m001": "caught", "m002": "caught", "m003": "caught"}
    frequency = lpf_line('FREQUENCY NET "core_clk" 90 MHZ;')
    standard = lpf_line('IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS33;')
    assert f"constraints/pothos_stem.lpf:{frequency} frequency-change" in result.stdout
    assert f"moved from line 9999 to {frequency}" in result.stdout
    assert f"moved from line 1 to {standard}" in result.stdout
    assert "3 caught, 0 survived, 0 line gone" in result.stdout


def test_run_lets_a_gone_line_leave():
    result = run_table(CASES / "gone.csv", "gone")
    assert result.returncode == 0, result.stdout + result.stderr
    found = verdicts(result.stdout)
    assert found["m004"] == "line gone" and found["m005"] == "line gone"
    assert "3 caught, 0 survived, 2 line gone" in result.stdout
    assert "left the run, line gone: m004 m005" in result.stdout
    assert "no line reads as line 264 did" in result.stdout
    assert not (BUILD / "gone" / "m004").exists()


def test_run_with_too_few_rows_left_fails():
    result = run_table(CASES / "gone_too_few.csv", "gone_too_few")
    assert result.returncode == 1
    assert verdicts(result.stdout)["m003"] == "line gone"
    assert "only 2 faults caught" in result.stdout


def test_run_takes_the_nearest_of_several_lines():
    file = "rtl/acc/acc_ram.v"
    text = (REPO / file).read_text().split("\n")
    original = "            read_data <= memory[read_address];"
    first, second = [index for index, line in enumerate(text, 1) if line == original]
    assert second - first >= 3
    replacement = "            read_data <= '0;"
    row = {"id": "m001", "file": file, "line": str(second - 1), "original": original,
           "operator": "nba-zero", "replacement": replacement, "check": mutants.check_for(file),
           "seed": "0", "status": "", "reason": ""}
    table = BUILD / "several.csv"
    BUILD.mkdir(parents=True, exist_ok=True)
    write_table(table, [row])
    result = run_table(table, "several", "--time-limit", "2")
    assert f"2 lines read as recorded, took line {second}, nearest to {second - 1}" in result.stdout
    assert f"{file}:{second} nba-zero" in result.stdout
    planted = (BUILD / "several" / "m001" / file).read_text().split("\n")
    assert planted[second - 1] == replacement and planted[first - 1] == original


def test_run_skips_equivalent_rows():
    result = run_table(CASES / "equivalent.csv", "equivalent")
    assert result.returncode == 0, result.stdout
    assert verdicts(result.stdout)["m004"] == "equivalent"
    assert not (BUILD / "equivalent" / "m004").exists()


def test_run_lists_a_marked_unbuilt_row():
    result = run_table(CASES / "not_built_marked.csv", "not_built_marked")
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result.stdout)["m004"] == "not built"
    assert "left the run, does not build: m004" in result.stdout
    assert not re.search(r"^FAIL", result.stdout, re.M)


def test_run_needs_three_caught():
    result = run_table(CASES / "too_few.csv", "too_few")
    assert result.returncode == 1
    assert "only 2 faults caught" in result.stdout


def test_run_counts_a_time_out_as_caught():
    result = run_table(CASES / "caught.csv", "time_out", "--time-limit", "0.01")
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("time-out after 0.01 s") == 3


def test_run_needs_a_constraint_or_flow_catch():
    text = (REPO / "rtl/lane/lane.v").read_text().split("\n")
    rows = []
    for number, sites in sorted(mutants.verilog_sites("\n".join(text)).items()):
        if "compare-flip" in sites and len(rows) < 3:
            start, end, new = sites["compare-flip"][0]
            line = text[number - 1]
            rows.append(lane_row(f"m{len(rows) + 1:03d}", number, line[:start] + new + line[end:]))
    table = BUILD / "rtl_only.csv"
    BUILD.mkdir(parents=True, exist_ok=True)
    write_table(table, rows)
    result = run_table(table, "rtl_only", "--time-limit", "2")
    assert result.returncode == 1, result.stdout
    assert set(verdicts(result.stdout).values()) == {"caught"}
    assert "no fault caught in constraints or flow settings" in result.stdout


def test_run_reports_a_fault_that_does_not_build():
    text = (REPO / "rtl/lane/lane.v").read_text().split("\n")
    number = next(index for index, line in enumerate(text, 1) if line.startswith("module lane"))
    table = BUILD / "not_built.csv"
    BUILD.mkdir(parents=True, exist_ok=True)
    write_table(table, [lane_row("m001", number, text[number - 1] + " ((")])
    result = run_table(table, "not_built")
    assert result.returncode == 1
    assert verdicts(result.stdout) == {"m001": "not built"}
    assert "iverilog failed" in result.stdout


def test_run_unknown_id():
    result = run_table(CASES / "caught.csv", "unknown_id", "--ids", "m009")
    assert result.returncode == 2 and "no such rows: m009" in result.stderr


# CHECKS
def test_scene_lists_of_the_top_level_step():
    assert mutants.ci_step(mutants.TOP_SCENES) == mutants.TOP_STEP
    assert mutants.ci_limit(mutants.TOP_SCENES) == mutants.ci_limit(mutants.TOP_STEP)
    assert mutants.ci_step("make -C tests/top run SCENE='back_to_back'") == mutants.TOP_STEP
    for scenes in ("plant_fcs", "faults", "no_such_scene", "back_to_back faults", " "):
        assert mutants.ci_step(f"make -C tests/top run SCENE='{scenes}'") is None
    assert mutants.ci_step("make -C tests/top run SCENE=back_to_back") is None


def test_every_unit_has_a_check():
    for unit in ("rx", "lane", "acc", "scan", "merge", "eth", "ctrl", "common", "top"):
        files = sorted((REPO / "rtl" / unit).glob("*.v"))
        assert files, unit
        for path in files:
            check = mutants.check_for(path.relative_to(REPO).as_posix())
            assert check is not None and mutants.ci_step(check) is not None, path


BAD_TABLES = {
    "header.csv": "header must be",
    "field_count.csv": "9 fields, expected 10",
    "duplicate_id.csv": "id m002 used twice",
    "operator.csv": "does not apply to constraints files",
    "check_not_in_ci.csv": "is not a step of scripts/ci.py",
    "scene_not_in_ci.csv": "is not a step of scripts/ci.py",
    "equivalent_without_reason.csv": "a reason is given exactly when",
    "status.csv": "status 'stale' is not one of",
    "line_number.csv": "is not a positive number",
    "unchanged.csv": "replacement equals the original",
    "outside_path.csv": "not a plain path",
    "empty.csv": "empty table",
    "open_quote.csv": "unexpected end of data",
}


@pytest.mark.parametrize("name", sorted(BAD_TABLES))
def test_malformed_table(name):
    for command in (["run", "--work", BUILD / "malformed"], ["list"]):
        result = run_script(*command, "--table", CASES / "bad" / name)
        assert result.returncode == 2, (command, result.stdout)
        assert BAD_TABLES[name] in result.stderr


def test_missing_table():
    result = run_script("list", "--table", CASES / "no_such_table.csv")
    assert result.returncode == 2 and "no such table" in result.stderr


# COMMITTED TABLE
def test_committed_table_can_pass():
    rows = mutants.read_table(mutants.TABLE)
    found = []
    for row in rows:
        lines = (REPO / row["file"]).read_text().split("\n")
        line, _ = mutants.find_line(lines, int(row["line"]), row["original"])
        if line is not None and row["status"] != "equivalent":
            found.append(row)
    assert len(found) >= mutants.MINIMUM_CAUGHT
    assert any(mutants.kind_of(row["file"]) in ("constraints", "flow") for row in found)
    for unit in ("rx", "lane", "acc", "scan", "merge", "eth", "ctrl", "common", "top"):
        assert any(row["file"].startswith(f"rtl/{unit}/") for row in rows), unit
    assert any(row["operator"] == "frequency-change" for row in found)


def test_list_prints_every_row():
    result = run_script("list", "--table", CASES / "survivor.csv")
    assert result.returncode == 0
    assert "4 rows" in result.stdout
    assert "+ memory[clear_index] <= {WIDTH{1'b1}};" in result.stdout
