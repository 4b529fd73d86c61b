Slot protocol, accumulator pipeline and frame store models
==========================================================

Three Rumur models check the parts of the design where the order of messages
and pipeline writes decides whether a result is right. The first treats the
slot protocol as messages between the links, the lanes, the accumulator banks,
the scan unit and the merge. The second follows one accumulator bank cycle by
cycle, with its block RAM, pipeline registers and forwarding registers. The
third treats resend requests as messages between the Ethernet unit and the
frame store, with the writer, the reader, the commit phase of an accepted
request and the resets of both domains. All
are written at the smallest size at which requests collide.

The models live in ``formal/rumur``. The Makefile there translates each model
with ``rumur``, compiles the verifier with ``cc -O2 -mcx16`` and runs it. A
target fails on any error, violated invariant or assertion, uncovered cover
property, deadlock, or a run over five minutes, and otherwise prints the
states explored and the run time. Build products go to ``build/rumur``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make -C formal/rumur all``
     - all three models
   * - ``slot``
     - the slot protocol model, ``slot_protocol.m``
   * - ``pipeline``
     - the accumulator pipeline model, ``acc_pipeline.m``
   * - ``store``
     - the frame store model, ``frame_store.m``
   * - ``bad``
     - every broken variant in ``bad/``, each of which must stop on its
       expected message
   * - ``selftest``
     - shows that the Makefile's checks fail on a model with an error, on a
       run over the time limit, on a harmless variant and on a variant script
       that no longer changes its model

Results
-------

All runs below were made on a shared machine with 15 hardware threads, which
the verifier uses by default, so times vary with its load. The broken variants
run on one thread, so that the first error found does not depend on
scheduling. The figures come from ``make -C formal/rumur all``, ``make -j4
bad`` and ``selftest`` beside a full CI run, with a load average between 50
and 110, on the slot model with lane 1 silent (see below) and the other two
models as in commit 13fa1c8, except the ``store`` row, which comes from the
frame store model with the commit phase on two verifier threads with a load
average between 47 and 92. Each model has a limit of 300 s and each broken
variant one of 600 s.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``slot``
     - 866,518
     - 4,183,085
     - 17 s
     - no error, 6 cover properties hit
   * - ``pipeline``
     - 498,104
     - 9,466,984
     - 71 s
     - no error, 7 cover properties hit
   * - pipeline with 3 events per sequence number, run once by hand
     - 3,206,264
     - 130,367,312
     - 91 s
     - no error
   * - ``store``
     - 10,518,906
     - 51,859,803
     - 65 to 106 s on two threads
     - no error, 13 cover properties hit
   * - ``make -j4 bad``
     - 19 variants (before the five commit-phase variants of the frame
       store model, which are listed in its section)
     -
     - 85 s, the longest variant 15 s
     - all rejected with the expected message
   * - ``selftest``
     -
     -
     - 97 s
     - every check failed on its bad input, the harmless pipeline variant
       ran the whole pipeline model on one thread in 86 s

Before the cut the slot model had 21,775,230 states and took 275 s of its
300 s with a load average near 40, and the variant
``slot_merged_window_unclipped`` needed 6,994,290 states on one thread, which
ran out of its 600 s limit in the release 1.0 run. With lane 1 silent the slot
model runs in 21 CPU seconds and that variant stops after 351,125 states.

We also ran an earlier form of the slot model, with 38.6 million states, with
Rumur's liveness check for "closure goes on". The search finished in 96 s, but
the liveness proof then settled about 1,000 constraints a second with 38
million left, so we dropped it. Deadlock detection covers the same ground, as
explained below.

Slot protocol model
-------------------

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - lanes, each with its link and accumulator bank
     - 2
     - 4
   * - lanes that carry events
     - 1
     - 4
   * - slots per bank
     - 2
     - 2048
   * - sequence numbers
     - modulo 8
     - modulo 2^16
   * - time
     - modulo 24 steps
     - modulo 2^36 ticks
   * - dwell
     - 3 steps
     - 128 to 32,000 ticks
   * - lateness limit
     - 1 step
     - 200 us
   * - closure bound L
     - 1 step
     - 20 us
   * - closure delay W
     - 2 steps
     - 220 us
   * - taint window hold H
     - W + dwell = 5 steps
     - W + 70 us
   * - relock margin
     - 1 step
     - 640 ticks
   * - taint list per lane
     - 1 entry
     - 8 entries
   * - passing events per position and lane
     - at most 1
     - up to 15,000

