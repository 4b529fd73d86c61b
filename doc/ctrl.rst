Register file
=============

The register file (``ctrl``) holds the core-domain registers of the
interface document, turns command bits into pulses and keeps the event
counters in ``counter_bank``. It takes one access at a time from the
Ethernet unit's register bridge and answers it four cycles after the accept.
The bus is ready again after the response, so the next access is accepted at
edge 5 at the earliest.

Access pipeline
---------------

The address and data are registered at the accept and stay steady until the
response, so the decode is spread over the cycles in between.

.. list-table::
   :header-rows: 1

   * - Edge after the accept
     - Work
   * - 1
     - counter block RAM read, first level of the read mux, word decode and
       range checks registered, live inputs sampled, stamp high bits latched
   * - 2
     - counter value registered once more, array write selects registered
   * - 3
     - second level of the read mux, refusal and status flags registered
   * - 4
     - response, the write lands and command bits pulse

Release 1.0 decoded the address and selected the read data in one cycle, and
that path (``pending_address`` to ``read_value_held``, about nine LUT levels)
was the worst core_clk path of the release, 10.42 ns of 11.11 ns on seed 1.
The mux is now split in two levels with a register between them:

* The map is cut into blocks of 16 words (address bits 8:6). The first level
  selects one word of each block by address bits 5:2 and registers the six
  block values at edge 1, together with a one-hot block select and the hit
  flag of the word.
* The second level is an AND-OR of the six block values and the counter word
  under the registered selects, registered at edge 3. The counter word is the
  low word from the block RAM or the high-word latch.

Both levels are written as plain index muxes and an AND-OR, never as a chain
of ``if`` statements, because a priority chain over the whole map became
about 18 LUT levels in an earlier attempt. The three registers of release 1.1
(``DETECTOR_MODE``, ``RING_INNER4``, ``RING_OUTER4``) fill holes of blocks 0
and 2, so they add no level. The response latency is unchanged, and the
bridge sees the same handshake as before.

``STATUS``, the stamps and the store registers are sampled at edge 1 and the
counters at the block RAM read of edge 1, so every word of a read shows its
inputs as they were one cycle after the accept.

The ring, descan and chip registers are written through one-hot selects
decoded at edge 2, so their write enables come from flip-flops. The scalar
registers keep their address compare, which is short.

Counter pulses are registered once as they enter, because they come from
every unit on the die. The extra cycle stays inside the 136-cycle bound of
the interface document. A pulse reaches the counter's block RAM at most 131
cycles after the edge that samples it, and a read sees the RAM as it was at
its accept.

Write checks
------------

A write gets the first status that applies, in this order:

#. 1 when no register answers at the address,
#. 2 when the address is a configuration word (0x0014 to 0x00C4) and
   ``scan_busy`` is set at edge 3,
#. 3 when the register is read only or a counter,
#. 4 when the address is ``N_COLS``, ``N_LINES``, ``DWELL`` or ``OFFSET``
   and the whole 32-bit value lies outside the register's range.

The ranges are 1 to 1024 for ``N_COLS`` and ``N_LINES``, 128 to 32,000 for
``DWELL`` and 0 to 65,535 for ``OFFSET``. The compares run on
``pending_wdata`` between the accept and edge 1, so they never meet the read
mux. A refused write changes no register and no output.

The status leaves on ``reg_resp_status``, which is three bits wide so that it
can carry 4. The bridge puts it unchanged in bits 31:24 of the reply entry's
address field, so the host reads the byte value 4.

Segmented-detector mode
-----------------------

