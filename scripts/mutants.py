#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "scripts"))

import check_lpf  # noqa: E402
from ci import STEPS  # noqa: E402

TABLE = REPO / "tests" / "cases" / "mutants" / "table.csv"
WORK = REPO / "build" / "mutants"
COLUMNS = ["id", "file", "line", "original", "operator", "replacement", "check", "seed", "status",
           "reason"]
MINIMUM_CAUGHT = 3
BUILD_LIMIT = 120                          # seconds for the build of an RTL fault
DESIGN_TOP = "pothos_stem_top"
# A row with a status is listed and not run. "not built" keeps the id of a
# fault that does not build, so that no later draw takes that id again.
STATUSES = ["", "equivalent", "not built"]

# OPERATORS
OPERATORS = {
    "rtl": ["compare-flip", "constant-off-by-one", "plus-minus-swap", "and-or-swap",
            "condition-invert", "nba-negate", "nba-zero"],
    "constraints": ["frequency-change", "io-type-change", "locate-move"],
    "flow": ["option-drop", "top-rename"],
}

# CHECKS PER FILE
# The first matching pattern names the check. A file can be drawn only while
# its check is a step of scripts/ci.py or a scene list of the top-level step.
TOP_STEP = "make -C tests/top test"
TOP_SCENES = "make -C tests/top run SCENE='peak_rate reset_core'"
CHECKS = [
    ("rtl/rx/*.v", "make -C tests/rx test"),
    ("rtl/lane/*.v", "make -C tests/lane test"),
    ("rtl/acc/*.v", TOP_SCENES),
    ("rtl/scan/*.v", "make -C tests/scan test"),
    ("rtl/merge/*.v", "make -C tests/merge test"),
    ("rtl/eth/*.v", TOP_SCENES),
    ("rtl/ctrl/*.v", "make -C tests/ctrl test"),
    ("rtl/common/*.v", TOP_SCENES),
    ("rtl/top/*.v", TOP_SCENES),
    ("constraints/pothos_stem.lpf", "python3 scripts/check_lpf.py constraints/pothos_stem.lpf"),
    ("flow/*.ys", "make pack"),
]
SCENE_CHECK = re.compile(r"make -C tests/top run SCENE='([\w ]+)'")
SCENE_LIST = REPO / "tests" / "cases" / "top" / "scenes.toml"

FLIP = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
LOGIC_SWAP = {"&": "|", "|": "&", "&&": "||", "||": "&&"}
IO_STANDARDS = ["LVCMOS33", "LVCMOS25", "LVCMOS18", "LVTTL33", "LVDS", "LVDS25E"]
FREQUENCY_FACTORS = [0.5, 0.9, 1.1, 2.0]
VALUE_OPTIONS = {"-top", "--top", "-json", "-o", "-f", "-l", "-s", "-p", "-run", "-blif", "-edif"}

KEYWORDS = {
    "always", "assign", "begin", "case", "casez", "default", "else", "end", "endcase", "for",
    "if", "initial", "input", "integer", "localparam", "module", "output", "parameter", "reg",
    "signed", "wire", "posedge", "negedge", "or", "logic",
}


class InputError(Exception):
    pass


def kind_of(path):
    if path.endswith((".v", ".sv")):
        return "rtl"
    if path.endswith(".lpf"):
        return "constraints"
    if path.endswith(".ys"):
        return "flow"
    return None


def check_for(path):
    for pattern, command in CHECKS:
        if fnmatch.fnmatchcase(path, pattern):
            return command
    return None


def ci_commands():
    return {step[1] for step in STEPS}


def ci_scenes():
    """Scenes that the top-level step runs, without the bench's own planted faults."""
    try:
        with open(SCENE_LIST, "rb") as handle:
            scenes = tomllib.load(handle).get("scene", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"scene list: {error}") from None
    return {scene.get("name") for scene in scenes
            if scene.get("set") == "ci" and "expect_fail" not in scene}


def ci_step(check):
    """The CI step whose work the check does, or None."""
    if check in ci_commands():
        return check
    match = SCENE_CHECK.fullmatch(check)
    if match and TOP_STEP in ci_commands():
        names = match.group(1).split()
        if names and set(names) <= ci_scenes():
            return TOP_STEP
    return None


def ci_limit(check):
    step = ci_step(check)
    return next(step_row[2] for step_row in STEPS if step_row[1] == step)


