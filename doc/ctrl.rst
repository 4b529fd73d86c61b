Register file
=============

The register file (``ctrl``) holds the core-domain registers of the
interface document, turns command bits into pulses and keeps the event
counters in ``counter_bank``. It takes one access at a time from the
Ethernet unit's register bridge and answers it four cycles after the accept.

Access pipeline
---------------

The address and data are registered at the accept and stay steady until the
response, so the decode is spread over the cycles in between.

.. list-table::
   :header-rows: 1

   * - Edge after the accept
     - Work
   * - 1
     - counter block RAM read
   * - 2
     - counter value registered once more, array write selects registered
   * - 3
     - read value, refusal and status flags registered
   * - 4
     - response, the write lands and command bits pulse

The ring, descan and chip registers are written through one-hot selects
decoded at edge 2, so their write enables come from flip-flops. The scalar
registers keep their address compare, which is short. The read mux still
decodes the address and selects the data in one cycle. The bus is ready again
after the response, so the next access is accepted at edge 5 at the earliest.

Counter pulses are registered once as they enter, because they come from
every unit on the die. The extra cycle stays inside the 136-cycle bound of
the interface document. A pulse reaches the counter's block RAM at most 131
cycles after the edge that samples it, and a read sees the RAM as it was at
its accept.

Frame store registers
---------------------

``STORE_WRITE_POSITION``, ``STORE_OLDEST``, ``STATUS`` bits 9 and 10 and the
global counters 9 to 14 are read from core-domain inputs that the frame store
provides. ``STORE_CONTROL`` bit 0 drives ``store_hold`` and can be written at
any time.

Configuration to the lanes
--------------------------

The lanes take their configuration and mask writes through one register
stage in the top level, so that the register file's own registers stay beside
its decode and read mux instead of being pulled towards the lanes. A lane
therefore sees a write one cycle after the scan and the merge do. The stage
is an ordinary single-cycle path that needs no timing exception. The skew is
harmless because configuration registers are refused while ``scan_busy`` is
set, and the write that could enable the scan lands five cycles after the
response at the earliest.

Timing
------

Out of context on core_clk the unit reaches 128.3, 131.8 and 138.4 MHz on
seeds 1 to 3 against 120. In the whole design its read mux is still among the
worst core_clk paths, at about 10.6 ns against 11.1 ns. The figures and their
causes are in the register file's record under ``runs/ooc``.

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
       and idle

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

The runner plants 45 faults, one at a time, in copies of the RTL and runs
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

Two faults are caught only through unknown values under Icarus. Without the
sweep after reset the counter block RAM is never written with a known value,
and a ``t0_load`` without a reset value is unknown from power-up. The checker
is also given 17 corrupted logs and one unmet expectation, and rejects each.

The last run gave 138 passed and 0 failed. The 21 cases ran 82,908 cycles
with 6,671 accesses, 1,512 counter reads, 382 command pulses and 139 mask
writes on the RTL under Icarus, and the 45 faults were caught in 57 case
runs.

Not covered
-----------

* The Ethernet-domain registers at 0x0100 to 0x011F are handled in the
  Ethernet unit and never reach this bus.
* ``N_COLS``, ``N_LINES``, ``DWELL`` and ``OFFSET`` are written only inside
  their ranges, since the interface document does not say what a value
  outside does.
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
