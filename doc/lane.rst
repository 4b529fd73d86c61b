Event lane
==========

Each chip has one lane. It takes the chip's event words from the rx unit,
looks the pixel up in the mask, turns the arrival time into a position
sequence number and the chip coordinate into the corrected coordinate and
ring flags, and hands one bin per event to the accumulator bank. Three paths
run side by side in an 11-stage pipeline on core_clk and meet at stage 11,
where the lane decides whether the event is binned or dropped. The lane takes
one event per cycle.

The rules it implements are those of the specification's sections Time to
position and Geometry. This note records how the RTL meets them.

Ports
-----

The lane adds one output (``ready``) to the common unit interface.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - core_clk and its reset
   * - ``ready``
     - out
     - low from reset until the bucket ring has been cleared (2,048 cycles)
   * - ``event_valid``, ``event_ready``, ``event_word[63:0]``,
       ``event_late``, ``event_early``
     - in, out, in, in, in
     - event stream from the rx unit
   * - ``bucket_write``, ``bucket_address[10:0]``, ``bucket_data[24:0]``
     - in
     - bucket ring write, {valid, line[15:0], next_present, next_offset[6:0]}
   * - ``line_write``, ``line_address[10:0]``, ``line_data[52:0]``
     - in
     - line ring write, {start[25:0], base[15:0], ncols[10:0]}
   * - ``dwell[14:0]``, ``line_length[24:0]``
     - in
     - dwell in ticks and n_cols x dwell
   * - ``orient[2:0]``, ``offset_x[11:0]``, ``offset_y[11:0]``
     - in
     - chip orientation code and placement
   * - ``center_x[12:0]``, ``center_y[12:0]``, ``a11`` .. ``a22`` [17:0]
     - in
     - pattern center and ellipse matrix (signed, 2^-16)
   * - ``ring_inner0`` .. ``4``, ``ring_outer0`` .. ``4`` [31:0]
     - in
     - ring bounds in eighth pixels squared
   * - ``segmented_mode``
     - in
     - ring 4 counts only while this is high
   * - ``mask_write``, ``mask_address[10:0]``, ``mask_data[31:0]``
     - in
     - mask word write, bit b of word w is pixel 32 w + b
   * - ``bin_valid``, ``bin_ready``, ``bin_seq[15:0]``, ``bin_x[21:0]``,
       ``bin_y[21:0]``, ``bin_ring[4:0]``
     - out, in, out, out, out, out
     - bin stream to the accumulator bank, X and Y signed in 1/512 pixel
   * - ``count_late``, ``count_early``, ``count_masked``, ``count_outside``
     - out
     - one-cycle counter pulses, at most one per cycle in total

Pipeline
--------

The event is taken in cycle 0. The bucket ring and the mask are addressed
straight from ``event_word`` and register their read in the block RAM, so
stage 1 already holds both lookups.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time to position
     - Geometry
     - Mask
   * - 1
     - bucket entry read
     - x, y registered
     - mask word read
   * - 2
     - bucket entry registered, line chosen, line ring addressed
     - orientation and placement (u, v)
     - word registered
   * - 3
     - line entry read
     - centering (du, dv)
     - bit selected
   * - 4
     - line entry registered
     - four ellipse products
     -
   * - 5
     - d = (t - S_L) mod 2^26
     - X, Y
     -
   * - 6
     - d >= line_length, divider operand
     - X >> 6 and Y >> 6 squared
     -
   * - 7
     - estimate of the column
     - R2
     -
   * - 8
     - estimate x dwell
     - five ring flags
     -
   * - 9
     - remainder
     -
     -
   * - 10
     - column
     -
     -
   * - 11
     - outside flag, sequence number
     -
     -

At stage 11 the lane picks one outcome per event, in the order too late,
early, masked, outside. A dropped event raises its counter pulse as it leaves
stage 11. A kept event enters the output register.

Flow control
~~~~~~~~~~~~

Every stage moves on one enable. The output has a second (skid) register, and
the enable is the inverse of its valid flag. When ``bin_ready`` drops while
the output holds a bin, the next bin goes to the skid register and the whole
pipeline stops in the following cycle. ``bin_ready`` therefore reaches no
logic beyond the two output registers, and ``event_ready`` is a function of
flops and ``rst`` only. The block RAM reads use the same enable as their
clock enable, so a stalled lookup holds its data.

``event_ready`` is low while ``rst`` is high, while the bucket ring is being
cleared, and while the dwell reciprocal is recomputed.

Time to position
----------------

The bucket entry for bits 17:7 of the event time names line L and, when the
next line starts inside the bucket, its offset. The lane reads line L + 1
when that line starts at or before t[6:0] and line L when the entry is valid,
and otherwise marks the event outside. Only the low 11 bits of the line
number address the line ring, and the line's base comes from the entry.

With the line entry the lane forms d = (t - S_L) mod 2^26, the column
floor(d / dwell) and the sequence number (B_L + column) mod 2^16. The event
is outside when the column reaches n_L.

