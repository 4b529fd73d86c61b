I/O timing budgets
==================

The image meets other devices at the detector links, the RGMII PHY, the
SDRAM, the scan generator and the detector's T0 input. Place and route times
the paths between registers inside the FPGA, setup and hold, but it stops at
the I/O cell. Each of these interfaces therefore has a budget here, worked
from the pins to the first register.

The figures of the I/O registers and buffers are taken from the Project
Trellis timing data for speed grade 8, as installed with nextpnr-ecp5 0.11.1
(its ``speed_8`` cell data). That data has no figures for the clock
network, the DELAYF taps or the PLLs. Those terms, and the figures of the
PHY, the detector head, the scan generator and the board, are marked
*assumed*. They are placeholders that show how much each term may be before
a budget breaks, and every one of them must be replaced by the real figure
before the board is released.

Device figures
--------------

The Trellis data gives three values for each figure, which differ by at most
a fifth here. We quote the range from the smallest to the largest. It has
no separate fast corner, so a budget that needs one says so.

.. list-table::
   :header-rows: 1

   * - Cell
     - Figure
     - ns
   * - IDDRX2F
     - data setup and hold against the edge clock
     - 0.284 and 0.098
   * - IDDRX1F
     - data setup and hold against its clock
     - 0.305 and 0.197
   * - ODDRX1F
     - clock to output
     - 0.739 to 0.743
   * - LVDS buffer
     - pad to input, output to pad
     - 0.437, 0.957 to 0.959
   * - LVCMOS33 buffer
     - pad to input, output to pad
     - 0.921 to 0.970, 1.819 to 2.193

Summary
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Worst margin
   * - detector receive groups
     - below
     - 363 ps either side with the expected eye, 7.5 ps with the smallest eye
       the training accepts (19 taps at the shortest tap step)
   * - RGMII receive
     - below
     - 0.02 ns (setup side)
   * - RGMII transmit
     - below
     - 0.1 ns (clock lag against the largest skew the PHY takes)
   * - SDRAM
     - the SDRAM unit note, section I/O timing
     - given there
   * - scan markers and T0
     - below
     - 96 ns on the marker pulse width, 1.7 ticks on the T0 time agreement
   * - static pins
     - none needed, see the last section
     -

What place and route checks
---------------------------

nextpnr-ecp5 0.11.1 runs a setup and a hold (min-delay) check on the routed
design. We read its timing analyser and the ECP5 architecture code, and we
confirmed the hold check on a planted case (``tests/cases/hold``, run by
``scripts/hold_check.py``). In short:

* Both checks cover register-to-register paths on one clock. Flip-flops,
  block RAM ports and registered multiplier ports use the speed grade's setup
  and hold figures. The I/O registers are timed on their fabric side only, as
  registers on their SCLK with a fixed 0.1 ns setup, zero hold and 0.5 ns
  clock-to-out.
* The clock route to each register is counted on both sides, but a clock on
  the global network arrives with zero delay. Every clock of the design is
  global, so the check sees no skew between two registers of one clock. The
  real skew of the primary clock network is not checked.
* Two clocks are compared only when one is made from the other through
  fabric logic. The delay of that logic is then taken from its cells alone,
  without the route into it, and it is added to the hold slack, so such a
  clock is judged optimistically (by 0.18 ns for one LUT in the planted case).
  PLL outputs and the divided rx_clk are unrelated to every other clock, so
  none of the crossings of the clock plan is timed for setup or hold.
* A path with a hold slack of zero or less is a violation. nextpnr prints
  ``N Hold/min time violations`` and the ten worst paths only when N is above
  zero, and it then fails the run unless ``--timing-allow-fail`` turns the
  errors into warnings. A log without that line shows no violation only if
  its final timing report is complete, which ``scripts/pnr_report.py`` checks.
* Not seen at all: the pad to I/O register paths (the pad input of an I/O cell
  is ignored and the buffer is an asynchronous start or end point), the edge
  clock side of IDDRX2F, the DELAYF taps, the PLL phases and the timing of
  every external device.

In the planted case the capture flop's clock goes through a LUT and reaches
the flop on fabric routing, 1.9 ns after the launch flop's global clock:

