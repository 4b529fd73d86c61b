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
     - bit history per pair, word assembly, arrival stamp, sync pattern at
       all eight common shifts
   * - ``rx_phase_monitor``
     - rx_clk
     - checks each pair's byte against the rotations of 0x1D
   * - ``rx_crc_window``
     - rx_clk
     - CRC-32C of the last 255 words at every word
   * - ``rx_block_checker``
     - rx_clk
     - shift search, boundary search, block check, late and early marks,
       buffer commit
   * - ``commit_fifo``
     - both
     - burst buffer, 1024 x 66, readable only up to the last commit
   * - ``async_fifo``
     - both
     - reports from rx_clk to core_clk, 16 x 76, full flag one entry early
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
base phases come from the power-up training. The common shift is found again
after every tap load, because a restart of the divider can move the word
phase of all pairs together. Shifting all pairs by eight bits only moves the
word boundary by one word, which the CRC search absorbs, so eight values of
the shift cover every case.

The gearing keeps rows 0 to 6 of the previous word beside the current one.
Row i of the word at common shift s is then row i + s of this pair of words,
so the upper halves at all eight shifts are fixed slices of 15 rows. Each is
compared with the sync pattern 0x1ACFFC1D one cycle after the word, which
gives the mask ``align_match``. Rows 8 to 14 are only valid once two words
have been assembled with the same offsets.

Power-up training
-----------------

After ``train_rst`` the controller restarts the clocks, loads every delay to
tap 0 and sweeps all 128 taps. The eight pairs are swept together. At each
tap the phase monitor looks at 64 words. A pair is steady at that tap when
all but at most two of its bytes match one rotation of 0x1D. Two are
allowed because the CRC word of a block straddles two bytes at any rotation
but zero. For each pair the controller keeps the longest run of steady taps
with one rotation.

A sweep is accepted when every pair has a run of at least 19 taps
(``MIN_EYE``) and half of every run, rounded down, is within 3 taps of the
same figure in the sweep before. Otherwise the sweep is repeated, so at
least two sweeps are needed. The threshold is the narrowest run that keeps
margin against the drift of the LVDS budget with the shortest tap step, 7.5
ps (I/O timing budgets, section Detector receive groups). A sweep with a
shorter run on any pair is refused like one without a steady run: the
controller clears the width of the sweep before, restarts the clocks and
sweeps again, and ``link_up`` stays low all the while, so the scan unit
flags every position of the lane. There is no limit on the number of sweeps.
A pair that comes back in the middle of a sweep shows only the part of its
eye after its return, and the next sweep then disagrees. We compare widths,
not centres, because a pair can have two eyes of equal length one bit apart,
and a sweep may pick either of them with its own rotation.

The controller then stores a centre tap and a rotation per pair, and starts
the same candidate search as a retrain. The centre is the middle of the
pair's longest run. A run that starts at tap 0 or lasts to tap 127 is cut by
the delay range, and its middle lies closer to the end of the range than the
eye centre. For a cut run the centre is set half the longest uncut run of
any pair away from the run's inner edge. The eight pairs share the clock,
the receiver and the jitter, so their eyes are close in width. The longest
uncut run is found one pair per cycle while the phases are taken, and the
centres are then set one pair per cycle from a registered copy of the
pair's run. This ends the sweep seven core_clk cycles later and keeps a
single centre calculation, with no wide compare in a core_clk path. A pair that shows a whole eye keeps
it, since a cut run of the same pair is never longer.

In the rx unit bench pair 1 shows only taps 0 to 61 and 71 to 127 at 120 ps
of jitter. Its eye centre from the skew is tap 25, the middle of the cut
run was tap 31, and the stored tap is now 25. Pair 4 went from 35 to 34
against 33.3, and the other six pairs are unchanged.

The rotation k of a pair is the bit offset that frames its byte. We take
each pair's phase within four bits of pair 0, which is exact as long as no
two pairs are more than four bit times apart after their delays (skew of
0.6 UI either way and 128 taps of 25 ps give at most 2.7 UI). The phases
are then moved down together so the smallest is zero, which leaves the
absolute word phase to the shift search.

