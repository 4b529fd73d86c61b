Scan timing and time base
=========================

The time base (``timebase``, time_clk) counts detector ticks, drives T0 and
stamps the scan markers. The scan unit (``scan``, core_clk) turns the marker
stamps into lines, writes the line and bucket rings of the four lanes, keeps
its own line table for closure, retires positions in sequence order and keeps
the taint windows of each lane. The rules that both follow are those of the
specification, sections *Time and clocks*, *Time to position*, *Closure* and
*Taint*. This note describes how the two units carry them out and what they
decide where the specification leaves room.

Time base
---------

The count holds time_clk cycles, so the time is four times the count. The
count changes only by one per cycle or by the T0 load, and ``time_gray`` is
its Gray code, registered one cycle after the count. A reader in another
domain therefore always sees a value the count really had, except across a
T0 load, which ``time_valid`` covers.

A T0 request is a toggle of ``t0_request`` from the core. It runs this
sequence, counted in time_clk cycles from the cycle the synchronized toggle
is seen:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - ``time_valid`` falls
   * - 8
     - the count loads ``T0_LOAD[35:2]``, ``t0_out_d`` is set for 4 cycles,
       counting starts
   * - 16
     - ``time_valid`` rises

``time_valid`` therefore falls at least 8 cycles before the count jumps and
rises 8 cycles after it, so a core that takes the count only while the
synchronized ``time_valid`` is high never sees the jump. ``T0_LOAD`` must be a
multiple of 4, because its two low bits are ignored. A request arriving
during the sequence is ignored.

The ODDRX1F takes ``t0_out_d`` one edge later, so the pulse leaves the pin
one cycle after the load. The time base holds ``T0_LOAD`` in the cycle
before the pulse and ``T0_LOAD`` + 4 in its first cycle.

The marker pins are sampled by IDDRX1F, Q0 on the rising edge and Q1 on the
falling edge. A marker is a sample that sees the pin high after a low one.
Its stamp is the time of the cycle in which the rising capture edge fell,
plus 2 for a Q1 sample. The count used for the stamp is delayed by
``MARKER_DELAY`` = 2 cycles, which assumes that IDDRX1F presents its two
samples one cycle after the rising capture edge and that we register them
once more. Markers are taken only while ``time_valid`` is high.

A line and a frame marker can meet in one cycle. They enter a four-entry
queue in stamp order, the frame marker first on equal stamps, so a frame
marker on the same edge as line 0 arms the frame before the line arrives.
The queue feeds a 16-entry ``async_fifo`` to core_clk. Markers that find the
queue full are dropped. Only a pin that toggles every few cycles against a
full FIFO can cause this, and nothing counts it.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``, ``rst``
     - in
     - time_clk
     -
   * - ``t0_request``
     - in
     - core_clk
     - toggle, synchronized inside
   * - ``t0_load[35:0]``
     - in
     - core_clk
     - quasi-static, read 8 cycles after the toggle is seen
   * - ``line_q[1:0]``, ``frame_q[1:0]``
     - in
     - time_clk
     - IDDRX1F Q0, Q1
   * - ``t0_out_d[1:0]``
     - out
     - time_clk
     - ODDRX1F D0, D1
   * - ``time_gray[33:0]``
     - out
     - time_clk
     - Gray count of cycles
   * - ``time_valid``
     - out
     - time_clk
     - level, to be synchronized by the reader
   * - ``core_clk``, ``core_rst``
     - in
     - core_clk
     - read side of the marker FIFO (added to the unit boundary)
   * - ``marker_valid``, ``marker_ready``, ``marker_frame``, ``marker_stamp[35:0]``
     - out, in, out, out
     - core_clk
     - marker stream

Scan unit
---------

Markers
~~~~~~~

A marker is taken when the marker processor is idle and no abort waits. A
line marker that starts a line takes 4 cycles, 15 when it cuts the line
before it, because the column count is found by a restoring divider of 10
steps. The line table and the new line's ring entry are written in that
time, the cut line's ring entry is rewritten 13 cycles after the marker was
taken (14 after an abort request). Line markers at the 128-tick minimum spacing come every 18 core_clk
cycles, so the processor keeps up.

The new line enters the line table in its third cycle, before the divider
runs, so that the bucket writer sees its start at once. The cut line's
column count follows, and the closure sequencer takes it over even when the
line is already current.

Markers are accepted only while ``enable`` is high, the ring clear has
finished, ``acc_ready`` is high and the time base has been valid for four
cycles. Otherwise they are taken from the FIFO and dropped without counting.
While markers are accepted, every line marker that starts no line (before a
frame marker, beyond ``n_lines``, or a glitch) is counted in
``count_marker_ignored``. The last accepted line marker is forgotten 1024
ticks after its stamp, so that the glitch test never compares across a long
idle time.

