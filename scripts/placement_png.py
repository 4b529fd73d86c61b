#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a small PNG, one colour per unit."""
import argparse
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("rx", r"\.link\.|\.phy\.|rx_link|rx_phy", (40, 90, 220)),
    ("lane", r"\.lane\.", (40, 170, 60)),
    ("acc", r"\.acc\.", (210, 40, 40)),
    ("scan", r"^scan\.|^timebase\.", (240, 150, 20)),
    ("merge", r"^merge\.", (150, 60, 190)),
    ("eth", r"^eth\.|^rgmii\.", (20, 180, 190)),
    ("sdram", r"^store\.|^sdram\.", (230, 200, 0)),
    ("ctrl", r"^ctrl\.", (120, 120, 120)),
]
OTHER = (30, 30, 30)
BACKGROUND = (255, 255, 255)
GRID = (235, 235, 235)


def unit_of(name):
    for unit, pattern, colour in UNITS:
        if re.search(pattern, name):
            return unit, colour
    return "other", OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.routed_json))
    module = next(iter(design["modules"].values()))
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_png: cannot read bel {bel} of {name}")
        placed.append((int(match.group(1)), int(match.group(2)), unit_of(name)))
    if not placed:
        sys.exit("placement_png: no placed cells in the netlist")

    # LFE5U-85F tile grid
    columns = max(128, max(x for x, _, _ in placed) + 1)
    rows = max(96, max(y for _, y, _ in placed) + 1)
    scale = args.scale
    pixels = [[BACKGROUND] * (columns * scale) for _ in range(rows * scale)]
    for y in range(0, rows * scale, 10 * scale):
        pixels[y] = [GRID] * (columns * scale)

    counts = {}
    for x, y, (unit, colour) in placed:
        counts[unit] = counts.get(unit, 0) + 1
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour

    write_png(args.png, columns * scale, rows * scale, pixels)
    legend = ", ".join(f"{unit} {counts.get(unit, 0)}" for unit, _, _ in UNITS + [("other", "", OTHER)])
    print(f"placed cells per unit: {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
