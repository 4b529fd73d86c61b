Specification
=============

The image takes clustered electron events from the four sensor chips of the
detector head, bins each event into the scan position that was illuminated
when it arrived, and sends one 16-byte result per closed position over
gigabit Ethernet. Each chip has its own path from the pins to an accumulator
bank (rx, lane, acc). The four paths meet in the merge, and the results leave
through one Ethernet port that also carries register accesses and resend
requests. This document fixes every format and rule that the bit-exact model
and the testbenches depend on. Port-level detail and the register map are in
the interface document, pins in the pinout document.

Figures marked *(assumption)* are not given by the requirements and stay
assumptions until the detector head's documentation confirms them. Each of
them is a parameter of the RTL and the model.

Time and clocks
---------------

All times are counted in detector ticks of 1.5625 ns (640 MHz, 16 times the
40 MHz board reference) *(assumption)*. Event times, marker stamps and arrival
stamps are 36-bit values that wrap every 2^36 ticks (107.4 s).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Ticks
     - Time
   * - tick
     - 1
     - 1.5625 ns
   * - minimum dwell, bucket width
     - 128
     - 200 ns
   * - maximum dwell
     - 32,000
     - 50 us
   * - lateness limit
     - 128,000
     - 200 us
   * - closure bound L
     - 12,800
     - 20 us
   * - closure delay W = 200 us + L
     - 140,800
     - 220 us
   * - minimum event latency
     - 640
     - 1 us
   * - arrival stamp guard band G
     - 64
     - 100 ns
   * - retirement lag R
     - 200
     - 312.5 ns
   * - taint window hold H = W + 50 us + 20 us
     - 185,600
     - 290 us

Every comparison of two times takes the 36-bit difference modulo 2^36 and
reads it as a signed number. The section on taint below shows that every
difference that is compared stays far below 2^35 ticks.

The time base runs on time_clk (160 MHz) and adds 4 ticks per cycle. The
FPGA drives T0, which zeroes the detector's time counters. Its own time base
holds ``T0_LOAD`` (zero in operation) in the time_clk cycle before the pulse
leaves the pin, and ``T0_LOAD`` + 4 in its first cycle. The scan offset takes
up this constant of 6.25 ns like the other constant delays of the I/O timing
budgets. Apart from it, we assume that the detector's counter and ours agree
to within a few ticks *(assumption)*. Each chip's forwarded clock, and with
it the chip's word rate, is within 100 ppm of the shared reference
*(assumption)*. The ticks follow the reference itself. The time base reaches
the rx_clk and core_clk domains as a Gray-coded count of time_clk cycles, so
a sampled value is at most a few cycles old. In the core it is called
``now``.

Detector link
-------------

Each chip sends 64-bit words on eight LVDS pairs at 480 Mb/s, DDR on a
240 MHz forwarded clock. Pair k carries bits k+56, k+48, ..., k+8, k of each
word in that order, most significant first *(assumption)*. One word takes
eight bit times (16.67 ns), so a chip delivers 60 M words/s.

Words are grouped in CRC blocks of 256 words: 255 payload words followed by
one CRC word *(assumption on the layout)*.

.. list-table:: Word formats
   :header-rows: 1

   * - Word
     - Bits 63:62
     - Content
   * - event
     - 01
     - 61:58 detector flags (ignored), 57:47 y, 46:36 x, 35:0 time
   * - idle
     - 00
     - exactly ``0x0000_00FF_FFFF_00FF``
   * - CRC
     - (last word of a block)
     - 63:32 sync ``0x1ACF_FC1D``, 31:0 CRC
   * - other
     - 10, 11, or 00 but not the idle word
     - malformed, counted and dropped

x and y are chip-local coordinates in eighth-pixel units (0 to 2047). The
idle word is chosen so that every pair sends the byte ``0x1D``, whose eight
rotations are all different. Training finds each pair's bit phase from it.

The CRC is CRC-32C (polynomial ``0x1EDC6F41``, not reflected, initial value
zero, no final inversion) over the 255 payload words, each word fed most
significant bit first *(assumption)*. With a zero initial value the CRC is
linear in the words, which lets the receiver test every word offset at once
with a sliding window. A block whose CRC word does not carry the sync pattern
or whose CRC does not match is dropped whole, idle words included.

Receive path
------------

Gearing, training and retrain are described in the receive unit note. What
the rest of the design sees, and the time budget of a retrain, are fixed here.

Power-up training sweeps every DELAYF tap of every pair on idle words and
needs an eye of at least 19 taps per pair, which is the narrowest eye that
keeps margin against the drift of the LVDS budget (I/O timing budgets,
section Detector receive groups). A sweep in which any pair's longest steady
run is shorter is refused. The link then stays down, so every position its
lane retires is flagged incomplete, and the training restarts the clocks and
sweeps again, with no limit on the number of sweeps. It sweeps again as well
until two consecutive sweeps agree on every pair's eye width to within 3
taps of half the width, and then stores each pair's centre tap and bit
phase. The centre is the middle of the pair's longest steady run. When that
run is cut by tap 0 or tap 127, the centre is placed half the longest uncut
run of any pair from its inner edge, because the middle of the visible part
lies closer to the end of the delay range. Power-up training needs idle
words and has no time limit. A retrain keeps these taps and never stores the
taps at which it locked.

A retrain works under any traffic. It restores the stored taps and phases and
tries tap offsets with all pairs stepped together. At each offset the common
bit shift that a clock restart can cause is found directly, by comparing the
word at all eight shifts with the sync pattern 0x1ACFFC1D of the CRC word.
The offset is rejected when no shift matches within 263 words. Otherwise the
matching shift is tried, and it locks when two CRC words exactly 256 words
apart match the sliding window. It is rejected at word 510 without a match.