A position is open for W after it ends, and its slot is free one step before
the position two sequence numbers later starts. That is the scaled form of a
220 us window against 2048 positions of 200 ns (409.6 us). Time and sequence
numbers wrap together every 8 positions, so the model's comparisons are made
across the wrap of both counters.

Contents
~~~~~~~~

* The scan unit opens one position every dwell, retires position p once
  ``now - end(p) >= W`` by sending retire(p) to both banks, and sends the
  position with one incomplete flag per lane to the merge. A lane's flag is
  set when its link is down or a window in its taint list meets the position's
  span.
* Each lane has one FIFO from its link to its bank. A failed CRC block on the
  faulty lane is held uncommitted at the tail of the FIFO until the block
  passes or fails.
* Events reach the pins 0 to 3 steps after their time. Ages 0 and 1 pass the
  lateness test, ages 2 and 3 are marked too late, and an age of 3 can belong
  to a position that is already retired. The lane drops too-late events before
  the bank.
* Lane 0 can fail a CRC block (window [first word - lateness limit, CRC word]),
  fail silently, be declared down (window [D - W, D] and the down level),
  lock again (window [U - W - margin, U]) or stay down for good. While the
  link is failing or down, events that would have passed are lost.
* Lane 1 never faults and carries no events. Its bank still takes every
  retire and sends an empty record, so the merge waits for both banks and
  ORs both flags. Lane 0 may also run without a fault, so the search covers
  a healthy lane with events as well.
* A bank applies the window check to each event and bins it, counts it as
  closed or counts it as overrun. A retire has priority over events, checks
  that it is the oldest open sequence number, sends the record and clears the
  slot. Stray events for sequence r - 1 (after closure) and r + 2 (next owner
  while r is open) can reach the bank of lane 0 at any time.
* The merge waits for the position and one record from each bank, and ORs the
  flags.

Channels are bounded FIFOs, one per direction: link to bank (1 entry), scan
to bank (1 entry, no ready), bank to merge (2 entries, no ready) and scan to
merge (2 entries, no ready). A message sent into a full channel that has no
ready, a retire that is not the bank's oldest sequence number and a record
whose sequence number differs from the position at the merge are errors.

Time moves on in a rule whose guard holds the timing bounds that closure
relies on:

* every retire that is due has been sent, and each bank has taken it;
* a passing event reaches its bank within L of reaching the pins;
* a CRC block closes, or the failed link is declared down, within L of its
  first word;
* a silent failure is declared within L;
* the merge takes a complete set before time moves on.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How the model checks it
   * - ownership
     - An event is binned only into a slot whose owner, kept as a ghost that
       advances by two at each retire, is the event's sequence number, and
       only for a position the scan unit has opened.
   * - data
     - At each retire the bank's record equals the passing events that its
       link committed for that sequence number. A passing event never finds
       its slot closed or taken, and a slot never holds more events than were
       sent.
   * - too late
     - Too-late events never reach a record. The variant that bins them is
       rejected.
   * - order
     - Retires reach each bank in sequence order, the record FIFOs always hold
       consecutive sequence numbers starting at the merge's next one, and the
       merge emits in sequence order.
   * - taint
     - Every position for which lane 0 lost a passing event (failed block,
       silent failure, link down) is flagged by lane 0, and the merged flag is
       set.
   * - deadlock
     - Rumur's default deadlock detection (a state whose enabled rules all
       lead back to itself is a deadlock). Every lane action that could repeat
       without time passing is allowed once per step, so a state from which
       time can never move again ends in a deadlock and is reported. States
       with a link that stays down for good are part of the search, so closure
       never waits for a stalled lane.

Cover properties show that the search reaches a flagged position with a lost
event, a position retired while the link is down for good, a too-late event
for a retired position at a bank, a merged taint window, a bank with both
slots holding events, and a record waiting at the merge for the other bank.

Accumulator pipeline model
--------------------------

The model holds one bank: a block RAM of 2 slots, each with a count (0 to 2)
and a sum (0 to 4), the retire pointer modulo 8, the pipeline registers R1,
R2 and M with the read data in flight, and the write registers W, W+1 and
W+2. Each cycle is one rule. An event carries a value of 1 or 2, and at most
2 events are binned per sequence number. A ghost table keeps the events binned
for each slot's owner, and each retire carries the record it must capture.

