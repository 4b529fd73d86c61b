SDRAM simulation model
======================

``sim/sdram_model.sv`` models the 32-bit SDR SDRAM of the frame store (four
banks of 4,096 rows of 512 words) at its pins. It is our own model, written
from the SDRAM section of the specification and the usual SDR command truth
table. It stores data, drives read data with the output timing of the part,
and stops the simulation with ``$fatal`` on every rule that it can see at its
pins. The message names the rule, so that a test can expect it:

    sdram_model tb.memory.fail at 100635000 ps: tRCD: READ to bank 0 10000 ps after its ACTIVE

The model runs under Verilator 5 with ``--timing`` and under Icarus with
``-g2012``, with ``timescale 1ps/1ps``. Every check works on the times of the
rising edges of its ``clk`` pin and of the input changes, so it holds at any
clock period. ``+sdram_trace`` prints every command it takes.

Pins and parameters
-------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Use
   * - ``clk``, ``cke``
     - in
     - clock and clock enable
   * - ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``
     - in
     - command
   * - ``ba[1:0]``, ``a[11:0]``
     - in
     - bank, row or column, A10 for auto precharge and precharge all
   * - ``dqm[3:0]``
     - in
     - byte masks, latency 0 on writes and 2 on reads
   * - ``dq[31:0]``
     - inout
     - data

The timing figures are parameters in ps with the values of the
specification's table: ``T_AC``, ``T_OH``, ``T_IS``, ``T_IH``, ``T_RCD``,
``T_RP``, ``T_RAS_MIN``, ``T_RAS_MAX``, ``T_RC``, ``T_RRD``, ``T_WR``,
``T_RFC``, ``T_REFRESH`` (7.8125 us), ``T_POWER_UP`` (100 us),
``T_MRD_CYCLES`` (2) and ``INIT_REFRESHES`` (8). ``T_LZ`` (1 ns) and ``T_HZ``
(6 ns), the output turn-on and turn-off times, are not in the specification.
They are the model's own figures, typical of PC133 parts at CAS latency 2.

Behaviour
---------

A command is taken at a rising edge when CKE was high at the previous edge.
The mode register must hold a sequential burst of 1, 2, 4 or 8 and a CAS
latency of 2 or 3.

Read data. For a READ at edge k, element i is sampled by the controller at
edge k + CL + i. The model drives it from T_AC after the edge before that
until T_OH after that edge. Between T_OH and the next T_AC it drives random
data, so a capture at the wrong phase reads garbage in both simulators. The
output turns on T_LZ after edge k + CL - 1 and turns off T_HZ after the last
element's edge. A byte whose DQM was high two edges before its element is not
driven.

Write data is taken at the WRITE edge and the following edges of the burst,
for every byte whose DQM is low at that edge. An auto precharge starts at edge
k + BL after a READ and at the first edge T_WR after the last data of a WRITE.

Controller resets. Power-down and self refresh are not modelled, so CKE low
after the power-up sequence has begun is taken as a reset of the controller.
The model forgets the open rows, the mode and every word written, and waits
for the whole power-up sequence again. A controller that keeps CKE high
through its reset shows the reset as a refresh lapse instead: an interval
above T_REFRESH is accepted when a whole power-up sequence (PRECHARGE ALL,
INIT_REFRESHES AUTO REFRESH commands, LOAD MODE REGISTER) comes before the
next ACTIVE, READ or WRITE, and the contents are then lost. We read the
specification's refresh rule as applying from the end of each power-up
sequence, since every reset of the SDRAM domain starts a new one.

Checks
------

Each check stops the model with the rule name in the first column.