The power-up training needs idle words and has no time limit. In simulation
the link is up 393 us after ``train_rst`` falls (two sweeps of 128 x 1.45 us,
one tap load and the candidate search). A sweep that finds no steady run on
some pair starts again from the clock restart. A power-up training whose
search fails three passes in a row sweeps again. Once the link has locked,
it never sweeps again until the next ``train_rst``.

Lock rule
---------

Every candidate starts with the shift search. The controller sends the base
offsets with a common shift of zero, and the checker watches ``align_match``.
It skips the first four words, which may still come from the old offsets,
and reports the lowest shift of the first word that matches. With no match
by word 263 it reports a rejection. The sync word comes every 256 words, so
a working setting always shows it.

The controller then sends the base offsets plus the found shift, and the CRC
window and the boundary search start again. The window must first hold 255
words. A word whose upper half is 0x1ACFFC1D and whose lower half equals the
CRC of the 255 words before it is a candidate CRC word. The link locks when
a second candidate follows exactly 256 words after the first. U is the
arrival stamp of that second CRC word, and the block that starts with the
next word is the first one accepted. A candidate setting is rejected when
the window has seen 256 full positions (word 510) without a first match, or
when the word 256 after the first match does not match.

The window CRC uses the linearity of the CRC with a zero initial value.
With A the step over one word of zeros and C(n) the CRC of word n alone,
S(n) = A S(n-1) + C(n) + A^255 C(n-255). The contributions C are kept in a
256-entry block RAM ring, so the word that leaves the window is never
recomputed. Each of the three matrices is a constant table, and every
output bit is one XOR reduction.

A shift report travels as a lock report with status 1 and the shift in its
low three bits, so no report kind was added. The controller takes it only
while it waits for a shift, and a boundary lock (status 0) only while it
waits for a lock.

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
     - no report within 2,048 (measure) or 8,192 (shift or boundary
       search) core_clk cycles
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
#. Try tap offset 0. Load every delay and step each pair to its stored tap
   plus the offset (clamped to 0 to 127). Search the common shift, and if
   one is found, search the block boundary at that shift. On a lock, go to
   the last step.
#. Otherwise probe the offsets +2, -2, +4, -4, +6, -6, +8, -8 in turn in
   the same way. A probe that finds the boundary reports it and stays down,
   so no block is accepted, and the controller keeps the lowest and the
   highest offset that locked. Probing stops early once offsets on both
   sides of 0 have locked, because the eye then still holds the stored taps.
#. If any probe locked, try one more offset as in the first of these steps:
   the outer offset (+8 or -8) when the locked offsets reach that end of the
   grid and not the other, else the middle of the lowest and highest. After
   a failed try, or with no probe locked, start again at step 1, for as long
   as the fault lasts.
#. On a lock, raise ``link_up``. The stored taps stay as the power-up
   training left them.

We chose this over the earlier search, which tried all eight shifts at five
tap offsets (40 candidates of up to 511 words) and fell back to the
power-up sweep after three passes:

* The sync pattern names the common shift directly, so a tap offset costs
  one boundary search instead of eight. This pays for a wider tap grid
  (+-8 taps against +-2) in half the time of the old pass.
* The sync pattern and the CRC both travel in every block, so the retrain
  works under full event traffic. The sweep needs idle words and cannot
  serve as a bounded fallback.
* The taps that lock are not stored. A fault that clears while an outer
  offset is being tried would otherwise move the stored taps by up to 8,
  and repeated faults could walk them to the edge of the eye.
* Offsets other than 0 are probed before one is taken. A retrain that
  stopped at the first offset to lock would land at the edge of a narrow
  eye that faces the old centre. With a 12-tap eye and a drift of 9 taps
  that was offset -4, five taps from the new centre, and the same drift
  back then left the link up at the opposite edge.

