Accumulator bank
================

Each chip has one accumulator bank. It holds the 2048 slots of position
records for its lane, adds one bin per cycle into the slot of the bin's
sequence number, and on a retire command sends the slot's record to the merge
and clears it. Events and retires share one read-modify-write pipeline of
five stages over a 2048 x 151 block RAM. Records still in flight are
forwarded, so a run of events on one slot needs no stall.

The record format, the window rule and the saturation rule are those of the
specification's section Accumulator record. The stages, the forwarding rule
and the stall rule are those of the pipeline model
``formal/rumur/acc_pipeline.m``, and the RTL follows them stage for stage.

Ports
-----

The ports are those of the unit interface. The segmented-detector mode
widened ``bin_ring`` to five bits and added ``record_ring4``. The bank has no
mode input, because the lane sends ``bin_ring[4]`` as zero with the mode off.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - core_clk and its reset
   * - ``bin_valid``, ``bin_ready``, ``bin_seq[15:0]``, ``bin_x[21:0]``,
       ``bin_y[21:0]``, ``bin_ring[4:0]``
     - in, out, in, in, in, in
     - bin stream from the lane, X and Y signed in 1/512 pixel
   * - ``retire_valid``, ``retire_seq[15:0]``
     - in
     - retire command from the scan unit, no ready
   * - ``record_valid``, ``record_seq[15:0]``, ``record_count[15:0]``,
       ``record_sum_x[31:0]``, ``record_sum_y[31:0]``,
       ``record_ring0`` .. ``4`` [13:0], ``record_saturated``
     - out
     - retired record to the merge, no ready, sums signed
   * - ``ready``
     - out
     - low from reset until every slot has been cleared
   * - ``count_binned``, ``count_closed``, ``count_overrun``
     - out
     - one-cycle counter pulses, at most one per cycle in total

``bin_ready`` is ``ready`` and not ``retire_valid`` and not ``rst``. It does
not depend on ``bin_valid`` or on anything in the pipeline, so the bank
takes a bin in every cycle without a retire.

Timing at the ports:

* A counter pulse comes in the cycle after the bin was taken.
* ``record_valid`` comes four cycles after the cycle of the retire command.
* ``ready`` stays low for 2,049 cycles after ``rst`` falls and rises in the
  2,050th.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - retire taken, else bin taken; window check, pointer update, counter
       pulse registered
   * - R1
     - slot address at the read port, registered at the edge that ends R1
   * - R2
     - block RAM output; forward selects compared
   * - M
     - operand chosen, saturating add or zero, record registered for a retire
   * - W
     - write port; W+1 and W+2 keep their copies for forwarding

The read address is taken at the edge that ends R1. That edge also writes
the entry in W, so when both name the same slot the read data is undefined.
The entries that move into W+2, W+1 and W by the time the operation reaches M
are exactly the writes that its read did not observe. M therefore takes its
operand from W, else W+1, else W+2, else the RAM, the youngest first. After a
collision the colliding write is always in W+2, so undefined read data is
never used.

The three slot compares are made in R2 against the registers that move into
W, W+1 and W+2 at the same edge as the operation moves into M (M, W and W+1
in R2), and registered. The values compared and forwarded are those of the
model, only the compare is one edge earlier.

Retire and window
~~~~~~~~~~~~~~~~~

A retire takes stage A in its own cycle and the bin offered then waits, as
``bin_ready`` is low. The retire reads slot ``retire_seq`` mod 2048, writes
zero, and its record leaves with ``record_seq`` = ``retire_seq``. The pointer
r becomes ``retire_seq`` + 1. The scan unit always retires r itself, so this
is r + 1. A retire while ``ready`` is low is ignored, since the scan unit
waits for ``ready``.

A bin with d = (``bin_seq`` - r) mod 2^16 is late after closure when bit 15
of d is set, a slot overrun when d is 2048 or more otherwise, and is binned
otherwise. Late and overrun bins are counted and leave no trace in the
pipeline. Because the check uses r after every earlier retire, a bin taken
in the cycle after the retire of s already sees s as closed and
s + 2048 as open.

The model proves the pipeline for retires at least 7 cycles apart. The scan
unit sends at most one every 8 cycles.

Arithmetic
~~~~~~~~~~

The record in memory is {saturated, ring4, ring3, ring2, ring1, ring0, sum_y,
sum_x, count}, 151 bits (bit 150 is the saturated bit). M adds one event to
the operand:

* The count adds one unless it is 65,535. An event at 65,535 sets the
  saturated bit.