The lane also marks every event with d >= line_length as outside before the
divider is used. With entries written as the specification requires, this
changes no outcome, because such a column is at least n_cols >= n_L. It keeps
the lane exact for any ring contents, since the divider is exact only below
1024 dwell + 128. The random-ring testbench case relies on it.

Exact division
~~~~~~~~~~~~~~

The dwell is a configuration register, so the lane computes a reciprocal
once and divides each event with two multiplies and one correction.

Let p be the position of the dwell's top bit (7 to 14 for 128 to 32,767) and
a = p - 1, so that 2^(a+1) <= dwell < 2^(a+2). The reciprocal is
r = floor(2^(a+14) / dwell), which lies in (2^12, 2^13]. For each event:

#. d' = d >> a, 13 bits for every d below 1024 dwell + 128 (d' <= 4097),
#. q0 = floor(d' r / 2^14),
#. the remainder d - q0 dwell is compared with the dwell, and q = q0 + 1 when
   it is not smaller, else q = q0.

q0 is never above d / dwell, and it falls short of it by less than
2^a / dwell + d' / 2^14 <= 1/2 + 4097 / 16384 < 1. q0 is therefore the true
quotient or one less, and the correction makes it exact.

The reciprocal comes from a small sequential divider. It shifts the dwell up
until bit 14 is set (n = dwell << (14 - p)) and divides 2^27 by n bit by bit,
because 2^27 / n = 2^(a+14) / dwell. The whole computation takes at most
30 cycles. It starts when ``dwell`` differs from the value in use and no
event is in the pipeline, and the lane takes no event until it is done. After
a reset it runs while the bucket ring is cleared.

The testbench proves exactness in two parts. q0 is a non-decreasing function
of d, so if q0 is q - 1 or q at both ends of every quotient step
[q dwell, (q + 1) dwell - 1], it is so everywhere in between. A Verilator
harness of the divider checks the estimate and the quotient at both ends of
every step, at the last value 1024 dwell + 127 and at 64 random values, for
every dwell from 128 to 32,000. It also checks every dividend for twelve
dwells, among them 128, 256, 4096 and 32,000.

Geometry
--------

The arithmetic follows the specification's Geometry section without
intermediate rounding.

* The mask pixel address {y[10:3], x[10:3]} splits into word
  {y[10:3], x[10:8]} and bit x[7:3] of the 2048 x 32 RAM.
* Orientation inverts an 11-bit coordinate, because 2047 - x is its
  complement.
* u and v are 13 bits, du and dv 14 bits signed, within -8191 to 6142.
* Each ellipse product is 18 x 14 bits signed. The sum of two products and
  512 is at most 2,147,222,016 in magnitude, below 2^31, so bits 31:10 of the
  32-bit sum are the arithmetic shift and X and Y fit 22 bits.
* Xr and Yr are bits 21:6. Each square is at most 2^30 and R2 fits 32 bits
  unsigned.

Rings
~~~~~

The classifier compares the one R2 of stage 7 with five pairs of bounds and
registers the five flags at stage 8, so every ring sees the same value and
ring 4 adds two 32-bit comparators but no multiplier and no stage. Ring 4 is
the fifth ring of the segmented-detector mode. Its flag is the AND of its
compare with ``segmented_mode``, so with the mode off ``bin_ring[4]`` is zero
whatever the ring 4 bounds hold, and the bins are those of the image without
the mode.

The mode bit and the ring 4 bounds reach the lane through the same register
stage at the top level as the other bounds. They are configuration
registers, which the register file refuses to change while the scan is busy,
so the lane uses them without a guard of its own. Rings may overlap, and an
empty ring (inner at or above outer) never counts.

Block RAM and multipliers
-------------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Words x bits
     - DP16KD
     - MULT18X18D
   * - mask
     - 2048 x 32
     - 4
     -
   * - bucket ring
     - 2048 x 25
     - 3
     -
   * - line ring
     - 2048 x 53
     - 6
     -
   * - ellipse products
     -
     -
     - 4
   * - ring squares, shared by the five rings
     -
     -
     - 2
   * - divider (estimate and back-multiply)
     -
     -
     - 2
   * - total per lane
     -
     - 13
     - 8

The rings need nine block RAMs per lane, not the three to five that were
budgeted for them. A DP16KD holds 18,432 bits, so the 108,544 bits of
the line ring need six and the 51,200 bits of the bucket ring three. Four
lanes then use 52 block RAMs, 36 more than the requirements' 16, and the
design total rises to about 152 of 208.

The RAMs carry the ``no_rw_check`` attribute. A read and a write of the same
address in the same cycle return unknown data for that read, and no other
read is affected. The scan unit never writes an entry that an event in flight
can read, and without the attribute synthesis adds collision logic (65 LUTs
and 119 flops on the line ring) on the critical path. Simulation returns the
old data in that case.

Reset and configuration
-----------------------

* A core reset empties the pipeline and drops the events in flight without
  counting them. The mask, the line ring and the registers keep their values.
* After the reset the lane writes every bucket entry invalid, one per cycle,
  and holds ``ready`` and ``event_ready`` low for those 2,048 cycles. No line
  entry can be reached without a bucket entry, so the line ring needs no
  clear.
