# Floorplan: the fourth run's netlist placed again with each chip's path in its quadrant

Command: `make pnr-release-seed-N RELEASE_DIR=build/pnr_floorplan
RELEASE_NETLIST=<netlist of commit 8b9f13e>` for N = 1 to 4 side by side,
then `scripts/pnr_report.py --release` on the four folders. The netlist is
the one the fourth run placed (sha256 6dba64ae...), so the two runs differ
only in `flow/floorplan.py`, which holds the 34 block RAMs and 8 multipliers
of each chip's receive unit, lane and accumulator bank in the quadrant beside
its pins (`doc/floorplan.rst`). No allow-fail option. Routing took 1,097 to
1,306 s per seed, against 1,286 to 5,711 s in the fourth run, on a machine
loaded with other simulations.

## Fmax after routing, MHz

| Clock | Target | Run 4 seeds 1 / 2 / 3 / 4 | Floorplan seeds 1 / 2 / 3 / 4 | Worst before, after |
|---|---|---|---|---|
| core_clk | 90 | 99.77 / 90.51 / 98.75 / 99.21 | 97.73 / 93.86 / 93.93 / 98.39 | 90.51, 93.86 |
| time_clk | 160 | 213.13 / 180.21 / 213.72 / 202.72 | 196.77 / 206.70 / 209.03 / 198.41 | 180.21, 196.77 |
| sdram_clk | 100 | 122.13 / 116.74 / 117.08 / 120.00 | 118.98 / 118.98 / 107.20 / 123.40 | 116.74, 107.20 |
| eth_tx_clk | 125 | 142.27 / 155.88 / 153.28 / 144.20 | 147.75 / 164.85 / 150.78 / 155.62 | 142.27, 147.75 |
| eth_rx_clk | 125 | 182.48 / 193.20 / 187.37 / 197.82 | 201.98 / 238.21 / 194.78 / 211.42 | 182.48, 194.78 |
| rx_clk, worst chip | 120 | 139.45 / 144.05 / 150.08 / 146.22 | 134.17 / 142.76 / 141.46 / 136.82 | 139.45, 134.17 |
| hold violations | | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | |

Every clock meets its target on all four seeds in both runs. The floorplan
raises the worst seed of core_clk by 3.4 MHz, time_clk by 16.6 MHz and both
Ethernet clocks, and costs 9.5 MHz on the worst sdram_clk seed and 5.3 MHz on
the worst rx_clk seed, both with at least 7% left.

## The longest net on each core_clk critical path

From the routed timing report of each seed (`report.json`), the distance
between the two ends of the slowest net on the worst core_clk path:

| Seed | Run 4 | Floorplan |
|---|---|---|
| 1 | 1.25 ns over 24 tiles, register file read | 1.27 ns over 16 tiles, register file read |
| 2 | 4.56 ns over 107 tiles, acc 0 forwarding select | 2.72 ns over 54 tiles, lane_dwell to lane 0's divider |
| 3 | 1.54 ns over 18 tiles, register file read | 1.14 ns over 17 tiles, register file read |
| 4 | 1.50 ns over 20 tiles, register file read | 1.63 ns over 26 tiles, register file read |

The forwarding select no longer crosses the die: the accumulator banks sit
beside their block RAMs in their quadrants. The longest remaining net carries
the dwell from the register file in the middle to lane 0, a value that
changes only while the scan is stopped, over 54 of the die's 126 columns.

## Edge clocks

Each seed's `floorplan.txt` shows the sites the packer chose, the same on all
four seeds and the same as in the fourth run:

    floorplan: path[0].phy.edge_sync    X0/Y46/ECLKSYNC0_BK7
    floorplan: path[0].phy.divider      X0/Y46/CLKDIV0
    floorplan: path[1].phy.edge_sync    X0/Y47/ECLKSYNC1_BK6
    floorplan: path[1].phy.divider      X0/Y46/CLKDIV1
    floorplan: path[2].phy.edge_sync    X126/Y46/ECLKSYNC0_BK2
    floorplan: path[2].phy.divider      X126/Y46/CLKDIV0
    floorplan: path[3].phy.edge_sync    X126/Y47/ECLKSYNC1_BK3
    floorplan: path[3].phy.divider      X126/Y46/CLKDIV1

A BEL attribute set on these cells before packing is ignored by nextpnr
0.11.1 (a run with the dividers of chips 0 and 1 swapped in the attributes
placed them as above), so they are checked, not locked.

## Tried and dropped

Holding every logic cell of each path in its quadrant, not only the block
RAMs and multipliers, left the static placer's final legalisation running
for more than ten minutes on two tries (stopped), and the analytic placer
stopped on a carry cell it could not place. Carry chains and distributed RAM
are clusters whose members synthesis names apart.

## Not checked

The floorplan run used the fourth run's netlist, not the RTL of this
change; the release run places the new RTL with the same floorplan.

![placement](placement_floorplan.png)

Seed 2. Colours: rx blue, lane green, acc red, scan orange, merge purple, eth
cyan, SDRAM yellow, ctrl grey, other black.