Offset 0 is tried first, and the link comes up when it locks. Otherwise the
offsets +2, -2, +4, -4, +6, -6, +8 and -8 are probed. A probe that locks
accepts no block and leaves the link down. Probing ends after the last
offset, or as soon as offsets on both sides of 0 have locked. The retrain
then tries one more offset: -8 or +8 when the offsets that locked reach that
end of the grid and not the other, else the middle of the lowest and the
highest. The link then lands near the centre of the drifted eye, not at the
first offset that locks at its edge. A pass without a lock restarts the
clocks and starts the next pass, for as long as the fault lasts. A retrain
never falls back to the power-up training.

Retrain time runs from detection, or from the moment the fault clears if that
is later, to the rise of ``link_up``. The budget against the 1 ms limit is:

.. list-table::
   :header-rows: 1

   * - Case
     - Time runs from
     - Bound
   * - fault gone at detection
     - detection
     - 27 us
   * - detected by four failed blocks
     - start of the first failed block
     - 44 us
   * - fault that clears in the middle of a search pass
     - fault clears
     - 463 us
   * - tap drift beyond +-2 taps (common drift up to 9 taps)
     - detection
     - 234 us
   * - pair back in the middle of the power-up sweep, later fault
     - detection of the later fault
     - 27 us
   * - forwarded clock returns with a different common shift
     - clock returns
     - 27 us
   * - dead forwarded clock
     - clock returns (detection 0.81 us after it stops)
     - 27 us

The worst case is 463 us. A pass whose probes lock takes at most 234 us
(offset 0 rejected, eight probes that lock and the last try), and 229 us
when the last try fails. A fault that clears just after a pass has begun
costs the rest of that pass and one more pass. A drift of one pair alone by
half a bit or more changes that pair's bit phase, which only the power-up
training can find again.

The bounds assume eyes of at least 19 taps, as the power-up training accepts
them, stored within one tap of their centres, and for the drift case a drift
common to all pairs of up to 9 taps. Such an eye samples without error
within 9 taps of its centre, so an offset locks when it lies within 8 taps
of the drifted centre. Offset 0 locks for a drift of up to 8 taps. For a
drift of 9 taps the probes +2 to +8 (or -2 to -8) lock, the final try takes
the outer one, and the link lands at most 2 taps from the drifted centre.
The threshold changes none of the step times, so the bounds of the table
stand. They need a lock somewhere on the grid, which a narrower eye can
deny, and an eye that narrows after power-up is not refused, since a retrain
never sweeps. A cut eye is stored within one tap of its centre when it is
within 2 taps as wide as the longest uncut run.

Arrival stamp and lateness
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rx unit stamps each word with the time base when the word has been
assembled in the rx_clk domain. The stamp trails the time at which the word's
last bit reached the pins by between 0 and G ticks. The receive pipeline and
the synchronizers give a spread of 6.7 to 42 ticks, within G = 64. With A the stamp and t
the event's time, d = A - t (signed):

* d > 128,000: the event is too late. It is counted and never binned.
* d < 640: the event is early. It is counted and never binned. An event can
  only be early if the detector latency assumption or T0 is wrong.
* otherwise the event goes to the lane.

Each event word of a passing block counts once in the events counter and in
exactly one of too late, early, masked, outside, late after closure, slot
overrun and binned, tested in that order. Malformed words count only in
passing blocks. The words that a core reset drops are the exceptions given
under Resets.

Because of the guard band, the model treats events whose d lies within G of
either threshold as undecided, and the scene generator places no event there
except on purpose in a test that accepts either outcome.

Blocks and faults
~~~~~~~~~~~~~~~~~

The burst buffer holds a block until its CRC word has checked, so no word of
a failed block reaches the lane. Each failed block is reported to the scan
unit as a taint window [A_first - 128,000, A_crc], where A_first is the
arrival stamp of its first word and A_crc that of its CRC word.

Block reports reach the training controller on core_clk through a FIFO of 16
entries, whose full flag rises one entry early, so it holds 15. A link writes
at most one block report per 256 words (4.27 us). The controller takes a
good-block report at once and a failed-block report within 13 core_clk cycles
(the gap of three cycles after the last window, then at most a link-down and a
relock window of four cycles each, then the report), and its pointers cross in
at most 10 cycles of either clock. So at most one block report is in the FIFO
at a time, and a lock, fail or measure report is only written while no block
reports flow. The FIFO is reset with the rx side and, on the core side, only
at power-up. The register in front of the FIFO must still never lose a window.
When a failed-block report meets a full FIFO, the register keeps it and folds
every later failed-block window into it, with the earliest first stamp and the
latest last stamp. The folded blocks count once, as a block dropped for a full
burst buffer when every one of them failed for that reason and as a CRC error
otherwise. A good-block report gives way to any other, since the controller
reads nothing from it. A lock, fail or measure report that meets a held
failed-block report is dropped and found again by the training controller's
time-outs.

The link is declared down when the forwarded clock stops (no rx_clk edge
seen by core_clk for 64 core_clk cycles) or after four consecutive failed
blocks. At that moment D the rx reports the window [D - W, D] and raises the
link-down level. The lane's events stop at the last committed block. A
retrain then runs. When the link locks again at time U (the arrival stamp of
the CRC word that completed the lock), the rx reports the window
[U - W - 640, U] first and drops the level 16 core_clk cycles after the
window has left, because the scan unit needs one pass of its taint list to
see a new window. A position that retires in between is covered by the
window. Dropping the level first would let such a position retire with
neither the level nor the window. The 640-tick margin must exceed R, or
a position that closes just before U and retires just after the relock goes
unflagged. Every block after the one whose CRC word completed the lock is
accepted again. Since U trails that CRC word's pin time by at most G, a block
is dropped when its CRC word arrives after D and no later than U. Such blocks,
and a block cut short by a dead clock, are dropped without a count or a
window of their own, since the link-down and relock windows cover them. D and U are readable as registers, so that a
testbench can hand the same values to the model.