The cost is 64 LUT4, 42 CCU2C and 159 flip-flops per link (``rx_link``
alone, ``synth_ecp5 -nowidelut``: 2,861 to 2,925 LUT4, 353 to 395 CCU2C,
3,002 to 3,161 flip-flops, block RAM unchanged). Most of it is the eight
sync compares with the rows of the previous word, the width check between
sweeps and the registered rotation match of the phase monitor, which keeps
rx_clk above its target. The centres of cut runs and the probes add 147
LUT4, 2 CCU2C and 52 flip-flops more (2,938 to 3,085 LUT4, 395 to 397
CCU2C, 3,161 to 3,213 flip-flops, with ``rx_report_merge``). Eight centre
calculations side by side had cost 320 LUT4 and 154 CCU2C.

Out of context (``make -C tests/rx ooc``, seeds 1 to 3) rx_clk reaches
188.0, 170.4 and 180.2 MHz against 160, and core_clk 138.1, 142.8 and
137.8 MHz against 120. The worst rx_clk paths are the burst buffer's write
pointer, the Gray decode of the time base and the CRC window, and the worst
core_clk path runs through the controller's state decode into the enables of
the sweep's run registers. The report FIFO (``async_fifo`` with ``EARLY_FULL``)
registers its full flag from the pointers of the cycle before and raises it
while one entry is still free. Its Gray compare then no longer lies in front
of the report register's hold enable, which had been the failing rx_clk path.
The FIFO holds 15 reports instead of 16. The core side takes each within a
few cycles, and the block checker writes at most one per block.

The step times follow from core_clk (11.1 ns) and the word time (16.7 ns).
The command to the rx side and the report back take about 0.3 us together.

.. list-table::
   :header-rows: 1

   * - Step
     - Derivation
     - Time
   * - clock restart and settle
     - 96 cycles, four activity toggles (about 0.35 us), 128 cycles
     - 2.9 us
   * - tap load
     - 9 cycles and 127 steps of 4 cycles
     - 5.7 us
   * - shift search, found or rejected
     - at most 263 words, command and report
     - 4.7 us
   * - boundary search rejected
     - 511 words, command and report
     - 8.8 us
   * - boundary search locked
     - at most 767 words, command and report
     - 13.1 us
   * - relock window and ``link_up``
     - taint output and 16 cycles
     - 0.2 us
   * - offset rejected at the shift search
     - 5.7 + 4.7
     - 10.4 us
   * - offset rejected at the boundary search
     - 5.7 + 4.7 + 8.8
     - 19.2 us
   * - probe that locks
     - 5.7 + 4.7 + 13.1
     - 23.5 us
   * - offset that locks
     - 5.7 + 4.7 + 13.1 + 0.2
     - 23.7 us
   * - pass without a lock
     - 2.9 + 9 x 19.2
     - 176 us
   * - pass whose last try fails
     - 2.9 + 19.2 + 8 x 23.5 + 19.2
     - 229 us
   * - pass that locks after probes
     - 2.9 + 19.2 + 8 x 23.5 + 23.7
     - 234 us

Each case of the specification's retrain budget follows from these. The
last two columns name the retrain cases of ``make -C tests/rx test`` (files
in ``tests/cases/rx/retrain``) that back each row, and what they measured.

.. list-table::
   :header-rows: 1

   * - Case
     - Derivation
     - Bound
     - Bench case
     - Measured
   * - fault gone at detection
     - 2.9 + 23.7
     - 27 us
     - ``gone_at_detection``
     - 25.9 to 26.0 us (retrain command, four bad blocks)
   * - detected by four failed blocks, from the first failed block
     - 17.1 + 27
     - 44 us
     - ``four_failed_blocks``
     - 43.1 us (25.9 us after detection)
   * - fault that clears in the middle of a search pass
     - 229 + 234
     - 463 us
     - ``clears_mid_pass``, ``clears_mid_pass_narrow_eye``
     - 8.9 to 64.4 us after a lost pair of 25 to 1,300 us or 8 to 45
       corrupted blocks; 21.7 to 166.9 us with a 15-tap eye and a drift of
       9 taps either way under corrupted blocks
   * - tap drift beyond +-2 taps
     - one pass that locks after probes
     - 234 us
     - ``tap_drift``, ``tap_drift_narrow_eye``
     - 149.7 us for +9 taps with a 12-tap eye, 175.3 us with a 15-tap eye,
       locked at -8 both times. The drift back by 9 taps then fails the
       link and relocks at offset 0 in 25.9 us.
   * - pair back in the middle of the power-up sweep, later fault
     - as the first row, because the stored taps are those of two sweeps
       that agree
     - 27 us
     - ``powerup_pair_return``
     - 25.9 to 26.0 us, pair 3 lost for 105 us in the first sweep
   * - forwarded clock returns with a different common shift
     - at most 96 cycles to the next release, then as the first row, since
       the shift search finds any shift in one candidate
     - 27 us
     - ``clock_shift``
     - 21.7 to 21.8 us after the clock returned 1, 3 and 6 bits later
   * - dead forwarded clock
     - detection as in the table above, then as the previous row
     - 27 us
     - ``dead_clock``
     - 21.7 us after clock gaps of 300 and 700 us, 0.73 us to detection

