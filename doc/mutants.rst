Planted faults
==============

CI plants faults in copies of the design and expects its own checks to catch
each of them. ``scripts/mutants.py`` draws the faults, keeps them in
``tests/cases/mutants/table.csv`` and runs them. A fault is one changed line,
made by an operator from a fixed list, and each row of the table names the
check that must fail on it.

For every row the run looks for the recorded line in the checkout, copies the
files that git tracks into ``build/mutants/<id>/`` and writes the replacement
there, so the copy has a build folder of its own. An RTL fault must first
build as part of the whole design (``pothos_stem_top`` with the primitive
models) under Icarus (``-g2012``) and Verilator lint, errors only. The row's
check then runs inside the copy with the time limit that CI gives its step. A
row is caught when its check fails, and a time-out counts as a failure, as it
does in CI.

Four rows run side by side. Rows checked by the top-level testbench start
first, then the rows of the rx, scan, Ethernet and register file suites, which
take several minutes each, then the other unit tests and last the quick
checks, so that the longest rows do not end the run alone. Each row of the
top-level testbench builds its own bench, because the fault changes the
design. The compiler cache that CI sets up serves only Verilator's run-time
library in those builds, since a changed module changes how Verilator inlines
and splits the whole design.

Finding the line
----------------

A row records the line number and the whole text of the line it was drawn
from. The run takes the line in this order:

* the recorded number, when that line still reads as recorded;
* otherwise the only line of the file that reads exactly as recorded, and the
  run prints ``moved from line N to M``;
* otherwise, when several lines read as recorded, the one nearest to the
  recorded number, the earlier one on a tie, and the run says how many there
  were and which it took;
* otherwise the line is gone.

A row whose file or line is gone leaves the run with the verdict
``line gone``. It does not fail the run by itself, but it no longer counts
towards the three catches, and the run lists it on a line of its own. It is
then removed from the table, with the reason, in the same commit, and a new
draw over the same files replaces it.

Note that many lines repeat within a file (``if (rst) begin`` is the usual
case). When such a line moves and a copy of it stays near the recorded
number, the nearest copy can be the wrong one. The fault then goes into
another statement of the same text, which is still a legal fault but not the
one that was drawn. The run output names the line it took, so this can be
seen.

Operators
---------

.. list-table::
   :header-rows: 1

   * - Files
     - Operator
     - Change
   * - Verilog
     - ``compare-flip``
     - ``==`` and ``!=`` swapped, ``<`` to ``>=``, ``>=`` to ``<``, ``>`` to
       ``<=``, ``<=`` to ``>`` (comparisons only)
   * - Verilog
     - ``constant-off-by-one``
     - a literal plus or minus one, kept inside its declared width
   * - Verilog
     - ``plus-minus-swap``
     - binary ``+`` and ``-`` swapped
   * - Verilog
     - ``and-or-swap``
     - binary ``&`` and ``|`` swapped, or ``&&`` and ``||``
   * - Verilog
     - ``condition-invert``
     - the condition of an ``if`` wrapped in ``!( )``
   * - Verilog
     - ``nba-negate``
     - the right side of a nonblocking assignment wrapped in ``~( )``
   * - Verilog
     - ``nba-zero``
     - the right side of a nonblocking assignment replaced by ``'0``, unless
       it is already a zero literal
   * - LPF
     - ``frequency-change``
     - a ``FREQUENCY`` value times 0.5, 0.9, 1.1 or 2
   * - LPF
     - ``io-type-change``
     - ``IO_TYPE`` set to another of LVCMOS33, LVCMOS25, LVCMOS18, LVTTL33,
       LVDS and LVDS25E
   * - LPF
     - ``locate-move``
     - a ``LOCATE`` moved to a ball of the same bank that no ``LOCATE``
       names, taken from the Trellis package data
   * - Yosys script
     - ``option-drop``
     - one option dropped, with its value where it takes one
   * - Yosys script
     - ``top-rename``
     - the ``-top`` or ``--top`` name replaced by another module of the RTL

Comments, attributes, strings and preprocessor lines are never changed.
A nonblocking assignment is recognized when its ``<=`` stands at bracket depth
zero after an assignment target, and the negate and zero operators apply only
when the whole statement sits on one line.

Checks
------