The model marks a result undecided where the image may legally differ, and a
testbench then accepts either value of the fields concerned:

* an event within G of a lateness threshold leaves the count, the rings and
  the center of mass open;
* a failed block's window edge within G of the position's span leaves the
  incomplete flag open;
* a position that closes from R + G before D to G after it leaves the
  incomplete flag open, because the link level is read when the retire
  command leaves, up to R after the position closed.

Around U no such band is needed, since the relock window flags every position
that closes after U - 640.

Time to position
----------------

The scan generator sends a line marker at the start of each line and a frame
marker before the first line of each frame. Both are stamped on the time base
to 2 ticks. The stamp of a marker is the time base value of the first sample
(rising or falling half of time_clk) that sees the pin high after a low
sample.

Scan parameters
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Range
     - Meaning
   * - n_cols
     - 1 to 1024
     - positions per line
   * - n_lines
     - 1 to 1024
     - lines per frame
   * - dwell
     - 128 to 32,000 ticks
     - time per position
   * - offset
     - 0 to 65,535 ticks
     - delay from a marker to the start of the position it starts

They are registers that can be written only while the scan is idle.

Lines and positions
~~~~~~~~~~~~~~~~~~~

Line i starts at S_i = M_i + offset, where M_i is the stamp of its marker.
Column j of line i covers [S_i + j * dwell, S_i + (j + 1) * dwell). Adding
the offset to the marker before anything else means that line selection,
column and closure all use the same line start, so the last columns of a line
whose offset exceeds the flyback are kept.

The scan unit keeps running counters that never reset except on a core
reset: a 32-bit position sequence number, a 16-bit line number and a 16-bit
frame number. Line i gets a base sequence number B_i. Position (i, j) has
sequence number B_i + j and B_(i+1) = B_i + n_i, where n_i is the number of
columns that line i really opened:

* normally n_i = n_cols;
* when line i+1 starts before line i has ended,
  n_i = min(n_cols, ceil((S_(i+1) - S_i) / dwell)), the columns that started
  before S_(i+1);
* when the frame is aborted at F (an early frame marker, or a stop by
  register), with Fs = F + offset, n_i = min(n_cols, floor((Fs - S_i) / dwell)
  + 1) if Fs >= S_i, and 0 otherwise.

Columns beyond n_i are never opened, never retired and never sent. An event
that falls in them is counted as outside. The next line's base follows the
last opened column, so an abort neither blocks the next frame nor lends it
old events.

Frames
~~~~~~

A frame marker arms a new frame. The next line marker starts line 0 of that
frame and the frame number advances. The frame counter restarts at zero with a
core reset, so the first frame is frame 0. Each further line marker starts the
next line until n_lines lines have started, after which line markers are
ignored and counted until the next frame marker. A line marker while no frame
is armed or running is ignored and counted as well.

A frame marker at F aborts the running frame when fewer than n_lines lines
have started, or when F + offset is earlier than the end S + n x dwell of the
last started line. Only then does the frame count as aborted. Comparing F
itself would abort every frame whose offset exceeds the flyback. A stop
(``COMMAND`` bit 1, or ``SCAN_CONTROL`` enable written to 0) aborts the running
frame in the same way at the current time. After a stop by command the scan
stays enabled and the next frame marker arms the next frame. A stop while a
frame is armed disarms it without a count, and a frame marker while a frame
is armed keeps it armed. A loss of the time base (a T0 or a time_clk reset)
while a frame is armed also disarms it without a count, so later line markers
are ignored and counted.

Line markers that come less than 128 ticks after the previous line marker that
started a line are counted as glitches and ignored, so no bucket holds two
line starts. The glitch test is made before any other.

The scan unit takes markers and commands in stamp order. At equal stamps a
stop comes before a frame marker, which comes before a line marker. A stop
must come at least 256 ticks after the previous marker's stamp, so that the
order is defined. Truncation also applies to the last line of an aborted
frame when the next frame's first line starts before that line's last opened
column ends.

The position number within a frame is line x n_cols + column. Positions of an
aborted or truncated line that were never opened leave a gap in these
numbers.

Bucket and line rings
~~~~~~~~~~~~~~~~~~~~~

Each lane holds its own copy of two rings in block RAM, both written by the
scan unit.

The line ring has 2048 entries indexed by line number modulo 2048. Entry i
holds S_i modulo 2^26, B_i modulo 2^16 and n_i. The scan unit writes it when
the marker of line i is processed and writes n_i again when the line is
truncated or aborted.

The bucket ring has 2048 entries of 128 ticks (409.6 us in all), indexed by
bits 17:7 of the time. The entry for the bucket that starts at b = 128 k
holds:

* the latest line L with S_L <= b, and a valid bit that is set when such a
  line exists and b - S_L < n_cols * dwell;
* whether line L+1 starts inside the bucket, and if so S_(L+1) - b (1 to 127).

The scan unit writes the entry for the bucket at b once ``now`` >= b + 384.
Markers reach the scan unit within 256 ticks of their stamp, so every line
that starts in or before the bucket is known by then, and an event reaches
the lane at least 640 ticks after its time, so its bucket is always written.

The lane finds the line of an event at time t from the bucket entry: line L+1
when it starts in the bucket and t[6:0] >= its start offset, else line L when
the entry is valid, else the event is outside. With the line's entry it
computes

  d = (t - S_L) mod 2^26,   column = floor(d / dwell).