* Ring writes are ignored while ``ready`` is low. The scan unit must wait for
  ``ready`` of all four lanes, as it waits for the accumulator banks. A write
  held on the port is taken in the first cycle with ``ready`` high.
* Mask writes are taken in every cycle outside ``rst``, including the first
  cycle after it. The mask powers up all zero.
* Configuration changes only while the scan is idle. Only the dwell is
  guarded, by the reciprocal recomputation above. The other registers are
  used as they are.

Verification
------------

``make -C tests/lane test`` generates the cases, lints the RTL, runs every
case under Verilator and Icarus, runs the divider harness and checks that
each planted fault is caught. ``make -C tests/lane full`` adds 43 more dwells
to the exhaustive divider run. ``make -C tests/lane ooc`` synthesizes the
lane and places it out of context on three seeds.

The reference (``tests/lane/lane_golden.py``) is written from the
specification. It holds the ring, mask and register state in the order of
the testbench's operations and applies the lookup and geometry rules to every
event. For every scan case the generator also checks that the lookup through
the rings gives the same position as the line definitions alone (latest line
start at or before t, column below n_i), so the ring entries themselves are
checked against the scan rules.

The scenarios are in ``tests/cases/lane/scenarios.json``. Each case that
stands for a design review failure must contain a minimum number of events
of its kind, or generation fails.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - basic, wide_geometry
     - random geometry, mask, late and early flags, ring writes to unused
       entries while events are in flight
   * - review_short_lines
     - 4 columns at 200 ns with 0.5 us flyback (1.3 us lines), events after
       a line start inside a bucket
   * - review_offset_flyback
     - offset 3 us and flyback 2 us, last columns kept after the next marker
   * - review_long_line
     - 1024 columns at 50 us, events beyond 1.64 ms, column 100, last column
       and beyond the line end
   * - review_abort
     - a frame aborted in line 3 (n_L rewritten), events after the abort
       outside
   * - truncated_lines
     - lines cut by an early next line
   * - wrap, line_ring_wrap
     - the 36-bit time wrap, sequence and line number wraps, line ring reuse
   * - stall_heavy, full_rate
     - 85% back-pressure, and one event per cycle with none refused
   * - reconfigure
     - eight register sets including extreme coefficients and dwells from
       129 to 32,000
   * - random_rings
     - arbitrary ring contents with d over the whole 26-bit range
   * - reset
     - two resets in mid-traffic, an event offered in the first cycle after
       reset, ring writes ignored while clearing, a write in the first ready
       cycle and a mask write in the first cycle after reset
   * - ring4_edges, ring4_edges_full_rate
     - events at R2 equal to inner - 1, inner, outer - 1 and outer of ring 4
       for 13 bound pairs (among them [0, 1), an empty and an inverted ring),
       each with the mode on and then off, ring 4 overlapping each of rings 0
       to 3 in turn, and bounds with bit 31 set. The first runs with
       back-pressure, the second at one event per cycle

Every check in the testbench, the divider harness and the case generator has
been seen to fail, and for the intended reason (the runner matches the
message). The runner plants 20 faults in copies of the RTL, among them a
wrong correction compare, a halved estimate, a swapped drop order, a wrong
rounding constant, a bucket boundary one tick late, ignored back-pressure,
events taken while clearing, half-rate acceptance, an unknown reset value and
a missing line-length guard. Seven of them are in ring 4 and each is caught by
ring4_edges: inner - 1 taken, inner left out, outer taken, ring 4 counted with
the mode off, a signed compare, the bounds of ring 3, and the ring 4 flag lost
in the skid register. It also feeds 19 bad inputs, such as a wrong
expected bin or kind, an extra or missing expected event, unparsed lines,
missing files, file and cycle limits, a scenario without its required events
and ring entries one tick off.

The last run of ``make -C tests/lane test`` gave 78 passed and 0 failed in
165 s on a loaded machine. Each simulator ran the 16 cases with 43,514
events, of which 26,861 were binned. The others were dropped and counted, except the few lost
in flight at the two resets. The divider harness checked 100,049,347 quotients
in the sweep and 47,513,088 in the exhaustive run, all exact.
``make -C tests/lane full`` added 365,099,392 exhaustive quotients for 43
more dwells, also exact.

Out-of-context timing is in ``runs/ooc/lane.txt``. The worst paths are the
multipliers, register to MULT18X18D to register. With ring 4 the three seeds
of ``make -C tests/lane ooc`` reach 161.6, 168.5 and 175.9 MHz against 165.9,
160.1 and 155.2 MHz before, and the lane takes 1,116 LUT4 and 1,543 flops
against 1,052 and 1,537, with the same 13 DP16KD and 8 MULT18X18D. The two
comparators of ring 4 are not on any seed's worst path.

Open points
-----------

* The block RAM count exceeds the plan, as derived above.
* Same-address collisions between ring or mask writes and event reads are
  undefined in hardware and are not simulated.
* The top level must connect ``ready`` and hold the scan's ring writes until
  all lanes are ready.
