Floorplan
=========

The die of the LFE5U-85F is 126 by 95 tiles. The four detector chips enter
on the left and right edges, the SDRAM and the PHY on the top edge, and the
reference clock, T0, the markers, the board reset and the LEDs on the
bottom corners. Each chip's path (receive unit, lane and accumulator bank)
is held in the quadrant beside its pins. The merge, the scan unit and the
register file are left to the placer, which puts them between the
quadrants, and the SDRAM controller and the Ethernet unit go under their
pins without a constraint.

Fixed sites
-----------

The pin plan fixes the I/O cells, and the packer then fixes the clock cells.
The table gives the sites of the image as nextpnr-ecp5 0.11.1 places them.

.. list-table::
   :header-rows: 1

   * - Cells
     - Site
     - Set by
   * - chip 0 pins, bank 7 (pair 7 in bank 6)
     - left edge, rows 20 to 44 (pair 7 at row 92)
     - pin plan
   * - chip 1 pins, bank 6
     - left edge, rows 47 to 74
     - pin plan
   * - chip 2 pins, bank 2 (pair 7 in bank 3)
     - right edge, rows 20 to 44 (pair 7 at row 92)
     - pin plan
   * - chip 3 pins, bank 3
     - right edge, rows 47 to 74
     - pin plan
   * - SDRAM, banks 0 and 1
     - top edge, columns 4 to 121
     - pin plan
   * - RGMII, MDC, MDIO, PHY reset, banks 0 and 1
     - top edge, columns 49 to 65
     - pin plan
   * - reference clock and T0, bank 6
     - left edge, rows 86 to 92
     - pin plan
   * - markers, board reset, LEDs, bank 4
     - bottom edge, columns 107 to 114
     - pin plan
   * - ECLKSYNCB and CLKDIVF of chip 0
     - X0/Y46/ECLKSYNC0_BK7, X0/Y46/CLKDIV0
     - packer, checked
   * - ECLKSYNCB and CLKDIVF of chip 1
     - X0/Y47/ECLKSYNC1_BK6, X0/Y46/CLKDIV1
     - packer, checked
   * - ECLKSYNCB and CLKDIVF of chip 2
     - X126/Y46/ECLKSYNC0_BK2, X126/Y46/CLKDIV0
     - packer, checked
   * - ECLKSYNCB and CLKDIVF of chip 3
     - X126/Y47/ECLKSYNC1_BK3, X126/Y46/CLKDIV1
     - packer, checked
   * - PLLs of time_clk, eth_tx_clk and core_clk
     - X2/Y94/EHXPLL_LL, X1/Y4/EHXPLL_UL, X124/Y94/EHXPLL_LR
     - packer

Each side has two CLKDIVF, so each side can gear two chips, and the lent
pairs make the packer give the second chip of each side the second edge
clock and divider (pin and bank plan, section Edge clocks and dividers). We
tried to lock the edge-clock and divider cells with a BEL attribute set
before packing. nextpnr 0.11.1 ignores it: with the dividers of chips 0 and
1 swapped in the attributes, the packer placed them as before. The sites
therefore still follow from nextpnr's promotion order. ``flow/floorplan.py``
checks them before placement, prints them, and stops the run when the packer
chose differently, so a newer nextpnr cannot change them unnoticed.

Quadrants
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0, y0, x1, y1)
     - Block RAM rows
     - Multiplier rows
     - Held cells
   * - chip 0
     - 1, 12, 50, 46
     - 22, 46 (40 sites)
     - 34 (22 sites)
     - 35 DP16KD, 8 MULT18X18D
   * - chip 1
     - 1, 47, 50, 94
     - 70, 82 (40 sites)
     - 58 (22 sites)
     - 35 DP16KD, 8 MULT18X18D
   * - chip 2
     - 76, 12, 125, 46
     - 22, 46 (40 sites)
     - 34 (22 sites)
     - 35 DP16KD, 8 MULT18X18D
   * - chip 3
     - 76, 47, 125, 94
     - 70, 82 (40 sites)
     - 58 (22 sites)
     - 35 DP16KD, 8 MULT18X18D

A chip's path uses 5 block RAMs in the receive unit (burst buffer and CRC
ring), 13 in the lane and 17 in the accumulator bank (16 before the
segmented-detector mode), and 8 multipliers in the lane. Each quadrant keeps
5 of its 40 block RAM sites free. The quadrants stop below row 12, so that the rows under the top
banks stay free for the SDRAM and PHY logic. The middle columns 51 to 75
keep 11 block RAM sites per row for the merge, the scan unit, the register
file and the Ethernet queue.

Only the block RAMs and multipliers of each path are held. The placer draws
the logic after them, since every accumulator bank and lane is built around
its memories. We first held every logic cell of the path as well. The static
placer's final legalisation then ran for more than ten minutes without an
end on two tries, and the analytic placer stopped because it could not place
a carry cell. Carry chains and distributed RAM are placed as clusters, and
synthesis names their members apart, so a region on some members makes the
cluster unplaceable.

Constraints
-----------

``flow/floorplan.py`` runs in nextpnr-ecp5 before placement
(``--pre-place``). The place and route targets of the Makefile pass it, and a
run without it is ``make pnr-release FLOORPLAN=``. It makes four rectangular
regions and constrains to them every DP16KD and MULT18X18D whose name lies
under ``path[k].link``, ``path[k].lane`` or ``path[k].acc``. Its lines
(``floorplan: ...``) go to ``floorplan.txt`` beside each seed's log.

Effect
------

The fourth place and route (commit 8b9f13e) ran without a floorplan. Its
picture shows the receive logic spread over the lower half of the die,
although the pins sit on the left and right edges, and on seed 2 the
accumulator's forwarding select of lane 0 was placed 104 columns from the
bank it steers (4.56 ns for that net, 0.06 ns of core_clk slack). The same
netlist was placed and routed again with the floorplan on the same four
seeds (record in ``runs/pnr/floorplan.md``). Every clock met on all four
seeds in both runs.

.. list-table::
   :header-rows: 1

   * - Worst seed, MHz
     - Target
     - Without
     - With
   * - core_clk
     - 90
     - 90.51
     - 93.86
   * - time_clk
     - 160
     - 180.21
     - 196.77
   * - eth_tx_clk
     - 125
     - 142.27
     - 147.75
   * - sdram_clk
     - 100
     - 116.74
     - 107.20
   * - rx_clk
     - 120
     - 139.45
     - 134.17

With the floorplan the longest net on any seed's worst core_clk path spans
54 columns (the dwell from the register file to lane 0, a value that only
changes while the scan is stopped), against 107 for the forwarding select
without it. We keep the floorplan for the worst-seed gains on core_clk and
time_clk. It costs margin on sdram_clk and rx_clk, which keep at least 7%.
