SDRAM unit
==========

The SDRAM unit keeps a copy of every result in the 32 MiB SDR SDRAM and reads
results back for resend requests. It takes results from the merge on
core_clk, runs the memory and the frame store on sdram_clk (100 MHz), and
talks to the Ethernet unit on eth_clk. The rules that it implements (store
index, segments, frame table, the decision list, the cut and the end marker)
are in the specification's Frame store section. This note covers how the
unit does it, its timing at the pins and its crossings.

.. list-table:: Blocks
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``sdram_unit``
     - all three
     - crossings, result intake, request handshake, counter events
   * - ``sdram_controller``
     - sdram_clk
     - power-up sequence, refresh, four open rows, the two clients, write and
       read words
   * - ``frame_writer``
     - sdram_clk
     - head result, writer position w, segment being written, frame table
   * - ``resend_reader``
     - sdram_clk
     - request decision, SDRAM reads with the overtake check, read buffer,
       end marker
   * - ``sdram_io`` (``rtl/top``)
     - sdram_clk
     - I/O registers, memory clock, DQ drivers, read capture

Ports
-----

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Use
   * - ``STORE_LOG2``
     - 21
     - store size in results; a smaller store leaves the upper index bits zero
   * - ``INIT_CYCLES``
     - 20000
     - NOP cycles of the power-up wait (200 us)
   * - ``REFRESH_CYCLES``
     - 750
     - refresh request interval in cycles
   * - ``FRAME_TABLE_LOG2``
     - 9
     - frame table of 512 entries

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Use
   * - ``sdram_clk``, ``sdram_rst``
     - in
     - sdram_clk
     - 100 MHz and the SDRAM reset (asynchronous assertion, synchronous release)
   * - ``core_clk``, ``core_rst``
     - in
     - core_clk
     - results are ignored while ``core_rst`` is high
   * - ``result_valid``, ``result_data[127:0]``, ``result_frame[15:0]``,
       ``result_position[19:0]``
     - in
     - core_clk
     - one result from the merge, no ready; bits 127:96 are SDRAM word 0
   * - ``count_result_dropped``
     - out
     - core_clk
     - pulse per result not taken: input FIFO full, ``store_hold`` set, store
       not ready
   * - ``store_hold``
     - in
     - core_clk
     - ``STORE_CONTROL`` bit 0: results are dropped and no WRITE is issued
   * - ``store_write_position[31:0]``, ``store_oldest[31:0]``
     - out
     - core_clk
     - w, and 0 until 2^STORE_LOG2 results have been written since the SDRAM
       reset, then w - 2^STORE_LOG2 modulo 2^32 (a flag keeps this over the
       wrap of w); a few cycles old, zero while the SDRAM side is in reset
   * - ``store_ready``, ``resend_busy``
     - out
     - core_clk
     - SDRAM initialized and frame table cleared, whatever the value of
       ``store_hold``; a resend is running (levels)
   * - ``count_resend_accepted``, ``_refused``, ``_busy``, ``_cut``,
       ``count_refresh_late``
     - out
     - core_clk
     - one pulse per event
   * - ``eth_clk``, ``eth_rst``
     - in
     - eth_clk
     - 125 MHz transmit clock of the Ethernet unit and its reset
   * - ``resend_request_valid``, ``resend_request_ready``,
       ``resend_request_frame[15:0]``, ``resend_request_position[31:0]``,
       ``resend_request_count[31:0]``
     - in, out, in
     - eth_clk
     - one request at a time; ready is low while either side is in reset and
       until the last status has been taken
   * - ``resend_status_valid``, ``resend_status_ready``, ``resend_status[1:0]``
     - out, in, out
     - eth_clk
     - one status per request: 0 accepted, 1 refused, 2 busy; an accepted
       status is taken when its reply has left, and the resend starts then
   * - ``resend_valid``, ``resend_ready``, ``resend_data[165:0]``
     - out, in, out
     - eth_clk
     - ``{end, cut, frame[15:0], position[19:0], result[127:0]}``
   * - ``command_cke``, ``command[3:0]``, ``bank[1:0]``, ``address[11:0]``,
       ``dqm[3:0]``, ``write_data[31:0]``, ``write_enable``
     - out
     - sdram_clk
     - to ``sdram_io``; ``command`` is ``{cs_n, ras_n, cas_n, we_n}``
   * - ``read_data[31:0]``
     - in
     - sdram_clk
     - from ``sdram_io``, word 0 six cycles after a READ leaves the controller

