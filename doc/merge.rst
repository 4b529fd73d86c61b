Merge
=====

The merge takes, for each retired position, one record from each of the four
accumulator banks and the scan unit's position data, and sends one 16-byte
result. It implements the specification's sections Merge and result
arithmetic and Result and packets. The unit runs on core_clk and can take a
new position every eight cycles. Work is cut into slots of eight cycles,
counted by a free-running phase, and a position is taken only in phase 0.
Every later step therefore happens at a fixed phase of a fixed slot, and the
unit never needs a ready or a stall.

.. list-table::
   :header-rows: 1

   * - Slot
     - Work
   * - 0
     - take the five queue heads, add the four records, form the dividends,
       clamp count and rings
   * - 1 to 5
     - divide x and y by the count, eight quotient bits per slot
   * - 5
     - descan polynomial of x and y, in parallel with the last divide slot
   * - 6
     - subtract the descan, rotate, round and clamp com
   * - 7
     - result out in phase 0

A result leaves 56 cycles after its position was taken, which is 58 to 65
cycles after the last of its five inputs arrived when no earlier position
is waiting. At 90 MHz that is at most 0.72 us.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst``
     - in
     - 1
     - core_clk and its reset
   * - ``record_valid``
     - in
     - 4
     - one record per lane, no ready
   * - ``record_seq``, ``record_count``
     - in
     - 64
     - 16 bits per lane, lane k at 16k
   * - ``record_sum_x``, ``record_sum_y``
     - in
     - 128
     - signed, 32 bits per lane
   * - ``record_rings``
     - in
     - 280
     - 70 bits per lane, ring r of lane k at 70k + 14r
   * - ``record_saturated``
     - in
     - 4
     - one per lane
   * - ``position_valid``
     - in
     - 1
     - no ready
   * - ``position_seq``, ``position_frame``
     - in
     - 16
     -
   * - ``position_index``
     - in
     - 20
     - position in the frame
   * - ``position_line``, ``position_column``
     - in
     - 10
     -
   * - ``position_incomplete``
     - in
     - 4
     - one flag per lane
   * - ``descan_x``, ``descan_y``
     - in
     - 144
     - d0 at 23:0 to d5 at 143:120, signed 24 bits each
   * - ``rot_cos``, ``rot_sin``
     - in
     - 18
     - signed, 2^-16
   * - ``result_valid``
     - out
     - 1
     - one pulse per result, no ready
   * - ``result_data``
     - out
     - 128
     - result word as in the specification
   * - ``result_frame``, ``result_position``
     - out
     - 16, 20
     - frame and position of the result
   * - ``count_misaligned``
     - out
     - 1
     - pulse per misaligned head comparison

The configuration inputs are registered once inside the unit and must only
change while the scan is idle.

Queues
------

Each of the five inputs has its own queue of 16 entries in distributed RAM
(``merge_fifo``). The inputs of one position arrive in sequence order but
not in the same cycle, because the top level gives the record and position
paths register stages of different depths. The merge takes a position when
all five queue heads are valid. A queue that is full drops what it is
offered, and the alignment rule below reports the missing entry. A record
entry holds 167 bits (sequence number, count, both sums, five rings and the
saturated bit) and a position entry 76.

With retirement at one position per eight cycles at most, 16 entries cover
a skew of 15 positions, 120 cycles, between the position and any of its
records. The top level must stay within that. We chose 16 entries rather
than 32 because the queues are most of the unit. With 32 entries the unit
packs to 5,099 LUT4 against the 4,500 of its budget, with 16 to 3,335 (both
with the 153-bit entries of release 1.0).

Alignment
---------

The heads are compared by sequence number, modulo 2^16, in phase 7 and acted
on in phase 0. A head that is valid cannot change before it is popped, so
the registered comparison is still correct in phase 0. Heads that disagree
are a design fault, never a result of traffic:

* A record behind the position is dropped on its own and no result is sent
  in that slot.