Aborts come from ``abort``, from ``enable`` falling and from the loss of the
time base. A register abort takes F = ``now`` in the cycle it is seen. The
loss of the time base takes F = ``now`` of the last cycle in which
``time_valid`` was high.

Line table
~~~~~~~~~~

The scan's own table has 2048 entries of 36 bits in four block RAMs:
the first-line-of-frame bit, the column count n and bits 23:0 of the start.
A reader rebuilds the full start from ``now``, which is exact while the line
lies within 2^23 ticks (13 ms) of ``now``. A line is read at most about
W + dwell + offset (under 0.4 ms) away from ``now``. 2048 entries cover the 1100
lines that one-column lines 128 ticks apart keep open.

Bucket ring
~~~~~~~~~~~

The bucket writer walks b in steps of 128 ticks and writes the entry for b
in the first cycle in which ``now`` - 384 >= b holds and no marker can still
start a line in the bucket. A marker blocks it while it waits at the FIFO
head with a start below b + 128 and while it is being processed. Because the
head is tested on its stamp, a stream of ignored markers never starves the
writer. The writer needs one cycle per bucket and falls behind by at most a
few cycles, so an entry is ready about 250 ticks before the earliest event
that can read it. The line field holds L even when valid = 0, because the
lane reads line L + 1 whenever the next line starts in the bucket.

The writer restarts at b = (``now`` - 384) rounded down to 128 ticks after the
ring clear, when the time base comes back, and when ``now`` has run more than
one ring (2^18 ticks) ahead of it. A restart forgets the lines that existed
before it, so buckets after a time-base loss never point at old lines. It sets
L to one below the next line it will fetch, so the first line after power-up, a
core reset or a cut line is found like any other.

The writer's clock enables depend on four time tests. The due test
(``now`` - 384 - b >= 0) is a single sign test. Each of the other three is
made of sign tests on differences that run in parallel, so no zero test
follows a carry chain on that path:

.. list-table::
   :header-rows: 1

   * - Test
     - Sign tests
   * - line start n reached, n - b <= 0
     - n - b < 0 or n - b - 1 < 0
   * - marker start h inside or before the bucket, h - b < 128
     - h - b < 0 or (h - 128) - b < 0
   * - more than one ring behind, given b is due
     - (``now`` - 384 - 2^18) - b >= 0

The values h - 128 and ``now`` - 384 - 2^18 are registered in the same
cycles as h and ``now`` - 384. Each row gives exactly the result of the
single difference it replaced, for every pair of 36-bit values.

Closure
~~~~~~~

The sequencer holds the current line and prefetches the next one. Retirement
runs in slots of 8 cycles. One cycle before a slot starts, the head position
(i, j) is taken if j < n_i and ``now`` - e_p >= W. During the slot the taint
lists are read once, and at the start of the next slot the retire command and
the position data leave together in one cycle. A position therefore leaves
between 11 and 19 cycles after it became due, and never more than one per 8
cycles. A position that became due less than a slot after the one before it
(the last column of a cut line and the first of the next line) waits one slot
more, up to 27 cycles, which the specification rounds up to R. The link
levels are read in the cycle the position leaves. A line that has no next
line yet is kept while its columns run out, and the sequencer moves on only
when the next line exists. The next line is always there before the first
column that it cuts could become due, because that takes W.

.. list-table:: Position data
   :header-rows: 1

   * - Field
     - Value
   * - ``position_seq``
     - B_i + j, low 16 bits
   * - ``position_frame``
     - running frame number, 0 for the first frame after a core reset
   * - ``position_index``
     - line in frame x n_cols + j
   * - ``position_line``, ``position_column``
     - line in frame, j
   * - ``position_incomplete[k]``
     - lane k link down, or a window of lane k meets the position

Taint
~~~~~

Each lane keeps eight windows in distributed RAM and the newest window in
registers. A window that finds the list full is merged into the newest at
once. The read port walks the eight entries in step with the retire slots.
Each entry read is dropped if ``now`` - e > H and tested against the slot's
candidate, so a window is dropped at most 8 cycles after it expires. List
fullness is judged with that lag. A window written in the cycle before its
entry is read is skipped for that candidate. Both lags are far inside the
margins of the specification, which keeps every window at least L away from
the positions it meets.

A window offered at the ports in cycle c is registered at the end of c and
written to the list at the end of c + 1, merged or not. The clip of a merged
start uses ``now`` of cycle c, so the stored start is never older than
``now`` - H - 1 of that cycle. The clip used to follow the choice of the
older start, which put two 36-bit carry chains in series in front of the RAM
write and held the unit at 114 MHz out of context. Both starts are now
compared with ``now`` - H - 1 in the same cycle as they are compared with
each other, and the first comparison only picks which clip decision applies:

.. list-table::
   :header-rows: 1

   * - Arrival older than newest
     - Stale start
     - Stored start
   * - yes
     - arrival before ``now`` - H - 1
     - ``now`` - H - 1
   * - yes
     - no
     - arrival
   * - no
     - newest before ``now`` - H - 1
     - ``now`` - H - 1
   * - no
     - no
     - newest

This was a change of structure only. No stage was added, so a window is
visible to the read port exactly as early as before, and the 16 core_clk
cycles by which the receive unit delays the drop of its level after a relock
window still cover one pass of the list with the same margin. A window that
arrives in the cycle after another is merged with the result of that merge,
because the newest window's registers are loaded by the same write.

Windows are taken only while ``time_valid`` is high. While it is low the
lists are empty.

Special cases
~~~~~~~~~~~~~

* Loss of the time base. The frame is aborted at the last valid ``now``, the
  taint lists are cleared and every position of the lines that exist is
  retired in order at the slot rate, with all four incomplete flags set,
  because its events can no longer be judged. Markers are dropped until the
  time base has been valid for four cycles. A T0 command during a scan does
  the same.
* Core reset. The rings are written invalid for 2048 cycles (bucket
  entries all zero, line entries all zero, so n = 0). Markers are then
  accepted once ``acc_ready`` is high. Sequence, line and frame numbers start
  at zero and positions that were open are lost. The marker port is ready in
  the first cycle after the reset, and the marker it takes is dropped by the
  rule above.
* Long idle time. The end of the last line and the last accepted marker are
  held in sticky flags once they are 1024 ticks old, and taint windows are
  dropped whether a scan runs or not, so no comparison waits long enough to
  wrap.

Ports
~~~~~

The ports are those of the unit boundary, with three added inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``time_valid``
     - in
     - time base valid, synchronized to core_clk (added)
   * - ``acc_ready``
     - in
     - all accumulator banks ready after their clear (added)
   * - ``line_length[24:0]``
     - in
     - n_cols x dwell from the register file (added)
   * - ``now[35:0]``
     - in
     - core time, four times the synchronized count
   * - markers, configuration, links
     - in
     - as the unit boundary gives them
   * - ring writes, retire, position, status, counters
     - out
     - as the unit boundary gives them

``busy`` is high during the ring clear, while ``acc_ready`` is low, while
``enable`` is high, while a frame is armed or running, and while any line
still has positions to retire. ``active`` is high from the frame marker
until the frame is aborted or its last line has been over for 1024 ticks.

Verification
------------

``make test`` in ``tests/scan`` runs lint and synthesis of both units, the 20
scan cases under Verilator (7 of them also under Icarus), the time base
testbench and a testbench of both units together under both simulators, a
comparison of the line tables with the project model on 12 cases, a
self-test of the checker on 18 corrupted logs and 32 faults planted in copies
of the RTL. The latest run (``run_tests.py --jobs 4``) gave 106 passed, 0
failed in 133 s. ``--jobs`` sets the number of simulations side by side,
which is otherwise 8, and 12 for the planted faults.
``make quick`` leaves out the 1.2 M-cycle sequence wrap case.