The valid bit keeps d below the line length plus one bucket, well under 2^26,
so the stored 26 bits are enough on the longest line (1024 x 32,000 ticks =
51.2 ms). The division is exact. If column >= n_L the event is outside.
Otherwise its sequence number is (B_L + column) mod 2^16.

Closure
~~~~~~~

Position p with end time e_p = S_i + (j + 1) * dwell closes once
``now`` - e_p >= W. The scan unit retires positions strictly in sequence
order, at most one every 8 core_clk cycles, by broadcasting a retire command
with the sequence number to all four accumulator banks. Closure depends only
on the time base, never on the event streams, so a stalled or retraining chip
never holds it back.

A position retires at most R after it closes. Alone it leaves 11 to 19
core_clk cycles after it closes, for the decision, the wait for a slot and
the slot in which the taint lists are read. A position that closes less than
a slot after the one before it, as the last column of a cut line can, waits
one slot more. The worst case of 27 cycles (192 ticks) is rounded up to R.

W = 200 us + L. L bounds the time from the pins to the accumulator for any
event that passed the lateness test, and it also covers the time to detect a
link fault, so every fault is known before the positions it touched retire:

.. list-table::
   :header-rows: 1

   * - Part of L
     - Bound
   * - CRC block held in the burst buffer
     - 4.27 us (256 words)
   * - gearing, stamp, rx to core FIFO at the lane's drain rate
     - 1.5 us
   * - lane and accumulator pipelines
     - 0.5 us
   * - dead clock detection (64 core_clk cycles) and report
     - 1.0 us
   * - retire spacing and merge latency
     - 0.8 us
   * - total, rounded up with margin
     - 20 us

A binnable event that still finds its position retired means that L was
exceeded. It is counted in its own error counter and never binned, and every
testbench requires that counter to stay zero.

Taint
~~~~~

The scan unit keeps, per lane, a list of at most eight closed taint windows
[s, e] and the link-down level. At retirement, lane k marks position p
incomplete when its link is down, or when a window in its list meets the
position's span, that is s < e_p and e >= e_p - dwell. The merge ORs the four
lane flags into the result's incomplete flag.

A window is dropped once ``now`` - e > H, whether or not a scan runs. When a
window arrives and the list is full, it is merged into the newest entry
(the union of the two), which can only flag more positions, never fewer. The
start of a merged window is moved up to ``now`` - H - 1 when it is older.
Without this a link that fails single blocks, but never four in a row, keeps
the list full, and the merged start falls behind until its difference to
``now`` wraps after 2^35 ticks. No unretired position can meet the part of a
window before ``now`` - H, so the clip changes no flag.

Every failed block's window reaches the list before any position it meets
retires. The window starts 200 us before the block's first word arrived, so
a position that meets it ends after A_first - 200 us and retires after
A_first + L, later than the block's CRC word. At a link-down the level is
raised in the same cycle as D, so the positions that retire before the
window [D - W, D] reaches the list are flagged by the level. At a relock the
window goes out before the level drops, as above.

No compared difference can wrap. A window is at most W + 1 us + 4.27 us long
and is held at most H after its end. A position is compared only at
retirement, when its end lies within W + 1 us of ``now``. Every compared
difference is therefore below H + W + 50 us, about 0.56 ms, against 2^35
ticks (53.7 s). A link that stays down is held by the level, never by a
window that grows.

Geometry
--------

Each lane maps the chip coordinate (x, y) to the corrected coordinate
(X, Y) in 1/512 pixel, relative to the pattern center:

#. Mask. The pixel (x >> 3, y >> 3) is looked up in the chip's 64 Kbit mask
   at address 256 * (y >> 3) + (x >> 3). A set bit drops and counts the event.
#. Orientation. With the chip's 3-bit orientation code, x and y are swapped
   if bit 0 is set, then x' = 2047 - x' if bit 1 is set and y' = 2047 - y' if
   bit 2 is set.
#. Placement. u = x' + offset_x and v = y' + offset_y, with 12-bit unsigned
   chip offsets, in eighth pixels of the 512 x 512 pixel detector.
#. Centering. du = u - c_x and dv = v - c_y, with a 13-bit unsigned center.
#. Ellipse. With a11, a12, a21, a22 signed 18-bit values in units of 2^-16,

   X = (a11 * du + a12 * dv + 512) >> 10,
   Y = (a21 * du + a22 * dv + 512) >> 10,

   where >> is an arithmetic shift (floor). The magnitudes of X and Y are
   below 2^21.
#. Rings. Xr = X >> 6 and Yr = Y >> 6 (eighth pixels, floor) and
   R2 = Xr^2 + Yr^2. Ring k (0 to 3) counts the event when
   ring_inner[k] <= R2 < ring_outer[k], with 32-bit unsigned bounds. Ring 4
   counts it when the segmented-detector mode is on and
   ring_inner[4] <= R2 < ring_outer[4]. With the mode off ring 4 never counts.
   Rings may overlap, ring 4 included.

Accumulator record
------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Rule
   * - count
     - 16
     - saturates at 65,535
   * - sum_x, sum_y
     - 32 each, signed
     - saturate at -2^31 and 2^31 - 1
   * - ring[0..4]
     - 14 each
     - saturate at 16,383
   * - saturated
     - 1
     - sticky, set by any saturation above

Sums saturate per event, in the order in which the lane takes the events.
The coalescing register and the forwarding of the pipeline give the same
result as adding the events one at a time to the stored record.

The record is 151 bits, held in 153 bits of block RAM (seventeen DP16KD of
2048 x 9 bits a bank, one slot per address). Slot = sequence number mod 2048. An event
whose sequence number s, compared with the oldest unretired number r of the
bank, gives (s - r) mod 2^16 read as signed below zero has found its position
already retired (the late-after-closure error). At 2048 or more it finds its
slot still held by s - 2048 (slot overrun). Both are counted and never
binned. Retirement reads the slot, sends the record to the merge and writes
zero in the same pipeline, so an event is either in the record or after the
retirement, never lost between.