``DETECTOR_MODE`` bit 0 drives ``segmented_mode``. ``RING_INNER4`` and
``RING_OUTER4`` are bits 159:128 of ``ring_inner`` and ``ring_outer``, and
ring k of 0 to 3 stays at bits 32k+31:32k, so the lower 128 bits are the ports
of release 1.0. All three are configuration registers, written through the
same path and refused with status 2 while ``scan_busy`` is set. They read
back as written, and the other bits of ``DETECTOR_MODE`` read as zero.
``VERSION`` reads 0x00010001.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Register
   * - ``segmented_mode``
     - 1
     - ``DETECTOR_MODE`` bit 0 (0x003C)
   * - ``ring_inner``
     - 160
     - ``RING_INNER0`` to ``3`` (0x0040 to 0x004C), ``RING_INNER4`` (0x0098)
   * - ``ring_outer``
     - 160
     - ``RING_OUTER0`` to ``3`` (0x0050 to 0x005C), ``RING_OUTER4`` (0x009C)

Stamps
------

``LINK_DOWN_STAMP`` and ``LINK_UP_STAMP`` are 36 bits wide and read as a low
word and a high word. Each of the eight stamps has its own 4-bit latch. A read
of the low word takes bits 35:32 of the same sample into the stamp's latch,
and a read of the high word returns that latch (zero after power-up). A host
that reads the low word and then the high word of one stamp therefore gets
one value, whatever the other stamps and counters read between them. A write
to a stamp answers 3 and latches nothing.

Frame store registers
---------------------

``STORE_WRITE_POSITION``, ``STORE_OLDEST``, ``STATUS`` bits 9 and 10 and the
global counters 9 to 14 are read from core-domain inputs that the frame store
provides. ``STORE_CONTROL`` bit 0 drives ``store_hold`` and can be written at
any time.

The register file resets only at power-up, so it answers accesses through a
core soft reset, and a read of the store registers can meet one. ``COMMAND``
bit 8 holds ``core_rst`` from the cycle after its response until about 19
core_clk cycles after it (a 15-cycle count and a three-stage synchronizer).
Counted through the bridge's states and its two crossings, the next entry of
the same request is accepted about 15 to 19 cycles after that response, so
its read can fall inside the reset, depending on the phase of the two clocks.
This count has not been checked in simulation. The
frame store unit zeroes both values while ``core_rst`` is set, yet a core
reset neither empties the store nor changes the writer position. The rule is
therefore that both registers follow the writer position through a core
reset and read 0 only while the SDRAM domain is in reset. The zeroing is
removed in the frame store unit, where the reset is seen, and the register
file passes its inputs through unchanged.

Configuration to the lanes
--------------------------

The lanes take their configuration and mask writes through one register
stage in the top level, so that the register file's own registers stay beside
its decode and read mux instead of being pulled towards the lanes. A lane
therefore sees a write one cycle after the scan and the merge do.
``segmented_mode`` and ring 4 take the same stage as the other ring bounds.
The stage is an ordinary single-cycle path that needs no timing exception.
The skew is harmless because configuration registers are refused while
``scan_busy`` is set, and the write that could enable the scan lands five
cycles after the response at the earliest.

Timing
------

We time the unit out of context on core_clk at 120 MHz, a third above its
90 MHz, with ``make -C tests/ctrl ooc`` (seeds 1 to 3 side by side). The
first row is the RTL of commit 13fa1c8, the second the two-level read mux
with the registers of release 1.1. Cell counts are from the ``stat`` of the
same synthesis.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 1 (MHz)
     - Seed 2 (MHz)
     - Seed 3 (MHz)
     - LUT4
     - Flip-flops
   * - one-level read mux (13fa1c8)
     - 128.29
     - 131.79
     - 138.41
     - 2,518
     - 2,076
   * - two-level read mux
     - 168.38
     - 164.74
     - 161.32
     - 2,254
     - 2,367

Before the change the worst path of every seed ran from ``pending_address``
through the read mux into ``read_value_held`` (7.80, 7.59 and 7.23 ns, of
which 1.66 ns logic). After it, the worst path of seed 1 is the counter
bank's visit index into a prescaler (5.94 ns), and on seeds 2 and 3 it is the
first level of the read mux into ``ring_value_held`` and ``chip_value_held``
(6.07 and 6.20 ns). The second level no longer appears. Most of the 291
extra flip-flops are the six block values (192) and the ring 4 bounds (64).