.. list-table::
   :header-rows: 1

   * - Rule
     - Stops when
   * - ``power-up wait``
     - a command other than NOP or INHIBIT comes less than T_POWER_UP after
       the first edge with CKE high
   * - ``power-up sequence``
     - LOAD MODE REGISTER comes before INIT_REFRESHES AUTO REFRESH commands
       after the power-up wait or a refresh lapse
   * - ``not initialized``
     - ACTIVE, READ, WRITE or BURST TERMINATE comes before the mode register
       is loaded
   * - ``mode``
     - the mode register value is outside the modelled set
   * - ``tRCD``, ``tRP``, ``tRAS min``, ``tRC``, ``tRRD``, ``tWR``, ``tRFC``
     - the time between the two commands is short; tRP also applies to
       AUTO REFRESH and LOAD MODE REGISTER after a precharge, tRAS min and
       tWR also to auto precharge
   * - ``tMRD``
     - a command comes less than two edges after LOAD MODE REGISTER
   * - ``tRAS max``
     - a row stays open longer than T_RAS_MAX
   * - ``refresh interval``
     - ACTIVE, READ or WRITE comes after an interval above T_REFRESH between
       two AUTO REFRESH commands without a power-up sequence since
   * - ``activate of an open bank``
     - ACTIVE to a bank with an open row or a pending auto precharge
   * - ``closed bank``
     - READ or WRITE to a bank without an open row
   * - ``refresh with a bank open``
     - AUTO REFRESH while a bank is open or not yet precharged after power-up
   * - ``mode register with a bank open``
     - LOAD MODE REGISTER while a bank is open or not yet precharged
   * - ``burst interrupted``
     - see below
   * - ``unwritten read``
     - a read element includes an unmasked byte that was not written since
       the contents were last lost
   * - ``tIS``, ``tIH``
     - a command, address or mask input changes less than T_IS before or
       T_IH after a rising edge, or dq less than that around a write data
       edge
   * - ``bus contention``
     - dq does not read back what the model drives
   * - ``CKE``
     - a command other than NOP or INHIBIT is taken at the edge where CKE
       falls
   * - ``unknown input``, ``write data unknown``
     - X or Z on a pin that is sampled (Icarus only)
   * - ``clock``
     - the clock period is not above T_HZ

Bursts. The controller writes and reads whole results, so every burst must
run to its full length. We chose this over the truncations that the part
itself allows. A READ or WRITE less than BL edges after the previous one, a
WRITE before the last element of a running read, a PRECHARGE of the burst's
bank less than BL edges after its READ or before the end of its WRITE, a
BURST TERMINATE during a burst, and a command to a bank whose auto precharge
is pending all stop the model.

What the model cannot see
-------------------------

* A READ or WRITE carries no row, so an access to the wrong row of an open
  bank is not a command error. It reads the wrong data, which the testbench
  compares, or an unwritten word, which the model stops on.
* Contention is found by reading the bus back 1 ps after every change while
  the model drives. Icarus shows a second driver as X. Verilator resolves
  the bus as the OR of its drivers, so there a second driver is seen only
  where it drives a 1 against a 0 of the model. The random data between
  elements makes an overlap visible in practice, but a second driver sending
  zeros is not seen under Verilator.
* Setup and hold of dq are checked only while the model does not drive.
* The model has ideal pins. Pad and board delays of the FPGA side are not
  modelled, so contention and capture are judged as if the FPGA's pins
  changed at its clock edges.

Model tests
-----------

``tests/sdram/model_checks`` drives the pins directly with one bad command
sequence per rule and one good sequence. The good sequence runs the power-up
sequence, writes with byte masks, reads back 56 words at the right phase
(masked bytes must be Z under Icarus), refreshes every 7.44 us, lets the
refresh lapse and initializes again with CKE high, and goes through a reset
with CKE low. One more case captures at the wrong phase and must see wrong
data. ``tRC`` runs at 7.5 ns, because at 10 ns tRAS plus tRP already covers
tRC, and ``tRAS max`` runs with the refresh check relaxed, because a refresh
needs every row closed. The script fails unless every bad sequence stops
first with its own rule and the good one passes, under both simulators
(``unknown input`` under Icarus only). It takes ``--model`` to run a copy;
copies without the tRCD check or without the contention check each fail two
cases.

Unit testbench
--------------

``tests/sdram/tb_sdram.sv`` runs the SDRAM unit with ``sdram_io``, the
primitive models and this model under Verilator, with core_clk at 90 MHz,
sdram_clk at 100 MHz and eth_clk at 125 MHz at unrelated phases. The pins are
ideal, so ``sdram_io`` is built with ``READ_FALLING_EDGE`` set as that file
prescribes for them. Three command files, one per clock domain, drive
results, ``store_hold``, resets, resend requests and the Ethernet side's
ready. ``sdram_cases.py`` writes them from ``tests/cases/sdram/scenarios.json``.
The testbench logs every port event, and ``sdram_check.py`` checks the log
with ``sdram_golden.py``, our own rendering of the specification's segments,
frame table, decision list, cut rule and end marker, which knows nothing of
the RTL. Result data are a hash of the frame, the position and a seed per
run, so the testbench and the golden make the same words.