.. code-block:: text

   Info: 1 Hold/min time violations (showing 10 worst paths):
   ERROR: Hold/min time violation for path 'posedge $glbnet$clk$TRELLIS_IO_IN' -> 'posedge capture_clk':
   Info: clk-to-clk  0.18  0.18 Net  (41,86) -> (40,86)
   Info:   clk-skew -1.88 -1.70 Net  (41,86) -> (40,86)
   Info:   clk-to-q  0.33 -1.37 Source launch_TRELLIS_FF_Q.Q
   Info:    routing  0.37 -1.00 Net launch (41,86) -> (40,86)
   Info:       hold -0.23 -1.24 Source capture_TRELLIS_FF_Q.M

Detector receive groups
-----------------------

Each chip forwards a 240 MHz clock with its eight data pairs, so a bit lasts
one half period (unit interval 2,083 ps at 480 Mb/s). The clock goes from its
PCLK pin through ECLKSYNCB onto the bank's edge clock, and CLKDIVF divides it
by two into rx_clk. Every data pair passes a DELAYF of 128 taps into an
IDDRX2F. We take a tap as 25 ps *(assumed, the nominal step that the
project uses throughout)*, 3.2 ns for the whole line, and allow it 30% either
way as the SDRAM unit note does. The power-up training sweeps the taps on idle
words, needs a steady run of at least 19 taps on every pair and sets each
pair to the middle of its run. The receive unit note describes the training.

Static offsets
~~~~~~~~~~~~~~

Because each pair's delay is trained on the board, every constant offset
between a pair and its clock is taken up by the training rather than by the
sampling window:

* the detector's output skew between its pairs and its clock (the testbench
  uses up to 0.6 UI either way, *assumed* until the detector head's figure is
  known);
* trace mismatch inside a chip's group on the board;
* the edge clock insertion from the PCLK pin to each IDDRX2F, including the
  longer route to the pair that each of chips 0 and 2 lends to the partner
  bank;
* the offset between the IDDRX2F setup and hold points and the clock edge.

Any sampling point within a bit is reached with at most one unit interval of
delay, and which bit is taken is fixed later by the bit phase and the word
alignment. The range therefore covers every static offset as long as it is at
least one unit interval long, even with the shortest taps:

.. list-table::
   :header-rows: 1

   * - Check
     - Window
     - Required
     - Margin
   * - delay range against one bit
     - 128 x 17.5 ps = 2,240 ps (taps 30% short)
     - 2,083 ps
     - 157 ps

With nominal taps the sweep also shows at least one whole eye as long as the
eye is narrower than 3,200 - 2,083 = 1,117 ps. A wider eye may be cut by an
end of the range, which moves the chosen centre but still leaves it inside
the eye.

Sampling window
~~~~~~~~~~~~~~~

What remains for the window is the eye itself, the resolution of the
training and the drift of the sampling point after it.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - unit interval at 480 Mb/s
     - 2,083
     -
   * - data jitter and intersymbol interference at the pins, peak to peak
     - 500
     - *assumed*, stands for the detector head's LVDS transmitter and cable
       at a bit error ratio of 1e-12
   * - forwarded clock jitter against the data
     - 150
     - *assumed*, stands for the same transmitter's clock output
   * - IDDRX2F setup plus hold
     - 382
     - Trellis, 284 + 98
   * - eye at the register
     - 1,051
     - 2,083 - 500 - 150 - 382
   * - centre error of the training
     - 13
     - half a tap
   * - drift of the sampling point after training, either way
     - 150
     - *assumed*, stands for the DELAYF and I/O path variation with
       temperature and voltage, which the primitive models leave out

.. list-table::
   :header-rows: 1

   * - Check
     - Window either side of the centre
     - Required
     - Margin
   * - expected eye
     - 1,051 / 2 = 525 ps
     - 13 + 150 = 163 ps
     - 363 ps

With the expected eye the window keeps about 0.36 ns on each side.

The training measures the eye rather than assuming it, so its acceptance
threshold must leave margin on its own. We count the window from the stored
tap to the last steady tap of the run, which already holds the training's
rounding, so only the drift is required against it:

* a run of N steady taps spans N - 1 tap steps;
* the stored tap is the middle of the run, rounded down, so it lies at least
  floor((N - 1) / 2) steps inside each end of the run;
* the steps are taken 30% short (17.5 ps), because a short step makes the
  same run the narrowest eye in picoseconds.

The drift of 150 ps then needs floor((N - 1) / 2) x 17.5 ps > 150 ps, which
first holds at N = 19. The training therefore accepts a run of at least 19
taps and refuses anything narrower.

.. list-table::
   :header-rows: 1

   * - Check
     - Window from the stored tap
     - Required
     - Margin
   * - smallest eye the training accepts (19 taps), 17.5 ps steps
     - 9 x 17.5 = 157.5 ps
     - 150 ps
     - 7.5 ps
   * - the same eye with 25 ps steps
     - 9 x 25 = 225 ps
     - 150 ps
     - 75 ps
   * - widest eye the training refuses (18 taps), 17.5 ps steps
     - 8 x 17.5 = 140 ps
     - 150 ps
     - -10 ps

A run of 20 taps has the same window as 19, because its middle is rounded
down. The expected eye of 1,051 ps is 32 taps with the longest step
(32.5 ps) and 60 with the shortest, well clear of the threshold. A pair whose
run is too short leaves the link down, and the training sweeps again until
every pair shows 19 taps in two sweeps that agree. The retrain never sweeps,
so an eye that narrows after power-up is not measured again and is not
refused.

The sweep looks at 64 words per tap, which is 512 bits per pair. An edge that
occurs less often than about once in 512 bits is not seen, so the measured eye
is wider than the eye at the target bit error ratio. The jitter term above is
taken at 1e-12 to cover this for the expected eye. The threshold, in
contrast, is applied to the measured run, so its 7.5 ps hold against drift
for the eye as the sweep sees it. The budget does not split the jitter into
random and bounded parts, so the tails below the sweep's error ratio are not
in that check.

Inside the I/O cell
~~~~~~~~~~~~~~~~~~~

The transfer from the edge clock to rx_clk inside IDDRX2F is not timed by
anyone. It is correct only when CLKDIVF and the IDDRX2F leave reset together
while the edge clock is stopped, which the restart sequence of the receive
unit ensures. From the IDDRX2F outputs on, the path into the rx_clk flops is
in place and route's setup and hold check.

RGMII receive
-------------

RXC enters on PCLKT0_0 and drives eth_rx_clk on the global network. RXD and
RX_CTL go straight into IDDRX1F registers on that clock, without a delay
line. At the pins the registers therefore sample S after each RXC edge, where
S is the clock path to the IDDRX1F less the data path to it. The PHY must be
strapped with its receive clock delay off, so its data changes with RXC.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - RXC half period
     - 4.0
     - RGMII v2.0, 125 MHz at 1000 Mb/s
   * - PHY output skew between RXC and RXD, clock delay off
     - 0.5 either way
     - RGMII v2.0, TskewT
   * - data valid either side of RXC, PHY clock delay on
     - 1.2
     - RGMII v2.0, TsetupT and TholdT
   * - board skew between RXC and RXD
     - 0.1 either way
     - *assumed*, matched traces
   * - RXC pin to IDDRX1F clock through the primary clock network
     - 2.0 to 3.5
     - *assumed*, stands for the data sheet's PCLK pin to I/O register clock
       delay, of which the input buffer is 0.92 to 0.97 (Trellis)
   * - RXD pin to IDDRX1F data input
     - 0.92 to 1.07
     - input buffer 0.92 to 0.97 (Trellis), plus 0 to 0.1 *assumed* for the
       path inside the I/O cell
   * - S
     - 0.93 to 2.58
     - difference of the two rows above
   * - IDDRX1F setup and hold
     - 0.31 and 0.20
     - Trellis

With the clock delay off, the data launched at an RXC edge is valid from
0.5 + 0.1 = 0.6 ns to 4.0 - 0.6 = 3.4 ns after that edge at the FPGA pins.
The registers need S - 0.31 >= 0.6 and S + 0.20 <= 3.4.