No path is given a timing exception. The block values, the decode flags and
the range checks are held for two or three cycles before they are used, but
nextpnr times them as single-cycle paths, and they meet that.

The in-place figure of release 1.0 (10.42 ns of 11.11 ns on seed 1) depends
on placement beside the rest of the image. The release place and route of
the image has not been run on this change, so the in-place figure after it
is still open.

Tests
-----

The register file is tested on its own against a model that we typed in from
the register map and the rules of the interface document.
``tests/ctrl/ctrl_cases.py`` writes each case as an
operation file for the register bus and a timeline of counter pulses and
power-up resets, from fixed seeds, into ``build/ctrl_tests/cases``. The
testbench ``tests/ctrl/tb_ctrl.sv`` runs both cycle by cycle. It changes its
inputs at the falling edge, reads the outputs there, and logs every
handshake, response, change of a configuration output, command pulse, mask
write and reset edge with the number of its rising edge.
``tests/ctrl/check_ctrl.py`` replays the taken accesses through the model in
``tests/ctrl/ctrl_golden.py``, counts the pulses of the timeline itself and
compares the log with both.

``make -C tests/ctrl test`` runs every case under Verilator 5 and Icarus,
plants faults in copies of the RTL, corrupts logs for the checker, and ends
with one ``N passed, N failed`` line. A clean run takes about 50 s on 15
cores, most of it the Verilator build.

Checker rules
-------------

The interface document gives the values. Where it leaves the timing open,
the checker allows the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - response
     - exactly one per taken access, in order, at least one cycle after it was
       taken, with the written data for every write
   * - configuration output
     - changes only between the accept and the cycle after the response, and
       holds the written value from then on
   * - ``line_length``
     - ``n_cols`` x ``dwell`` of the same cycle or the one before
   * - command pulse
     - one cycle wide, once per written 1, between the accept and the cycle
       after the response; ``t0_toggle`` changes once instead
   * - ``SCAN_CONTROL`` from 1 to 0
     - ``scan_abort`` may pulse once
   * - mask write
     - one pulse on ``mask_write[chip]``, with ``mask_address`` and
       ``mask_data`` of the word that ``MASK_ADDRESS`` named
   * - counter read taken at cycle a
     - at least the pulses before a - 136 (a - 272 within 272 cycles of a
       clear or a reset), at most the pulses up to the response
   * - ``COMMAND`` bit 2
     - pulses from the accept to the cycle after the response may count or
       not, every later pulse counts
   * - power-up reset
     - pulses during the reset may count or not, every later pulse counts
   * - high word
     - read at the next access after its low word, the pair is one value
       within the bounds of the low word's read
   * - reset
     - no access taken and no response during reset, accesses in flight
       dropped without a response, an access offered in the first cycle after
       the reset taken in that cycle
   * - unknown bits
     - none on any port after the power-up reset (Icarus)