The worst case is 463 us, against 1 ms. It is a pass whose last try fails
while the fault clears, then a pass that locks only after its probes. The
eye threshold changed none of the step times above, so the bounds are those
of release 1.0. They assume that every pair's eye is at least 19 taps wide,
as the power-up training accepts it, and that its stored tap lies within one
tap of the centre. Offset 0 then locks for a common drift of up to 8 taps,
and for a drift of 9 taps the probes lock from +2 to +8 (or -2 to -8) and
the final try takes the outer offset, which leaves the link at most 2 taps
from the drifted centre. The narrowed eyes of 12 and 15 taps in the drift
cases lie below this assumption. They are set after the power-up training,
which cannot refuse them, and still relock within the bounds. The bench's
power-up eyes are about 74 taps wide, and there the grid also recovers
drifts that cross into the next bit, since the shift search follows the new
bit phase.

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
     - Gray pointer FIFO (``WIDTH``, ``DEPTH_LOG2`` of at least 2,
       ``EARLY_FULL``), first word fall through with a registered output.
       With ``EARLY_FULL`` set the full flag is a register that rises one
       entry early.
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

``make -C tests/rx test`` runs two suites, 23 unit checks and 17 case
checks, and prints one line per check. Seventeen of them plant a fault and
pass only when the testbench reports the failure itself. The eye cases
judge every logged sweep: it must be refused exactly when its narrowest run
is below 19 taps. ``RX_BUILD`` (a folder
under ``build/``), ``RX_CASES_BUILD`` and ``JOBS`` move the build folders
and set the number of parallel jobs. The case
suite alone runs with ``make -C tests/rx cases`` (``ONLY=merge`` or
``ONLY=retrain``).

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
* ``rx_report_merge`` alone under Verilator (three seeds) and Icarus, with
  a random FIFO ready that stalls for up to 18,000 cycles. Every
  failed-block window must be covered by one folded window that keeps the
  earliest first stamp and the latest last stamp, and every other report
  must pass in order. Three planted faults (a fold that keeps the newer
  first stamp, a window dropped at a full FIFO, CRC failures folded as an
  overflow) must each be caught on every seed.
* Nine retrain cases, one or more per row of the retrain budget, each a
  bit-level run of ``rx_phy`` and ``rx_link`` written by
  ``tests/rx/retrain_stream.py`` from ``tests/cases/rx/retrain``. Every
  listed fault must bring the link down, and the link must lock again
  within 1 ms of detection, or of the moment the fault cleared if that is
  later. The faults are lost pairs of 25 us to 1.3 ms, runs of corrupted
  blocks, retrain commands, dead clocks, clocks that return with another
  common shift, a pair lost in the first power-up sweep and common drifts
  of 9 taps either way with eyes narrowed to 12 and 15 taps. A pair lost
  for 1.1 ms that the checker is not told about is planted in one case and
  must fail it.