.. list-table::
   :header-rows: 1

   * - Check
     - Window
     - Required
     - Margin
   * - setup, earliest S
     - S >= 0.93
     - S >= 0.91
     - 0.02 ns
   * - hold, latest S
     - S <= 2.58
     - S <= 3.20
     - 0.62 ns

The rising edge sample Q0 then holds the nibble and RX_DV sent with the
rising edge, which is the pairing the Ethernet unit expects. The setup side
keeps only 0.02 ns and rests on the assumed 2.0 ns minimum clock insertion.

Against 0.25 ns
~~~~~~~~~~~~~~~

The window for S is 3.20 - 0.91 = 2.29 ns wide and S itself spreads over
1.65 ns, so an ideal fixed clock delay of 0.30 ns would leave 0.32 ns on both
sides. A real delay element adds its own spread, and 0.25 ns on both sides
needs that spread to stay within 0.14 ns. We tried three schemes with the
figures above and none reaches 0.25 ns, so the capture stays as it is.

.. list-table::
   :header-rows: 1

   * - Scheme
     - Best setup and hold margin
     - Why it misses
   * - DELAYG on RXD and RX_CTL
     - 0.02 ns, unchanged
     - A data delay lowers S, which is the short side. Sampling the nibble
       of the previous half period instead needs a delay between 2.2 and
       3.8 ns held to 0.14 ns of spread, against 128 taps of 17.5 to
       32.5 ps.
   * - DELAYG on RXC ahead of the clock network, 12 taps
     - 0.23 ns at best, and not bounded
     - 12 taps of 25 ps with 30% either way give 0.21 to 0.39 ns, so
       0.02 + 0.21 and 0.62 - 0.39. The delayed clock also leaves the
       primary clock path (see below), which adds a fabric route that no
       tool in the flow reports.
   * - capture clock from a spare PLL with a set phase
     - below 0.25 ns
     - RXC (A12) is PCLKT0_0 and not a PLL input. The top banks' PLL inputs
       are ULC_GPLL1T_IN (column 4) and URC_GPLL1T_IN (column 121), both on
       other pins, so CLKI would reach the PLL through the clock network with
       the same unknown insertion. The PLL then adds only a phase, whose
       error (0.1 ns either way) and the skew between CLKI and the feedback
       at the PLL (0.3 ns either way, as for the transmit clocks) exceed the
       0.14 ns allowed. It would also need the fourth PLL and a reset of the
       receive side whenever RXC stops.

We checked the second scheme in the tools with ``make -C tests/eth
delay-probe``. It synthesizes a 12-tap DELAYG between the RXC pad and five
IDDRX1F registers on the frozen pins, alone, and the netlist packs with
``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only`` and routes.
The packer puts the delay in the pin's own SIOLOGIC (X65/Y0) and promotes
its output to a global. The routed clock leaves the SIOLOGIC on INDDA, runs
through four general routing wires to the clock entry point
G_JTRQPCLKCIB1, and reaches the tree through DCCA X67/Y0/TDCC0, so it no
longer uses the dedicated PCLK path of the pin. nextpnr times none of that
route, and the LPF's clock constraint would have to move to the delayed net.

The margin stays 0.02 ns on the setup side until the data sheet's figure
for an edge-aligned GDDRX1 input on a PCLK pin replaces the assumed clock
insertion. That figure decides whether the capture needs a change at all.

With the PHY's receive clock delay on, the data is valid only 1.2 ns either
side of each RXC edge, and S would have to lie between -0.9 and 1.0 ns. The
assumed clock insertion puts S outside that window, which is why the delay
must be off.

RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F registers on eth_tx_clk (PLL C CLKOP).
TXC leaves through an ODDRX1F with D0 = 1 and D1 = 0 on the 90 degree copy
(PLL C CLKOS), so each TXC edge reaches the pins 2.0 ns after the data
changes. The PHY's own transmit clock delay must be strapped off, or TXC
would move by another quarter period and land on the next data change. The
PHY then takes the data as an RGMII receiver whose clock is delayed outside
it, with the skew limits below.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - data change to TXC edge, nominal
     - 2.0
     - PLL C phase, 1.25 VCO periods of 1.6 ns
   * - ODDRX1F and output buffer, on TXC and on the data alike
     - 0.74 + 1.82 to 2.19
     - Trellis, common to both paths, so only their mismatch counts
   * - clock to pin difference between the two ODDRX1F clocks
     - 0.3 either way
     - *assumed*, stands for the skew between two global clocks at the I/O
       cells of one bank and the output buffer mismatch
   * - phase error between CLKOP and CLKOS
     - 0.1 either way
     - *assumed*, stands for the data sheet's PLL output phase error
   * - duty cycle error of eth_tx_clk and of the TXC copy, shortens one half
       period
     - 0.2
     - *assumed*, stands for the data sheet's PLL output duty cycle
   * - board skew between TXC and TXD
     - 0.1 either way
     - *assumed*, matched traces
   * - TXC lag behind the data at the PHY pins
     - 1.5 to 2.5
     - 2.0 - 0.3 - 0.1 - 0.1 to 2.0 + 0.3 + 0.1 + 0.1
   * - data skew the PHY takes, clock delay off
     - 1.0 to 2.6
     - RGMII v2.0, TskewR
   * - PHY setup and hold
     - 1.0 and 1.0
     - RGMII v2.0, TsetupR and TholdR
   * - TXC duty cycle at 1000 Mb/s
     - 45% to 55%
     - RGMII v2.0, Duty_G

.. list-table::
   :header-rows: 1

   * - Check
     - Window
     - Required
     - Margin
   * - shortest TXC lag
     - 1.5 ns
     - TskewR >= 1.0 ns
     - 0.5 ns
   * - longest TXC lag
     - 2.5 ns
     - TskewR <= 2.6 ns
     - 0.1 ns
   * - setup at the PHY pins
     - 1.5 ns
     - 1.0 ns
     - 0.5 ns
   * - hold at the PHY pins
     - 4.0 - 0.2 - 2.5 = 1.3 ns
     - 1.0 ns
     - 0.3 ns
   * - TXC high or low time
     - 4.0 - 0.2 = 3.8 ns
     - 45% of 8 ns = 3.6 ns
     - 0.2 ns

PLL output phases
-----------------

nextpnr does not time EHXPLLL outputs against each other. It neither checks
the phase settings nor times a path from one output to another, so the design
must not rely on a phase relation except where a budget above says so.

.. list-table::
   :header-rows: 1

   * - PLL
     - Outputs
     - Phase relation
     - Relied on by
   * - A
     - core_clk 90 MHz
     - none
     - nothing
   * - B
     - time_clk 160 MHz (CLKOP), sdram_clk_int 100 MHz (CLKOS), VCO 800 MHz
     - rising edges meet every 50 ns
     - nothing, every crossing between the two is synchronized
   * - C
     - eth_tx_clk 125 MHz (CLKOP), TXC copy 125 MHz (CLKOS), VCO 625 MHz
     - CLKOS lags CLKOP by one coarse step and two fine steps, 2.0 ns
     - RGMII transmit

The fine phase step of PLL C is one eighth of a VCO period (200 ps). A
quarter of 8 ns is exactly 1.25 VCO periods, so the 90 degree copy carries no
rounding error. rx_clk takes its phase from the edge clock through CLKDIVF,
and the training makes the receive path independent of it. Two of the PLLs
get the reference through general routing, which adds input jitter but
affects no budget, because no PLL output is timed against another PLL's.

T0 and scan markers
-------------------

T0 leaves through an ODDRX1F on time_clk as an LVDS pulse of four time_clk
cycles (25 ns). The ODDRX1F takes the pulse one edge after the time base has
loaded its start value, so the time base holds that value in the cycle before
the pulse and 4 ticks more in its first cycle. The line and frame markers are
sampled by IDDRX1F registers on both edges of time_clk, one sample every
3.125 ns (2 ticks).