The cases hold the status inputs and stamps steady over each access, and
read counters exactly 300 cycles after the last pulse. Each case also states
what it must exercise (for example at least 100 refused writes), and fails
when the log shows less.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - reset_values
     - every register, stamp and counter word read after power-up
   * - readback
     - every C and RW register written four times (range ends, then random
       32-bit values with the unused bits set), read back, a quarter of the
       addresses with bits 1:0 set
   * - signed
     - the ten signed fields with 0, 1, -1, both field limits, 0x7FFFFFFF,
       0x80000000 and random values
   * - status_codes
     - reads and writes of every unmapped word up to 0x04FC and of five high
       addresses, writes to every read-only word, 448 accesses
   * - busy
     - every C register written with ``scan_busy`` high (status 2, value
       kept, no mask write) and low, ``scan_active`` set independently, RW,
       command, read-only and counter writes while busy
   * - status_inputs
     - 60 random status patterns and stamps, each ``STATUS`` bit alone
   * - commands
     - each of the 32 ``COMMAND`` bits alone, 30 random words, repeated
       writes back to back, commands while busy
   * - scan_control
     - 40 ``SCAN_CONTROL`` writes, half of them while busy
   * - mask
     - 131 mask writes, runs across every chip boundary and past chip 3 word
       2047, a 64-word burst, refused writes while busy
   * - mask_data_read
     - ``MASK_DATA`` read after power-up, after writes and after a refused
       write
   * - counters
     - 13,000 cycles of pulses on all 61 inputs, 5,000 of them with every
       input pulsing in every cycle, every counter read twice
   * - counters_live
     - 12,000 cycles of random pulses with 545 counter reads among them
   * - preload
     - 40 counters preloaded through the testbench, 24 of them crossing 2^32
       with the low word read from 15 cycles before to 8 cycles after the
       carry write
   * - clear
     - two clears after random pulses, zero after the clear and exact counts
       of later pulses
   * - clear_window
     - a clear while every input pulses in every cycle, 14 counters read
       right after it and 30 more from 240 to 720 cycles after it
   * - reset_ready
     - reads held through a 20-cycle reset
   * - reset_restore
     - every register changed, a reset with a write in flight and pulses
       running, a read in the first cycle after it, reset values and zero
       counters
   * - reset_counters
     - a reset while every input pulses in every cycle, 12 counters read
       from the first cycle after it and 30 more from 240 to 720 cycles
       after it
   * - back_to_back
     - 616 accesses with ``reg_valid`` held high, write-read pairs, commands
       and live counter reads
   * - status_during_clear
     - ``STATUS`` read from the first cycle after power-up and right after
       two clears
   * - busy_unmapped
     - writes to the unmapped words inside the configuration range, busy
       and idle, and to the 14 unmapped words just above it (0x00C8 to
       0x00FC). The range has no unmapped word left since ring 4, so only
       the words above it are written
   * - ring4_registers
     - ``VERSION``, ``DETECTOR_MODE`` written with 0, 1 and values with the
       other bits set, ``RING_INNER4`` and ``RING_OUTER4`` with 0, 1,
       0x7FFFFFFF, 0x80000000, 0xFFFFFFFF and random values, each read back,
       then all three refused with status 2 while ``STATUS`` bit 5 is set
       (with and without bits 4 and 7) and taken once it clears
   * - range_checks
     - ``N_COLS``, ``N_LINES``, ``DWELL`` and ``OFFSET`` at each bound, one
       past each bound, at 0, 0xFFFFFFFF, 0x80000000 and at values whose
       field alone lies in range, each read back (status 4 leaves the
       register unchanged), then bounds and values beyond them while busy
       (status 2 whatever the value)
   * - reset_new_registers
     - the mode and ring 4 bounds set, a reset with writes and reads held
       through it, an access in the first cycle after it, and the three
       registers back at zero

The preload case writes the counter block RAM through the hierarchical
path ``dut.counters.memory`` and uses the RTL's slot layout (lane k counter n
at 16 k + n, global n at 64 + n) and its visit timing to place the carry. It
is built separately with ``PRELOAD`` defined. The other cases see the unit
only at its ports, and no counter there can reach 2^32, so their high words
are zero. The clear_window case also relies on the visit timing. Its clear is
taken at cycle 1992, so that slot 68 (global counter 4) is the last one
visited after the sweep and its prescaler then holds 256 pulses, the most a
prescaler can hold.

History
-------

The cases were first run against an earlier RTL and found eight misses.
``reg_ready`` was high during reset (reset_ready), ``STATUS`` bit 7 was also
set during the counter sweep (status_during_clear), each mask word was
written one word late (mask), ``MASK_DATA`` was not readable
(mask_data_read), unmapped configuration words answered 2 while busy
(busy_unmapped), and the latched high word came from a block RAM read one
cycle after the low word (preload). During a clear or after a reset, reads
returned the old counts and the pulses of the sweep were lost (clear_window,
reset_counters). The RTL has been fixed, and each of these misses is now
planted again as a fault.