* A record ahead of the position stays in its queue. The result is sent
  with that lane counted as zero and is flagged incomplete.

Either case gives one pulse on ``count_misaligned``. A lost record or
position therefore costs the flagged results of the positions it touches,
and the unit is aligned again from the next position on.

Arithmetic
----------

Every step is exact for any record values the ports can carry, not only for
values that real events produce.

Division. The specification's center is Cx = floor((16 Sx + N) / (2 N)).
Because floor(floor(x / 2) / N) = floor(x / (2 N)) for any integer x and
positive N, this equals floor(A / N) with A = 8 Sx + floor(N / 2). For a
negative A, floor(A / N) = ~floor(~A / N), where ~A = -A - 1 is not negative.
``merge_divider`` therefore divides the magnitude, A or ~A, and inverts the
quotient bits when A is negative. It is a restoring divider with one step
per cycle in each of five stages. The 38-bit dividend is sign-extended to 40
bits, eight per stage, so the first three steps only shift in zeros. Each
stage hands its remainder to the next at the end of phase 7 and picks its
next dividend bit one cycle early. The quotient is exact by construction.
With N = 0 the divider runs on a zero divisor and its output is ignored.

Descan. With P = d1 2^8 + d3 c + d4 l and Q = d2 2^8 + d5 l the polynomial
is D = d0 2^20 + c P + l Q. ``merge_descan`` splits every coefficient into
an unsigned low part of 18 bits and a signed high part of 6 bits, and P and
Q into an unsigned low part of 18 bits and a signed high part of 18 bits, so
each product fits one 18 x 18 multiplier. The rounding constant 2^19 is
added as 2 to the part of D above bit 18, together with 4 d0.

Rotation. ``merge_rotate`` takes V = C - Dq apart into two unsigned 17-bit
limbs and a signed 4-bit top limb. Four multipliers form cos and sin times
one limb of Vx and Vy per cycle, and an accumulator shifted right by 17 per
step builds R + 2^17. It starts at 2^34, so that the first shift adds the
rounding constant. After the middle limb, bits 16:1 of the accumulator are
the low 16 bits of com. After the top limb it holds (R + 2^17) >> 34, and
com fits 20 bits exactly when that value lies in -8 to 7. Otherwise com is
clamped and the saturated flag set, unless the result is empty.

.. list-table:: Ranges
   :header-rows: 1

   * - Quantity
     - Range
     - Held in
   * - N
     - 0 to 262,140
     - 18 bits
   * - Sx, Sy
     - -2^33 to 2^33 - 4
     - 34 bits signed
   * - A
     - -2^36 to 2^36 + 131,038
     - 38 bits signed
   * - C
     - -2^36 to 2^36 + 131,038
     - 38 bits signed
   * - P
     - magnitude below 2^34.2
     - 36 bits signed
   * - Dq
     - magnitude below 2^25 + 2^22
     - 27 bits signed
   * - V
     - magnitude below 2^37
     - 38 bits signed
   * - R + 2^17
     - magnitude below 2^55 + 2^17
     - accumulator of 38 bits, shifted by 17 per step

Flags and clamps follow the specification. Ring and count sums are clamped
to 16,383 in slot 0. The saturated flag collects the lane flags, a clamped
count or ring, and a clamped com of a result that is not empty.

Ring 4, the ring of the segmented-detector mode, is summed and clamped like
the other four and goes to result bits 17:4. The merge has no mode input and
takes ring 4 from the records as they come. The mode may change between two
frames while the merge still holds positions of the first, and gating by the
live mode bit would then clear or keep ring 4 of those positions depending on
when they retire. With the mode off the lanes send zero, so the field is zero
and cannot clamp.

Resets
------

A core reset empties the queues, clears the slots and holds the phase at 0.
Positions that were queued or in flight are lost. From the first clock edge
of the reset until it ends, no result or misalignment pulse leaves. Inputs offered during the
reset are ignored, and an input offered in the first cycle after it is
taken.