* Each ring with its ``bin_ring`` bit set adds one unless it is 16,383, in
  which case the saturated bit is set.
* Each sum is added in 33 bits. When the top two bits differ, the sum is
  clamped to 2^31 - 1 or -2^31 and the saturated bit is set.
* The saturated bit is sticky until the retire clears the slot.

A retire and a clear write zero. Every event passes through M on its own and
in arrival order, so the saturation of each event is that of adding the
events one at a time, as the specification requires.

Reset and clear
---------------

A core reset empties the pipeline. Bins in flight and a record not yet out
are dropped without a count. Counter pulses of bins taken before the reset
edge still come, in the first reset cycle. The pointer restarts at zero with
the scan unit's sequence counter.

After the reset the bank writes zero to every slot, one per cycle, through
the W stage, so the clear writes are ordinary writes for the forwarding
logic. ``ready`` and ``bin_ready`` stay low meanwhile. Partial sums of the
slots at the reset therefore never reach a later record, and the bank
powers up with the same clear.

Block RAM
---------

Yosys maps the 2048 x 151 record memory to seventeen DP16KD in the 2048 x 9
configuration (153 bits, two unused), so there is no row multiplexer behind
the read port. The specification's Accumulator record counts nine 18-bit
columns in two 1024-deep rows, which is 18 DP16KD. The 2048 x 9 columns need
ceil(151 / 9) = 17, one fewer, because a 9-bit column leaves at most eight
bits unused where two rows of 18-bit columns leave eleven. Release 1.0 used
sixteen for its 137 bits, so the fifth ring costs one block RAM a bank.
``make -C tests/acc synth``, and with it ``ooc``, fails unless Yosys maps the
bank to exactly 17 DP16KD. A copy of the RAM with a distributed-RAM attribute
made it fail with 0.

The memory carries the ``no_rw_check`` attribute, because forwarding covers
every collision and collision logic would land in the read path. Under the simulation define
``ACC_COLLISION_JUNK`` a colliding read returns random data, as the block RAM
may, and every testbench run uses it.

Out-of-context timing (``make -C tests/acc ooc``) is in
``runs/ooc/acc_bank.txt``. With the 151-bit record all three seeds meet
120 MHz, at 145.5, 150.0 and 148.7 MHz, against 153.4, 152.0 and 156.1 MHz
with 137 bits. Two seeds end on the block RAM output into the early W+1 and
W+2 pick in R2, where the 4.26 ns clock-to-output of the DP16KD is most of
the path. The third ends on the forwarding loop from the W select through
the operand mux and the ring limits into the saturated bit of W. The wider
operand mux needed no change of structure. The bank takes 841 LUT4 and 913
flops when placed, against 771 and 854.

Verification
------------

``make -C tests/acc test`` generates the cases, lints the RTL with and
without the simulation define, checks the
reference against the bit-exact model, runs every case under Verilator and
Icarus, and checks that every planted fault and bad input is caught.
``make -C tests/acc ooc`` synthesizes the bank and places it on three seeds.