def tracked_files(root):
    try:
        result = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True,
                                timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"git ls-files failed: {error}") from None
    if result.returncode != 0:
        raise InputError("git ls-files failed: " + result.stderr.decode(errors="replace").strip())
    return [name for name in result.stdout.decode().split("\0") if name]


# VERILOG LINES
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<operator><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|\+:|-:|\*\*|->|.)
""", re.X)
SIZED = re.compile(r"(?:(\d[\d_]*)\s*)?'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)")
ZERO = re.compile(r"\d*'[sS]?[bBoOdDhH]0+|0+|'0|\{\w+\{\d*'[sS]?[bBoOdDhH]0+\}\}")
ATTRIBUTE = re.compile(r"\(\*(?!\s*\))")


class Token:
    def __init__(self, kind, value, start, end):
        self.kind, self.value, self.start, self.end = kind, value, start, end


def blank_comments(text):
    # Comments, attributes and strings become spaces, so offsets still match the source.
    out = list(text)
    state = None
    index = 0
    while index < len(text):
        pair = text[index:index + 2]
        if state is None:
            if pair in ("//", "/*"):
                state = "line" if pair == "//" else "block"
            elif ATTRIBUTE.match(text, index):
                state = "attribute"
            elif text[index] == '"':
                state = "string"
                out[index] = " "
                index += 1
                continue
            else:
                index += 1
                continue
            out[index] = out[index + 1] = " "
            index += 2
            continue
        if state == "line" and text[index] == "\n":
            state = None
        elif (state, pair) in (("block", "*/"), ("attribute", "*)")):
            out[index] = out[index + 1] = " "
            state = None
            index += 2
            continue
        elif state == "string" and text[index] == "\\":
            out[index] = " "
            index += 1
            if index < len(text) and text[index] != "\n":
                out[index] = " "
        elif state == "string" and text[index] == '"':
            state = None
        if index < len(text) and text[index] != "\n":
            out[index] = " "
        index += 1
    return "".join(out)


def tokenize(code):
    return [Token(match.lastgroup, match.group(), match.start(), match.end())
            for match in TOKEN.finditer(code) if match.lastgroup != "space"]


def matching(tokens, index, step):
    pairs = {"(": ")", "[": "]", "{": "}"}
    opening = tokens[index].value
    closing = pairs.get(opening) or {value: key for key, value in pairs.items()}[opening]
    depth = 0
    while 0 <= index < len(tokens):
        if tokens[index].value == opening:
            depth += 1
        elif tokens[index].value == closing:
            depth -= 1
            if depth == 0:
                return index
        index += step
    return None


def ends_statement_start(tokens, position):
    """True when the token at position can stand right before the target of an assignment."""
    if position < 0:
        return True
    previous = tokens[position]
    if previous.value in (";", ":", "begin", "else"):
        return True
    if previous.value == ")":
        opening = matching(tokens, position, -1)
        return opening is not None and opening >= 1 and tokens[opening - 1].value in ("if", "@")
    return False


def assignment_target_before(tokens, index):
    position = index - 1
    if position < 0:
        return True
    if tokens[position].value == "}":
        opening = matching(tokens, position, -1)
        if opening is None:
            return False
        return ends_statement_start(tokens, opening - 1)
    while position >= 0 and tokens[position].value == "]":
        opening = matching(tokens, position, -1)
        if opening is None:
            return False
        position = opening - 1
    if position < 0 or tokens[position].kind != "name" or tokens[position].value in KEYWORDS:
        return False
    position -= 1
    while position >= 1 and tokens[position].value == "." and tokens[position - 1].kind == "name":
        position -= 2
    return ends_statement_start(tokens, position)


def nonblocking(tokens):
    """Index of the nonblocking assignment on the line, or None."""
    depth = 0
    for index, token in enumerate(tokens):
        if token.value in ("(", "[", "{"):
            depth += 1
        elif token.value in (")", "]", "}"):
            depth -= 1
        elif token.value == "<=" and depth == 0:
            return index if assignment_target_before(tokens, index) else None
    return None


def format_number(value, radix, width, upper):
    if radix == 10:
        return str(value)
    digits = format(value, {2: "b", 8: "o", 16: "x"}[radix]).rjust(width, "0")
    return digits.upper() if upper else digits


def off_by_one(text, following):
    match = SIZED.fullmatch(text)
    if match:
        size, _, base, digits = match.groups()
        clean = digits.replace("_", "")
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        try:
            value = int(clean, radix)
        except ValueError:
            return []
        limit = (1 << int(size.replace("_", ""))) - 1 if size else None
        prefix = text[:match.start(4)]
        upper = any(character.isupper() for character in clean)
        return [prefix + format_number(value + step, radix, len(clean), upper) for step in (1, -1)
                if value + step >= 0 and (limit is None or value + step <= limit)]
    if re.fullmatch(r"\d[\d_]*", text):
        value = int(text.replace("_", ""))
        minimum = 1 if following is not None and following.value == "'" else 0
        return [str(value + step) for step in (1, -1) if value + step >= minimum]
    return []


def verilog_line_sites(source, code):
    tokens = tokenize(code)
    sites = {operator: [] for operator in OPERATORS["rtl"]}
    assignment = nonblocking(tokens)

    for index, token in enumerate(tokens):
        before = tokens[index - 1] if index else None
        after = tokens[index + 1] if index + 1 < len(tokens) else None
        binary = before is not None and (
            (before.kind in ("name", "number") and before.value not in KEYWORDS)
            or before.value in (")", "]", "}"))

        if token.kind == "operator":
            if token.value in FLIP and index != assignment:
                sites["compare-flip"].append((token.start, token.end, FLIP[token.value]))
            if binary and token.value in ("+", "-"):
                sites["plus-minus-swap"].append((token.start, token.end,
                                                 "-" if token.value == "+" else "+"))
            if binary and token.value in LOGIC_SWAP:
                sites["and-or-swap"].append((token.start, token.end, LOGIC_SWAP[token.value]))

        elif token.kind == "number" and not (before is not None and before.value == "'"):
            for new in off_by_one(token.value, after):
                sites["constant-off-by-one"].append((token.start, token.end, new))

        elif token.value == "if" and after is not None and after.value == "(":
            closing = matching(tokens, index + 1, 1)
            if closing is not None:
                start, end = after.end, tokens[closing].start
                sites["condition-invert"].append((start, end, "!(" + source[start:end] + ")"))

    if assignment is not None:
        depth = 0
        for index in range(assignment + 1, len(tokens)):
            value = tokens[index].value
            if value in ("(", "[", "{"):
                depth += 1
            elif value in (")", "]", "}"):
                depth -= 1
            elif value == ";" and depth == 0:
                if index > assignment + 1:
                    start, end = tokens[assignment + 1].start, tokens[index - 1].end
                    right = source[start:end]
                    sites["nba-negate"].append((start, end, "~(" + right + ")"))
                    if not ZERO.fullmatch(re.sub(r"\s+", "", right)):
                        sites["nba-zero"].append((start, end, "'0"))
                break

    return {operator: edits for operator, edits in sites.items() if edits}


def verilog_sites(text):
    result = {}
    sources = text.split("\n")
    codes = blank_comments(text).split("\n")
    for number, (source, code) in enumerate(zip(sources, codes), 1):
        if not code.strip() or code.lstrip().startswith("`"):
            continue
        sites = verilog_line_sites(source, code)
        if sites:
            result[number] = sites
    return result


# CONSTRAINT LINES
_pins = None


def package_pins():
    global _pins
    if _pins is None:
        try:
            database = check_lpf.find_database(None)
            _pins, _, _ = check_lpf.load_device(database)
        except (check_lpf.InputError, OSError, ValueError, KeyError) as error:
            raise InputError(f"pin database: {error}") from None
    return _pins


def lpf_sites(text):
    result = {}
    lines = text.split("\n")
    codes = [line.split("#", 1)[0] for line in lines]
    used = {match.group(1) for code in codes
            for match in re.finditer(r'\bSITE\s+"([^"]+)"', code)}

    for number, code in enumerate(codes, 1):
        sites = {}

        frequency = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([0-9.]+)\s', code)
        if frequency:
            value = float(frequency.group(1))
            edits = []
            for factor in FREQUENCY_FACTORS:
                new = f"{value * factor:.6g}"
                if float(new) != value:
                    edits.append((frequency.start(1), frequency.end(1), new))
            sites["frequency-change"] = edits

        io_type = re.search(r"\bIO_TYPE=(\w+)", code) if code.lstrip().startswith("IOBUF") else None
        if io_type:
            sites["io-type-change"] = [(io_type.start(1), io_type.end(1), standard)
                                       for standard in IO_STANDARDS if standard != io_type.group(1)]

        locate = re.match(r'\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', code)
        if locate:
            pins = package_pins()
            site = locate.group(1)
            if site not in pins:
                raise InputError(f"line {number}: site {site} is not a pin of the package")
            bank = pins[site]["bank"]
            free = sorted(pin for pin, data in pins.items() if data["bank"] == bank and pin not in used)
            sites["locate-move"] = [(locate.start(1), locate.end(1), pin) for pin in free]

        sites = {operator: edits for operator, edits in sites.items() if edits}
        if sites:
            result[number] = sites
    return result


# FLOW LINES
def design_modules():
    modules = set()
    for name in tracked_files(REPO):
        if name.startswith("rtl/") and name.endswith((".v", ".sv")):
            text = blank_comments((REPO / name).read_text())
            modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return sorted(modules)


def flow_sites(text, modules):
    result = {}
    for number, line in enumerate(text.split("\n"), 1):
        code = line.split("#", 1)[0]
        words = [(match.group(), match.start(), match.end()) for match in re.finditer(r"\S+", code)]
        sites = {"option-drop": [], "top-rename": []}
        for index, (word, start, end) in enumerate(words):
            if not re.fullmatch(r"--?[A-Za-z][\w-]*", word):
                continue
            takes_value = word in VALUE_OPTIONS and index + 1 < len(words)
            stop = words[index + 1][2] if takes_value else end
            begin = words[index - 1][2] if index else start
            sites["option-drop"].append((begin, stop, ""))
            if word in ("-top", "--top") and takes_value:
                name, name_start, name_end = words[index + 1]
                sites["top-rename"] += [(name_start, name_end, module) for module in modules
                                        if module != name]
        sites = {operator: edits for operator, edits in sites.items() if edits}
        if sites:
            result[number] = sites
    return result


def sites_for_file(path):
    text = (REPO / path).read_text()
    kind = kind_of(path)
    if kind == "rtl":
        return verilog_sites(text)
    if kind == "constraints":
        return lpf_sites(text)
    return flow_sites(text, design_modules())


# TABLE
def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such table")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, strict=True)
        try:
            header = next(reader)
        except StopIteration:
            raise InputError(f"{path}: empty table") from None
        except csv.Error as error:
            raise InputError(f"{path}:1: {error}") from None
        if header != COLUMNS:
            raise InputError(f"{path}:1: header must be {','.join(COLUMNS)}")
        rows = []
        identities = set()
        while True:
            try:
                fields = next(reader)
            except StopIteration:
                break
            except csv.Error as error:
                raise InputError(f"{path}:{reader.line_num}: {error}") from None
            where = f"{path}:{reader.line_num}"
            if len(fields) != len(COLUMNS):
                raise InputError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            check_row(row, where, identities)
            identities.add(row["id"])
            rows.append(row)
    return rows


def check_row(row, where, identities):
    if any("\n" in value or "\r" in value for value in row.values()):
        raise InputError(f"{where}: a field holds a line break")
    if not re.fullmatch(r"m\d{3,}", row["id"]):
        raise InputError(f"{where}: id '{row['id']}' is not m followed by three or more digits")
    if row["id"] in identities:
        raise InputError(f"{where}: id {row['id']} used twice")
    file = row["file"]
    if file.startswith("/") or ".." in Path(file).parts or Path(file).as_posix() != file:
        raise InputError(f"{where}: file '{file}' is not a plain path inside the repository")
    kind = kind_of(file)
    if kind is None:
        raise InputError(f"{where}: no operators for file '{file}'")
    if not re.fullmatch(r"[1-9]\d*", row["line"]):
        raise InputError(f"{where}: line '{row['line']}' is not a positive number")
    if row["operator"] not in OPERATORS[kind]:
        raise InputError(f"{where}: operator '{row['operator']}' does not apply to {kind} files")
    if row["original"] == row["replacement"]:
        raise InputError(f"{where}: replacement equals the original line")
    if ci_step(row["check"]) is None:
        raise InputError(f"{where}: check '{row['check']}' is not a step of scripts/ci.py"
                         " or a scene list of its top-level testbench")
    if not re.fullmatch(r"-?\d+", row["seed"]):
        raise InputError(f"{where}: seed '{row['seed']}' is not a number")
    if row["status"] not in STATUSES:
        raise InputError(f"{where}: status '{row['status']}' is not one of: empty, "
                         + ", ".join(STATUSES[1:]))
    if bool(row["status"]) != bool(row["reason"].strip()):
        raise InputError(f"{where}: a reason is given exactly when the row has a status")


# DRAW
def changed_lines(file, since):
    """Line numbers of the working file that differ from the file at commit since."""
    result = subprocess.run(["git", "diff", "-U0", since, "--", file], cwd=REPO, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"git diff {since} -- {file}: {result.stderr.strip()}")
    lines = set()
    for hunk in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", result.stdout, re.M):
        start, count = int(hunk.group(1)), int(hunk.group(2) or 1)
        lines.update(range(start, start + count))
    return lines


def command_draw(arguments):
    table = Path(arguments.table)
    rows = read_table(table) if table.exists() else []
    if any(int(row["seed"]) == arguments.seed for row in rows):
        raise InputError(f"seed {arguments.seed} was used by an earlier draw, take a new one")
    if arguments.count < 1:
        raise InputError("--count must be at least 1")
    operator = arguments.operator
    if operator is not None and not any(operator in names for names in OPERATORS.values()):
        raise InputError(f"no operator '{operator}'")

    tracked = set(tracked_files(REPO))
    files = set()
    for pattern in arguments.files:
        matches = sorted(glob.glob(pattern, root_dir=REPO))
        if not matches:
            raise InputError(f"'{pattern}' matches no file")
        files.update(matches)
    for file in sorted(files):
        if file not in tracked:
            raise InputError(f"{file} is not tracked by git, so no run would see it")
        if kind_of(file) is None:
            raise InputError(f"{file}: no operators for this kind of file")
        check = getattr(arguments, "check", None) or check_for(file)
        if check is None:
            raise InputError(f"{file}: no check is named for this file")
        if ci_step(check) is None:
            raise InputError(f"{file}: its check '{check}' is not a step of scripts/ci.py yet")
        if operator is not None and operator not in OPERATORS[kind_of(file)]:
            raise InputError(f"{file}: operator '{operator}' does not apply to {kind_of(file)} files")

    # A row holds the line where its text is now, not the number it was drawn at.
    taken = set()
    for row in rows:
        if row["file"] in files:
            found, _ = find_line((REPO / row["file"]).read_text().split("\n"), int(row["line"]),
                                 row["original"])
            if found is not None:
                taken.add((row["file"], found))
    since = getattr(arguments, "changed_since", None)
    match = getattr(arguments, "match", None)
    candidates = []
    for file in sorted(files):
        changed = changed_lines(file, since) if since else None
        text = (REPO / file).read_text().split("\n")
        for number, sites in sorted(sites_for_file(file).items()):
            if (file, number) in taken or (operator is not None and operator not in sites):
                continue
            if changed is not None and number not in changed:
                continue
            if match is not None and match not in text[number - 1]:
                continue
            candidates.append((file, number, sites))
    if len(candidates) < arguments.count:
        raise InputError(f"only {len(candidates)} lines can take a new fault")

    generator = random.Random(arguments.seed)
    picks = generator.sample(candidates, arguments.count)
    number = max((int(row["id"][1:]) for row in rows), default=0)
    drawn = []
    for file, line, sites in picks:
        chosen = generator.choice([name for name in OPERATORS[kind_of(file)] if name in sites
                                   and operator in (None, name)])
        start, end, new = generator.choice(sites[chosen])
        original = (REPO / file).read_text().split("\n")[line - 1]
        number += 1
        drawn.append({
            "id": f"m{number:03d}", "file": file, "line": str(line), "original": original,
            "operator": chosen, "replacement": original[:start] + new + original[end:],
            "check": getattr(arguments, "check", None) or check_for(file), "seed": str(arguments.seed),
            "status": "", "reason": "",
        })

    # Append only. Rows already in the table are never written again.
    new_table = not table.exists()
    if not new_table:
        with open(table, "rb") as handle:
            handle.seek(0, os.SEEK_END)
            if handle.tell():
                handle.seek(-1, os.SEEK_END)
                if handle.read(1) != b"\n":
                    raise InputError(f"{table}: last line has no line break")
    table.parent.mkdir(parents=True, exist_ok=True)
    with open(table, "a", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        if new_table:
            writer.writerow(COLUMNS)
        for row in drawn:
            writer.writerow([row[column] for column in COLUMNS])
    for row in drawn:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")
    return 0


# LIST
def command_list(arguments):
    rows = read_table(arguments.table)
    for row in rows:
        status = f" {row['status']}: {row['reason']}" if row["status"] else ""
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']} (seed {row['seed']})"
              f" check: {row['check']}{status}")
        print(f"    - {row['original'].strip()}")
        print(f"    + {row['replacement'].strip()}")
    print(f"{len(rows)} rows")
    return 0


# LINE FINDER
def find_line(lines, number, original):
    """Line number where the recorded text stands now, or None, and a note on how it was found."""
    if 1 <= number <= len(lines) and lines[number - 1] == original:
        return number, ""
    matches = [index for index, line in enumerate(lines, 1) if line == original]
    if not matches:
        return None, f"no line reads as line {number} did"
    if len(matches) == 1:
        return matches[0], f"moved from line {number} to {matches[0]}"
    # Ties go to the earlier line.
    nearest = min(matches, key=lambda index: (abs(index - number), index))
    return nearest, f"{len(matches)} lines read as recorded, took line {nearest}, nearest to {number}"


# RUN
def execute(command, cwd, limit, shell=True):
    process = subprocess.Popen(command, shell=shell, cwd=cwd, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, errors="replace",
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=limit)
        return process.returncode, output, False
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        return None, output, True


def build_verilog(copy):
    # The whole design is built, because a unit's files instantiate the common
    # cells and the top level instantiates the vendor primitives.
    sources = sorted(str(path) for path in (copy / "rtl").rglob("*") if path.suffix in (".v", ".sv"))
    sources += sorted(str(path) for path in (copy / "sim" / "primitives").glob("*.v"))
    output_dir = copy / "build" / "mutant"
    output_dir.mkdir(parents=True, exist_ok=True)
    commands = [
        ["iverilog", "-g2012", "-s", DESIGN_TOP, "-o", str(output_dir / "build.vvp")] + sources,
        ["verilator", "--lint-only", "-Wno-fatal", "--top-module", DESIGN_TOP] + sources,
    ]
    log = ""
    for command in commands:
        code, output, timed_out = execute(command, copy, BUILD_LIMIT, shell=False)
        log += f"$ {' '.join(command)}\n{output}"
        if timed_out or code != 0:
            return False, log, f"{command[0]} {'timed out' if timed_out else 'failed'}"
    return True, log, ""


def failure_summary(output):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    first = next((line.rstrip(": ") for line in lines if re.match(r"FAIL\b|error:|%Error|%Warning", line)), None)
    if first is not None:
        first = re.sub(r"(?<![\w.])/\S*/", "", first)
    total = next((line for line in reversed(lines)
                  if re.match(r"\d+ passed, \d+ failed|FAILED \d+ of \d+", line)), None)
    parts = [part[:100] for part in (total, first) if part]
    return ", ".join(parts) if parts else (lines[-1][:100] if lines else "no output")


def run_row(row, tracked, work, limit):
    """Verdict, detail, seconds and the line the fault went into."""
    start = time.monotonic()
    # Without --time-limit a check gets the time that CI gives it, so a slow
    # machine cannot turn a survivor into a time-out.
    limit = limit or ci_limit(row["check"])
    number = int(row["line"])
    if row["status"]:
        return row["status"], row["reason"], 0.0, number

    if row["file"] not in tracked or not (REPO / row["file"]).is_file():
        return "line gone", f"{row['file']} is gone", time.monotonic() - start, number
    lines = (REPO / row["file"]).read_text().split("\n")
    found, note = find_line(lines, number, row["original"])
    if found is None:
        return "line gone", note, time.monotonic() - start, number

    copy = work / row["id"]
    if copy.exists():
        shutil.rmtree(copy)
    for name in tracked:
        if (REPO / name).is_file():
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(REPO / name, target)
    path = copy / row["file"]
    lines = path.read_text().split("\n")
    lines[found - 1] = row["replacement"]
    path.write_text("\n".join(lines))
    note = f"{note}, " if note else ""

    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    log = ""
    if kind_of(row["file"]) == "rtl":
        built, log, why = build_verilog(copy)
        if not built:
            (logs / f"{row['id']}.log").write_text(log)
            return "not built", note + why, time.monotonic() - start, found

    code, output, timed_out = execute(row["check"], copy, limit)
    (logs / f"{row['id']}.log").write_text(log + f"$ {row['check']}\n{output}")
    seconds = time.monotonic() - start
    if timed_out:
        return "caught", f"{note}time-out after {limit:g} s", seconds, found
    if code == 0:
        return "survived", f"{note}check passed", seconds, found
    return "caught", f"{note}exit {code}, {failure_summary(output)}", seconds, found


# Unit test suites that take several minutes, started before the short ones
LONG_CHECKS = ("make -C tests/rx", "make -C tests/scan", "make -C tests/eth", "make -C tests/ctrl")


def cost(row):
    """Order of start: the top-level testbench first, then the long unit tests, the other unit tests and the
    quick checks."""
    if row["check"].startswith("make -C tests/top"):
        return 0
    if row["check"].startswith(LONG_CHECKS):
        return 1
    return 2 if row["check"].startswith("make") else 3


def command_run(arguments):
    rows = read_table(arguments.table)
    if arguments.ids:
        known = {row["id"] for row in rows}
        unknown = [identity for identity in arguments.ids if identity not in known]
        if unknown:
            raise InputError(f"no such rows: {' '.join(unknown)}")
        rows = [row for row in rows if row["id"] in arguments.ids]
    if not rows:
        raise InputError("the table has no rows")
    if arguments.jobs < 1 or (arguments.time_limit is not None and arguments.time_limit <= 0):
        raise InputError("--jobs and --time-limit must be positive")

    tracked = tracked_files(REPO)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    verdicts = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_row, row, tracked, work, arguments.time_limit): row
                   for row in sorted(rows, key=cost)}
        for future in as_completed(futures):
            row = futures[future]
            try:
                verdict, detail, seconds, line = future.result()
            except Exception as error:  # a row that cannot be set up fails the run
                verdict, detail, seconds, line = "error", f"{type(error).__name__}: {error}", 0.0, row["line"]
            verdicts[row["id"]] = verdict
            print(f"{row['id']} {verdict:<10} {row['file']}:{line} {row['operator']}"
                  f" ({seconds:.0f} s) {detail}", flush=True)

    def named(verdict):
        return [row["id"] for row in rows if verdicts[row["id"]] == verdict]

    caught = named("caught")
    print(f"{len(caught)} caught, {len(named('survived'))} survived, {len(named('line gone'))} line gone, "
          f"{len(named('equivalent'))} equivalent, {len(named('not built'))} not built"
          + (f", {len(named('error'))} errors" if named("error") else ""))

    # A row whose line is gone leaves the run. It is removed from the table
    # with the reason in the same commit, and a new draw replaces it.
    if named("line gone"):
        print(f"left the run, line gone: {' '.join(named('line gone'))}")
    marked = {row["id"] for row in rows if row["status"]}
    if set(named("not built")) & marked:
        print(f"left the run, does not build: {' '.join(sorted(set(named('not built')) & marked))}")
    problems = []
    for verdict, text in (("survived", "survived"), ("not built", "do not build"),
                          ("error", "could not be run")):
        found = [identity for identity in named(verdict) if identity not in marked]
        if found:
            problems.append(f"{text}: {' '.join(found)}")
    if len(caught) < MINIMUM_CAUGHT:
        problems.append(f"only {len(caught)} faults caught, at least {MINIMUM_CAUGHT} needed")
    if not any(kind_of(row["file"]) in ("constraints", "flow") for row in rows if row["id"] in caught):
        problems.append("no fault caught in constraints or flow settings")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Planted faults: draw, list and run.")
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("draw", help="append newly drawn faults to the table")
    draw.add_argument("--count", type=int, required=True)
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--files", nargs="+", required=True, metavar="GLOB")
    draw.add_argument("--operator", help="draw only lines that this operator applies to")
    draw.add_argument("--check", help="a CI step that runs in place of the file's own check")
    draw.add_argument("--changed-since", metavar="COMMIT", help="draw only lines added or changed since COMMIT")
    draw.add_argument("--match", metavar="TEXT", help="draw only lines that contain TEXT")
    draw.add_argument("--table", default=str(TABLE))

    run = commands.add_parser("run", help="build each fault in a copy and expect its check to fail")
    run.add_argument("--ids", nargs="+")
    run.add_argument("--table", default=str(TABLE))
    run.add_argument("--work", default=str(WORK))
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--time-limit", type=float, help="seconds per check, else the CI step's limit")

    listing = commands.add_parser("list", help="print the table")
    listing.add_argument("--table", default=str(TABLE))

    arguments = parser.parse_args()
    try:
        return {"draw": command_draw, "run": command_run, "list": command_list}[arguments.command](arguments)
    except InputError as error:
        print(f"mutants: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