Accumulator pipeline
~~~~~~~~~~~~~~~~~~~~

Each bank is a read-modify-write pipeline around its slot block RAM. The
block RAM has a read latency of two cycles. It takes the read address at the
end of R1 and holds the data in its output register at the end of R2, and it
writes at the end of W. A read and a write of the same address on the same
edge return undefined data.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Takes one operation per cycle. A retire command has priority over an
       event. An event with sequence number s is closed when (s - r) mod 2^16
       read as signed is below zero, overrun when it is 2048 or more, and
       binned otherwise, where r is the oldest unretired sequence number.
       Closed and overrun events are counted here and leave as bubbles. A
       retire of r advances r in this stage.
   * - R1
     - Presents the slot, s mod 2048, to the read port.
   * - R2
     - The read data arrives in the block RAM output register.
   * - M
     - Selects the operand by the forwarding rule. An event adds itself to
       the operand. A retire sends the operand to the merge as the record and
       produces zero.
   * - W
     - Writes the result to the slot. The W register is the coalescing
       register.
   * - W+1, W+2
     - Hold the last two results written and their slots, for forwarding
       only.

Forwarding rule. The operand in M is the block RAM data, replaced by W+2 when
W+2 holds the same slot, then by W+1 when W+1 holds the same slot, then by W
when W holds the same slot, so the youngest match wins. Bubbles never match.
When W+2 matches, the block RAM data is undefined and must not be used.
Operations four or more cycles ahead need no forward, because their write
landed before the read.

Stall rule. The only stall is at A. An event offered in the cycle of a retire
command is refused and offered again in the next cycle. From R1 on, an
operation never waits, and bubbles move like operations, so each register is
always exactly one cycle behind the one before it. Every operation writes
back, including an event that follows another on the same slot, so the
coalescing register never needs a flush. A retire writes zero, and an event
for s + 2048 that enters A in the next cycle takes that zero from W.

The RTL chooses the forwards from W+1 and W+2 one stage early, in R2, from
the registers that move into W+1 and W+2, and keeps only the choice between W
and that early pick in M. The operand is the same in every cycle. The rule
was model-checked before the RTL was written (see the Rumur note).

Segmented-detector mode
~~~~~~~~~~~~~~~~~~~~~~~

The segmented-detector mode adds a fifth annular ring. The mode bit and the
two ring 4 bounds are configuration registers, so a write to them is refused
while the scan is busy. Busy holds until every opened position has retired,
so no event of a frame, late or not, is classified under a mode or bounds
written after that frame. A frame therefore runs under one setting from its
first event to its last result.

With the mode off, every record, result, counter and result packet is the
one that the image without the mode gives for the same events, bit for bit.
The ring 4 field of each record and result is then zero. Only the
``VERSION`` register and reads of the three new addresses differ.

Merge and result arithmetic
---------------------------

The merge takes, for each retired sequence number, the four lane records and
the scan unit's position data (frame, position in frame, line, column and the
four incomplete flags).

#. Sums. N = sum of the four counts (up to 18 bits), Sx and Sy the sums of
   the lane sums (34 bits, signed), ring sums R0 to R4. R4 is taken from
   the records whatever the mode is at the time of the merge.
#. Division. With N > 0, the center of mass in 1/4096 pixel is
   Cx = floor((16 * Sx + N) / (2 * N)), and Cy likewise. This is the quotient
   8 Sx / N rounded half up.
#. Descan. With line l and column c of the position and signed 24-bit
   coefficients d0 to d5 per axis,

   D = d0 * 2^20 + (d1 * c + d2 * l) * 2^8 + d3 * c^2 + d4 * c * l + d5 * l^2

   in 2^-32 pixel, and Dq = floor((D + 2^19) / 2^20) in 1/4096 pixel.
#. Subtraction. Vx = Cx - Dqx and Vy = Cy - Dqy.
#. Rotation. With signed 18-bit cos and sin values in units of 2^-16,
   Rx = cos * Vx - sin * Vy and Ry = sin * Vx + cos * Vy in 2^-28 pixel, and
   com = floor((R + 2^17) / 2^18) in 1/1024 pixel, clamped to 20 bits signed.
#. Empty. With N = 0, com_x = com_y = 0 and the empty flag is set.

The result's count and ring fields are the sums clamped to 16,383. The
saturated flag is set when any lane record is saturated, a count or ring
clamps (ring 4 included), or a com value clamps. A ring never counts more
events than the count field, so a ring 4 clamp never comes without a count
clamp.

Accuracy budget
~~~~~~~~~~~~~~~

The reference is the double-precision center of mass of the same events
after the same geometry and correction, with the registers' values taken as
exact real numbers and no intermediate rounding. For the worst-case
coordinate, the errors of the stages add up as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst error (pixel)
     - Why
   * - corrected coordinate
     - 1/1024
     - rounded to 1/512 per event, so the mean is off by at most half a unit
   * - division
     - 1/8192
     - rounded to 1/4096
   * - descan
     - 1/8192
     - computed exactly, rounded once to 1/4096
   * - before rotation
     - 10/8192
     - sum of the above, per axis
   * - rotation
     - sqrt(2) x 10/8192 = 14.2/8192
     - abs(cos) + abs(sin) <= sqrt(2) when cos^2 + sin^2 <= 1
   * - output rounding
     - 4/8192
     - rounded to 1/1024
   * - total
     - 18.2/8192 = 0.0022
     - against the limit of 1/256 = 0.0039

The coordinate stage dominates. The ring classifier uses eighth pixels and
does not enter the budget.

