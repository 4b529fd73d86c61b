Clock and reset plan
====================

The image runs in nine clock domains. Three PLLs make the internal clocks
from the 40 MHz board reference, each detector chip brings its own forwarded
clock, and the PHY brings the receive clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Out-of-context target
   * - ``rx_clk`` of chip k
     - 120 MHz
     - forwarded 240 MHz clock on the chip's PCLK pin, ECLKSYNCB, CLKDIVF /2
     - 160 MHz
   * - ``core_clk``
     - 90 MHz
     - PLL A, CLKI_DIV 4, CLKFB_DIV 9, CLKOP_DIV 8 (VCO 720 MHz)
     - 120 MHz
   * - ``time_clk``
     - 160 MHz
     - PLL B CLKOP, CLKI_DIV 1, CLKFB_DIV 4, CLKOP_DIV 5 (VCO 800 MHz)
     - 213 MHz
   * - ``sdram_clk_int``
     - 100 MHz
     - PLL B CLKOS, CLKOS_DIV 8
     - 133 MHz
   * - ``eth_tx_clk`` (``eth_clk``)
     - 125 MHz
     - PLL C CLKOP, CLKI_DIV 8, CLKFB_DIV 25, CLKOP_DIV 5 (VCO 625 MHz)
     - 167 MHz
   * - TXC copy
     - 125 MHz, 90 degrees
     - PLL C CLKOS, one coarse and two fine phase steps later
     - pin only
   * - ``eth_rx_clk``
     - 125 MHz
     - PHY RXC on PCLKT0_0
     - 167 MHz

Each receive unit sees its own ``rx_clk`` at its boundary, never a clock
derived again in the fabric. The rx and eth units run their own logic in
their clock domains and hand everything else over through the crossings
below.

Resets
------

The board reset and the three PLL locks form the power-up reset. A
``reset_sync`` per domain asserts it asynchronously and releases it
synchronously (three stages). Soft resets from ``COMMAND`` are stretched to
16 cycles and join the power-up reset of their domain. What each reset does
is in the resets section of the specification.

.. list-table::
   :header-rows: 1

   * - Reset
     - Made from
     - Notes
   * - ``core_por``
     - power-up
     - registers, counters, training state of the receivers
   * - ``core_rst``
     - ``core_por`` or ``COMMAND`` bit 8
     - aborts the frame, zeroes slots and bucket rings
   * - ``time_rst``
     - power-up
     - the time base holds its count
   * - ``eth_por``, ``eth_rst``
     - power-up, ``COMMAND`` bit 9 through a toggle and ``sync_bit``
     - the PHY reset follows ``eth_por`` only
   * - ``eth_rx_rst``
     - ``eth_rst`` through ``reset_sync`` on the PHY clock
     -
   * - ``sdram_rst``
     - power-up, ``COMMAND`` bit 10 through a toggle and ``sync_bit``
     -
   * - ``rx_rst`` of chip k
     - the chip's training controller on core_clk, through ``reset_sync``
     - held while the forwarded clock is restarted

Crossings
---------

Every signal that leaves its clock domain passes one of the structures below.
Each class is listed once with the reason it is safe and the bound, if any,
that its routed delay must meet.

.. list-table::
   :header-rows: 1

   * - Class
     - Structure
     - Why it is safe
     - Bound on the routed delay
   * - Gray count
     - counter in Gray code through ``gray_sync``, or the pointer of an
       ``async_fifo`` or ``commit_fifo`` through three flops
     - one bit changes per source cycle, so a sample is the old or the new
       value
     - skew between bits below one source period
   * - held value
     - bus that stays still from a cycle before its toggle or request level
       changes until the answer, sampled after that change has passed a
       synchronizer
     - the bus is sampled at least two destination cycles after the toggle
       reached the first flop
     - delay below two destination periods
   * - load value
     - ``T0_LOAD``, loaded into the time base 8 time_clk cycles after the
       synchronized toggle
     - as a held value, with a longer wait
     - delay below eight destination periods
   * - reset synchronizer
     - ``reset_sync``, three flops with asynchronous set
     - assertion needs no clock, release comes out of the chain in step with
       the destination clock
     - none
   * - level
     - one status bit through ``sync_bit``
     - the bit holds for many destination cycles and every consumer accepts a
       few cycles of lag
     - none
   * - clock activity
     - bit 3 of a free-running rx_clk counter through ``sync_bit``
     - each level lasts eight rx_clk cycles (67 ns, six core_clk cycles) and
       the training controller only counts its changes
     - none
   * - toggle
     - one bit that flips once per event, through ``sync_bit`` or the
       three-flop publish and acknowledge chains of ``commit_fifo``
     - the next flip comes only after the last one has been seen, or events
       are spaced wider than the synchronizer (stated per row below)
     - none
   * - four-phase handshake
     - request and acknowledge levels of ``reset_handshake`` and of the
       resend request, each through ``sync_bit``
     - a level does not change until the other side has answered
     - none
   * - I/O cell control
     - DELAYF ``LOADN`` and ``MOVE``, the IDDRX2F reset, ECLKSYNCB ``STOP``
       and the CLKDIVF reset, each straight from one training controller
       register
     - the cells take them asynchronously, pulses last at least two core_clk
       cycles, and the IDDRX2F and CLKDIVF resets are released while the edge
       clock is stopped
     - none

