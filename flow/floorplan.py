# Run by nextpnr-ecp5 with --pre-place: checks the edge-clock sites and anchors each chip's path in its quadrant.
import re

# EDGE CLOCK SITES
# nextpnr 0.11.1 picks these while packing and ignores a BEL attribute on ECLKSYNCB and CLKDIVF,
# so they cannot be locked. The run stops here instead when the packer chose differently.
EDGE_SITES = {
    "path[0].phy.edge_sync": "X0/Y46/ECLKSYNC0_BK7",
    "path[0].phy.divider": "X0/Y46/CLKDIV0",
    "path[1].phy.edge_sync": "X0/Y47/ECLKSYNC1_BK6",
    "path[1].phy.divider": "X0/Y46/CLKDIV1",
    "path[2].phy.edge_sync": "X126/Y46/ECLKSYNC0_BK2",
    "path[2].phy.divider": "X126/Y46/CLKDIV0",
    "path[3].phy.edge_sync": "X126/Y47/ECLKSYNC1_BK3",
    "path[3].phy.divider": "X126/Y46/CLKDIV1",
}

for name, site in EDGE_SITES.items():
    cell = ctx.cells[name]
    placed = str(cell.bel) if cell.bel is not None else str(cell.attrs["BEL"]) if "BEL" in cell.attrs else ""
    print("floorplan: %-24s %s" % (name, placed))
    if placed != site:
        raise RuntimeError("floorplan: %s is at %s, the pin plan needs %s" % (name, placed, site))

# CHIP QUADRANTS
# x0, y0, x1, y1 in tiles. Rows 0 to 11 stay free for the SDRAM and PHY logic under the top banks.
# Only the block RAMs and multipliers of each path are held. Their logic follows them, whereas a
# region on the logic cells left the static placer's legaliser without an end (carry chains and
# distributed RAM are clusters whose members synthesis names apart).
QUADRANTS = {
    0: (1, 12, 50, 46),
    1: (1, 47, 50, 94),
    2: (76, 12, 125, 46),
    3: (76, 47, 125, 94),
}
UNIT = re.compile(r"^path\[(\d)\]\.(link|lane|acc)\.")

for chip, (x0, y0, x1, y1) in QUADRANTS.items():
    ctx.createRectangularRegion("chip%d" % chip, x0, y0, x1, y1)

held = {chip: 0 for chip in QUADRANTS}
for name, cell in ctx.cells:
    match = UNIT.match(name)
    if match and cell.type in ("DP16KD", "MULT18X18D") and cell.bel is None:
        chip = int(match.group(1))
        ctx.constrainCellToRegion(name, "chip%d" % chip)
        held[chip] += 1

for chip, count in held.items():
    print("floorplan: chip%d quadrant %s holds %d block RAMs and multipliers" % (chip, QUADRANTS[chip], count))