``sdram_io`` has two parameters of its own. ``READ_FALLING_EDGE`` (default 0)
picks the read capture edge and ``DQ_DELAY_TAPS`` (default 80) the DELAYF
setting of the DQ inputs. The defaults are the board's, as derived in the I/O
timing section. A testbench whose pin models have no delay must set
``READ_FALLING_EDGE`` to 1.

Controller
----------

Commands and addresses
~~~~~~~~~~~~~~~~~~~~~~

The store index i of a result maps to column ``i[6:0]`` times four, bank
``i[8:7]`` and row ``i[20:9]``, so one result is one burst of four words.
Consecutive results fill 128 bursts of one row and then move to the next
bank. Reads and writes use no auto precharge. The controller keeps a row open
in each of the four banks until a client needs another row of that bank or a
refresh closes them all.

The controller works in cycles of sdram_clk and counts the specification's
figures as below. Two figures are our own: a PRECHARGE waits five cycles after
a READ, so that the whole burst has left the memory, and a WRITE waits eight
cycles after a READ, so that the memory has released DQ before our drivers
turn on (see the I/O timing).

.. list-table::
   :header-rows: 1

   * - Rule
     - Cycles
   * - ACTIVE to READ or WRITE (tRCD), PRECHARGE to ACTIVE (tRP)
     - 2
   * - ACTIVE to PRECHARGE (tRAS)
     - 5
   * - ACTIVE to ACTIVE, same bank (tRC)
     - 7
   * - ACTIVE to ACTIVE, other bank (tRRD)
     - 2
   * - WRITE to PRECHARGE (last word plus tWR), READ to PRECHARGE
     - 5
   * - REFRESH to any command (tRFC)
     - 7
   * - LOAD MODE REGISTER to any command (tMRD)
     - 2
   * - READ or WRITE to READ or WRITE, WRITE to READ
     - 4
   * - READ to WRITE
     - 8

Power-up and refresh
~~~~~~~~~~~~~~~~~~~~

After every SDRAM reset the controller sends ``INIT_CYCLES`` cycles of NOP
with CKE high, PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE
REGISTER with 0x022, as the specification requires. The store is ready once
this sequence has ended and the frame table has been cleared, which takes 512
cycles and runs during the wait.

In operation a refresh is requested 750 cycles after the last one. It has
priority over both clients: no new READ, WRITE or ACTIVE is started, the open
banks are closed with PRECHARGE ALL as soon as their last burst allows it,
and the REFRESH follows. The longest wait is five cycles for the last burst
and three from PRECHARGE ALL to REFRESH, so every interval stays below 760
cycles against the limit of 781. Since every refresh closes all rows, no row
stays open longer than one interval (7.6 us), far below tRAS max. An
interval that still passes 781 cycles pulses ``count_refresh_late`` once.

Arbitration
~~~~~~~~~~~

The two clients are the writer, whose head result waits in a register, and
the reader of a running resend. Each wants the bus for one burst at a time.
The client that owns the bus keeps it for 8 bursts in a row whenever the
other client also waits, and the other gets it whenever the owner has
nothing to do. While one client is served, the controller prepares the row
of its next burst when that lies in another bank, and the row of the other
client's next burst when that bank is free, so that the switch finds its
row open when the two clients use different banks.

Every decision reads registers only. A plan stage computes, one cycle ahead,
which command each client could issue and whether a refresh or a step of the
power-up sequence is due, so the timer thresholds of the plan are one cycle
lower than the figures. The state and the clients move two edges after a
decision, so the plan is stale for two cycles after a command. The decision
then waits:

* after a row command, two cycles before any command;
* after a READ or WRITE, two cycles before the next READ, WRITE, refresh or
  power-up command and before a row command to its bank. Any other row
  command may follow at once, since a READ or WRITE changes no row, so the row
  of the next burst is opened between two bursts.

The cost is one cycle on each row command, since PRECHARGE to ACTIVE and
ACTIVE to READ take three cycles instead of two.

Writes and reads
~~~~~~~~~~~~~~~~

Word 0 of a burst leaves with the WRITE command and words 1 to 3 follow in
the next three cycles. The head result is loaded into the word registers in
every cycle without a burst, so no path runs from the decision to the data.

A READ returns word 0 on ``read_data`` six cycles after the READ was in the
command register and the other words in the three cycles after that. The
controller gathers the four words and hands the result to the reader with a
valid pulse. The reader issues a READ only while the results in flight and
those in its buffer of eight fit the buffer, so a stalled Ethernet side never
loses a result.

Efficiency
~~~~~~~~~~

The bus carries 400 MB/s. Within a batch one burst follows another every
four cycles, so the losses are the switches between clients and the
refreshes. The worst case is two clients in the same bank on different rows,
which makes every switch change the row:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles lost
   * - WRITE to READ, row already open
     - 0
   * - READ to WRITE, row already open
     - 4
   * - WRITE to READ with a row change (PRECHARGE at +5, ACTIVE at +8, READ
       at +11)
     - 7
   * - READ to WRITE with a row change (the same)
     - 7
   * - refresh every 750 cycles (last burst 5, PRECHARGE ALL to REFRESH 3,
       tRFC 7, ACTIVE to READ or WRITE 3)
     - 18, that is 2.4%

With batches of 8 bursts a pair of turns moves 64 data cycles. With a row
change at every switch that gives 64 / (64 + 14) = 82.1%, and 80.1% after the
refreshes, which is 320 MB/s against the 280 MB/s (70%) asked for and the 160
MB/s needed. With the rows already open it is 64 / (64 + 4) x 0.976 = 91.9%.
One burst per turn with a row change at every switch would give only
4 / (4 + 7) = 36%.

The unit testbench measures the bus with both ports saturated (scenario
``efficiency``, 100 us, and ``efficiency_long``, 2 ms in ``make -C tests/sdram
long``). It saw data on 80.9% and 80.8% of the cycles, 13 and 265 refreshes
included, which is 324 and 323 MB/s.

Frame store
-----------

Writer
~~~~~~

The writer takes the head of the result FIFO into its own register and
offers it to the controller. When its WRITE is issued the writer advances w
and the store index, and either extends the segment being written or starts a
new one. A result continues the segment when its frame is the segment's frame
and its position is the segment's last position plus one. That comparison is
registered, since the head is refilled long before its WRITE. A new segment
sends the old one to the frame table entry of its frame number mod 512.

The frame table is one block RAM array of 512 entries of 89 bits,
``{frame, first position, writer position of the first result, length}``,
with a length of zero for an empty entry. It is cleared after every SDRAM
reset, and read two cycles after its address.

Decision
~~~~~~~~

A request is taken when its level has been synchronized. A request while a
resend runs is answered busy, and one while the store is not ready refused,
at once. Otherwise the reader stops new WRITE decisions. A WRITE decided just
before still moves w and the segment two edges later, so the reader waits two
cycles before it reads the table. From then on w, the segment and the table
are still, and the decision against them is the decision at one edge that the
specification asks for. Five more cycles pick the newest segment of the
frame (the segment being written when its frame matches, else the table
entry), compute p + n, the segment's end and the writer position of position
p, and apply the decision list. WRITE decisions resume with the answer, so a
request costs the writer about nine cycles.

An accepted request is not run at once. The Ethernet side keeps its level
high until the reply has left, then flips the commit toggle and drops the
level in the same eth_clk cycle. The reader waits for the fall, waits three
more cycles so that the toggle's own synchronizer has caught up, and starts
the resend only when the toggle differs from its value at the decision. An
eth reset drops the level without a flip, so the request is dropped unread
and uncounted. The toggle starts from its configuration value and never
resets.

