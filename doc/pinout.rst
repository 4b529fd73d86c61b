Pin and bank plan
=================

The image uses 116 ports of ``pothos_stem_top`` on 153 balls of the
LFE5U-85F-8BG554 (CABGA554, 259 user I/O). Each detector chip owns one side
bank at 2.5 V, the SDRAM and the Ethernet PHY share the two top banks at 3.3 V,
and bank 4 on the bottom edge carries the scan markers, the board reset and the
LEDs. Bank 8 is left to the configuration flash.

The constraints are in ``constraints/pothos_stem.lpf``. Ball names, banks and
pin functions below are taken from the Trellis database for this package
(``iodb.json`` of the LFE5U-85F), and the buffer modes of each pin position
from its PIC tile data. The edge clock and divider sites come from the routing
graph that nextpnr-ecp5 builds from the same database.

Banks
-----

We counted the pins of each bank in the database. The counts agree with the
architecture plan.

======  ===============  ======  ====  ====  ==========================================================
Bank    Side             VCCIO   Used  Pins  Contents
======  ===============  ======  ====  ====  ==========================================================
0       top, left half   3.3 V   31    32    SDRAM address, bank, CKE and clock, RGMII, MDC, MDIO, PHY reset
1       top, right half  3.3 V   40    40    SDRAM commands, DQ and DQM
2       right, upper     2.5 V   16    32    chip 2, pair 7 lent to bank 3
3       right, lower     2.5 V   20    48    chip 3, pair 7 of chip 2
4       bottom, right    3.3 V   7     14    line and frame markers, board reset, four LEDs
6       left, lower      2.5 V   23    48    chip 1, pair 7 of chip 0, 40 MHz reference, T0 output
7       left, upper      2.5 V   16    32    chip 0, pair 7 lent to bank 6
8       bottom, left     flash   0     13    configuration flash only
Total                            153   259
======  ===============  ======  ====  ====  ==========================================================

An LVDS port uses two balls, so the 37 LVDS ports take 74 of the 153. Bank 1 is
full and bank 0 has one spare ball (D8). The VCCIO of bank 8 is set by the
flash and is not constrained here.

SDRAM and PHY on the top edge
-----------------------------

The board constraint puts the SDRAM on the bottom at 3.3 V. The bottom edge of
the CABGA554 has only bank 4 (14 pins) and bank 8 (13 pins, shared with
configuration). That is 27 pins against the 56 that the SDRAM needs
(12 address, 2 bank, 6 control and clock, 4 DQM, 32 DQ), so the SDRAM cannot
sit there even with bank 8 given up. The four side banks carry the detector
chips at 2.5 V. The only 3.3 V banks left are the two top banks with 32 + 40 =
72 pins, and the PHY must be on the top as well.

* SDRAM 56 + RGMII 12 + MDC, MDIO and PHY reset 3 = 71 of 72 pins.
* The SDRAM therefore shares the top edge with the PHY, which breaks the board
  constraint. The board team has to accept this before the pinout is frozen,
  and the conflict stays in the known issues until it does.

The RGMII group sits in the right end of bank 0 around the PCLK pins. The SDRAM
address, bank, CKE and clock lines take the left end of bank 0 and the commands
and data fill bank 1, with each DQM next to its byte lane.

Clock pins and PLL inputs
-------------------------

Every clock input is on the true pin of a PCLK pair or of a GPLL input pair.

==============  =====  ==============  ============================================
Clock           Ball   Function        Use
==============  =====  ==============  ============================================
chip0_clk_p     N6     PCLKT7_0        bank 7 edge clock
chip1_clk_p     H2     PCLKT6_0        bank 6 edge clock
chip2_clk_p     N21    PCLKT2_0        bank 2 edge clock
chip3_clk_p     H25    PCLKT3_0        bank 3 edge clock
ref_clk         W2     LLC_GPLL0T_IN   dedicated reference input of the lower-left PLL
eth_rxc         A12    PCLKT0_0        primary clock network
==============  =====  ==============  ============================================

Bank 6 has its own GPLL input (W2), so the reference needs no other bank. Only
the lower-left PLL (EHXPLL_LL) sees it on the dedicated path. In a test run
nextpnr fed the upper-left and lower-right PLLs from the same pin through
general routing, which the clock plan must accept or avoid. The second PCLK
pair of each side bank (K4, H3, K23, H24) is left free as a spare clock input.

The GPLL input pairs A2/A3 and A24/A25 of the top banks carry SDRAM outputs.
The GPLL inputs C2, C25 and W25 of banks 7, 2 and 3 are unused.

Edge clocks and dividers
------------------------

Each side has two ECLKSYNCB per bank and two CLKDIVF in all. The routing graph
shows that CLKDIV0 takes its input only from ECLK0 of either bank on its side
and CLKDIV1 only from ECLK1. The two chips of a side must therefore use edge
clocks of different index.

