Receive path
============

Each detector chip has one receive link. The input cells in ``rx_phy``
deserialize the eight data pairs on the chip's own edge clock, and
``rx_link`` turns the bits into 64-bit words, checks every CRC block, holds
each block in the burst buffer until its CRC word has checked, and hands the
event words to the lane on core_clk. A training controller on core_clk owns
the delay lines, the clock restart and the link state, because a dead
forwarded clock must be seen from a clock that still runs.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``rx_phy``
     - pad clock
     - ECLKSYNCB, CLKDIVF (DIV 2.0), 8 DELAYF and 8 IDDRX2F
   * - ``rx_gearing``
     - rx_clk
     - bit history per pair, word assembly, arrival stamp
   * - ``rx_phase_monitor``
     - rx_clk
     - checks each pair's byte against the rotations of 0x1D
   * - ``rx_crc_window``
     - rx_clk
     - CRC-32C of the last 255 words at every word
   * - ``rx_block_checker``
     - rx_clk
     - boundary search, block check, late and early marks, buffer commit
   * - ``commit_fifo``
     - both
     - burst buffer, 1024 x 66, readable only up to the last commit
   * - ``async_fifo``
     - both
     - reports from rx_clk to core_clk, 16 x 76
   * - ``rx_train``
     - core_clk
     - sweep, retrain, dead clock detector, link state, taint windows

Ports
-----

``rx_link`` has the ports of the unit interface and two more,
``train_rst`` and ``count_overflow``. The top level must connect both.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rx_clk``, ``rx_rst``
     - in
     - rx_clk from ``rx_phy`` and its reset
   * - ``rx_bits[31:0]``
     - in
     - pair p on bits 4p+3 to 4p, IDDRX2F Q0 (oldest) on bit 4p
   * - ``time_gray[33:0]``
     - in
     - Gray count of time_clk cycles from the time base
   * - ``core_clk``, ``core_rst``
     - in
     - core clock and its reset
   * - ``train_rst``
     - in
     - power-up reset of the training controller, core_clk domain. A core
       soft reset must not assert it, so the link stays trained.
   * - ``now[35:0]``
     - in
     - core time in ticks
   * - ``retrain_request``
     - in
     - one-cycle pulse, forces a link-down and a retrain
   * - ``eclk_stop``, ``clkdiv_rst``
     - out
     - to ECLKSYNCB STOP and to CLKDIVF and IDDRX2F RST
   * - ``delay_loadn[7:0]``, ``delay_move[7:0]``, ``delay_direction[7:0]``
     - out
     - DELAYF controls, core_clk domain
   * - ``delay_cflag[7:0]``
     - in
     - not used, taps are counted from a load
   * - ``rx_reset_request``
     - out
     - level, the top level synchronizes it into ``rx_rst``
   * - ``event_valid``, ``event_ready``, ``event_word[63:0]``,
       ``event_late``, ``event_early``
     - out, in, out, out, out
     - event words of checked blocks, in arrival order
   * - ``taint_valid``, ``taint_start[35:0]``, ``taint_end[35:0]``
     - out
     - taint windows, no ready, at least four cycles apart
   * - ``link_up``, ``link_down_stamp[35:0]``, ``link_up_stamp[35:0]``
     - out
     - link level, last D and last U
   * - ``count_crc_error``, ``count_malformed``, ``count_link_down``,
       ``count_event``, ``count_overflow``
     - out
     - one-cycle counter pulses. ``count_overflow`` counts blocks dropped
       because the burst buffer was full, which happens only while the
       core side is held in reset.

Gearing
-------

IDDRX2F delivers four bits per pair in every rx_clk cycle, so a 64-bit word
takes two rx_clk cycles. Each pair shifts its nibbles into a 24-bit history,
newest bit at index 0. A strobe that toggles every cycle picks the word
cycle. On the strobe each pair takes the byte whose newest bit sits at its
offset (0 to 15) in the history, and word bit 8j + p is bit j of pair p's
byte, so pair p carries bits 56+p down to p, most significant first.

The offset of pair p is its base phase plus a common shift (0 to 7). The
base phases come from the power-up training. The common shift is found by
the CRC search after every clock restart, because a restart of the divider
can move the word phase of all pairs together. Shifting all pairs by eight
bits only moves the word boundary by one word, which the CRC search absorbs,
so eight values of the shift cover every case.