The environment offers one event at a time, for any sequence number from one
below the pointer to two above it, and holds it until stage A takes it. A
retire may arrive in any cycle in which no other retire is in R1 to W+2. The
scan unit spaces retires by 8 cycles, so the model allows more than the design
sends.

The model does not depend on the width of the record. A slot holds one
abstract count and one sum, and the forwarding rule, the stages and the stall
rule move the whole record as one value. The record's growth from 137 to 151
bits in the segmented-detector mode (a fifth 14-bit ring count) is one more
field that travels the same way, so it changes nothing that the model checks.
The wider operand mux, adders and retire path are for the bank testbench.

A read that meets a write to the same slot on the same edge leaves its data
undefined in the model. The value is chosen nondeterministically, over every
count and sum, in the cycle in which M could use it, and M asserts that it is
never used. Rumur would also stop on any read of the undefined field.

Forwarding
~~~~~~~~~~

An operation that enters A in cycle t presents its read address in R1 and the
block RAM takes it at the end of cycle t + 1. An older operation that entered
A d cycles earlier writes at the end of cycle t - d + 4.

.. list-table::
   :header-rows: 1

   * - d
     - Older operation when the younger is in M
     - Its write against the younger's read
     - Forward
   * - 1
     - W
     - two edges after the read
     - from W (coalescing register)
   * - 2
     - W+1
     - one edge after the read
     - from W+1
   * - 3
     - W+2
     - on the same edge, read data undefined
     - from W+2, always needed
   * - 4 or more
     - gone
     - before the read
     - none

Checks
~~~~~~

* Every retired record equals the count and sum of the events binned for its
  sequence number, so no event is lost or counted twice.
* An event directly behind the retire of its slot starts from zero.
* Undefined collision data is never used.
* A slot never holds more events than were binned.

Cover properties show that the search reaches a forward from W, a forward from
W+1 alone, a collided read replaced by W+2, all three write registers on the
slot in M, an event directly behind the retire of its slot, an event held for
a retire and a closed event held for a retire. An overrun event leaves A in
the cycle in which it is offered, so no state shows one and it has no cover
property.

Frame store model
-----------------

The model treats resend requests as messages between the Ethernet unit and
the frame store, with the writer, the reader, the commit phase of an accepted
request and the resets of both domains. An accepted request runs only once
its reply has left. Its level stays high until then, and at the edge that
registers the reply's last FCS byte the Ethernet unit flips the commit toggle
and drops the level. The store reads the toggle three sdram_clk cycles after
it sees the level fall and runs the resend only if the toggle has flipped
since its decision.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - store
     - 2 results
     - 2^21 results
   * - positions per frame
     - 2
     - 2^20
   * - frame numbers
     - 2, symmetric
     - 2^16
   * - frame table
     - 1 entry for both frame numbers
     - 512 entries, frame number mod 512
   * - writes after each SDRAM reset
     - at most 4
     - unbounded, w modulo 2^32
   * - results asked for, n
     - 1 or 2
     - 0 to 2^32 - 1
   * - read buffer
     - 1 result
     - 8 results
   * - item crossing and resend packetizer
     - 1 item
     - 16 items and a ring of 256 results
   * - SDRAM resets, Ethernet resets
     - 2 each
     - any number
   * - request identities (ghost)
     - 2, symmetric
     -
   * - level synchronizer to sdram_clk
     - 1 edge
     - 2 or 3 edges
   * - toggle synchronizer to sdram_clk
     - 1 or 2 edges
     - 2 or 3 edges
   * - skew between level and toggle
     - at most 1 edge
     - at most 1 edge
   * - cycles counted from the fall to the toggle read
     - 3, read at the fourth edge
     - 3, read at the fourth edge

With 2 results in the store a third write overtakes the oldest, and a fourth
can overtake a resend of the table entry. With one table entry both frame
numbers share it, so every segment end replaces the entry of the other frame.
Two request identities are enough, because an identity is issued again only
after the store has answered the request in between, and so has finished
with the one before.

Contents
~~~~~~~~

* The writer writes a result of either frame number at either position. It
  keeps the segment being written and moves a segment that ends into the
  table. No write is issued while the reader decides a request, but writes go
  on while an accepted request waits for its reply. The writer position
  counts from zero after each SDRAM reset and reaches at most 4, so it never
  wraps, and the memory holds the frame and position of each write.