Neither interface has a clock relation to check. What matters is how far the
detector's time and a marker stamp can disagree. A constant delay on either
path shifts every event against the scan by the same amount, and the scan
offset register takes it up once it has been measured on the microscope. Only
the variable part is left.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - time base load to the T0 pin
     - 9.25 to 11.25
     - one time_clk cycle of 6.25, constant, then clock network 1.3 to 3.3
       *assumed*, ODDRX1F 0.74 and LVDS driver 0.96 (Trellis)
   * - cable to the detector head
     - 10
     - *assumed*, 2 m, constant
   * - detector samples T0 on its 640 MHz tick
     - 0 to 1.6
     - *assumed*, stands for the detector head's T0 input
   * - marker pin to the IDDRX1F against time_clk at the I/O cell
     - -1 to 1
     - *assumed*, stands for the time_clk insertion against the input buffer
       of 0.92 to 0.97 (Trellis)
   * - marker sampling interval
     - 3.1
     - two ticks
   * - IDDRX1F setup plus hold
     - 0.51
     - Trellis, 0.31 + 0.20
   * - marker high and low time at the pins
     - 100
     - *assumed*, stands for the scan generator's output
   * - variable part, T0
     - 3.6
     - 2 + 1.6
   * - variable part, markers
     - 5.1
     - 2 + 3.1
   * - variable part, all
     - 8.7
     - 5.6 ticks, 4.4% of the shortest dwell of 200 ns

A marker pulse is seen only when the pin is high in one sample and low in an
earlier one, so its high and its low time must each last at least one
sampling interval plus the setup and hold of the input register. The
specification only asks that the two time bases agree to within a few ticks
after T0, apart from the constant cycle above. We take that as four ticks
(6.25 ns) *(assumed)*.

.. list-table::
   :header-rows: 1

   * - Check
     - Window
     - Required
     - Margin
   * - marker high or low time
     - 100 ns
     - 3.1 + 0.51 = 3.6 ns
     - 96 ns
   * - T0 time agreement
     - 3.6 ns variable (2.3 ticks)
     - 6.25 ns (4 ticks)
     - 2.6 ns (1.7 ticks)
   * - T0 pulse seen by the detector
     - 25 ns
     - one tick, 1.6 ns
     - 23 ns

The marker inputs are asynchronous. The first IDDRX1F stage can go
metastable and is registered once more before use, as the scan unit note
describes. The resolution time left there is not analysed.

SDRAM
-----

The SDRAM budget is in the SDRAM unit note, section I/O timing. It uses the
same Trellis figures and gives the setup and hold of commands and write data
at the memory, the turn-on and turn-off of the DQ drivers, the read capture
at both corners and the bus turnaround, each with its margin.

Static pins
-----------

These pins need no budget, each for the reason given:

* ``led[3:0]`` show ``STATUS`` bits, static levels read by eye.
* ``eth_mdc`` is held low and ``eth_mdio`` is released, so the management
  interface never toggles.
* ``eth_rst_n`` is a register level that changes once, 10 ms after the
  power-up reset ends. Only its length matters, and that is the PHY data
  sheet's figure (an assumption in the Ethernet unit note).
* ``reset_n`` enters the ``reset_sync`` of every domain, which asserts
  asynchronously and releases in step with each clock. Any low level resets
  the image, so the board must keep the pin free of glitches.
* ``ref_clk`` (40 MHz) clocks only the three PLLs, and no data is timed
  against it. Its jitter and duty cycle must meet the data sheet's PLL input
  figures, which have not been entered.

Open points
-----------

* Every *assumed* figure above must come from the ECP5 data sheet for speed
  grade 8, the PHY data sheet, the detector head's documentation and the
  scan generator's.
* The PHY straps must set the receive clock delay off and the transmit clock
  delay off. The Ethernet unit note only says that the PHY runs from its
  straps.
* The RGMII receive budget keeps 0.02 ns on its setup side and depends on
  the clock insertion S, which no tool in the flow reports. Three capture
  schemes were tried against 0.25 ns and missed (section RGMII receive).
* The RGMII transmit lag keeps 0.1 ns against the largest skew the PHY takes.
* The training accepts an eye of 19 taps, which keeps 7.5 ps against the
  assumed drift at the shortest tap step, for the eye that the sweep
  measures. The margin at 1e-12 is not known until the jitter is split into
  its random and bounded parts.
* The skew of the primary clock network is not in place and route's hold
  check.