Reads and the end marker
~~~~~~~~~~~~~~~~~~~~~~~~

An accepted resend reads the writer positions from that of position p
upwards. Before each READ the reader checks that
w - r <= 2^STORE_LOG2, where r is the position to read. w moves two cycles
after a WRITE decision and the check takes one more cycle, so a READ decided
four cycles after a WRITE, the earliest the bus allows, already sees that
WRITE. When the check fails the resend is cut: no further READ is issued, the
results already read are handed on, and the end marker follows with
``cut`` set. Otherwise the end marker follows the last result. Its position
is the first position not sent. A resend counts as running until its end
marker has entered the crossing to the Ethernet side.

Resets
------

* SDRAM reset: the pins show CKE low with COMMAND INHIBIT and every byte
  masked, which the memory takes as the end of operation, and the power-up
  sequence follows the reset. w, the segment, the frame table and a running
  resend are gone, and the result crossing and the item crossing restart
  with their contents dropped. A row that was open at the reset stays open
  through the reset and the 200 us wait that follows, beyond tRAS max. Its
  contents are discarded with the rest of the store, so we accept this.
* Core reset: results are ignored while it lasts. The result crossing is
  reset only with the first core reset after configuration, so the results
  already in it are written, and a result in the first cycle after a later
  core reset finds the crossing ready. The synchronizers toward the core are
  not reset with it either, so ``store_ready`` is right in that first cycle.
* Ethernet reset: the item crossing restarts and the items in it are lost, a
  running resend goes on with its next items, and the request side waits 16
  cycles and for the last answer to fall before it takes a request. An
  accepted request whose reply had not left is dropped without running.
* A request that meets an SDRAM reset keeps its level high and is decided
  after the reset, where the store is not ready and refuses it. A request
  during the reset therefore waits, as the interface document says.

I/O timing
----------

The pins are in banks 0 and 1 at LVCMOS33 with a fast slew rate. Every
output and the DQ outputs go through ODDRX1F with both halves equal, so each
pin changes once per cycle on the rising edge of sdram_clk. The memory clock
comes from an ODDRX1F with D0 low and D1 high, so it rises on the falling
edge of sdram_clk, half a cycle after the command and data pins change, and
it reaches the pins through the same kind of cell and pad as they do.
Commands and write data pass one fabric register before the ODDRX1F, and
the DQ output enable does not, so the drivers turn on a cycle before word 0
and off a cycle after word 3. The enable comes from one fabric register that
is routed to 32 pads, which in a placed test reached the tristate inputs in
2.2 to 4.3 ns.

The delays of the FPGA are those of the Project Trellis timing database for
speed grade 8, which we take as the slow corner. The fast corner and the
board are assumed. The enable path is 0.4 ns clock to output, 2.2 to 4.3 ns of
route, 0.9 ns through the inverting LUT and its route, and the tristate buffer:
8.1 ns at the slow corner and 3.3 ns at the fast corner.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Source
   * - ODDRX1F clock to pad input, plus LVCMOS33 output buffer
     - 0.74 + 2.19 = 2.93 ns
     - 1.61 ns
     - Trellis; fast corner *assumed* 55% of slow
   * - LVCMOS33 tristate to pad
     - 2.54 ns
     - 1.40 ns
     - Trellis; fast *assumed*
   * - LVCMOS33 input buffer
     - 0.97 ns
     - 0.53 ns
     - Trellis; fast *assumed*
   * - IDDRX1F setup, hold
     - 0.31, 0.20 ns
     -
     - Trellis
   * - DELAYF, 80 taps of 25 ps
     - 2.6 ns
     - 1.4 ns
     - *assumed* +-30% on the nominal 2.0 ns
   * - board trace, each way
     - 0.6 ns
     - 0.3 ns
     - *assumed*
   * - skew between two pins at one corner (pads, board and clock network)
     - 0.7 ns
     -
     - *assumed*
   * - sdram_clk duty cycle error
     - 0.2 ns
     -
     - *assumed*
   * - tHZ, tLZ of the memory
     - 6.0, 1.0 ns
     -
     - *assumed*, as in the SDRAM model