* The Ethernet unit raises the level with a request and takes the first
  answer that reaches it. A refusal or busy answer drops the level at once.
  An accepted answer keeps the level and the fields until the reply leaves,
  which is one rule that flips the toggle and drops the level together. When
  the level has already fallen the toggle is left alone. After a refusal,
  busy answer or reply the unit takes no new request until the answer lines
  read zero again.
* The reader takes a request when it sees the level high. It answers busy
  or refused at once, or decides it in a second step against the held
  writer. A refusal is kept until the level falls. An accepted request
  records the toggle as the reader sees it and waits. At the edge at which
  the reader sees the level low it withdraws the answer, counts three edges
  and reads the toggle at the fourth. It starts the resend if the toggle
  differs from the recorded value, and otherwise drops the request without
  reading.
* A running resend reads one result at a time into its buffer, applies the
  overtake check before each read, hands results and then the end marker to
  the crossing, and stops running when the end marker is in the crossing.
* An SDRAM reset is one step. It empties the memory, the segment, the table,
  the reader, the crossing and both synchronizers, and the power-up sequence
  ends in a later rule. The Ethernet unit sees the reset in a rule of its
  own, where an accepted request that still waits for its reply drops its
  level, as the alive level makes it do in the design.
* An Ethernet reset can come at any point. It drops the level, clears the
  answer lines and empties the crossing. The request fields and the commit
  toggle keep their values, as their registers do. A request that waits for
  its answer or its reply is marked dropped in a ghost.
* The host reads the items that leave the crossing.

The reader's commit phase and the two synchronizers move in one rule that
stands for an sdram_clk edge, so the toggle read can be placed a number of
cycles after the fall. Each synchronizer is one stage. The level takes a
change at the next edge. The toggle may miss a flip made since the last edge,
as a metastable flop can, and then takes it at the edge after, so it can
arrive one cycle after a fall launched at the same eth_clk edge. Everything
else in the model is untimed against these edges, so the Ethernet unit can
take any number of steps between two edges.

The model has no eth_clk, so the other waits of the handshake are conditions
of rules:

* after an SDRAM reset the reader looks at the level only when the answer
  lines at the Ethernet unit read zero, the Ethernet unit has seen the
  reset, and the level and the toggle it sees are current (15 sdram_clk
  cycles in the design);
* after an Ethernet reset the Ethernet unit takes a request only when the
  reader is listening again, has seen the level low and has withdrawn its
  answer, and the answer lines read zero (16 eth_clk cycles and the answer
  lines in the design);
* the Ethernet unit sees an SDRAM reset only once an answer that the reset
  cleared has been taken or has fallen at its side. The soft reset of the
  SDRAM domain lasts about 18 sdram_clk cycles, longer than the answer
  crossing.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How the model checks it
   * - commit
     - Ghosts record for each request identity whether its reply has left
       and whether an Ethernet reset dropped it. When the reader reads the
       toggle, a resend that starts must have its reply out and must not be
       dropped, and a request that is not started must have no reply out
       and must have been dropped.
   * - busy
     - A request is answered busy only behind a resend that was not dropped.
   * - order
     - At the host the results of a resend follow each other by position, the
       end marker comes last and carries the first position not sent, and the
       first item of a resend comes only after the end marker of the one
       before. A reset of either domain clears the host's view, because the
       host sees a gap there.
   * - one resend
     - A request is never accepted while a resend runs.
   * - answers
     - The Ethernet unit takes only an answer decided for its current request,
       told apart by a ghost request identity. It leaves its waiting state
       only by taking an answer, so no request gets two, and the first
       request after an Ethernet reset gets a decision of its own.
   * - data
     - Each resent result is the one the writer wrote for its frame and
       position, so a read that the writer has overtaken is caught. The
       reader never decides against a segment that starts beyond the writer
       and never reads a writer position that was not written after the last
       SDRAM reset.
   * - cut flag
     - An end marker without the cut flag is at the end of the requested
       range, and one with the flag is before it.
   * - deadlock
     - Rumur's default deadlock detection. Writes and resets are limited, so
       once they are spent only the request path, the commit phase and the
       reader can move, and a state in which a request can never be answered
       or judged has no way out. The host can always ask again, so a working
       request path never stops.