Power-up training
-----------------

After ``train_rst`` the controller restarts the clocks, loads every delay to
tap 0 and sweeps all 128 taps. The eight pairs are swept together. At each
tap the phase monitor looks at 64 words. A pair is steady at that tap when
every byte that matches a rotation of 0x1D matches the same rotation and at
most one byte matches none (the CRC word of a block). For each pair the
controller keeps the longest run of steady taps with one rotation. When
every pair has a run of at least 12 taps, it stores the tap in the middle
of the run and the run's rotation. The training then starts the same
candidate search as a retrain, with the stored taps.

The rotation k of a pair is the bit offset that frames its byte. We take
each pair's phase within four bits of pair 0, which is exact as long as no
two pairs are more than four bit times apart after their delays (skew of
0.6 UI either way and 128 taps of 25 ps give at most 2.7 UI). The phases
are then moved down together so the smallest is zero, which leaves the
absolute word phase to the shift search.

The power-up training has no time limit. In simulation the link is up
230 us after ``train_rst`` falls (sweep of 128 x 1.4 us, one tap load and
the shift search). A sweep that finds no steady run on some pair starts
again from the clock restart.

Lock rule
---------

After every change of offsets the CRC window and the boundary search start
again. The window must first hold 255 words. A word whose upper half is
0x1ACFFC1D and whose lower half equals the CRC of the 255 words before it
is a candidate CRC word. The link locks when a second candidate follows
exactly 256 words after the first. U is the arrival stamp of that second
CRC word, and the block that starts with the next word is the first one
accepted. A candidate setting is rejected when the window has seen 256 full
positions (word 510) without a first match, or when the word 256 after the
first match does not match.

The window CRC uses the linearity of the CRC with a zero initial value.
With A the step over one word of zeros and C(n) the CRC of word n alone,
S(n) = A S(n-1) + C(n) + A^255 C(n-255). The contributions C are kept in a
256-entry block RAM ring, so the word that leaves the window is never
recomputed. Each of the three matrices is a constant table, and every
output bit is one XOR reduction.

Block check and burst buffer
----------------------------

Once locked, every 256th word is the CRC word. Payload words go to the
burst buffer as they arrive. Event words (kind 01) carry their late and
early marks. Malformed words (kind 10, 11, or 00 other than the idle word)
also enter the buffer, only to be counted and dropped when they leave it.
Idle words are dropped at once. At the CRC word the checker commits the
block when the CRC matches and every write was accepted, and rolls it back
otherwise. The reader sees nothing of a block before its commit.

The commit pointer jumps by a whole block, so it crosses to core_clk as a
held value with a toggle handshake, not as a Gray count. The read pointer
still crosses as a Gray count for the full check.

The buffer's block RAM output goes to one register on core_clk before the
lane sees the word. Without it the read enable of the block RAM waited for
the lane's answer to the word just read, and that path crossed the die and
missed core_clk on one seed of the third place and route.

Arrival stamp and guard band
----------------------------

The stamp is the time base value registered in the rx_clk cycle in which
the word is assembled, plus ``STAMP_ADJUST`` (32 ticks). The time base
reaches rx_clk through two synchronizer flops, the Gray decode and the two
halves of the adjust adder, so the stamp uses the count sampled five rx_clk
cycles (26.7 ticks) before the assembly edge. Quantization to one time_clk
cycle and a synchronizer that resolves late add up to 8 ticks more.

From the pin to the assembly edge we derive, with the simulation models, at
least 20.8 ns (one edge clock cycle to build the IDDRX2F nibble, one rx_clk
cycle to its output and one into the history) and at most 63.6 ns (a
3.2 ns delay line, one unit interval, the same register stages, and up to
14 newer bits, the largest offset in use, plus the strobe in the history).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Ticks
   * - pin to assembly edge
     - 13.3 to 40.7
   * - stamp minus time at the assembly edge
     - -2.7 to 5.3
   * - stamp minus pin time, derived
     - 10.7 to 46
   * - stamp minus pin time, measured over 10,929 events
     - 23.9 to 35.9

The spread stays within G = 64 ticks. The lower bound leaves room for the
time base to present its Gray count up to 10 ticks after the count it
stands for. The time base registers its Gray count one time_clk cycle after
the count, which moves the derived spread to 6.7 to 42 ticks. The testbench
time base has no such delay. Lateness is d = stamp - t in 37-bit signed arithmetic, too late
when d > 128,000 and early when d < 640, as the specification states.