Commands and write data at the memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command or data pin and the memory clock leave through the same kind of
path, so their common delay cancels and the memory clock edge lies half a
cycle after the pin changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Window
     - Required
     - Margin
   * - setup at the memory
     - 5.0 - 0.7 - 0.2 = 4.1 ns
     - tIS 1.5 ns
     - 2.6 ns
   * - hold at the memory
     - 5.0 - 0.7 - 0.2 = 4.1 ns
     - tIH 0.8 ns
     - 3.3 ns
   * - DQ drivers on, at most 8.1 ns after the edge before word 0
     - on 1.9 ns before the edge that launches word 0
     - before word 0
     - 1.9 ns
   * - DQ drivers off, at least 3.3 ns after the edge that follows word 3
     - off 43.3 ns after word 0's edge, word 3 taken with its hold by
       30 + 5 + 2.93 + 0.6 + 0.8 = 39.3 ns
     - after word 3
     - 4.0 ns

Read capture
~~~~~~~~~~~~

Let the I/O registers take a READ at edge e. The memory takes it half a cycle
plus the output path later, and drives word 0 from tAC after its next edge
until tOH after the edge that follows. At the IDDRX1F input, word 0 is valid
from 5 + 10 + 6.0 + X to 5 + 20 + 2.5 + X ns after e, that is from 21.0 + X
to 27.5 + X ns, where X adds the clock output path, both board traces, the
input buffer and the DELAYF. The window is 6.5 ns wide at one corner and
shifts with X.

.. list-table::
   :header-rows: 1

   * - Case
     - X
     - Window after e
     - Sample
     - Setup, hold margin
   * - board, slow corner, 80 taps
     - 2.93 + 0.6 + 0.6 + 0.97 + 2.6 = 7.7 ns
     - 28.7 to 35.2 ns
     - rising edge at 30 ns
     - 0.8 ns (after 0.31 setup and 0.2 skew)
   * - board, fast corner, 80 taps
     - 1.61 + 0.3 + 0.3 + 0.53 + 1.4 = 4.1 ns
     - 25.1 to 31.6 ns
     - rising edge at 30 ns
     - 1.2 ns (after 0.20 hold and 0.2 skew)
   * - board, fast corner, no delay
     - 2.7 ns
     - 23.7 to 30.2 ns
     - rising edge at 30 ns
     - hold fails by 0.2 ns
   * - board, slow corner, falling edge
     - 7.7 ns (5.1 ns without delay)
     - starts at 28.7 (26.1) ns
     - falling edge at 25 ns
     - setup fails by 4.2 (1.6) ns
   * - simulation, ideal pins, 80 taps
     - 2.0 ns
     - 23.0 to 29.5 ns
     - falling edge at 25 ns
     - 1.7, 4.3 ns

Across both corners the rising edge three cycles after e meets the window
with the 80 taps, and the falling edge meets it at neither corner. On the
board we therefore take Q0 of IDDRX1F, the rising-edge sample, which the cell
shows one cycle later. With ideal pins, as in the SDRAM unit testbench, only
the falling edge two and a half cycles after e is inside the window.
``sdram_io`` then takes Q1 and registers it once more, so that both settings
put word 0 on ``read_data`` in the same cycle. The controller's command
register leads e by two cycles (its own register and the fabric stage), so
word 0 is on ``read_data`` six cycles after the READ was in the command
register.

The top-level testbench runs the board's setting, the rising edge behind 80
taps, in every scene. Its board model delays each pin by the figures above at
the slow or the fast corner, and the DELAYF model then steps 32.5 or 17.5 ps
a tap. The memory clock is moved by the duty cycle error and the other
outputs by the pin skew, each in the sense that narrows the read window at
that corner. Every read word must meet the IDDRX1F's setup and hold at one
capture edge. The least margins seen in the top-level runs
(``make -C tests/top test``) were:

.. list-table::
   :header-rows: 1

   * - Case
     - Scenes
     - Setup, hold at the IDDRX1F
   * - slow corner, 80 taps
     - ``store_readback``, ``reset_sdram`` and every scene that names no
       corner
     - 1.10, 5.40 ns
   * - fast corner, 80 taps
     - ``store_hold``, ``store_overtake``
     - 5.06, 1.44 ns
   * - fast corner, no taps
     - ``plant_read_hold``, which must fail
     - hold 0.04 ns against 0.20 ns

Less the IDDRX1F's own 0.31 ns setup and 0.20 ns hold, this leaves 0.79 ns
at the slow corner and 1.24 ns at the fast corner, as the budget gives. The
falling-edge setting is left only in the SDRAM unit testbench, which connects
``sdram_io`` to the SDRAM model directly. It tests the controller and the
frame store rather than the pins, and nothing in it needs ideal pins.

Bus turnaround
~~~~~~~~~~~~~~

After a READ at edge e the memory drives DQ until tHZ after the edge that
takes word 3, at most 5 + 50 + 2.9 + 0.6 + 6.0 + 0.6 = 65.1 ns after e at
our pads. A WRITE eight cycles later turns our drivers on at 80 - 10 + 3.3 =
73.3 ns, 8.2 ns later. Seven cycles would overlap by 1.8 ns. After a WRITE
our drivers are off by 4 cycles plus 8.1 ns after its edge, and a READ four
cycles later lets the memory drive from 5 + 10 + 1.9 + 1.0 = 17.9 ns after its
own edge, that is 57.9 ns after the WRITE, 9.8 ns after ours went off.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Kind
   * - results
     - core_clk to sdram_clk
     - ``async_fifo``, 16 entries of 164 bits, its write side reset at
       power-up only
   * - ``store_hold``
     - core_clk to sdram_clk
     - ``sync_bit``
   * - store ready, resend running, SDRAM side out of reset
     - sdram_clk to core_clk
     - ``sync_bit``
   * - writer position
     - sdram_clk to core_clk
     - ``gray_sync``, binary output one stage later than the out-of-reset
       level, so the jump to zero at a reset is shown as zero
   * - five counter events
     - sdram_clk to core_clk
     - a toggle per event through ``sync_bit``, at least eight sdram_clk
       cycles apart; the change that a reset makes to the toggles is masked
       by the out-of-reset level
   * - request level, commit toggle, answers, SDRAM side out of reset
     - eth_clk and sdram_clk both ways
     - ``sync_bit``, one request level, the commit toggle and three answer
       lines; the toggle is read three sdram_clk cycles after the level's
       fall, so the one cycle of skew between the two is covered
   * - request fields
     - eth_clk to sdram_clk
     - held value, written a cycle before the level rises and held until the
       answer has been seen
   * - resent results and end markers
     - sdram_clk to eth_clk
     - ``async_fifo``, 16 entries of 166 bits

The bounds are in the crossing list of the clock and reset plan.

Resources and timing
--------------------

Out of context (``make -C flow/ooc_sdram ooc``) the unit takes 1,683 LUT4,
275 CCU2C, 115 TRELLIS_DPR16X4, 2,413 flip-flops and 3 DP16KD (the frame
table), and meets 133 MHz on sdram_clk on three seeds. The requirements estimate 2,500 LUTs and 6 block RAMs. The figures
per seed and the worst paths are in ``runs/ooc/sdram.txt``.

Open points
-----------

* The I/O budget rests on assumed fast-corner, board and memory figures. The
  read window leaves 0.8 ns of setup margin at the slow corner, so the DELAYF
  setting must be checked on the board, and a calibration of the tap setting
  would remove the dependence on the assumed spread.
* The top-level testbench checks the board's read capture with the figures
  of this budget at two corners, so it confirms the arithmetic but not the
  assumed figures. It takes one delay per pin and corner, with no spread
  between the DQ lines and no jitter.
* ``resend_data`` carries a 20-bit position. The end marker of a resend that
  ends at position 2^20 shows position 0 without ``cut``, which no other
  resend can end with, and the Ethernet unit reads it as 2^20.
* A row open at an SDRAM reset stays open beyond tRAS max until the power-up
  sequence closes it.