Cover properties show that the search reaches a resend cut by the writer, a
busy answer, a refusal during the power-up sequence, an accepted resend of
the table entry, a request accepted while the previous end marker waits in
the crossing, a refusal and an acceptance decided after an Ethernet reset, a
dropped request being judged, a level fall seen while the toggle flip of the
same reply is still missing, a reply that leaves after an SDRAM reset dropped
its level, a new request raised while the reader judges the last one, a
resend that runs on after an Ethernet reset and a resend stopped by an SDRAM
reset.

Results
~~~~~~~

The runs below were made with the Makefile's targets on two verifier threads,
``make -C formal/rumur RUMUR="rumur --colour off --threads 2" store`` and
``reject-store_<variant>`` for each broken variant, with a load average
between 47 and 92 on the 15-thread machine. The variants run on one thread
whatever the setting.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``store``
     - 10,518,906
     - 51,859,803
     - 65 to 106 s in three runs
     - no error, 13 cover properties hit
   * - ``store`` with no cycle counted (toggle read at the edge after the
       fall is seen), run once by hand
     - 7,797,225
     - 39,266,496
     - 77 s
     - no error
   * - the ten ``store_`` variants, one after another
     - 23,711 to 1,322,336 each
     -
     - 0 to 14 s each, 23 s of search in all
     - all rejected with the expected message

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Counterexample
     - RTL test
   * - ``store_toggle_read_at_fall``
     - the reader reads the toggle at the edge at which it sees the level
       fall
     - a reply leaves, the toggle misses that edge, and the resend is dropped
       after its reply has left (42,883 states)
     - none yet. The testbench's synchronizers have no skew, so the SDRAM
       unit testbench needs a toggle synchronizer that can be one cycle late
   * - ``store_toggle_reset_by_eth``
     - an Ethernet reset clears the commit toggle
     - a reply leaves and flips the toggle, an Ethernet reset clears it
       before the reader reads it, and the resend is dropped after its reply
       has left (114,633 states)
     - SDRAM unit testbench, ``cut_request``, resets on both sides of the
       reply's last byte
   * - ``store_level_dropped_with_status``
     - the level falls when the accepted status is taken
     - the reader reads the unflipped toggle before the reply leaves and
       drops an accepted request that no reset touched (81,787 states)
     - SDRAM unit testbench, ``cut_request``, every request whose reply has
       left runs
   * - ``store_commit_with_status``
     - the toggle flips and the level falls when the accepted status is
       taken, as before the commit phase
     - the resend starts before its reply has left (89,303 states)
     - SDRAM unit testbench, ``cut_request``, an Ethernet reset between the
       status and the reply's last byte, nothing runs
   * - ``store_toggle_unsettled_after_reset``
     - the reader's wait after an SDRAM reset does not cover the toggle
       synchronizer
     - a committed resend, an SDRAM reset, a request decided against the
       cleared synchronizer, an Ethernet reset drops it and the toggle's
       arrival makes it run (1,322,336 states)
     - none. The store is not ready for 200 us after the reset, so no
       request is accepted before the synchronizer holds the toggle

The five older variants are rejected as before, with these figures:
``store_accept_while_running`` 256,357 states,
``store_overtake_completed`` 241,824, ``store_reset_drops_request``
82,141, ``store_short_restart_wait`` 23,711 and
``store_reset_keeps_segments`` 89,055. The last now stops on "a decision
against a segment beyond the writer", because the search meets the stale
segment first at the decision, before any read.

We also removed the four checks at the toggle read from
``store_toggle_reset_by_eth`` once by hand, to see the busy check fail on
its own. That search stopped on "a request answered busy behind a dropped
request" after 3,946,318 states in 46 s on one thread.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The model found no fault in the commit phase of the design as specified.
What it needed, and what it showed:

* The toggle read must come at least one edge after the edge that sees the
  fall. Reading at that same edge drops resends whose reply has left
  (``store_toggle_read_at_fall``). With no cycle counted the model passes,
  so the design's three cycles leave three cycles of margin over the
  one-cycle skew.
* The toggle must keep its value over an Ethernet reset, and the level must
  stay high until the reply leaves. Each of the three variants that break
  this is rejected within 2 s.
* An accepted answer that an SDRAM reset clears can still cross and be taken
  by the Ethernet unit, which then keeps the level high for the reply. The
  design drops that level while the alive level is low. An earlier form of
  the model let the Ethernet unit see the reset before it took the answer.
  The level then stayed high through the reader's wait, the reader refused
  the same request again, and that refusal was taken by the next request
  ("an answer taken for another request"). The design is safe only because
  the SDRAM reset outlasts the answer crossing (the soft reset lasts about
  18 sdram_clk cycles), and the specification should state that bound.