* Two eye cases in the same bench test the power-up training's eye
  threshold of 19 taps. The eye that the bench sets is soft, so
  ``run_cases.py`` judges the training against the runs it measured: every
  sweep must be refused exactly when its narrowest run is below 19 taps, and
  the case names a run that must have been measured. In
  ``eye_below_threshold`` pair 6 has an eye of 16.5 taps. The first five
  sweeps measured 17, 16, 16, 18 and 17 taps and were refused, ``link_up``
  stayed low for the 940 us of the phase, so the scan unit flags every
  position of the lane, and the link locked once the eye widened to 19 taps
  (runs of 20 and 19). In ``eye_at_threshold`` every pair has a 19-tap eye.
  The sweeps measured 19 or 18 taps on the narrowest pair, and the link came
  up on two sweeps of 19. It then carried 40 event blocks with no failed
  block and no link-down after a common drift of +150 ps and again at
  -150 ps, the drift that the LVDS budget assumes, and relocked in 26.0 us
  after a retrain command at -150 ps. With the threshold planted in a copy of
  ``rx_train.v``, the first case fails at 18 taps (a run of 18 accepted)
  and the second at 20 taps (22 sweeps, all refused).

A retrain case file sets the eye and the drift through these keys, under
``link`` for the power-up training or in a phase from that phase on. A value
is one figure for every pair or a list of eight, where ``null`` leaves a
pair as it is.

.. list-table::
   :header-rows: 1

   * - Key
     - Effect
   * - ``eye_taps``
     - jitter of J = (UI - (N - 1) x tap step) / 2 either way on the pair's
       data edges, so that the sweep finds a run of about N taps
   * - ``jitter_ps``
     - the jitter J itself
   * - ``drift_ps``, ``drift_taps``
     - moves the data edges against the forwarded clock, adding to the
       drift of earlier phases
   * - ``tap_ps``
     - tap step of every DELAYF model, ``link`` only (25 ps unless set)
   * - ``expect``
     - ``up``, ``down`` (low now and never up in the phase) or ``steady``
       (up, with no link-down and no failed block in the phase)
   * - ``expect_refused``
     - at least this many sweeps judged in the phase, every one refused
   * - ``expect_narrowest``
     - every sweep of the phase found exactly this run on its narrowest pair

The bench logs each judged sweep with every pair's longest run, read from
the controller, and fails a power-up lock that no logged sweep preceded. The
jitter is uniform, so an eye edge is soft over about a tap and the run found
for a given ``eye_taps`` can differ by a tap from sweep to sweep. In
``eye_at_threshold`` the narrowest of the eight runs was 18 in some sweeps
and 19 in others. The sweeps of 18 were refused, and the link came up at
the first two accepted sweeps in a row.

Not run: Icarus for the bit-level testbench (it uses SystemVerilog that
Icarus does not support), silicon, and any check of the real IDDRX2F and
CLKDIVF against the models. The spread and latency figures are those of
the models.

Open points
-----------

* The lower bound of the stamp spread assumes that the time base's Gray
  count is at most 10 ticks behind the count it stands for. A slower time
  base needs a larger ``STAMP_ADJUST``.
* A drift of one pair alone by half a bit or more changes its bit phase
  against the other pairs. No common shift or tap offset can then lock,
  and the passes repeat until ``train_rst``, which the top level asserts
  only at power-up.
* A fault that clears while the probes run leaves the earlier probes
  failed, so the offset taken is the middle of the later ones only and can
  lie off the eye centre until the next retrain.
* A cut run takes its eye width from the longest uncut run of the other
  pairs. When every pair's longest run is cut, the middle of the cut run
  is stored as before and can lie several taps off the eye centre.
* A retrain after a drift keeps the link down for up to 234 us (150 to
  175 us measured) where the first offset to lock took at most 181 us. A
  fault that clears while the probes run costs the probes left, 64.4 us
  after a lost pair cleared against 21.8 us before.
* The sweep takes a pair as steady with up to two odd bytes in 64, so an
  eye edge with a lower error rate than that counts as open. The 19-tap
  threshold keeps its margin for the eye that the sweep sees, not for the
  eye at 1e-12.
* A retrain never sweeps, so an eye that narrows below 19 taps after
  power-up is not refused. The link then runs on it until the next
  ``train_rst``.
* An eye close to the threshold on every pair is measured a tap wider or
  narrower from sweep to sweep, and each refusal starts the agreement of two
  sweeps again, so such a link can take several sweeps (about 190 us each)
  to come up.
* The phase unwrapping assumes less than four bit times between pairs
  after their delays.
* Events committed but not yet read are lost on an rx reset. They arrived
  within the link-down window, so the positions they belong to are flagged.