The scan testbench drives the unit from a stimulus file in
``tests/cases/scan`` and logs every output. ``check_scan.py`` rebuilds the
lines, positions, rings and taint lists from the specification's rules alone
and compares them with the log. Retirement is checked to come after
``now`` - e_p >= W and within a slot or two of it, bucket entries to be
written no earlier than b + 384 and at most 256 ticks later. A bucket entry
must hold every line whose marker was taken in or before the cycle of the
write, because a marker at the FIFO head blocks the writer until it has been
processed. Where the next line starts inside the bucket, the line field plus
one must name that line, valid or not. Incomplete flags are compared exactly where the taint list and link level were steady for 20
cycles before the retirement, and otherwise only bounded. After each merge
the testbench also logs the newest window as the taint list stores it, and
the checker requires it to equal the union of the two windows with its start
moved up to ``now`` - H - 1 of the cycle the window was offered. The cases
are:

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - back_to_back
     - three 16 x 16 frames at 200 ns with 1 us flyback
   * - abort_restart
     - register abort mid-line, new frame 10 us later, early frame marker
   * - four_columns
     - 4-column lines with 0.5 us flyback, line starts inside buckets
   * - offset_flyback
     - offset 3 us with 2 us flyback
   * - long_dwell
     - 50 us dwell
   * - truncation
     - cuts on and off column edges, by line and frame markers
   * - glitch_extra
     - glitches at 100, 126 and 128 ticks, extra lines, markers while disabled
   * - dense_lines
     - 2048 one-column lines 128 ticks apart, table wrap, 1100 lines open
   * - dense_truncation
     - 300 lines 130 ticks apart, each cut, processor throughput
   * - sequence_wrap
     - 66,560 positions, past the 16-bit sequence wrap
   * - head_edge
     - line starts 127 ticks into their bucket (offset 1), each taken from the
       FIFO head only after its bucket is due, behind bursts of 16 to 22
       glitch markers 4 ticks apart
   * - taint_edges
     - windows that just meet or just miss, link down level
   * - taint_overflow
     - ten windows in one lane, two merged
   * - taint_merge
     - full lists on all four lanes filled 4 cycles apart, 17 merges 4 cycles
       and 1 cycle apart, merged starts one tick below, at and above
       ``now`` - H - 1, each row of the clip table
   * - taint_idle
     - windows made while idle and dropped, then time run past the wrap
   * - link_wrap
     - link down across the time wrap with windows at D and U
   * - core_reset
     - core reset mid-scan, marker and window in the first cycle after it
   * - time_reset
     - time base stopped mid-scan, restarted at zero by T0
   * - time_glitch
     - time_valid low for two cycles with a forward jump of time
   * - restart_lines
     - first line after power-up, after a core reset and after a time-base
       loss that cut a pending line, starting 40, 64 and 88 ticks into its
       bucket

A bucket writer that keeps its old line number at a restart (planted fault
``restart_keeps_old_line``) fails every case, because each starts its first
line inside a bucket. restart_lines checks the first line after each kind of
restart, so it also fails when only the power-up value is right.

The time base testbench checks the Gray count against a reference time on
every cycle, every marker stamp against the stamp rule, T0 with a load near
the wrap, a time_clk reset alone with T0 toggled in the first cycle after
it, a core_clk reset alone, core stalls and an overflow.

The testbench of both units drives the marker pins, passes the time to the
scan through ``gray_sync`` and ``sync_bit`` as the top level will, and runs
two whole frames, a frame cut by a time_clk reset and a frame after the next
T0. It checks the sequence numbers and that exactly the positions of the cut
frame carry all four incomplete flags.

Resources and timing
--------------------

Out of context, three seeds each (``make ooc`` in ``tests/scan``, figures in
``runs/ooc``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - Fmax by seed
     - LUT and carry cells
     - FF
     - Block RAM
   * - scan
     - 120 MHz
     - 128.5, 131.0, 129.6
     - 5062 and 72 RAM write cells
     - 2638
     - 4
   * - timebase
     - 213 MHz
     - 254.0, 250.4, 266.6
     - 400
     - 457
     - 0

Open points
-----------

* The scan unit uses about 5,100 logic cells and 4 block RAMs against the
  requirements' estimate of 1,500 LUTs and 2 block RAMs. The 36-bit taint
  comparisons (seven per lane) and the 36-bit line starts take most of it.
* The time base's worst path out of context is the count's own 34-bit
  increment. Next comes the full flag of the shared ``async_fifo`` through
  its write accept into the marker queue's next state.
* The scan passes 120 MHz on all three seeds with at least 7 % margin. Its
  worst paths are the bucket writer's line fetch request into the table's
  read collision test, the marker head test into the writer's clock enables,
  and the line table's unregistered block RAM output into the 24-bit
  subtraction that rebuilds a line start.
* No scan case lets the writer fall between half a ring and a ring behind,
  so a fault of half a ring in the far test passes every case. The test was
  proved equal to its earlier form with Yosys ``equiv_induct``, which is not
  part of ``make test``. The head test is covered by head_edge, which fails
  on ``h - 127`` in place of ``h - 128`` (planted fault
  ``head_test_one_tick_short``).
* In head_edge the second line of each pair is taken 286 to 414 ticks after
  its stamp, because the glitches ahead of it take three cycles each.
  Markers behind the head are not tested by the writer, so a longer burst
  than the case's can leave a bucket without a line that starts in it. The
  time base's marker rate is what bounds this, and nothing checks it at the
  top level yet.
* ``MARKER_DELAY`` depends on the IDDRX1F latency, which the project's
  primitive model and the vendor's documentation must confirm.
* The bucket writer relies on markers reaching the scan within 256 ticks of
  their stamp. Nothing checks this at the top level yet.
* A window offered in the first cycle after a core reset is taken only if
  the top level's ``time_valid`` synchronizer is already high then. A
  ``sync_bit`` reset by core_rst holds it low for two cycles.