* The reader's wait after an SDRAM reset must also cover the toggle
  synchronizer, which restarts from zero
  (``store_toggle_unsettled_after_reset``). The 200 us power-up sequence
  covers it in the design.
* The toggle flips only while the level is high, so the reply of a request
  whose level the SDRAM reset dropped leaves the toggle alone.
* The Ethernet unit restarts after its own reset only once the reader
  listens again. The design may restart while the reader still counts
  towards the toggle read, but the reader looks at no level then, so the
  model loses no outcome.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* a store of 2 results, 2 positions, 2 frame numbers that share one table
  entry, and at most 4 writes after each SDRAM reset, so the 32-bit wrap of
  the writer position is left out;
* requests for 1 or 2 results only, so the refusal of n = 0 is not explored;
* the decision and each read as single steps, a read buffer and a crossing
  of one entry each, and no packetizer, flush timer or transmit priority;
* eth_clk and the latency of the synchronizers. Only the skew between the
  level and the toggle and the cycles counted before the toggle read are
  modelled. The reader's gap of 8 cycles after a decision is left out;
* the reply as one step, with no transmit queue and no reply for a refused
  or busy request. An Ethernet reset at the edge of the reply's last byte is
  taken as before or after it, never both;
* the counters. A request counts as accepted when it starts;
* ``STORE_CONTROL`` bit 0, write FIFO overflow, core resets and refresh;
* the margins in time of the three waits that are conditions of rules. The
  SDRAM unit testbench sweeps the Ethernet unit's wait (``restart_wait``),
  the store's wait after its own reset is met only by the requests of
  ``sdram_reset``, and the length of the SDRAM reset against the answer
  crossing is not simulated;
* the power-up sequence as untimed, so it may end as soon as the reader's
  wait ends, which gives the model more acceptances than the design has;
* 2 resets of each domain, and deadlock freedom by deadlock detection once
  writes and resets are spent, not by a liveness proof.

Broken variants
---------------