The testbench (``tests/acc/tb_acc.sv``) drives an operation file and writes
a log of every level change, transfer, retire, record and counter pulse by
cycle. It fails by itself only on unknown control outputs or record data
(Icarus runs four-state from the first reset edge), file errors and time-outs.
The checker (``tests/acc/acc_golden.py``) is written from the specification.
It keeps the slots in a dictionary and adds each event on its own. It replays
the log cycle by cycle and checks the port rules, the order and fields of the
taken bins, each record and each counter pulse in its cycle, and the clear
after each reset.
It also measures what each case exercised, such as the cycle distance
between two operations on one slot, and fails a case that misses its
coverage items. ``tests/acc/model_agreement.py`` checks the reference against
the model's accumulator on 155,504 events with all five ring bits, four of
whose records saturate.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - basic
     - a few events and retires
   * - same_slot_run, alternating
     - 400 events on one slot back to back, A B A B and A B C A B C
   * - distances
     - A, then 0 to 7 other slots, then A again, with A B A B runs
   * - retire_then_event
     - the slot's next owner (s + 2048) 1 to 8 cycles after the retire of s,
       an event for s offered in its retire cycle (late), and retires 1 to 8
       cycles after an event on the slot
   * - window
     - numbers at -32768, -2048, -2, -1, 0, 2047, 2048, 2049, 4095, 30000 and
       32767 from the pointer at four pointer values
   * - random_hot_a, random_hot_b
     - 40,000 cycles each of events on one to four open numbers near the
       pointer, 20% of them near the sum limit, stray late and overrun
       events and retires as often as allowed
   * - saturation
     - 15,000 edge events into one slot, sums driven to the top and back,
       count and rings exactly at their limits and one event beyond
   * - reset_mid_traffic
     - partial sums in all 2048 slots, a reset with bins and a retire in
       flight, all 2048 slots read back as zero, then a second reset while the
       lane keeps offering
   * - first_access
     - bins offered from the first cycle after reset, taken in the first
       ready cycle
   * - sequence_wrap
     - 66,000 retires across the 16-bit wrap, with events at the window
       edges (Verilator only, 546,520 cycles)
   * - rumur_no_forward_w2, rumur_no_forward_w1, rumur_no_forward_w,
       rumur_oldest_first, rumur_retire_keeps_record, rumur_overrun_binned
     - the counterexamples of the model variants, one directed case each
   * - ring4_distances, ring4_retire_then_event, ring4_hot
     - the distances, retire and random cases again with all five ring bits
       random, so ring 4 meets itself on one slot at distances 1 to 8 and
       after and before a retire of the slot
   * - ring4_forwarding
     - events with ring 4 alone on one slot at distances 1, 2, 3, 4 and 6,
       then the slot's next owner (2048) taken in the cycle after the
       retire of 0 and twice more, and 2049 after the retires of 1 to 3
   * - ring4_saturation
     - ring 4 exactly at 16,383 without the saturated bit, one event beyond
       (bit set by ring 4 alone), the bit kept by later events on other
       rings, and the limit reached while two and three slots take turns

The model variants are the sed scripts in ``formal/rumur/bad``. We took each
directed case from the error trace of its variant. The model's slot 0 and
sequence 2 are the bank's slot 0 and sequence 2048, and its cycles are the
bank's cycles of stage A.

.. list-table::
   :header-rows: 1

   * - Variant
     - Trace, one operation per cycle
     - Case
   * - pipeline_no_forward_w2
     - events for 0, 0, 1 and 1, retire 0 (it reads in the cycle the second
       event for 0 writes)
     - rumur_no_forward_w2
   * - pipeline_no_forward_w1
     - events for 0, 1 and 0, retire 0
     - rumur_no_forward_w1
   * - pipeline_no_forward_w
     - event for 0, retire 0 with a second event for 0 waiting (late)
     - rumur_no_forward_w
   * - pipeline_oldest_first
     - two events for 0, retire 0
     - rumur_oldest_first
   * - pipeline_retire_keeps_record
     - event for 0, retire 0, event for 2048
     - rumur_retire_keeps_record
   * - slot_overrun_binned
     - event for 2048 with the pointer at 0
     - rumur_overrun_binned

The other slot protocol variants concern the rx unit, the lane, the scan
unit and the merge, and have no case here. The traces were made with Rumur
from the committed model and the variant scripts, one thread each.

The runner plants 37 faults in copies of the RTL, among them each bypass
removed (on a random case and on its counterexample case), the oldest write
winning, a select compared one stage late, the read address one stage late,
a retire writing its record back, a bin taken in a retire cycle, half-rate
acceptance, ``bin_ready`` high in reset, a window twice as wide, late bins
binned, a pointer that never moves, a missing pulse, sums, counts and rings
that wrap, a saturated bit that is not sticky, no clear, a clear that writes
nothing, ``ready`` that never rises and an unknown ``record_valid``, and one
fault in the reference for the model comparison. Seven of them are in ring 4:
a ring 4 that never counts, a record field taken from ring 3, a ring 4 that
wraps, its limit not sticky, and ring 4 left out of each of the three
forwards. ring4_forwarding or ring4_saturation catches each. It also feeds 34 bad inputs
to the bench, the checker and the case generator, such as changed records
and events, pulses and records during reset, a lost event, out-of-order
stimuli, a record a cycle early or late, and unparsed or missing files. Each
must fail with its intended message.

The last run of ``make -C tests/acc test`` gave 123 passed and 0 failed in
152 s on a loaded machine. Verilator ran the 23 cases in 1,145,058 cycles
and took 448,898 bins, of which 434,623 were binned, 10,120 were late after
closure and 4,155 were overruns. Icarus ran the same cases except
sequence_wrap.

Open points
-----------

* The Rumur model has two slots, eight sequence numbers and sums without
  saturation. Saturation and the full window are covered by simulation only.
* Collisions return random data only under the simulation define. Verilator
  runs two-state and the random data are those of one seed.
* Timing was run out of context only, and hold was not checked.
