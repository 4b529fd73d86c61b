#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
TOP_MODULE = "pothos_stem_top"
REPO = Path(__file__).resolve().parent.parent
DEFAULT_VERILOG = REPO / "rtl" / "top" / "pothos_stem_top.v"

# Searched only when neither --database nor TRELLIS_DB is given.
DATABASE_PREFIXES = [
    "/usr/local/share/trellis",
    "/usr/share/trellis",
    "/opt/trellis/share/trellis",
]

# PORT LIST
PORT_LIST = """
input  chip0_clk_p
input  chip0_data_p[7:0]
input  chip1_clk_p
input  chip1_data_p[7:0]
input  chip2_clk_p
input  chip2_data_p[7:0]
input  chip3_clk_p
input  chip3_data_p[7:0]
input  ref_clk
output t0_p
output sdram_clk
output sdram_cke
output sdram_cs_n
output sdram_ras_n
output sdram_cas_n
output sdram_we_n
output sdram_ba[1:0]
output sdram_a[11:0]
output sdram_dqm[3:0]
inout  sdram_dq[31:0]
output eth_txc
output eth_tx_ctl
output eth_txd[3:0]
input  eth_rxc
input  eth_rx_ctl
input  eth_rxd[3:0]
output eth_mdc
inout  eth_mdio
output eth_rst_n
input  line_marker
input  frame_marker
input  reset_n
output led[3:0]
"""

# BANK AND STANDARD PLAN
CHIP_BANKS = {0: 7, 1: 6, 2: 2, 3: 3}
SIDE_PARTNER = {7: 6, 6: 7, 2: 3, 3: 2}

# nextpnr gives the first edge clock it promotes in a bank index 0, and each side has one
# divider per index. Chips 0 and 2 therefore put one data pair in the partner bank, which
# takes that bank's ECLK0 and leaves ECLK1 and the second divider to chips 1 and 3.
EDGE_CLOCK_LENDERS = {0: 6, 2: 3}
CONFIG_BANK = 8

PORT_CLOCKS = {
    "chip0_clk_p": 240.0,
    "chip1_clk_p": 240.0,
    "chip2_clk_p": 240.0,
    "chip3_clk_p": 240.0,
    "ref_clk": 40.0,
    "eth_rxc": 125.0,
}

NET_CLOCKS = {
    "path[0].rx_clk": 120.0,
    "path[1].rx_clk": 120.0,
    "path[2].rx_clk": 120.0,
    "path[3].rx_clk": 120.0,
    "core_clk": 90.0,
    "time_clk": 160.0,
    "sdram_clk_int": 100.0,
    "eth_tx_clk": 125.0,
    "eth_rx_clk": 125.0,
}

# LVDS inputs are held to 2.5 V banks as well. nextpnr accepts them in any side
# bank, but we have not confirmed the on-chip termination at 3.3 V.
VCCIO = {
    "LVCMOS33": 3.3, "LVCMOS33D": 3.3, "LVTTL33": 3.3, "LVPECL33": 3.3,
    "LVCMOS25": 2.5, "LVCMOS25D": 2.5, "LVDS": 2.5, "LVDS25E": 2.5,
    "BLVDS25": 2.5, "MLVDS25": 2.5, "SLVS": 2.5, "SUBLVDS": 2.5,
    "LVCMOS18": 1.8, "LVCMOS18D": 1.8, "SSTL18_I": 1.8, "SSTL18_II": 1.8,
    "LVCMOS15": 1.5, "LVCMOS15D": 1.5, "SSTL15_I": 1.5, "SSTL15_II": 1.5,
    "SSTL135_I": 1.35, "SSTL135_II": 1.35,
    "LVCMOS12": 1.2, "LVCMOS12D": 1.2, "HSUL12": 1.2,
}

IOBUF_KEYS = {
    "IO_TYPE", "DIFFRESISTOR", "SLEWRATE", "PULLMODE", "DRIVE", "OPENDRAIN",
    "HYSTERESIS", "CLAMP", "TERMINATION", "VREF", "DIFFDRIVE", "BANK_VCC",
}

SYSCONFIG_KEYS = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT",
    "BACKGROUND_RECONFIG", "DONE_EX", "DONE_OD", "DONE_PULL", "MCCLK_FREQ",
    "TRANSFR", "CONFIG_IOVOLTAGE", "CONFIG_SECURE", "WAKE_UP",
    "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}