Each script in ``bad/`` changes one rule of its model with ``sed``. The
``.expect`` file beside it holds the message the verifier must stop on. Each
counterexample should become the RTL test named in the last column.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Counterexample
     - RTL test
   * - ``pipeline_no_forward_w``
     - M ignores W
     - an event and the retire of its sequence number on consecutive cycles,
       the record misses the event (2,262 states)
     - bank testbench, an event followed at once by the retire of its
       position, and a run of events for one position on consecutive cycles
   * - ``pipeline_no_forward_w1``
     - M ignores W+1
     - an event and the retire of its sequence number two cycles apart, the
       record misses the event (7,167 states)
     - bank testbench, the same two cycles apart, and events for two
       positions interleaved cycle by cycle
   * - ``pipeline_no_forward_w2``
     - M ignores W+2
     - retire, two idle cycles, event for sequence + 2 reads the collided word
       (18,302 states)
     - bank testbench, events for one slot three cycles apart, and an event
       for sequence + 2048 three cycles after the retire, with a monitor on
       the two block RAM ports (below)
   * - ``pipeline_oldest_first``
     - W+2 wins over W
     - an event, the retire of its sequence number and an event for sequence
       + 2 on consecutive cycles, the new owner starts from the old record
       (8,127 states)
     - bank testbench, that exact sequence, new record holds one event
   * - ``pipeline_retire_keeps_record``
     - a retire writes the record back
     - the same three operations, the new owner starts from the old record
       (8,127 states)
     - bank testbench, retire of a full slot followed by events for sequence
       + 2048, at once and after 8 cycles
   * - ``slot_overrun_binned``
     - the bank bins an event for r + 2
     - the stray event lands in the slot of r (4 states)
     - bank testbench, events for r + 2048 while r is open, overrun counter
       up and both records unchanged
   * - ``slot_late_binned``
     - the lane ignores the too-late mark
     - a too-late event enters its open position's record (799 states)
     - top level, events 201 us late for open positions, too-late counter
       matches the model and records do not change
   * - ``slot_closure_without_bound``
     - W = lateness limit, no L
     - a passing event reaches the bank after its position was retired
       (3,195 states)
     - top level, events just inside the lateness limit at the end of a CRC
       block behind a FIFO backlog, late-after-closure counter stays zero
   * - ``slot_relock_without_margin``
     - relock window [U - W, U]
     - a position that lost an event while the link was down is due at U and
       retires just after the relock, unflagged (91,074 states)
     - top level, relock placed so that a position with lost events closes
       within 1 us after U, result flagged incomplete
   * - ``slot_merged_window_unclipped``
     - no clip of a merged window (see below)
     - failures keep extending one merged window until its start wraps, and a
       later position with a lost event is not flagged (351,125 states,
       15 s)
     - scan testbench, more than 8 taint windows per H for several H, stored
       start never older than now - H and every touched position flagged
   * - ``slot_window_dropped_early``
     - H = W
     - a window is dropped before the last position that meets it retires
       (10,312 states)
     - top level at 50 us dwell, failed block near the start of a position,
       result flagged
   * - ``slot_down_level_ignored``
     - the scan unit ignores the down level
     - a position retired during a long outage is unflagged (83,990 states)
     - top level, dropped clock that never returns, every later result
       flagged
   * - ``slot_merge_drops_flag``
     - the merge takes one lane's flag
     - a flagged lane 0 is lost in the result (8,789 states)
     - top level, a fault on each chip in turn, result flag is the OR
   * - ``slot_retire_waits_for_link``
     - the scan unit holds retires while a link is not up
     - deadlock once lane 0 stays down for good (4,084 states)
     - top level, a chip's clock dies for good mid-frame, results keep coming
       within 1 ms of closure
   * - ``store_overtake_completed``
     - the overtake check counts writes completed, one behind the writes
       issued
     - two results written, a resend of the first accepted, a third write
       issued, and the read of the first returns the third (241,824 states
       with the commit phase)
     - SDRAM unit testbench, ``overtake``, and its planted fault that moves
       the check one result late
   * - ``store_accept_while_running``
     - the reader never answers busy
     - a request abandoned by an Ethernet reset is accepted, and the next
       request is accepted while its resend runs (256,357 states with the
       commit phase)
     - SDRAM unit testbench, ``readback``, and its planted fault that drops
       the busy rule
   * - ``store_reset_keeps_segments``
     - an SDRAM reset keeps the segment and the table
     - two results written, an SDRAM reset, a request for their frame
       decided against the kept segment, which starts beyond the writer
       (89,055 states with the commit phase)
     - SDRAM unit testbench, ``sdram_reset``, requests for frames written
       before the reset refused
   * - ``store_short_restart_wait``
     - after its reset the Ethernet unit waits only for the answer lines
     - a request taken by the reader, an Ethernet reset, the unit restarts
       before the reader answers, and the next request takes that answer
       (23,711 states with the commit phase)
     - SDRAM unit testbench, ``restart_wait``, and its planted fault that
       shortens the wait by 8 cycles
   * - ``store_reset_drops_request``
     - the reader ignores a level that is high when its wait after an SDRAM
       reset ends
     - deadlock, the request waits for ever (82,141 states with the commit
       phase)
     - SDRAM unit testbench, ``sdram_reset``, a request waiting through the
       reset and refused after it

An inferred block RAM in simulation returns the old or the new word on a
collision, never the undefined word of the device. The bank testbench must
therefore fail when M selects block RAM data for an operation whose read met
a write to the same address on the same edge, or the W+2 test cannot fail.

Findings
--------

The merged taint window can wrap. The specification merges a new window into
the newest entry when the list is full. A link that fails one block in every
few, but never four in a row, keeps the list full, and each merge keeps the
oldest start while the end moves on. After 2^35 ticks (53.7 s) the start
reads as a time in the future, the window no longer meets any position, and
positions that lost events retire unflagged. The claim that no compared
difference can wrap does not hold for merged windows. We clip the start of a
merged window to ``now - H``. Every position that retires later ends after
``now - W`` less the retire lag, so the clipped window flags exactly the same
positions, and every compared difference stays below 2H (0.58 ms).

The relock margin is needed. Without the 640 ticks a position that becomes
due at the relock time U and retires in the lag after U is neither under the
down level nor inside [U - W, U]. The margin must exceed the largest lag from
``now - e_p`` reaching W to the retire command. The L budget allows 0.5 us for
retire spacing and merge lag, which is below the margin of 1 us.

The rest of the specification held in the model. W = 200 us + L is enough and
200 us alone is not, H must cover W plus the longest dwell, the down level is
needed for positions retired during an outage, and closure never waits for a
link.