The checker gets the written order of the results from the log. A result is
written unless it comes while core_rst is high (ignored), while the store is
not ready (dropped) or held, or within a crossing bound of a reset, the end
of a hold or the rise of ``store_ready``. Such results form an uncertain
group. The writer position at the next settle (3 us without a write), or the
one that the core sees again right after a core reset, says how many of them
were written: the first ones before a reset or during a hold, the last ones
after the store becomes ready. A hold may drop results at once or queue them
until the input FIFO is full, and both pass. The drop counter must lie within
the bounds that follow.

A request is decided against the writer positions seen between its handshake
and its status, and its status must be one that the golden gives for one of
them. A status belongs to the last request taken before it, and a request
without one passes only when an Ethernet reset came before the next request.
Such an abandoned request may still have been decided, so each counter may
show one more pulse for each of them. Every request also carries the rule that the scenario meant to reach,
and the golden must find that rule. An accepted resend must deliver its
positions in order with the exact data of the result that the golden placed
there, then an end marker. A cut end marker must come from a writer that has
passed the first position not sent by 2^STORE_LOG2. The counters, the levels
(``store_ready`` low in an SDRAM reset and up only after the power-up wait,
``resend_busy`` high when a request is answered busy, ready of the request
port low in either reset) and ``store_oldest`` are checked as well.

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Covers
   * - ``readback``
     - a frame of 3,000 results at 5 M/s read back bit-exact, every refusal
       (n = 0, p + n above 2^20 including 32-bit wrap, beyond the segment,
       below it, frame not found, frame f + 512 and f - 512), busy while a
       stalled resend runs, a segment that ends at position 2^20 - 1, a
       request racing the writer
   * - ``hold_drop``
     - results lost while ``store_hold`` is set and the lost and older
       positions refused afterwards
   * - ``aliasing``
     - frames 3 and 515 sharing a table entry, a frame that starts at the
       position after the last of the frame before, then 520 one-result
       frames so that only the latest 512 frame numbers are found
   * - ``overtake``
     - a store of 2^10 results, a slow resend cut short by the writer, ranges
       refused as overwritten at the boundary
   * - ``sdram_reset``
     - two SDRAM resets while results stream, one during a running resend and
       a request waiting through it, one with a request in the first eth_clk
       cycle after it
   * - ``eth_reset``
     - an Ethernet reset during a resend and one while idle, each followed by
       a request in the first eth_clk cycle after it; across the first, the
       resend may stop or go on, and either passes when its items are right
   * - ``core_reset``
     - a core reset while results stream and a resend runs, results offered
       during it, a result in the first core_clk cycle after it
   * - ``efficiency``
     - a resend at full speed against a result in every core_clk cycle,
       data beats per SDRAM cycle over 100 us; below 70% fails
   * - ``restart_wait``
     - 32 Ethernet resets, placed 0 to 31 eth_clk cycles after a request for
       a frame that was never written, each followed at once by a request
       that must be accepted, so that a refusal left over from the abandoned
       request fails it
   * - ``cut_request``
     - an eth reset in each of 90 cycles across an accepted request whose
       reply leaves 40 cycles after the status; a request cut before its
       reply has left never runs
   * - ``oldest_wrap``
     - the writer started 3 x 2^10 short of 2^32 with a store of 2^10
       results, ``store_oldest`` checked on every settle line across the wrap

``make -C tests/sdram test`` runs the model tests and these scenarios, then
plants 22 faults in the logs of the scenarios that passed, one for each group
of checks, and requires the checker to report each. ``make -C tests/sdram
long`` runs the efficiency measurement over 2 ms after 32,768 results, and
``full_ring``, in which two frames of 2^20 results fill the full store, a
third overwrites the first while a slow resend of it runs, and the refusal
boundary is checked on every row of the memory. ``make -C tests/sdram
mutants`` builds 14 copies of the RTL with one fault each and runs the
scenario that must catch it.
