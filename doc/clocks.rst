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

Every crossing is one of the kinds below. A level goes through a two-flop
``sync_bit``. A counter goes through ``gray_sync`` as a Gray code that changes
one bit at a time. A stream goes through ``async_fifo`` or ``commit_fifo``
with Gray pointers. One bus, the commit pointer of the burst buffer, jumps
by a whole block and is therefore held stable and passed with a toggle
handshake. Configuration values that cross are written only while the
consumer is idle and are taken by the consumer after a synchronized command,
which is stated for each below.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Kind
     - Bound that the routed delay must meet
   * - ``time_gray``
     - time_clk to rx_clk k, core_clk
     - Gray count
     - skew between bits below one time_clk period (6.25 ns)
   * - marker stamps
     - time_clk to core_clk
     - ``async_fifo`` in the time base
     - Gray pointer skew below one source period
   * - ``t0_toggle``
     - core_clk to time_clk
     - ``sync_bit``
     - none (level)
   * - ``T0_LOAD``
     - core_clk to time_clk
     - held value, loaded 8 time_clk cycles after the synchronized toggle
     - written before ``COMMAND`` bit 0; delay below eight time_clk periods
   * - ``time_valid``
     - time_clk to core_clk
     - ``sync_bit``
     - none (level)
   * - event words
     - rx_clk k to core_clk
     - ``commit_fifo``, commit pointer held with a toggle handshake
     - commit pointer delay below two core_clk periods
   * - bit phases and search commands of the training controller
     - core_clk to rx_clk k
     - held values, taken after a toggle through ``sync_bit``
     - delay below two rx_clk periods
   * - taint reports
     - rx_clk k to core_clk
     - ``async_fifo``
     - Gray pointer skew below one source period
   * - ``rx_reset_request``
     - core_clk to rx_clk k
     - ``reset_sync``
     - none (reset)
   * - DELAYF moves and loads, ECLKSYNCB stop, CLKDIVF reset
     - core_clk to the I/O cells
     - levels and pulses of at least two core_clk cycles
     - none, the cells take them asynchronously
   * - received bytes
     - eth_rx_clk to eth_clk
     - ``async_fifo``, 16 entries
     - Gray pointer skew below one source period
   * - register requests and responses
     - eth_clk and core_clk both ways
     - ``async_fifo``, 4 entries each
     - as above
   * - results
     - core_clk to eth_clk
     - ``async_fifo``, 16 entries
     - as above
   * - Ethernet counter events
     - eth_clk to core_clk
     - one toggle per counter through ``sync_bit``
     - events at least a minimum frame apart
   * - eth and sdram soft resets
     - core_clk to eth_clk, sdram_clk
     - toggle through ``sync_bit``
     - none (level)
   * - store results
     - core_clk to sdram_clk
     - ``async_fifo``, 16 entries
     - Gray pointer skew below one source period
   * - ``store_hold``
     - core_clk to sdram_clk
     - ``sync_bit``
     - none (level)
   * - store ready, resend running, SDRAM side out of reset
     - sdram_clk to core_clk, eth_clk
     - ``sync_bit``
     - none (level)
   * - store writer position
     - sdram_clk to core_clk
     - ``gray_sync``, shown as zero while the SDRAM side is in reset
     - skew between bits below one sdram_clk period (10 ns)
   * - store counter events
     - sdram_clk to core_clk
     - one toggle per counter through ``sync_bit``
     - events at least eight sdram_clk cycles apart
   * - resend request level and answers
     - eth_clk to sdram_clk, sdram_clk to eth_clk
     - ``sync_bit``, one request level and three answer lines
     - none (level)
   * - resend request fields
     - eth_clk to sdram_clk
     - held value, written a cycle before the request level rises and held
       until the answer
     - delay below two sdram_clk periods
   * - resent results and end markers
     - sdram_clk to eth_clk
     - ``async_fifo``, 16 entries
     - Gray pointer skew below one source period

nextpnr does not time paths between unrelated clocks, so these are checked
by their structure here and their routed delays are read from the routed
netlist by ``scripts/crossing_report.py``. It lists every net whose driver and
load sit in different domains, classifies it by the table above and checks
the bound. The routed figures are in the place and route record under
``runs/``.