Failure detection
-----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Detected by
     - Time to detection
   * - forwarded clock stops
     - a bit that toggles every eight rx_clk cycles, unchanged for 64
       core_clk cycles
     - 64 to 73 core_clk cycles (0.71 to 0.81 us), 0.73 us measured
   * - CRC errors, lost pair
     - four consecutive failed blocks. The rx side stops committing and
       drops its lock level, the core sees the level fall.
     - four blocks (17.1 us) from the first bad block
   * - rx reset
     - lock level falls
     - a few cycles
   * - retrain command
     - ``retrain_request``
     - one cycle
   * - rx side silent during training
     - no report within 2,048 (measure) or 8,192 (search) core_clk cycles
     - restart of the clocks, link already down

D is ``now`` in the cycle the core declares the link down. A block that
fails for a full buffer is dropped and tainted but does not count towards
the four failures.

.. list-table:: Taint windows
   :header-rows: 1

   * - Event
     - Window
   * - failed block (CRC or buffer full)
     - [A_first - 128,000, A_crc]
   * - link down at D
     - [D - 140,800, D]
   * - relock at U
     - [U - 141,440, U]

Retrain and its time budget
---------------------------

A retrain restarts the edge clock and the divider in the order the gearing
needs, restores the stored taps and searches candidates:

#. Raise ``rx_reset_request``, ``eclk_stop`` and ``clkdiv_rst`` (32 cycles).
#. Release ``clkdiv_rst`` while the edge clock is stopped (32 cycles), so
   CLKDIVF and the IDDRX2F words start from the same edge clock cycle.
#. Release ``eclk_stop`` (32 cycles), then ``rx_reset_request``.
#. Wait for four toggles of the rx_clk activity bit, at most 4,096 cycles,
   else start again at step 1. Then settle for 128 cycles.
#. For each tap offset 0, +1, -1, +2, -2 (clamped to 0 to 127), load every
   delay and step each pair to its stored tap plus the offset. For each
   shift, starting from the last one that locked, send the offsets and wait
   for a lock or a rejection.
#. On a lock, store the taps and the shift and raise ``link_up``. After
   three passes without a lock, fall back to the power-up training.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - clock restart and rx reset release (about 250 cycles)
     - 2.8 us
   * - tap load (8 cycles and 127 steps of 4 cycles)
     - 5.7 us
   * - rejected candidate (511 words and 0.35 us of command and report)
     - 8.9 us
   * - accepted candidate (767 words and 0.35 us)
     - 13.1 us
   * - pass with every candidate rejected, 2.8 + 5 x 5.7 + 40 x 8.9
     - 387 us (385.6 us measured)
   * - detection to lock, fault gone at detection, 2.8 + 5 x 5.7 + 39 x 8.9 + 13.1
     - 391 us
   * - fault to lock after four failed blocks, 17.1 + 391
     - 408 us
   * - fault that clears during a pass, rest of that pass and the next
     - at most 778 us after it clears

Every figure is under 1 ms. In simulation the relocks took 38 to 75 us from
detection, except after the 600 us pair loss, and 21 to 73 us after the
fault cleared.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rx_rst``
     - The gearing, CRC window and checker restart. Through the FIFO reset
       handshake both sides of the burst buffer and of the report FIFO are
       cleared, so committed events not yet read are lost and covered by the
       link-down window. The lock level falls, the core declares the link
       down and retrains. The other chips are not disturbed.
   * - ``core_rst``
     - The burst buffer is cleared through the handshake. The block that is
       arriving meanwhile finds the buffer closed and is dropped and
       tainted. ``event_valid`` stays low and ``taint_valid`` is held low
       during the reset. The link, its taps and its state are kept.
   * - ``train_rst``
     - Power-up. The controller forgets the taps and runs the full training.

Pin to stream latency
---------------------

The first word of a block waits for its CRC word, 255 words or 4.25 us. The
gearing, CRC window and checker add 10 rx_clk cycles and the commit
handshake about 0.1 us. A committed block of 255 events drains in 3.24 us at
78.75 M words/s (90 M/s less one retire cycle in eight), which is shorter
than the 4.27 us until the next commit, so a block never waits behind the
previous one. The worst pin to stream latency is therefore about 4.45 us
when the lane keeps up. The testbench measured 4.46 us with the lane ready
in nine cycles of ten.