The check of a file is fixed by the first pattern that matches it. A file can
be drawn only while git tracks it and its check is a step of
``scripts/ci.py``, or a list of scenes of the top-level testbench step.

.. list-table::
   :header-rows: 1

   * - Files
     - Check
   * - ``rtl/rx/*.v``
     - ``make -C tests/rx test``
   * - ``rtl/lane/*.v``
     - ``make -C tests/lane test``
   * - ``rtl/scan/*.v``
     - ``make -C tests/scan test``
   * - ``rtl/merge/*.v``
     - ``make -C tests/merge test``
   * - ``rtl/ctrl/*.v``
     - ``make -C tests/ctrl test``
   * - ``rtl/acc/*.v``, ``rtl/eth/*.v``, ``rtl/common/*.v``, ``rtl/top/*.v``
     - ``make -C tests/top run SCENE='peak_rate reset_core'``
   * - ``constraints/pothos_stem.lpf``
     - ``python3 scripts/check_lpf.py constraints/pothos_stem.lpf``
   * - ``flow/*.ys``
     - ``make pack``

The whole CI list of the top-level testbench takes about five minutes with
its build, which is too long for one row. A row of the common cells, the top
level, the accumulator or the Ethernet unit therefore runs two scenes of that
list. ``peak_rate`` carries the peak event rate through every unit, and
``reset_core`` adds a core soft reset through the register bridge in the
middle of traffic, which the crossing FIFOs and the reset stretch of the top
level see. A scene list is accepted only when every scene in it belongs to the
CI list and is not one of the bench's own planted faults, and it gets the time
limit of the top-level step. The accumulator and Ethernet units use the
top-level testbench rather than their own, because the Ethernet unit test is
the slowest of the unit tests.

Every ``FREQUENCY`` of the LPF is held by the pin check to the clock plan, 15
clocks in all, so ``frequency-change`` rows are caught by the pin check. Flow
rows in ``flow/synth.ys`` can be drawn, but none is in the table. Their check
is a whole synthesis and pack of about five minutes, and we have not shown
that a dropped synthesis option makes ``make pack`` fail.

Drawing
-------

::

    python3 scripts/mutants.py draw --count N --seed S --files GLOB... [--operator OP]

The draw collects every line of the named files to which at least one
operator applies and which no row of the table holds. A row holds the line
where its text is found now, by the rules above. With ``--operator`` only the
lines that this operator applies to are collected, and the operator is used
on each. The draw takes N lines at random with the seed S, then for each line
picks an operator among those that apply and a place on the line. New rows
are appended to the table with the next free ids. The same seed on the same
table and tree gives the same rows.

The table
---------

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``id``
     - ``m`` and a running number
   * - ``file``, ``line``
     - path in the repository and the line number at the draw
   * - ``original``, ``replacement``
     - the whole line before and after the change
   * - ``operator``
     - one of the operators above
   * - ``check``
     - the command that must fail
   * - ``seed``
     - seed of the draw that made the row
   * - ``status``, ``reason``
     - empty, or ``equivalent`` or ``not built`` with the reason

These rules hold for the table:

* The rows of a draw are committed before they are first run.
* Later draws only add rows, and every draw uses a seed that the table does
  not hold yet. A row is never written again, except to set its status.
* A fault that is shown to be equivalent stays, with status ``equivalent``
  and the reason, and a new draw over the same files replaces it.
* A fault that does not build may leave the table. We keep it with status
  ``not built`` and the reason instead, so that its id is never given to
  another fault, and a new draw replaces it.
* A row whose line is gone leaves the table in the commit that records why.
* Rows with a status are listed by every run but not run, and they do not
  count.
* When the command of a CI step changes, the rows that name it are updated
  with it.

The script reads the table strictly. A wrong header, a wrong number of
fields, a repeated id, an operator that does not fit the file, a check that is
neither a CI step nor a scene list of the top-level step, an unknown status or
a status without a reason stops every command with exit code 2.

Running
-------

::

    python3 scripts/mutants.py run [--ids ID...] [--jobs 4] [--time-limit S]
    python3 scripts/mutants.py list

The run prints one line per row as it finishes, with the line that it used,
and then the totals.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Meaning
   * - caught
     - the check failed or ran out of time
   * - survived
     - the check passed on the fault
   * - line gone
     - the file is gone, or no line reads as recorded, so the row left the
       run
   * - not built
     - an RTL fault that Icarus or Verilator does not accept in the whole
       design, so its check was not run
   * - equivalent
     - marked in the table, not run

The run exits with 1 when any row survives, does not build without being
marked, or cannot be set up, when fewer than three rows are caught, or when
no caught row lies in constraints or flow settings. A run of a few rows with
``--ids`` is held to the same rule. The log of each row is kept in
``build/mutants/logs/``.

The script's own tests are in ``tests/mutants`` and run with
``python3 -m pytest -q tests/mutants``. Their tables in
``tests/cases/mutants`` hold three caught constraint faults, the same faults
recorded at wrong line numbers, rows whose lines are gone, a marked fault that
does not build, a planted survivor, an equivalent row, too few rows and thirteen
malformed tables. Tables with RTL rows are written by the tests themselves,
because RTL line numbers move.

Draws
-----

Every row was drawn before it was run, with these commands:

::

    python3 scripts/mutants.py draw --count 6 --seed 1 --files 'rtl/lane/*.v'
    python3 scripts/mutants.py draw --count 2 --seed 2 --files constraints/pothos_stem.lpf
    python3 scripts/mutants.py draw --count 1 --seed 3 --files 'rtl/rx/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 4 --files 'rtl/acc/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 5 --files 'rtl/scan/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 6 --files 'rtl/merge/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 7 --files 'rtl/eth/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 8 --files 'rtl/ctrl/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 9 --files 'rtl/common/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 10 --files 'rtl/top/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 11 --files constraints/pothos_stem.lpf --operator frequency-change
    python3 scripts/mutants.py draw --count 1 --seed 12 --files 'rtl/top/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 13 --files 'rtl/top/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 14 --files 'rtl/eth/*.v'
    python3 scripts/mutants.py draw --count 1 --seed 22 --files constraints/pothos_stem.lpf --operator frequency-change --check 'make pack'
    python3 scripts/mutants.py draw --count 1 --seed 23 --files 'rtl/lane/*.v' --changed-since e5f5e81
    python3 scripts/mutants.py draw --count 1 --seed 24 --files 'rtl/acc/*.v' --changed-since e5f5e81
    python3 scripts/mutants.py draw --count 1 --seed 25 --files 'rtl/merge/*.v' --changed-since e5f5e81
    python3 scripts/mutants.py draw --count 1 --seed 26 --files 'rtl/ctrl/*.v' --changed-since e5f5e81
    python3 scripts/mutants.py draw --count 1 --seed 27 --files 'rtl/rx/*.v' --changed-since e5f5e81
    python3 scripts/mutants.py draw --count 1 --seed 28 --files 'rtl/eth/*.v' --changed-since e5f5e81
    python3 scripts/mutants.py draw --count 1 --seed 30 --files rtl/scan/scan.v --match "head_early <= marker_stamp"

Seeds 12 and 13 replace m016, which is equivalent, and m018, which does not
build. Seed 14 adds a second Ethernet row, because the line of m013 is being
rewritten in the Ethernet unit and will then leave the run. Replaying the
fourteen draws on the table of m001 to m008 at commit 717a848 gives the same
rows.

Results
-------

The figures come from one run of the whole table in a clone of commit 717a848
with this script and table, three jobs, on a shared machine with a load between 16 and 23 on 15
cores. It took 10 min 41 s and ended with 18 caught, 0 survived, 0 line gone,
1 equivalent and 1 not built, so the run passed. An earlier run of m001 to
m017 took 10 min 56 s, with the same verdicts and m016 surviving.

In the CI run of commit 31bc829 (a clean clone, 739 s beside the other CI
steps) the table ended with 17 caught, 0 survived, 1 line gone, 1 equivalent
and 1 not built. The line of m013 in ``eth_frame_rx.v`` was rewritten by the
resend change, so m013 left the run; m020 keeps a row in the Ethernet unit.

The line of m017 (``chip1_rx_clk``) named a net that does not exist, so
nextpnr skipped it and only the text check of the LPF saw the fault. The line
now names ``path[1].rx_clk`` and m017 leaves the run as a line gone. Seed 22
draws a frequency row whose check is ``make pack``, which runs nextpnr on the
netlist with the changed LPF and fails when ``scripts/check_clocks.py`` finds a
clock that nextpnr constrained away from the clock plan. ``--check`` names a
CI step that runs in place of the file's own check.

Seeds 23 to 28 draw one row each in the lines that the segmented-detector
mode, the range checks, the eye threshold and the resend commit changed since
release 1.0 (``--changed-since``). The SDRAM unit has no check in the table's
list, so its commit change has no row. Seed 30 draws in the bucket writer's
head test, whose ``h - 127`` fault passed every simulation case before the
scan case ``head_edge`` was written. Seeds 23 to 40 were tried on that line
by hand, and 30 is the first that gives that fault, so the row repeats the
fault of the equivalence run. Seed 29 was not used.

Row m021 was drawn in the receive unit's report register when that register
was added, and committed before its first run. In the release run of commit
e5f5e81 the table ended with 18 caught, 0 survived, 1 line gone (m013), 1
equivalent (m016) and 1 not built (m018). That step ran out of its 1,200 s
limit beside the other release steps after every row was decided, and took
824 s alone on the same clone, so the limit is now 1,800 s. The clean-clone
CI of commit cf40cdc ran it in 1,293 s beside the other CI steps.

In the release 1.1 run (CI step of commit 05f7140, beside the release place
and route) the table of 29 rows ended with 25 caught, 0 survived, 2 lines
gone (m013, m017), 1 equivalent (m016) and 1 not built (m018), in 1,224 s.

.. list-table::
   :header-rows: 1

   * - Row
     - Unit
     - Operator
     - Fault
     - Check
     - Outcome
   * - m001
     - lane
     - and-or-swap
     - masked and outside events are binned unless both apply
     - lane
     - caught, 36 of 67 failed (154 s)
   * - m002
     - lane
     - condition-invert
     - block RAM read register loads only while the read enable is low
     - lane
     - caught, 43 of 67 failed (128 s)
   * - m003
     - lane
     - and-or-swap
     - a cycle with ``event_ready`` alone counts as a taken event
     - lane
     - caught, 38 of 67 failed (134 s)
   * - m004
     - lane
     - constant-off-by-one
     - the reciprocal's quotient bits shifted in one bit short
     - lane
     - caught, 14 of 67 failed, lint and simulation (142 s)
   * - m005
     - lane
     - nba-negate
     - ring flags inverted at stage 9
     - lane
     - caught, 36 of 67 failed (138 s)
   * - m006
     - lane
     - constant-off-by-one
     - sequence base registers one bit short
     - lane
     - caught, 5 of 67 failed, lint and simulation (147 s)
   * - m007
     - pins
     - io-type-change
     - ``chip0_data_p[3]`` set to LVCMOS18
     - pin check
     - caught, 3 of 14 checks failed (1 s)
   * - m008
     - pins
     - locate-move
     - ``chip1_data_p[1]`` moved from K3 to T3 in bank 6
     - pin check
     - caught by the frozen pin table, 1 of 14 checks failed (1 s)
   * - m009
     - rx
     - condition-invert
     - the arrival time adjust runs only while in reset, and holds zero
       outside it
     - rx
     - caught, the full link scenario failed with 6,206 errors (139 s)
   * - m010
     - acc
     - constant-off-by-one
     - the pipeline's slot register one bit wider
     - top scenes
     - caught when the bench build stopped on a Verilator width warning
       (21 s)
   * - m011
     - scan
     - constant-off-by-one
     - marker stamps taken one time_clk cycle off
     - scan
     - caught, 142 stamp errors in the time base bench under both simulators
       (201 s)
   * - m012
     - merge
     - constant-off-by-one
     - a merge FIFO's write pointer reset value one bit narrower
     - merge
     - caught by ``lint -Wall`` only, every merge case passed (106 s)
   * - m013
     - eth
     - constant-off-by-one
     - the slot word address takes one payload offset bit too many
     - top scenes
     - caught when the bench build stopped on a Verilator width warning
       (21 s)
   * - m014
     - ctrl
     - constant-off-by-one
     - the held read value one bit short
     - ctrl
     - caught, 14 of 138 failed on bit 31 of register reads (72 s)
   * - m015
     - common
     - condition-invert
     - the commit FIFO's output register loads except when asked
     - top scenes
     - caught, both scenes failed, every result and lane counter wrong
       (268 s)
   * - m016
     - top
     - constant-off-by-one
     - ``ENCLKOS2`` of the Ethernet PLL tied high
     - top scenes
     - equivalent, survived in the first run
   * - m017
     - clocks
     - frequency-change
     - ``chip1_rx_clk`` constrained at 240 MHz instead of 120
     - pin check
     - caught, 1 of 14 checks failed (1 s)
   * - m018
     - top
     - constant-off-by-one
     - RGMII transmit generate loop step of zero
     - top scenes
     - not built, Icarus stops at elaboration
   * - m019
     - top
     - constant-off-by-one
     - the retire valid pipeline one stage short
     - top scenes
     - caught when the bench build stopped on a Verilator range warning
       (18 s)
   * - m020
     - eth
     - constant-off-by-one
     - the register bridge writes its reply entry on the wrong opcode
     - top scenes
     - caught, both scenes failed, register reads answered with status 3
       (152 s)
   * - m021
     - rx
     - constant-off-by-one
     - the report register's held report one bit narrower
     - rx
     - caught in the release run, the rx suite failed, first its lint with
       five warnings (400 s)
   * - m022
     - clocks
     - frequency-change
     - ``eth_rx_clk`` constrained at 112.5 MHz instead of 125
     - pack
     - caught, ``make pack`` failed on the clock check against the plan
       (303 s, synthesis included)
   * - m023
     - lane
     - constant-off-by-one
     - the ring flags of the pipeline one bit wider
     - lane
     - caught, 41 of 78 failed, first the lint (69 s)
   * - m024
     - acc
     - and-or-swap
     - the sticky saturated bit set by any ring flag or full ring, not by an
       event on a full ring
     - top scenes
     - caught, both scenes failed on their results (684 s)
   * - m025
     - merge
     - compare-flip
     - the ring totals of the four lanes are never added
     - merge
     - caught, 36 of 80 failed (56 s)
   * - m026
     - ctrl
     - constant-off-by-one
     - a descan read word one bit short
     - ctrl
     - caught, 6 of 172 failed on the read-back of ``DESCAN_X3`` (92 s)
   * - m027
     - rx
     - constant-off-by-one
     - the eye threshold at 18 taps instead of 19
     - rx
     - caught, ``eye_below_threshold`` and ``eye_at_threshold`` failed (186 s)
   * - m028
     - eth
     - constant-off-by-one
     - the reply status register one bit short
     - top scenes
     - caught when the bench build stopped on a Verilator width warning
       (25 s)
   * - m029
     - scan
     - constant-off-by-one
     - the bucket writer's head test one tick short (``h - 127``)
     - scan
     - caught, ``head_edge`` failed on its bucket check (154 s)

m016 is equivalent. ``ENCLKOS2`` only enables the CLKOS2 output of the
Ethernet PLL, which is unconnected and disabled by ``CLKOS2_ENABLE``, so no
net of the design can change. The PLL's simulation model does not model the
enable inputs either.

Every unit under ``rtl/`` has at least one row that runs, and the top-level
testbench is the check of the common, top, accumulator and Ethernet rows. The
frequency row m017 and the pin rows carry the rule that one caught fault must
lie in constraints or flow settings.

Open points
-----------

* Three of the five rows of the top-level testbench that ran (m010, m013 and
  m019) are caught by Verilator's warnings in the bench build, not by a
  compared result. m012 passed every merge case and was caught by lint alone.
  m010 would most likely pass every scene as well, because a wider slot
  register or a narrower all-zero reset value changes no bit that is read.
* The run took 14 to 22 minutes on a loaded machine with three jobs. With
  four jobs it took 755 s (3,111 CPU seconds) in a clean-clone CI run of the
  change that followed commit 13fa1c8, and 768 s (3,129 CPU seconds) niced
  beside the other steps, with the same verdicts as the release table: 18
  caught, 0 survived, 1 line gone, 1 equivalent, 1 not built (see CI run time
  in the testbench notes). The rx rows run the whole rx suite.
* A row of the top-level testbench that hangs in simulation is stopped by the
  bench's own wall limit, which can take the run close to the step's limit
  of 1,800 s.
* The accumulator unit test fails on one of its own planted faults when the
  path of the checkout is longer than 33 characters, because its testbench
  holds file names in 128 characters and cannot open that fault's log. That is one reason why acc rows use the
  top-level testbench.
* No flow row has been drawn yet.