Resources
---------

Out of context at 120 MHz on three seeds (``make -C tests/merge ooc``) the
unit with ring 4 reaches 147.6, 148.7 and 139.3 MHz, against 136.0, 150.3 and
146.9 MHz before. The worst paths are still a register, one MULT18X18D and a
register. The run record is ``runs/ooc/merge.txt``.

.. list-table::
   :header-rows: 1

   * - Block
     - LUT4
     - Flops
     - MULT18X18D
   * - queues, five
     - about 1,170
     - about 740
     - 0
   * - divider, two
     - about 610
     - about 890
     - 0
   * - descan, two
     - about 510
     - about 1,240
     - 20
   * - rotation
     - about 400
     - about 450
     - 4
   * - sums, alignment, result
     - about 650
     - about 1,800
     - 0
   * - total, placed
     - 3,458
     - 5,320
     - 24

The block figures come from synthesizing each module alone before ring 4 was
added and do not add up exactly to the placed total. Ring 4 added 123 LUT4
and 214 flops, most of them in the record queues (48 RAM LUTs) and in the
ring sums and slot registers. The budget is 4,500 LUTs and 26 multipliers. We
spent multipliers to save LUTs: every product of the descan has its own
multiplier, which needs no operand multiplexers. Sharing them over the eight
cycles of a slot would save about half of those multipliers, but we expect
the multiplexers to cost more LUTs than the adders it saves. That
alternative was not built.

Verification
------------

``make -C tests/merge test`` runs everything below and prints one line per
check, then the totals. The expected values come from ``merge_golden.py``,
written from the specification in exact Python integers.

* ``tb_merge`` under Verilator and Icarus, 18 cases: basic traffic, hand-picked
  records (N = 1 with full sums, four lanes of 65,535, empty positions with
  nonzero sums, count and ring sums of 16,383 and 16,384, com at both clamp
  edges), eight random cases of 400 positions over four kinds of
  configuration, two bursts of 300 positions at one per eight cycles, records
  behind and ahead of their position, a queue overflow and a reset in
  mid-traffic. Bursts must leave every result within 72 cycles of its last
  input, random traffic within 88. These cases keep ring 4 at zero in every
  record, as the lanes send it with the mode off.
* Ring 4 in ``tb_merge``: ``ring4`` sums ring 4 over the four lanes to 16,383
  and 16,384 and beyond, with the count and the other rings below, at and
  above their clamps, so that ring 4's own share of the saturated flag shows.
  Real records never give a ring 4 clamp without a count clamp, but the merge
  must still flag one. It also puts ring 4 beside a clamped ring 0 to 3 and
  beside a saturated lane. ``ring4_random`` runs 300 random positions with
  all five rings. The merge has no mode input, so ring 4 reaches the result
  whatever the mode is.
* 26 faults planted in copies of the RTL (22 before ring 4), each of which
  must make its check fail with the expected message, and
  ``verilator --lint-only -Wall`` on the RTL. The four of ring 4 are ring 4
  left out of the result, its clamp left out of the saturated flag, ring 4
  wrapping instead of clamping, and one lane's ring 4 left out of the sum.
* ``tb_divider``: 204,559 quotients against Python floor division, every
  divisor from 1 to 1,024 and the edges of 22 more, dividends over the full
  38-bit range (Icarus runs the first 20,000).
* ``tb_descan`` and ``tb_rotate``: 50,000 vectors each, coefficients and
  trigonometric values at their extremes, and rotations whose terms nearly
  cancel so that large V still gives an unclamped com (Icarus runs 5,000).

``make -C tests/merge long`` runs the random cases with 4,000 positions each.
The last run of ``make -C tests/merge test`` gave 80 passed and 0 failed in
118 s. The long run was not repeated after ring 4 was added.

The unit has not yet run inside the top-level testbench, and the top level
does not connect ``count_misaligned`` yet.