====  =========  ==============  ============  ===============
Chip  Clock pin  ECLKSYNCB       Edge clock    CLKDIVF
====  =========  ==============  ============  ===============
0     PCLKT7_0   ECLKSYNC0_BK7   bank 7 ECLK0  X0/Y46/CLKDIV0
1     PCLKT6_0   ECLKSYNC1_BK6   bank 6 ECLK1  X0/Y46/CLKDIV1
2     PCLKT2_0   ECLKSYNC0_BK2   bank 2 ECLK0  X126/Y46/CLKDIV0
3     PCLKT3_0   ECLKSYNC1_BK3   bank 3 ECLK1  X126/Y46/CLKDIV1
====  =========  ==============  ============  ===============

Every PCLKT pin of a side reaches every ECLKSYNCB of that side, either
directly or through the DLLDELD next to it (X0/Y45 for chip 0, X0/Y47 for
chip 1, X126/Y45 for chip 2, X126/Y47 for chip 3), so the clock can be delayed
before it is buffered.

nextpnr-ecp5 0.11.1 gives the first edge clock it promotes in a bank index 0,
so two chips that each own a bank on one side both ask for CLKDIV0 and packing
stops with ``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``. No choice
of pins inside the owned banks changes this.

We therefore let chip 0 and chip 2 lend one data pair (pair 7) to the partner
bank of their side, on V3 in bank 6 and V24 in bank 3. That pair's edge clock
is promoted first in the partner bank and takes its ECLK0, so chips 1 and 3
get ECLK1 and CLKDIV1. The board constraint holds, because every pair of a
chip is still on its side. The lent pair sees its edge clock through a longer
route than the other seven, which the per-pair tap and bit phase of training
absorb. With this plan the stand-in design with all four chips geared packs,
places, routes and packs into a bitstream. The check script tests the lending
(check ``edge-clocks``).

Detector pins
-------------

Only the true pin of each pair is located. The complement is the B pin of an
A pin and the D pin of a C pin in the same PIC.

=========  ===========  ===========  ===========  ===========
Port       Chip 0       Chip 1       Chip 2       Chip 3
=========  ===========  ===========  ===========  ===========
clk_p      N6 / N5      H2 / H1      N21 / N22    H25 / H26
data_p[0]  M6 / M4      K2 / J1      M21 / M23    K25 / J26
data_p[1]  K5 / J4      K3 / L3      K22 / J23    K24 / L24
data_p[2]  H4 / L5      L2 / M1      H23 / L22    L25 / M26
data_p[3]  J6 / K6      K1 / L1      J21 / K21    K26 / L26
data_p[4]  F5 / F4      N3 / M3      F22 / F23    N24 / M24
data_p[5]  E4 / F3      P4 / P5      E23 / F24    P23 / P22
data_p[6]  F2 / F1      P6 / N4      F25 / F26    P21 / N23
data_p[7]  V3 / W1      R4 / T5      V24 / W26    R23 / T22
=========  ===========  ===========  ===========  ===========

The pairs are listed as true / complement. The data pairs sit as close to the
clock pair as the bank allows, which keeps chips 0 and 2 in rows 17 to 44 and
chips 1 and 3 in rows 47 to 74. No VREF1 pin is used. In banks 6 and 3 the
VREF1 pin is the complement of the pair at row 56 (N2 and N25), so that pair is
skipped. Pins with DQS or GR_PCLK functions are used as plain data inputs.

Other side-bank ports
---------------------

=======  =====  ======  ========  ============================================
Port     Ball   Pair    Standard  Note
=======  =====  ======  ========  ============================================
ref_clk  W2     W3      LVCMOS25  single-ended, W3 stays free
t0_p     P2     P1      LVDS      output on an A pin, which has the true driver
=======  =====  ======  ========  ============================================

The database lists the true LVDS output mode only for PIOA of the left and
right PIC tiles. C pins have only the emulated LVDS25E output, and the top and
bottom edges have no LVDS input at all. This matches the ECP5 and ECP5-5G
sysI/O Usage Guide (section sysIO Buffer Overview), where the one true LVDS
driver is connected only to the A/B pair.

Top and bottom ports
--------------------

================  ==============================================================  ====
Ports             Balls                                                           Bank
================  ==============================================================  ====
sdram_a[0:11]     A2 A3 B4 A4 D5 C5 E6 D6 C6 B6 A5 A6                             0
sdram_ba[0:1]     A8 A9                                                           0
sdram_cke, clk    B8, C8                                                          0
SDRAM commands    cs_n E13, ras_n E14, cas_n D13, we_n D14                        1
sdram_dq[0:7]     C13 C14 B13 B14 A14 A15 D16 E16, DQM0 on B16                    1
sdram_dq[8:15]    C16 A16 A17 B17 C17 D17 E17 C18, DQM1 on D18                    1
sdram_dq[16:23]   E19 D19 C19 B19 A18 A19 A21 A22, DQM2 on B21                    1
sdram_dq[24:31]   C21 D21 E21 C22 D22 A23 B23 A24, DQM3 on A25                    1
eth_rx            RXC A12, RX_CTL C11, RXD[0:3] B11 E11 D11 A13                   0
eth_tx            TXC A11, TX_CTL A10, TXD[0:3] E10 D10 C10 B10                   0
PHY management    MDC D9, MDIO C9, reset E8                                       0
board             line_marker AA22, frame_marker AA23, reset_n AB24               4
LEDs              led[0:3] AB25 AA25 AE25 AD25                                    4
================  ==============================================================  ====