The frame store model found no error in the design as specified, once the
two waits of the handshake were written as conditions. Each rests on timing
that the model cannot see:

* The Ethernet unit's wait after its own reset must outlast a decision that
  the store started just before the level fell. Without it the next request
  takes the old answer (``store_short_restart_wait``). The SDRAM unit
  testbench sweeps the reset over every eth_clk cycle of a decision
  (``restart_wait``). It passes with the design's 16 cycles and with 11, and
  fails with 10 (a settle count of 9 instead of 15), so the margin is five
  eth_clk cycles with ideal synchronizers.
* The store's wait of 15 sdram_clk cycles after its own reset must outlast
  the fall of an answer that the reset cleared at the Ethernet unit. Without
  it an answer taken there is followed by a second decision of the same
  request, and the next request takes that second answer. An earlier form of
  the model without the wait stopped on this after 15,957 states.

Reading the RTL beside the model gave two more points, which the
specification now states:

* The writer position and both tests against it are modular in 32 bits.
  After 2^32 results (14.3 min at the peak) a table entry that has stayed in
  place, or a resend that has waited that long, passes its test again with
  overwritten results. The model counts writer positions from zero after each
  SDRAM reset and never wraps them.
* An SDRAM reset empties the item crossing, so the end marker of a resend
  that had already ended in the store can be lost, not only that of a
  running resend.

Decisions
---------

These decisions were needed to write the models. The specification should
record them.

* The pipeline forwards from W, W+1 and W+2 and from nothing older. The
  youngest match wins. W+2 is required because its write and the younger
  read meet on one edge.
* The retire pointer advances when the retire enters A. An event for the same
  sequence number that enters A later is closed, so it can never land behind
  the capture.
* Every operation writes back, so the coalescing register is W and needs no
  separate flush.
* The only stall is an event refused at A in the cycle of a retire.
* The lane drops too-late events, and the bank never sees them.
* The scan unit computes one incomplete flag per lane at retirement, and the
  merge ORs them.
* A merged taint window is clipped to ``now - H``.
* The relock margin (640 ticks) must exceed the retire lag.
* The timing bounds of the time step rule are assumptions of the closure
  argument and belong to the L budget. A failed CRC block or a dead link must
  be reported within L of the block's first word.
* A request that meets an SDRAM reset keeps its level and is decided after
  the reset, where it is refused.
* A request whose reply has not left when an Ethernet reset comes is dropped
  and never runs. The store reads the commit toggle at least one sdram_clk
  edge after the edge at which it sees the level fall.
* A resend runs until its end marker is in the crossing, so a new request can
  be accepted while that marker waits, and the marker still leaves first.
* The end marker may be lost to a reset of either domain.
* The overtake check counts writes issued, whether or not their burst is
  complete.

What the models leave out
-------------------------

The slot model:

* has two lanes, and only lane 0 can fault, because two faulty lanes did not
  finish within the limit;
* sends events, too-late events and stray events on lane 0 only. With events
  on both lanes the model had 21.8 million states and needed 275 s of its
  300 s limit on a loaded machine, and the search with lane 1 silent has
  866,518. Lane 1 differs from lane 0 only in that its link never fails, and
  lane 0 is searched without a fault too, so the cut loses the interleaving
  of events on two banks, which share nothing but the retire commands and
  the merge;
* allows one passing event per position, and one event in the link FIFO;
* keeps one taint window per lane, so every fault after the first merges;
* has no lines, frames, flyback, aborts or idle scan, only one position after
  another, and treats time in steps of about 110 us in which the lateness
  limit is shorter than a dwell;
* leaves out early events, saturation, counter values, the merge arithmetic,
  core reset and the clearing of slots;
* makes every transfer atomic, so the clock crossings and the 8-cycle retire
  spacing are not modelled;
* allows one too-late event, one failed block and one link failure per lane
  and step;
* checks deadlock freedom by deadlock detection, not by a liveness proof.

The pipeline model:

* has one bank of 2 slots, at most 2 events per sequence number (3 in the run
  by hand) and event values of 1 and 2, with no saturation, no separate x, y
  and ring fields and no clearing after reset;
* never lets two retires closer than 7 cycles into the pipeline;
* offers events only from one below the pointer to two above it;
* stops at the capture in M, so the record's path to the merge is not
  modelled.

The frame store model's limits are listed in its own section.

Accumulator pipeline (text for the specification)
--------------------------------------------------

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