Planted faults
--------------

The runner plants 58 faults, one at a time, in copies of the RTL and runs
the cases named with each under Icarus. Every fault must make each of its
cases fail, and every case must fail on at least one fault. A fault whose
text no longer occurs exactly once in the RTL is reported as a failure.

.. list-table::
   :header-rows: 1

   * - Group
     - Faults
     - Cases that catch them
   * - registers and status
     - wrong reset value, shifted and zero-extended fields, writes answered
       with the read value, read-only writes taken, holes answered as
       registers, ``MASK_DATA`` or holes refused wrongly, busy taken from
       ``scan_active``, swapped status bits, wrong stamp word, ``STATUS``
       bit 7 set during the sweep
     - reset_values, readback, signed, status_codes, busy, busy_unmapped,
       mask, mask_data_read, status_inputs, status_during_clear
   * - commands
     - shifted command bits, ``t0_toggle`` on every command, enable from
       the wrong bit
     - commands, scan_control
   * - mask
     - wrong chip, pointer without carry, write one word late, pointer read
       one ahead, chip bits of the pointer dropped, data bit flipped,
       ``MASK_DATA`` unreadable
     - mask, mask_data_read
   * - counters
     - reversed lanes, shifted globals, prescalers one and two bits short,
       a pulse lost at the visit, visits every 256 cycles, four wrong
       high-word latches
     - counters, counters_live, clear, clear_window, preload
   * - clear and sweep
     - clear ignored, clear without a sweep, prescalers kept over a clear,
       prescalers not held during the sweep, old counts read during the
       sweep, a sweep twice as long, no sweep after reset
     - clear, clear_window, reset_values, reset_counters
   * - reset and handshake
     - ``t0_load`` and the mask pointer kept over reset, ready during reset,
       a second access taken early
     - reset_restore, reset_ready, back_to_back
   * - segmented-detector mode
     - ``VERSION`` of the image without the mode, the mode taken from bit 1,
       the mode kept over reset, ``RING_INNER4`` read from the outer bound
       or written at its address, the mode taken while busy
     - reset_values, ring4_registers, reset_new_registers
   * - range checks
     - ``N_COLS`` 0 or 1,025 taken, ``DWELL`` 127 or 32,001 taken,
       ``OFFSET`` checked on bits 31:17 only, status 4 ahead of status 2,
       status 4 answered as 0
     - range_checks

Two faults are caught only through unknown values under Icarus. Without the
sweep after reset the counter block RAM is never written with a known value,
and a ``t0_load`` without a reset value is unknown from power-up. The checker
is also given 17 corrupted logs and one unmet expectation, and rejects each.

The last run gave 172 passed and 0 failed. The 26 cases ran 7,857 accesses,
1,734 counter reads, 374 command pulses and 139 mask writes on the RTL under
Icarus, and the 58 faults were caught in 76 case runs. The read mux changed
in this release, so eight faults of the earlier table were planted again on
its new text with the same effect.

Not covered
-----------

* The Ethernet-domain registers at 0x0100 to 0x011F are handled in the
  Ethernet unit and never reach this bus.
* A high word read without its low word just before is not checked, and
  neither are the data of reads answered with status 1.
* Counters near 2^48 and their wrap are not tested.
* ``scan_busy`` and the other status inputs never change during an access.
* Throughput is not checked. The bus takes one access every five cycles.
* The planted faults run under Icarus only.
* The preload case depends on the RTL's internal names and timing. If they
  change, it fails to build, or it still passes but no longer reads in the
  cycle of the carry.
* The prescaler's top bit is needed only by the last counter visited after a
  sweep, so the one-bit-short fault is caught only while the clear in
  clear_window keeps its place against the visit order.
* A counter that resumes a few cycles later than the 272-cycle bound allows
  can go unnoticed, because the reads after a clear are 16 cycles apart. In
  the RTL the last counter visited after a clear shows its new pulses to a
  read taken 260 cycles after the clear's response, 14 cycles inside the
  bound.