I/O standards
-------------

* Every detector pair is LVDS with the on-chip 100 ohm termination
  (``DIFFRESISTOR=100``), which the database offers on PIOA and PIOC of the side
  banks.
* We hold every LVDS port, inputs included, to a 2.5 V bank. nextpnr would
  accept an LVDS input in a 3.3 V side bank, but we have not confirmed that the
  on-chip termination is specified there.
* SDRAM and RGMII outputs use ``SLEWRATE=FAST``. This is an assumption until the
  board's signal integrity is checked.
* ``eth_mdio`` and ``reset_n`` have the internal pull-up. MDIO still needs its
  board pull-up.

Clock constraints
-----------------

==================  =====  ===
Clock               Kind   MHz
==================  =====  ===
chip0..3_clk_p      port   240
ref_clk             port   40
eth_rxc             port   125
path[0..3].rx_clk   net    120
core_clk            net    90
time_clk            net    160
sdram_clk_int       net    100
eth_tx_clk          net    125
eth_rx_clk          net    125
==================  =====  ===

The net lines use the names that synthesis leaves on the clock nets. The
divided receive clocks keep the hierarchical name of the generate block
(``path[k].rx_clk``). nextpnr skips a line whose net does not exist with only a
warning, and times the net at the frequency it derives from the PLL, CLKDIVF
or ECLKSYNCB settings instead. Release 1.0 named the receive clocks
``chipk_rx_clk``, which no net carries, so its four lines were skipped and the
receive clocks were timed only at their derived 120 MHz.

``scripts/check_clocks.py`` reads the clock constraints from the nextpnr log
and fails the run when a line of the LPF was skipped or applied at another
frequency, when any clock nextpnr constrains or derives differs from the clock
plan, or when a clock of the plan has no constraint. ``make pack`` and
``make pnr`` run it on their logs, and the release report on the log of every
seed. ``tests/scripts/test_check_clocks.py`` runs it on excerpts of real logs
in ``tests/cases/clocks``, among them the log of a pack with the release 1.0
lines, which must fail on all four.

Checking the plan
-----------------

``scripts/check_lpf.py`` reads the LPF and the Trellis database and prints one
line per check. It exits with 1 when any check fails, when the database is not
found and when a line of the LPF cannot be read. The database is taken from
``--database``, else from ``TRELLIS_DB``, else from the installation next to
``ecppack`` and the standard share folders. The port list is built into the
script, or read from ``--top-ports FILE``, or from the header of
``pothos_stem_top`` with ``--verilog [FILE]`` (default
``rtl/top/pothos_stem_top.v``).

============  ===============================================================
Check         Rule
============  ===============================================================
ports         every port bit has a LOCATE and an IO_TYPE, no constraint names a missing port
sites         every ball exists in the CABGA554
unique        no ball is used twice, complements of LVDS pairs included
io-types      every port has the standard of its group
banks         chips in banks 7, 6, 2, 3, SDRAM and PHY in 0 and 1, board signals in 4, nothing in 8
vccio         one VCCIO per bank (LVDS and LVCMOS25 at 2.5 V, LVCMOS33 at 3.3 V)
differential  LVDS on a true pin with a bonded complement, input and output mode and termination available there
clock-pins    clock ports on PCLKT or GPLL true inputs, each chip clock on a PCLKT of its own bank
frequencies   every planned clock has its FREQUENCY at the planned value
============  ===============================================================

``tests/scripts/test_check_lpf.py`` runs the check on the real LPF and on 18 bad
copies in ``tests/cases/lpf_bad``, each of which must fail exactly the checks
it breaks. It also runs the check with a missing database and with good and
bad port lists, and it runs yosys, nextpnr-ecp5 and ecppack on stand-in top
levels built from the port list, written under ``build/pins``.

* With the detector pins sampled by fabric registers, nextpnr places all 116
  ports on their balls and ecppack packs the bitstream.
* nextpnr and ecppack stop on 9 of the 18 bad copies. The other nine reach a
  bitstream, among them a single-ended port on the complement of an LVDS pair,
  a chip pair in the wrong bank, a clock off its PCLK pin, a missing
  termination and a wrong clock frequency.
* With IDDRX2F, ECLKSYNCB and CLKDIVF for one chip per side, the design builds
  for both pairings of chips.
* With the same gearing for all four chips and the lent pairs, the design
  builds.

Open points
-----------

* The SDRAM on the top edge contradicts the board constraint.
* The lent pairs depend on the order in which nextpnr 0.11.1 promotes edge
  clocks. A newer nextpnr may choose differently, and the gearing test then
  shows it.
* Two of the three PLLs get the reference through general routing.
* The output slew rates wait for the board's signal integrity figures.