Result and packets
------------------

.. list-table:: Result, 16 bytes, sent most significant byte first
   :header-rows: 1

   * - Bits
     - Field
   * - 127:108
     - com_x, signed, 1/1024 pixel, scan axes
   * - 107:88
     - com_y
   * - 87:74
     - count, all lanes, saturating
   * - 73:60, 59:46, 45:32, 31:18
     - ring 0 to ring 3 counts, saturating
   * - 17:4
     - ring 4 count, saturating, zero with the segmented-detector mode off
   * - 3:0
     - flags: bit 0 incomplete, bit 1 empty, bit 2 saturated, bit 3 zero

Results leave in sequence order in UDP packets of at most 88 results. Every
packet holds consecutive positions of one frame. A packet is sent when it
holds 88 results, 100 us after the packetizer took its first result, when the
next result belongs to another frame, or when the next result's position does
not follow the last one. The header carries the frame number and the first
position, from which the host numbers the results. The packet layout is in
the interface document.

The merge has no ready, so the Ethernet unit queues what the wire cannot take
at once. It holds up to 2,048 results in a queue and 256 in its packet ring,
which is more than every position that the core can have open (see Rates and
budgets). Every result that reaches the unit while its eth side runs is
therefore sent. A result is dropped, and counted at 0x0420, only when it
arrives while the eth side is in reset or restarting after one, or when
closure outruns the wire for longer than the queue covers. The second case
needs lines cut short by their next marker at the minimum dwell and is
outside the scans that the rates below assume.

A queued result waits at most 2,320 results / 7.38 M/s = 314 us for the wire,
one resend frame (12 us) and the 100 us of a partial packet, so every result
leaves well within 1 ms of its closure.

Frame store
-----------

Every result that leaves the merge is also written to the SDRAM, so that the
host can ask for it again. The store is a ring of 2^21 results of 16 bytes,
filled in the order in which the results leave the merge. The writer position
w counts the results written since the last SDRAM reset (32 bits). Result w
goes to store index w mod 2^21, and the store holds the results from
max(0, w - 2^21) to w - 1. That is two full 1024 x 1024 frames, or the latest
2^21 results of smaller frames.

The store is addressed by its own writer position and never by the core's
sequence number, because a core reset restarts the sequence, line and frame
counters while the store keeps its contents.

Segments
~~~~~~~~

Consecutive results of one frame with consecutive positions form a segment. A
result whose frame number differs from the last one written, or whose position
is not the last position plus one, starts a new segment. This happens at every
frame start, after an abort and after results were dropped. For each segment
the store keeps the frame number, the first position, the writer position of
its first result and its length. It keeps the segment being written and, for
each value of the frame number mod 512, the newest segment written before it.
A frame is found when the segment being written or the table entry for its
number mod 512 carries its full 16-bit frame number.

Only the newest segment of a frame can be resent. Results dropped in the
middle of a frame therefore make both the lost positions and every earlier
position of that frame unavailable, and a request for them is refused. Small
frames can be resent for the latest 512 frame numbers only, even where the
ring still holds older ones.

Dropped results
~~~~~~~~~~~~~~~

Live results never wait for the store. A result is dropped from the store,
and counted, when the store's input FIFO is full, and while the SDRAM domain
is in reset or still runs its power-up sequence. While ``STORE_CONTROL`` bit 0
is set the store takes no result and issues no write, so every result is
dropped, and results queued before it wait until the bit is cleared. A
dropped result does not advance w.