Crossing blocks
---------------

These blocks in ``rtl/common`` are shared with the other units.

.. list-table::
   :header-rows: 1

   * - Module
     - Use
   * - ``sync_bit``
     - two-flop level synchronizer (``STAGES``, ``RESET_VALUE``), ports
       ``clk``, ``rst``, ``d``, ``q``
   * - ``reset_sync``
     - asynchronous assertion, synchronous release (``STAGES`` = 3), ports
       ``clk``, ``rst_in``, ``rst``
   * - ``gray_sync``
     - Gray count into ``clk`` (``WIDTH``, ``STAGES``), ports ``clk``,
       ``rst``, ``gray_in``, ``gray_out``, ``binary_out``. The binary value
       is registered, three cycles after the input with two stages.
   * - ``async_fifo``
     - Gray pointer FIFO (``WIDTH``, ``DEPTH_LOG2`` of at least 2), first
       word fall through with a registered output
   * - ``commit_fifo``
     - as ``async_fifo`` with ``wr_commit`` and ``wr_rollback``. A write in
       the cycle of a commit or rollback belongs to the next block.
   * - ``reset_handshake``
     - one side of the reset handshake inside both FIFOs

A reset of either side of a FIFO clears both sides. Each side raises a
request when it is reset, the other side acknowledges, and each clears its
pointers one cycle after its request or acknowledge rises, so the other side
is always holding before a pointer jumps. The pointer synchronizers have
three stages against two for the handshake for the same reason. A side
accepts nothing while it holds, which lasts a few cycles of both clocks
after its own reset ends. A transfer offered then waits on ``wr_ready``
and is taken when the hold ends. A word written in the cycle an
asynchronous reset asserts may be lost, as anywhere in a domain that is
reset.

Verification
------------

``make -C tests/rx test`` runs 22 checks and prints one line per check.
All 22 pass. Half of them plant a fault and pass only when the testbench
reports the failure itself.

* Lint with ``verilator --lint-only -Wall`` of ``rtl/common``, ``rtl/rx``
  and ``rx_phy``, without warnings.
* The CRC tables in ``rx_crc_window`` against a bit-serial CRC-32C in
  Python, and the generator's CRC against a byte-table CRC.
* Both FIFOs under Verilator and Icarus with two drifting clocks, random
  valid and ready, 40 resets of either side in mid-traffic, commits and
  rollbacks. The first write after each reset must arrive.
* A four-state Icarus run of ``rx_link``. No control output is unknown
  once the resets are released.
* ``rx_phy`` with the primitive models and ``rx_link`` under Verilator,
  driven bit by bit from a stream that ``tests/rx/gen_stream.py`` writes
  from ``tests/cases/rx/scenario.json``. Eight pairs are skewed from
  -0.6 to +0.6 UI, each data edge has up to 120 ps of jitter and the
  forwarded clock drifts by up to 500 ppm. The 6 ms run covers power-up
  training, events with late and early marks (the first and last event
  of every block 199 us and 201 us late) across the time wrap (2,582
  events whose time lies before the wrap and whose arrival after it), one
  corrupted block, four bad blocks, a 20 us clock stop, a lost pair for
  30 us and for 600 us, an rx reset and a core reset alone in mid-traffic
  and a retrain command. It checks the order and marks of every event,
  that blocks arrive whole or not at all, the taint windows, the counters,
  the detection and relock times and the stamp spread.

Not run: Icarus for the bit-level testbench (it uses SystemVerilog that
Icarus does not support), silicon, and any check of the real IDDRX2F and
CLKDIVF against the models. The spread and latency figures are those of
the models.

Open points
-----------

* The lower bound of the stamp spread assumes that the time base's Gray
  count is at most 10 ticks behind the count it stands for. A slower time
  base needs a larger ``STAMP_ADJUST``.
* A lost pair that returns in the middle of a power-up sweep may leave a
  short run for that pair and a poor centre tap. The following retrains
  then fail until the next full sweep.
* The phase unwrapping assumes less than four bit times between pairs
  after their delays.
* Events committed but not yet read are lost on an rx reset. They arrived
  within the link-down window, so the positions they belong to are flagged.