The crossings of the design, by class:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Class
     - Notes
   * - ``time_gray``
     - time_clk to rx_clk k, core_clk
     - Gray count
     - 34 bits
   * - FIFO pointers of the marker, taint report, received byte, register
       request and response, result, store result and resend FIFOs and of
       the burst buffer
     - both ways across each FIFO
     - Gray count
     - bounded by the source clock
   * - store writer position
     - sdram_clk to core_clk
     - Gray count
     - shown as zero while the SDRAM side is in reset
   * - burst buffer commit pointer
     - rx_clk k to core_clk
     - held value
     - jumps by a whole block, so it is passed with the publish toggle
   * - bit phases, offsets, search and measure commands of the training
       controller
     - core_clk to rx_clk k
     - held value
     - taken on the change of the command toggle
   * - resend request fields
     - eth_clk to sdram_clk
     - held value
     - written a cycle before the request level rises, held until the answer
   * - ``T0_LOAD``
     - core_clk to time_clk
     - load value
     - written before ``COMMAND`` bit 0
   * - board reset and PLL locks
     - pins to every power-up ``reset_sync``
     - reset synchronizer
     -
   * - ``eth_rst``
     - eth_clk to core_clk, eth_rx_clk
     - reset synchronizer
     - core side of the eth crossings and ``eth_rx_rst``
   * - ``rx_reset_request``
     - core_clk to rx_clk k
     - reset synchronizer
     - held while the forwarded clock is restarted
   * - ``time_valid``
     - time_clk to core_clk
     - level
     -
   * - link locked
     - rx_clk k to core_clk
     - level
     -
   * - ``store_hold``
     - core_clk to sdram_clk
     - level
     -
   * - store ready, resend running, SDRAM side out of reset
     - sdram_clk to core_clk, eth_clk
     - level
     - out of reset also masks the position and the event toggles
   * - rx_clk activity
     - rx_clk k to core_clk
     - clock activity
     -
   * - ``t0_toggle``
     - core_clk to time_clk
     - toggle
     - one per ``COMMAND`` write
   * - training command toggle
     - core_clk to rx_clk k
     - toggle
     - three flops, next command after the reply
   * - eth and sdram soft resets
     - core_clk to eth_clk, sdram_clk
     - toggle
     - one per ``COMMAND`` write, stretched to 16 cycles behind the
       synchronizer
   * - Ethernet counter events
     - eth_clk to core_clk
     - toggle
     - at least a minimum frame apart
   * - store counter events
     - sdram_clk to core_clk
     - toggle
     - at least eight sdram_clk cycles apart
   * - burst buffer publish and acknowledge
     - rx_clk k and core_clk both ways
     - toggle
     - a new publish waits for the acknowledge
   * - reset requests and acknowledges of every FIFO
     - both ways across each FIFO
     - four-phase handshake
     -
   * - resend request level and three answer lines
     - eth_clk to sdram_clk, sdram_clk to eth_clk
     - four-phase handshake
     -
   * - resend commit
     - eth_clk to sdram_clk
     - toggle
     - one flip per accepted reply that has left, read three sdram_clk
       cycles after the request level falls
   * - DELAYF moves and loads, IDDRX2F reset, ECLKSYNCB stop, CLKDIVF reset
     - core_clk to the I/O and clock cells of chip k
     - I/O cell control
     -

The FIFO memories are written on one clock and read on the other. nextpnr
times a read from its read address on the read clock, in distributed and in
block RAM alike, so these paths are not seen as crossings. A word is read only
after its write pointer has passed the three-flop Gray synchronizer, which
covers them.

Routed check
------------

nextpnr does not time paths between unrelated clocks, so the crossings are
checked by their structure here and their routed delays are read from the
routed report by ``scripts/crossing_report.py``. It takes every net whose
driver and load sit in different clock domains, or whose driver is
asynchronous, and matches each load against a fixed set of rules. A rule names
the class, the destination cell, its pin and, for held values, resets and
I/O cells, the driving register. A synchronizer matches only when its first
flop is fed straight from a register. The script prints every group of loads
with its class, and with its bound or its reason. It fails when a bound is
missed or when a load matches no rule, so a new crossing needs a rule and a
row above first. Loads on output pins are counted and left to the I/O timing
budgets. The release summary (``make pnr-release``) runs the same check on the
routed report of every seed, writes each seed's list to its
``crossings.txt`` and fails a seed whose report has a crossing without a class,
a missed bound or no detailed net timings, so a release cannot pass with an
unchecked crossing.

The bound is checked against the routed delay of the last net into the
destination flop. Where logic sits in front of that flop (the measure command
and ``T0_LOAD``), the cell delays and the nets before it are not included.
Every such bound is at least 16 ns against a last net below 5 ns.

On seed 1 of the release 1.1 place and route the report lists 219 groups
(``python3 scripts/crossing_report.py`` on that seed's ``report.json``):

.. list-table::
   :header-rows: 1

   * - Class
     - Groups
     - Worst figure against its bound
   * - Gray count
     - 32
     - skew 1.24 ns against 6.25 ns (``time_gray`` into rx_clk 2)
   * - held value
     - 24
     - delay 2.68 ns against 16.67 ns (measure command of chip 3)
   * - load value
     - 1
     - delay 4.40 ns against 50.00 ns
   * - reset synchronizer
     - 20
     -
   * - level
     - 10
     -
   * - clock activity
     - 4
     -
   * - toggle
     - 24
     -
   * - four-phase handshake
     - 64
     -
   * - I/O cell control
     - 40
     -

The resend commit toggle had no rule in the first report of this seed, which
therefore failed on it until its rule and the row above were added.

Every bound is met and every group has a class. 37 loads on output pins are
left to the I/O budgets.