The flush after a time-base loss (see Resets) sends results at 11.25 M/s,
180 MB/s of writes. With no resend running the writer keeps up, because it
has the bus alone and needs one burst of four cycles per result. While a
resend runs the two clients share the bus in batches of 8 bursts, and the
writer gets at least 10.0 M results/s (half of 80.1%, with a row change at
every switch). The resend reads only while the Ethernet unit takes its items.
During the flush live packets hold the wire, so the reader stops after at
most about 370 results (the Ethernet unit's resend ring of 256, its crossing
of 16, the reader's buffer of 8 and one packet that was leaving). In that
time the writer falls about 46 results behind, against an input FIFO and
head register of 18. A resend that starts during the flush, or shortly
before it, can therefore drop up to about 30 flushed results from the store.
They are counted at 0x0448 and end the frame's segment, so a later request
for the frame's earlier positions is refused. The live results are not
affected.

Resend requests
~~~~~~~~~~~~~~~

A resend request names a frame f, a first position p and a number of results
n. The store decides at one sdram_clk edge, against the writer position of
that edge:

1. busy, when a resend is running;
2. refused, when the store is not ready, n is 0, p + n exceeds 2^20, the
   frame is not found, p is below the segment's first position, p + n exceeds
   the segment's first position plus its length, or the writer position of
   position p is below w - 2^21;
3. accepted otherwise.

An accepted resend reads the results of positions p to p + n - 1 in order.
Before each SDRAM read the reader compares the writer position r of the
result with the writes already issued to the SDRAM. When r is below the
number of results whose write has been issued minus 2^21, the next write
may already have replaced it, so the resend is cut short there. The resend
ends with an end marker that carries the first position not sent and whether
the resend was cut short. A resend runs from its acceptance until the reader
has handed its end marker to the Ethernet unit.

Resent results leave in resend packets (type 1) of up to 88 consecutive
positions. A resend packet is sent when it holds 88 results, when the next
item does not follow its last result, at the end marker, or 100 us after it
took its first result. The end marker is sent as a resend packet without
results, whose position field holds the first position not sent. Live
results, register replies and ARP replies go ahead of resend packets, so at
peak live load resends get what the wire leaves (38 MB/s), and with no live
load they run at wire speed.

An Ethernet reset drops the resend packets queued in the Ethernet unit and
the items that reach it during the reset. The resend itself runs on, so the
host sees a gap in its results, and the next request is answered busy until
the resend ends. A reset of the SDRAM domain empties the store (w = 0, every
segment forgotten) and stops a running resend without its end marker. Resend packets
already handed to the Ethernet unit still leave, the last of them after the
100 us flush. The SDRAM reset also empties the item crossing to the Ethernet
unit, so the end marker of a resend that had already ended in the store can
be lost as well. The host must therefore expect a resend to end without its
end marker after a reset of either domain.

The Ethernet unit hands a request to the store as a level and holds its
fields while the level is high. The store answers on one of three lines and
holds the answer until the level falls. A refused or busy request drops its
level as soon as its status arrives. An accepted request keeps its level high
until its reply has been sent, and the store starts reading only then:

* In the eth_clk cycle in which the reply's last FCS byte enters the output
  register, the Ethernet unit flips a commit toggle and drops the level. The
  toggle is not reset by an Ethernet reset.
* The store reads the toggle three sdram_clk cycles after it sees the level
  fall, because the two bits cross in separate synchronizers. It runs the
  resend when the toggle has flipped since the decision, and otherwise drops
  it without reading and without counting it at 0x0450.
* An Ethernet reset before the reply's last byte drops the level without the
  flip, so the resend never runs and nothing of it leaves. A reset after that
  byte finds the reply on the wire, and the resend runs.

These rules give every request that is not abandoned exactly one status, and
keep each status with its own request:

* A request that meets an SDRAM reset keeps its level high. The store looks
  at the level again 15 sdram_clk cycles after the reset and refuses the
  request, because the store is not ready. An answer that the reset cleared
  can still reach the Ethernet unit and be taken as the status, and the wait
  lets the level of that request fall before the store looks again. The
  SDRAM reset must last longer than the answer crossing to the Ethernet unit
  (about three eth_clk cycles), so that a request that takes an answer cleared
  by the reset still sees the alive level low and drops its level. The soft
  reset lasts about 18 sdram_clk cycles. The commit synchronizer restarts from
  zero with the reset, and no request is accepted before the power-up
  sequence ends, so the toggle is current at every decision.
* An Ethernet reset abandons a request whose reply has not left. The store
  may still decide it, but never runs it, so a host that gets no reply can ask
  again and gets a fresh decision. A refusal or a busy status decided for an
  abandoned request can still be counted.
* After an Ethernet reset the Ethernet unit takes no request for 16 eth_clk
  cycles and until the three answer lines read zero. The wait must outlast a
  decision that the store started just before the level fell, the fall of
  its answer and both crossings, or that answer would be taken as the status
  of the next request. The margin is small. The SDRAM unit testbench
  (scenario ``restart_wait``, ``make -C tests/sdram unit``) passes with a
  wait of 11 cycles and fails with 10, and one more cycle in each of the two
  synchronizers leaves about 20 ns of the 40 ns left there.

A resend accepted at one edge starts only when its reply has left, so the
writer may have moved on by then. The overtake test before every read covers
that delay, and a resend that waited too long is cut short at its first read.

``STORE_OLDEST`` shows 0 until 2^21 results have been written since the
SDRAM reset and w - 2^21 modulo 2^32 from then on, also after w has wrapped.

The age test and the overtake test compare 32-bit writer positions modulo
2^32. They are exact while fewer than 2^32 results (14.3 min at the peak of
5 M results/s) have been written since the position they test. A table entry
that has stayed in place that long passes the age test again, and so does a
resend that has waited that long for the Ethernet unit, and both would send
overwritten results under the old frame number. This is a limit of the
specification. A host should not ask for a frame that was written more than
2^21 results ago, because the store no longer holds it in any case.

SDRAM
~~~~~

The store uses one 32-bit SDR SDRAM of 32 MiB (four banks of 4,096 rows of
512 words) at 100 MHz. The board has not named its part, so the figures below
are those of a common PC133-class x32 device and are all *(assumption)*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Cycles at 10 ns
   * - CAS latency
     - 2 at 100 MHz
     - 2
   * - tRCD, activate to read or write
     - 20 ns
     - 2
   * - tRP, precharge to activate
     - 20 ns
     - 2
   * - tRAS, activate to precharge
     - 45 ns to 100 us
     - 5
   * - tRC, activate to activate, same bank
     - 70 ns
     - 7
   * - tRRD, activate to activate, other bank
     - 15 ns
     - 2
   * - tWR, last write data to precharge
     - 15 ns
     - 2
   * - tRFC, refresh to any command
     - 70 ns
     - 7
   * - tMRD, mode register to any command
     - 2 cycles
     - 2
   * - refresh
     - 8,192 in 64 ms, one every 7.8125 us at most
     - 781
   * - power-up wait with the clock running
     - 100 us
     - 10,000
   * - tAC, clock to data out, CAS latency 2
     - 6.0 ns
     -
   * - tOH, data out hold
     - 2.5 ns
     -
   * - tHZ, data out to high impedance
     - 6.0 ns
     -
   * - tIS, input setup
     - 1.5 ns
     -
   * - tIH, input hold
     - 0.8 ns
     -

The mode register is loaded with 0x022 (burst length 4, sequential, CAS
latency 2, burst writes). One result is one burst of four words, word 0
holding result bits 127:96. The power-up sequence after every SDRAM reset is
200 us of NOP with CKE high, PRECHARGE ALL, eight AUTO REFRESH commands and
LOAD MODE REGISTER. The controller issues an AUTO REFRESH at least every
7.8 us after that, and counts every interval above 7.8125 us (the counter
must stay zero).

.. list-table:: Store index i to SDRAM address
   :header-rows: 1

   * - Index bits
     - SDRAM address
   * - 6:0
     - column 8:2 (column 1:0 zero, four words a result)
   * - 8:7
     - bank
   * - 20:9
     - row

Writes need 80 MB/s at the peak of 5 M results/s and resend reads at most
80 MB/s, 160 MB/s in all. The SDRAM moves 400 MB/s at 100 MHz, and the
requirements ask for 280 MB/s (70%) to be left after refresh, row changes and
bus turnarounds. The controller's figure with both ports saturated is
measured in the unit testbench and given in the SDRAM unit note.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. No port accepts a transfer while the logic behind it is in
reset, and a transfer offered in the first cycle after a reset ends is taken
normally.

.. list-table::
   :header-rows: 1

   * - Domain
     - A reset of this domain alone
   * - rx_clk of chip k
     - restarts the receiver of chip k. The link is down for the scan unit and
       a retrain follows. The other chips are not disturbed.
   * - core_clk
     - aborts the frame, drops queued events and records, zeroes all 2048
       slots of every bank (2048 cycles, 23 us) and invalidates the line and
       bucket rings before markers or events are taken again. Registers keep
       their values. Sequence, line and frame counters restart at zero.
       Event words dropped from the burst buffer count in no lane counter,
       and those that the lane has taken but not yet given an outcome count
       only in the events counter. Blocks that find the burst buffer closed
       or full before the slot clear has ended, while the lane takes
       nothing, are dropped, tainted and counted as dropped for a full burst
       buffer (lane counter 12).
   * - time_clk
     - stops the time base until the next T0. Marker stamps are not taken.
       The core treats the time base as invalid and aborts the frame at the
       last valid ``now``. Every position that was open is then closed and
       retired in sequence order, one per 8 core_clk cycles, with all four
       incomplete flags set, so its result carries the incomplete flag (and
       the empty flag when it holds no event). Each of these results leaves
       on the wire like any other, none is dropped, and the frame store
       writes them as described under Frame store.
   * - eth_clk
     - drops queued packets and results and counts the results that arrive
       while the eth side is in reset or restarting after one. A resend
       request whose reply has not left is dropped and never run (see Frame
       store). A write of ``COMMAND`` bit 9 over Ethernet is not answered.
   * - sdram_clk
     - empties the frame store and stops a running resend (see Frame store).
       Results are dropped and resend requests refused until the SDRAM has
       run its power-up sequence again.

Rates and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
     - Derivation
   * - words per chip
     - 60 M/s
     - 8 pairs x 480 Mb/s / 64 bits
   * - events per chip at peak
     - 59.8 M/s
     - 255 of 256 words
   * - lane load
     - 66% of 90 M/s
     - plus at most 12.5% for retire commands (one per 8 cycles)
   * - open positions at 200 ns
     - 1,100 of 2,048 slots
     - W / 200 ns
   * - results
     - 80 MB/s
     - 5 M positions/s x 16 bytes
   * - Ethernet at peak
     - 85 MB/s of 125 MB/s
     - 56,819 packets/s of 1,490 bytes on the wire
   * - Ethernet at most
     - 7.38 M results/s
     - 88 results per 1,490 byte times
   * - flush after a time-base loss
     - 1,615 results at 11.25 M/s
     - (W + R + dwell + offset) / dwell, one per 8 core_clk cycles
   * - results waiting at most
     - about 900 of 2,320
     - see below
   * - resend rate left at peak
     - 38 MB/s of results
     - (125 - 85) MB/s x 1,408 / 1,490
   * - events per position and lane
     - 3,000, at most 15,000
     - 50 us x 60 M/s, or 250 us x 60 M/s when the detector buffers

The requirements ask for 80 MB/s of resends in the SDRAM budget. The memory
can serve that, but at peak live load the wire leaves only 38 MB/s for
resends. Live results have priority, so resends at peak run at that rate.

In normal operation positions close as they end, at most 5 M/s, which the
wire carries. The largest burst comes from a time-base loss, which retires every
open position at the retire rate. A position is open from its line's marker
until it retires, and the abort keeps the columns that start no later than
F + offset. The flush therefore holds the positions that end after
F - W - R and start no later than F + offset. Their starts are at least one
dwell apart, so there are at most (W + R + dwell + offset) / dwell of them,
with dwell = 128 ticks and offset = 65,535 ticks:

  (140,800 + 200 + 128 + 65,535) / 128 = 1,614.6, so 1,615 positions

and 1,103 with a zero offset. They all fit the 2,048 slots. The flush takes
1,615 x 8 / 90 MHz = 143.6 us. The Ethernet unit holds the results already
waiting, at most the 256 of its packet ring, because at 5 M/s the ring never
fills. The wire may finish one resend frame (11.9 us) and then sends live
packets without a break, at least 11 packets of 88 before the flush ends. The
most results waiting are

  256 + 1,615 - 11 x 88 = 903

against a capacity of 2,320 (queue 2,048, ring 256, crossing 16). Even a wire
that sent nothing during the flush would leave room, since 256 + 1,615 =
1,871. A line that the next marker cuts can add one position to the count.
Lines cut at every marker at the minimum dwell double the rate and exceed the
2,048 slots, which such a scan overruns in any case.

The new frame after T0 cannot close a position before W has passed, which is
after the flush has ended. The queue then drains at the 2.38 M/s that the
wire leaves above peak live load.

The requirements put the SDRAM on the bottom of the board at 3.3 V. The
bottom edge of the CABGA554 has bank 4 and bank 8, whose user pins (the
latter shared with configuration) are far fewer than the 56 SDRAM pins, and
each side bank carries one chip at 2.5 V. The SDRAM and the PHY therefore
share the top banks. The pinout document gives the pin counts, and the
conflict stays in the known issues for the board team.