class InputError(Exception):
    pass


def port_plan(name):
    chip = re.match(r"chip(\d+)_(clk|data)_p$", name)
    if chip and int(chip.group(1)) in CHIP_BANKS:
        index = int(chip.group(1))
        banks = {CHIP_BANKS[index]}
        if chip.group(2) == "data" and index in EDGE_CLOCK_LENDERS:
            banks.add(EDGE_CLOCK_LENDERS[index])
        return f"chip {index}", banks, "LVDS"
    if name == "ref_clk":
        return "reference clock", {6}, "LVCMOS25"
    if name == "t0_p":
        return "T0 sync", {6}, "LVDS"
    if name.startswith("sdram_"):
        return "SDRAM", {0, 1}, "LVCMOS33"
    if name.startswith("eth_"):
        return "PHY", {0, 1}, "LVCMOS33"
    if name in ("line_marker", "frame_marker", "reset_n", "led"):
        return "board", {4}, "LVCMOS33"
    return None


# PORT LIST READERS
def expand(direction, name, msb, lsb):
    if msb is None:
        return [(name, name, direction)]
    step = 1 if lsb >= msb else -1
    return [(f"{name}[{bit}]", name, direction) for bit in range(msb, lsb + step, step)]


def ports_from_list(text, origin):
    ports = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+([A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?", line)
        if not match:
            raise InputError(f"{origin}:{number}: cannot read port line '{line}'")
        msb = None if match.group(3) is None else int(match.group(3))
        lsb = None if match.group(4) is None else int(match.group(4))
        ports += expand(match.group(1), match.group(2), msb, lsb)
    if not ports:
        raise InputError(f"{origin}: no ports")
    return ports


def balanced(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
    raise InputError("unbalanced parentheses in module header")


def ports_from_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{TOP_MODULE}\b", text)
    if not match:
        raise InputError(f"{path}: module {TOP_MODULE} not found")
    position = match.end()
    rest = text[position:].lstrip()
    position = len(text) - len(rest)
    if rest.startswith("#"):
        open_paren = text.index("(", position)
        _, position = balanced(text, open_paren)
        rest = text[position:].lstrip()
        position = len(text) - len(rest)
    if not rest.startswith("("):
        raise InputError(f"{path}: {TOP_MODULE} has no port list")
    header, _ = balanced(text, position)

    ports = []
    direction = None
    msb = lsb = None
    for item in (part.strip() for part in header.split(",")):
        if not item:
            continue
        declared = re.fullmatch(
            r"(input|output|inout)\s+(?:(?:wire|reg|logic|var|signed|unsigned)\s+)*"
            r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)", item)
        continued = re.fullmatch(r"([A-Za-z_]\w*)", item)
        if declared:
            direction = declared.group(1)
            msb = None if declared.group(2) is None else int(declared.group(2))
            lsb = None if declared.group(3) is None else int(declared.group(3))
            name = declared.group(4)
        elif continued and direction:
            name = continued.group(1)
        else:
            raise InputError(f"{path}: cannot read port declaration '{' '.join(item.split())}'")
        ports += expand(direction, name, msb, lsb)
    if not ports:
        raise InputError(f"{path}: {TOP_MODULE} has no ports")
    return ports


# LPF READER
def parse_lpf(path):
    statements = []
    errors = []
    pending = ""
    pending_line = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if not pending.strip():
            pending_line = number
        pending += " " + line
        while ";" in pending:
            command, pending = pending.split(";", 1)
            if command.strip():
                statements.append((pending_line, command.split()))
            pending_line = number
    if pending.strip():
        errors.append(f"line {pending_line}: statement without ';'")

    constraints = {"locate": {}, "iobuf": {}, "frequency": {}, "count": len(statements)}
    for number, words in statements:
        try:
            read_statement(words, constraints)
        except InputError as error:
            errors.append(f"line {number}: {error}: {' '.join(words)}")
    return constraints, errors


def unquote(word):
    if len(word) >= 2 and word[0] == word[-1] == '"':
        return word[1:-1]
    if '"' in word:
        raise InputError("unbalanced quote")
    return word


def read_statement(words, constraints):
    verb = words[0]
    if verb == "LOCATE":
        if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
            raise InputError("expected LOCATE COMP <port> SITE <pin>")
        port = unquote(words[2])
        if port in constraints["locate"]:
            raise InputError(f"{port} located twice")
        constraints["locate"][port] = unquote(words[4])
    elif verb == "IOBUF":
        if len(words) < 4 or words[1] != "PORT":
            raise InputError("expected IOBUF PORT <port> <key>=<value> ...")
        port = unquote(words[2])
        attributes = constraints["iobuf"].setdefault(port, {})
        for setting in words[3:]:
            key, separator, value = setting.partition("=")
            if not separator or not value:
                raise InputError(f"expected <key>=<value>, got '{setting}'")
            if key not in IOBUF_KEYS:
                raise InputError(f"unknown IOBUF key '{key}'")
            if key in attributes and attributes[key] != value:
                raise InputError(f"{port} {key} set twice")
            attributes[key] = value
    elif verb == "FREQUENCY":
        if len(words) != 5 or words[1] not in ("PORT", "NET"):
            raise InputError("expected FREQUENCY PORT|NET <name> <value> <unit>")
        scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
        if scale is None:
            raise InputError(f"unknown frequency unit '{words[4]}'")
        try:
            value = float(words[3]) * scale
        except ValueError:
            raise InputError(f"bad frequency '{words[3]}'") from None
        target = unquote(words[2])
        if target in constraints["frequency"]:
            raise InputError(f"{target} constrained twice")
        constraints["frequency"][target] = (words[1], value)
    elif verb == "BLOCK":
        if len(words) != 2 or words[1] not in ("ASYNCPATHS", "RESETPATHS"):
            raise InputError("only BLOCK ASYNCPATHS and BLOCK RESETPATHS are read")
    elif verb == "SYSCONFIG":
        for setting in words[1:]:
            key, separator, _ = setting.partition("=")
            if not separator or key not in SYSCONFIG_KEYS:
                raise InputError(f"bad SYSCONFIG setting '{setting}'")
    else:
        raise InputError(f"unknown command '{verb}'")


# TRELLIS DATABASE
def find_database(explicit):
    if explicit:
        candidates = [Path(explicit)]
    elif os.environ.get("TRELLIS_DB"):
        candidates = [Path(os.environ["TRELLIS_DB"])]
    else:
        candidates = []
        ecppack = shutil.which("ecppack")
        if ecppack:
            candidates.append(Path(ecppack).resolve().parent.parent / "share" / "trellis")
        candidates += [Path(prefix) for prefix in DATABASE_PREFIXES]
    for candidate in candidates:
        for root in (candidate / "database", candidate):
            if (root / "ECP5" / DEVICE / "iodb.json").is_file():
                return root
    raise InputError("Trellis database not found in " + ", ".join(str(c) for c in candidates))


def load_device(database):
    iodb = json.loads((database / "ECP5" / DEVICE / "iodb.json").read_text())
    if PACKAGE not in iodb.get("packages", {}):
        raise InputError(f"{DEVICE} iodb has no package {PACKAGE}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    max_row = max(m["row"] for m in iodb["pio_metadata"])
    max_col = max(m["col"] for m in iodb["pio_metadata"])

    pins = {}
    by_location = {}
    for pin, location in iodb["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise InputError(f"pin {pin} has no metadata in iodb")
        if location["col"] == 0:
            side = "L"
        elif location["col"] == max_col:
            side = "R"
        elif location["row"] == 0:
            side = "T"
        elif location["row"] == max_row:
            side = "B"
        else:
            raise InputError(f"pin {pin} is on no edge")
        pins[pin] = {
            "row": key[0], "col": key[1], "pio": key[2], "side": side,
            "bank": metadata[key]["bank"], "function": metadata[key].get("function", ""),
        }
        by_location[key] = pin

    capability = read_pio_capability(database / "ECP5" / "tiledata")
    return pins, by_location, capability


def read_pio_capability(tiledata):
    # Union of the fuzzed buffer modes of every PIC tile on a side.
    capability = {}
    tiles = 0
    for bits in sorted(tiledata.glob("*/bits.db")):
        side = re.search(r"PI[CO]([LRTB])\d", bits.parent.name)
        if not side:
            continue
        tiles += 1
        current = None
        for line in bits.read_text().splitlines():
            if line.startswith("."):
                match = re.match(r"\.config_enum PIO([A-D])\.(BASE_TYPE|DIFFRESISTOR)\b", line)
                current = (side.group(1), match.group(1), match.group(2)) if match else None
            elif current and line.strip():
                option = line.split()[0]
                site = capability.setdefault(current[:2], set())
                if current[2] == "BASE_TYPE":
                    site.add(option)
                elif option != "OFF":
                    site.add("DIFFRESISTOR_" + option)
    if tiles == 0:
        raise InputError(f"no PIC tile data under {tiledata}")
    return capability


# CHECKS
class Report:
    def __init__(self):
        self.results = []

    def add(self, name, problems, summary):
        self.results.append((name, problems))
        print(f"{'FAIL' if problems else 'PASS'} {name}: {summary if not problems else str(len(problems)) + ' problem(s)'}")
        for problem in problems[:40]:
            print(f"    {problem}")
        if len(problems) > 40:
            print(f"    ... {len(problems) - 40} more")

    def failed(self):
        return [name for name, problems in self.results if problems]


CHECK_NAMES = ["ports", "sites", "unique", "frozen", "io-types", "banks", "edge-clocks", "vccio",
               "differential", "clock-pins", "frequencies"]


def complement_of(pins, by_location, site):
    pin = pins[site]
    partner = {"A": "B", "C": "D"}.get(pin["pio"])
    if partner is None:
        return None
    return by_location.get((pin["row"], pin["col"], partner))


def read_frozen(path):
    frozen = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise InputError(f"{path}:{number}: expected '<port> <site>'")
        frozen[fields[0]] = fields[1]
    if not frozen:
        raise InputError(f"{path} holds no pins")
    return frozen


def run_checks(report, ports, constraints, pins, by_location, capability, frozen):
    locate = constraints["locate"]
    iobuf = constraints["iobuf"]
    frequency = constraints["frequency"]
    names = {port for port, _, _ in ports}
    direction = {port: way for port, _, way in ports}
    base = {port: stem for port, stem, _ in ports}

    # every port placed and typed
    problems = []
    for port, _, _ in ports:
        if port not in locate:
            problems.append(f"{port} has no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            problems.append(f"{port} has no IO_TYPE")
    for port in sorted(set(locate) | set(iobuf)):
        if port not in names:
            problems.append(f"{port} is constrained but is not a port")
    report.add("ports", problems, f"{len(ports)} port bits, each with LOCATE and IO_TYPE")

    placed = {port: site for port, site in locate.items() if port in names}

    # sites exist
    problems = [f"{port} on {site}, which is not a {PACKAGE} pin"
                for port, site in sorted(placed.items()) if site not in pins]
    report.add("sites", problems, f"{len(placed)} sites exist in {DEVICE} {PACKAGE}")
    placed = {port: site for port, site in placed.items() if site in pins}

    io_type = {port: iobuf.get(port, {}).get("IO_TYPE") for port in names}
    differential = {port for port in placed if io_type[port] == "LVDS"}

    # no pad used twice
    owner = {}
    problems = []
    for port, site in sorted(placed.items()):
        pads = [site]
        if port in differential:
            partner = complement_of(pins, by_location, site)
            if partner:
                pads.append(partner)
        for pad in pads:
            if pad in owner:
                problems.append(f"{pad} used by {owner[pad]} and {port}")
            else:
                owner[pad] = port
    report.add("unique", problems, f"{len(owner)} pads, none used twice")

    # every port on its frozen ball
    problems = []
    for port, _, _ in ports:
        if port not in frozen:
            problems.append(f"{port} is not in the frozen pin table")
        elif locate.get(port) != frozen[port]:
            problems.append(f"{port} on {locate.get(port)}, frozen on {frozen[port]}")
    report.add("frozen", problems, f"{len(frozen)} ports on the balls of the frozen pin table")

    # planned standard per group
    problems = []
    for port in sorted(names):
        plan = port_plan(base[port])
        if plan is None:
            problems.append(f"{port} belongs to no group of the pin plan")
        elif io_type[port] is not None and io_type[port] != plan[2]:
            problems.append(f"{port} is {io_type[port]}, planned {plan[2]}")
        if io_type[port] is not None and io_type[port] not in VCCIO:
            problems.append(f"{port} has unknown IO_TYPE {io_type[port]}")
    report.add("io-types", problems, "every port has its planned I/O standard")

    # groups in their banks
    problems = []
    for port, site in sorted(placed.items()):
        bank = pins[site]["bank"]
        plan = port_plan(base[port])
        if bank == CONFIG_BANK:
            problems.append(f"{port} on {site} in configuration bank {bank}")
        elif plan and bank not in plan[1]:
            allowed = " or ".join(str(b) for b in sorted(plan[1]))
            problems.append(f"{port} ({plan[0]}) on {site} in bank {bank}, planned bank {allowed}")
    report.add("banks", problems, "chips in banks 7, 6, 2, 3, SDRAM and PHY in banks 0 and 1, board signals in bank 4")

    # edge clock lenders
    problems = []
    for chip, partner in sorted(EDGE_CLOCK_LENDERS.items()):
        lent = [port for port, site in placed.items()
                if port.startswith(f"chip{chip}_data_p") and pins[site]["bank"] == partner]
        if len(lent) != 1:
            problems.append(f"chip {chip} has {len(lent)} data pairs in bank {partner}, needs exactly one")
    report.add("edge-clocks", problems, "chips 0 and 2 each lend one data pair to the partner bank")

    # one VCCIO per bank
    voltages = {}
    for port, site in placed.items():
        if io_type[port] in VCCIO:
            voltages.setdefault(pins[site]["bank"], {}).setdefault(VCCIO[io_type[port]], []).append(port)
    problems = []
    for bank, levels in sorted(voltages.items()):
        if len(levels) > 1:
            detail = ", ".join(f"{level} V ({sorted(users)[0]}{' ...' if len(users) > 1 else ''})"
                               for level, users in sorted(levels.items()))
            problems.append(f"bank {bank} mixes {detail}")
    summary = ", ".join(f"bank {bank} {next(iter(levels))} V" for bank, levels in sorted(voltages.items()))
    report.add("vccio", problems, summary)

    # true pins and buffer capability
    problems = []
    for port, site in sorted(placed.items()):
        pin = pins[site]
        modes = capability.get((pin["side"], pin["pio"]), set())
        attributes = iobuf.get(port, {})
        if port in differential:
            if pin["pio"] not in ("A", "C"):
                problems.append(f"{port} on {site}, which is the complement pin {pin['pio']} of its pair")
                continue
            if complement_of(pins, by_location, site) is None:
                problems.append(f"{port} on {site}, whose complement pin is not bonded in {PACKAGE}")
            way = direction[port]
            if way == "input" and "INPUT_LVDS" not in modes:
                problems.append(f"{port} on {site}: no LVDS input buffer on side {pin['side']} PIO{pin['pio']}")
            if way in ("output", "inout") and "OUTPUT_LVDS" not in modes:
                problems.append(f"{port} on {site}: no true LVDS driver on side {pin['side']} PIO{pin['pio']}")
            if way == "input" and attributes.get("DIFFRESISTOR") != "100":
                problems.append(f"{port} has no DIFFRESISTOR=100")
        if "DIFFRESISTOR" in attributes and attributes["DIFFRESISTOR"] != "OFF":
            if port not in differential or direction[port] != "input":
                problems.append(f"{port} has DIFFRESISTOR but is not an LVDS input")
            elif "DIFFRESISTOR_" + attributes["DIFFRESISTOR"] not in modes:
                problems.append(f"{port} on {site}: DIFFRESISTOR={attributes['DIFFRESISTOR']} not available")
    report.add("differential", problems, f"{len(differential)} LVDS ports on true pins with the buffer they need")

    # clock inputs on clock pins
    problems = []
    clock_ports = set(PORT_CLOCKS) | {t for t, (kind, _) in frequency.items() if kind == "PORT"}
    checked = 0
    for port in sorted(clock_ports):
        if port not in placed:
            continue
        checked += 1
        site = placed[port]
        function = pins[site]["function"]
        if not re.fullmatch(r"PCLKT\d_\d|\w+_GPLL\dT_IN", function):
            problems.append(f"{port} on {site} ({function or 'no clock function'}), not a PCLK or GPLL true input")
            continue
        chip = re.match(r"chip(\d+)_clk_p$", port)
        if chip:
            bank = CHIP_BANKS.get(int(chip.group(1)))
            if not re.fullmatch(rf"PCLKT{bank}_\d", function):
                problems.append(f"{port} on {site} ({function}), must be PCLKT{bank}_x to reach bank {bank} ECLKSYNCB")
    report.add("clock-pins", problems, f"{checked} clock inputs on PCLK or GPLL true inputs")

    # planned frequencies
    problems = []
    for target, (kind, value) in sorted(frequency.items()):
        if kind == "PORT" and target not in names:
            problems.append(f"FREQUENCY PORT {target} names no port")
    for table, kind in ((PORT_CLOCKS, "PORT"), (NET_CLOCKS, "NET")):
        for target, planned in table.items():
            if kind == "PORT" and target not in names:
                continue
            if target not in frequency:
                problems.append(f"{target} has no FREQUENCY {kind}")
            elif abs(frequency[target][1] - planned) > 1e-6 * planned:
                problems.append(f"{target} at {frequency[target][1]:g} MHz, planned {planned:g} MHz")
    report.add("frequencies", problems, f"{len(frequency)} clocks at their planned frequency")


def main():
    parser = argparse.ArgumentParser(description=f"Check an LPF against the {DEVICE} {PACKAGE} pin database.")
    parser.add_argument("lpf")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--top-ports", metavar="FILE", help="port list, one '<direction> <name>[msb:lsb]' a line")
    source.add_argument("--verilog", metavar="FILE", nargs="?", const=str(DEFAULT_VERILOG),
                        help=f"read the ports of {TOP_MODULE} (default file {DEFAULT_VERILOG.relative_to(REPO)})")
    parser.add_argument("--database", metavar="DIR", help="Trellis database folder (else TRELLIS_DB, then standard prefixes)")
    parser.add_argument("--frozen", metavar="FILE", default=str(REPO / "constraints" / "frozen_pins.txt"),
                        help="frozen pin table, one '<port> <site>' a line")
    parser.add_argument("--freeze", metavar="FILE", help="write the LPF's pins as a frozen pin table and stop")
    arguments = parser.parse_args()

    if arguments.freeze:
        constraints, errors = parse_lpf(arguments.lpf)
        if errors:
            print("\n".join(errors))
            return 1
        with open(arguments.freeze, "w") as table:
            table.write("# Frozen pin plan, written by scripts/check_lpf.py --freeze from the LPF.\n")
            table.write("# A port moves only by changing both the LPF and this table.\n")
            for port, site in sorted(constraints["locate"].items()):
                table.write(f"{port} {site}\n")
        return 0

    report = Report()

    try:
        database = find_database(arguments.database)
        pins, by_location, capability = load_device(database)
        banks = sorted({pin["bank"] for pin in pins.values()})
        report.add("database", [], f"{database}, {PACKAGE} has {len(pins)} pins in banks {', '.join(map(str, banks))}")
    except (InputError, OSError, ValueError, KeyError) as error:
        report.add("database", [str(error)], "")
        pins = None

    try:
        if arguments.top_ports:
            ports = ports_from_list(Path(arguments.top_ports).read_text(), arguments.top_ports)
            origin = arguments.top_ports
        elif arguments.verilog:
            ports = ports_from_verilog(arguments.verilog)
            origin = arguments.verilog
        else:
            ports = ports_from_list(PORT_LIST, "built-in list")
            origin = "built-in list"
        report.add("port-list", [], f"{len(ports)} port bits from {origin}")
    except (InputError, OSError) as error:
        report.add("port-list", [str(error)], "")
        ports = None

    try:
        constraints, errors = parse_lpf(arguments.lpf)
        report.add("parse", errors, f"{constraints['count']} statements in {arguments.lpf}")
    except OSError as error:
        report.add("parse", [str(error)], "")
        constraints = None

    try:
        frozen = read_frozen(arguments.frozen)
    except (InputError, OSError) as error:
        report.add("frozen-table", [str(error)], "")
        frozen = None

    if pins is None or ports is None or constraints is None or frozen is None:
        for name in CHECK_NAMES:
            report.add(name, ["not run, an input above is missing"], "")
    else:
        run_checks(report, ports, constraints, pins, by_location, capability, frozen)

    failed = report.failed()
    total = len(report.results)
    if failed:
        print(f"FAILED {len(failed)} of {total} checks: {', '.join(failed)}")
        return 1
    print(f"PASSED {total} of {total} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
