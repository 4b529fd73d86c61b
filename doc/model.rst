Bit-exact model
===============

The model computes, from the stimulus of a test, every result word,
incomplete flag and counter that the image produces. It works on link blocks,
events and positions, not on clock cycles, and follows the specification's
rules for rounding, saturation, lateness, closure and taint. Beside it sit a
double-precision reference and a scene generator that writes synthetic scans
and the testbench vectors. All three are the Python package ``stemmodel`` in
``model/``, which needs NumPy and Python 3.11 or later.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``constants``
     - ticks, thresholds and sizes (``LATE``, ``EARLY``, ``L``, ``W``,
       ``GUARD``, ``HOLD``, ``BUCKET``, ``SLOTS``, ``TIME_BITS``, ``TICK_PS``)
   * - ``link``
     - event and idle words, CRC-32C, block building
   * - ``config``
     - ``Config`` with the register reset values, register writes
   * - ``model``
     - ``Stimulus``, ``ChipStream``, ``run`` and its stages
   * - ``reference``
     - real-valued geometry and center of mass, positions from marker stamps
   * - ``scene``
     - scenario files, ``generate``, ``write_vectors``
   * - ``selfcheck``
     - our own smoke checks, described at the end

Model
-----

``run(stimulus)`` takes the register values, the marker stamps, the four word
streams with their arrival stamps and link events, and the end time. Times
are unwrapped integers in ticks. The model reduces them modulo 2^36 wherever
the hardware does (event time in the word, lateness, taint comparisons), so a
stimulus that starts near 2^36 crosses the wrap exactly as the image does.

The run goes through the units in order.

#. Scan. Markers and stops are taken in stamp order, with a stop before a
   frame marker before a line marker at the same stamp. The frame state
   machine gives each accepted line its start S, base sequence number B and
   opened column count n, including truncation and abort. Every opened
   position gets its end e and its retirement time e + W. Retirement is kept
   in sequence order, so a position never retires before the one ahead of it.
   Positions with retirement time up to the end time are retired.
#. Receive. Words are grouped in blocks of 256 by their word number. A block
   whose CRC word arrived after a link-down stamp D and whose first word
   arrived no later than the following relock stamp U is dropped without a
   count or a window. Every other complete block is checked. A failed block
   counts once and reports the window [A_first - 128,000, A_crc] at A_crc.
   Each D reports [D - W, D] and each U reports [U - W - 640, U].
#. Lane. Words of passing blocks are sorted into events, idle words and
   malformed words. Each event is classified once, in this order: too late,
   early, masked, outside, late after closure, slot overrun, binned. The
   lookup reproduces the bucket and line rings. The bucket slot is taken from
   bits 17:7 of the event time, and the bucket it holds is the newest one the
   scan unit had written by the arrival stamp. The 26-bit line start and the
   16-bit sequence number are used as stored. The accumulator check compares
   the 16-bit sequence number with the oldest position not yet retired at the
   arrival stamp. The mask, the geometry and the five ring bits are taken
   under the configuration held at the arrival stamp (see Host writes). Ring 4
   is forced to zero with the segmented-detector mode off.
#. Accumulator. Events are added to their record one at a time in lane
   order, with every field saturating as specified, the five ring counts
   included. Groups whose running sum never leaves the 32-bit range are
   summed in one step.
#. Taint. The list of eight windows per lane is replayed in report order. At
   each report, windows with ``now`` - e > H are dropped first, then the new
   window is appended or, with a full list, merged into the newest entry. At
   retirement time T a position is flagged when D <= T < U for some link-down
   period, or when a window held at T meets its span.
#. Merge. Sums, division, descan, rotation, clamping and flags follow the
   merge arithmetic of the specification bit for bit. R4 is the sum of the
   records' ring 4, whatever the mode is when the position retires, and its
   clamp sets the saturated flag like the other rings. Descan and rotation
   are those held at the retirement time. ``pack`` builds the 128-bit result
   word.

Host writes
~~~~~~~~~~~

``Stimulus.writes`` lists the host's writes during the run, each a
``HostWrite`` with its stamp, address and value. The register values of
``Stimulus.config`` hold from the start, with ``SCAN_CONTROL`` set. The model
takes ``SCAN_CONTROL`` and the configuration registers (0x0014 to 0x00C4)
and refuses any other address.

* ``SCAN_CONTROL`` is always taken. Clearing bit 0 while it is set acts as a
  stop at that stamp, and markers are dropped while bit 0 is clear, neither
  taken nor counted.
* A configuration write is refused with status 2 while the scan is busy,
  which the model takes as bit 0 set or any position opened by then not yet
  retired. Otherwise a write to ``N_COLS``, ``N_LINES``, ``DWELL`` or
  ``OFFSET`` outside its range answers 4, and every other write is taken
  with status 0.
* The image clears busy up to R = 200 ticks after the model's retirement
  time, and its stamp of the write is uncertain by G. A write that lands
  within R + G = 264 ticks after the end of busy is not decided, and the
  model warns.
* A write with ``repeat`` set stands for a write that the testbench repeats
  from its stamp on until the first reply that accepts it. Its acceptance
  lies from the end of busy to 264 ticks later, and the new setting is taken
  to hold from the end of that band. Every event that reaches the lane
  within G of the band is classified under both settings, and the model
  warns when the outcome differs.

Each accepted write starts a new configuration. Because no position is open
when a write is taken, every event of a frame, late ones included, is
classified under one setting, and the merge of the frame uses that setting
too. ``ModelOutput.replies`` gives, per write, the status and the band
(earliest and latest stamp) in which the image must take it.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field of ``ModelOutput``
     - Contents
   * - ``results``
     - one ``Result`` per retired position in sequence order
   * - ``lane_counters``
     - four dicts keyed by the lane counter names of the interface document
   * - ``global_counters``
     - ``retired``, ``frames_started``, ``frames_aborted``, ``markers_ignored``
   * - ``lane_undecided``
     - events per lane whose lateness lies within G of a threshold
   * - ``result_arrays``
     - the same results as NumPy arrays, for large runs
   * - ``lane_events``
     - per lane, every event with its status code and sequence number
   * - ``replies``
     - per host write, its status and the band in which it is taken
   * - ``warnings``
     - inputs the model cannot reproduce faithfully, empty in a valid test

``Result`` holds seq, frame, position, line, column, com_x, com_y, count,
rings (five values), flags, data, lane_incomplete (four flags), undecided and
the two parts of undecided, incomplete_undecided and count_undecided.

Undecided results
~~~~~~~~~~~~~~~~~

The rx stamp trails the pin time by 0 to G ticks, and the model sees only the
pin time. A result is marked undecided when the image may legally differ from
the model, and only the fields concerned are left open:

* count_undecided, when one of its events lies within G of the lateness or
  early threshold. The count, rings and center of mass are open.
* incomplete_undecided, when a failed block's window edge lies within G of the
  position's span, or when the position closes from R + G before a link-down
  stamp to G after it. The image reads the link level when the retire command
  leaves, up to R after the position closed, while the model takes the
  closing time. Only the incomplete flag is open.

The generator keeps lateness out of the guard bands and places CRC failures
so that their window edges are clear, so in our scenarios only a position
closing next to a link-down stamp gives an undecided result.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the specification leaves a choice open, the model takes the following
reading.

* The first frame after a core reset is frame 0.
* A frame marker or stop aborts the running frame when fewer than n_lines
  lines have started or when F + offset lies before the end of the last
  started line. A frame counts as aborted only then.
* A stop is the abort command. The scan stays enabled, and the next frame
  marker arms the next frame. A stop while a frame is armed disarms it
  without a count.
* A frame marker while a frame is armed keeps it armed and counts nothing.
* A line marker while no frame is armed or running is counted as ignored.
  The glitch test is made first and compares with the last line marker that
  started a line.
* Truncation applies to the last line of an aborted frame as well, when the
  next frame's first line starts before that line's last opened column ends.
* Every counted event is counted once, so the outcome counters of a lane add
  up to its event counter. Malformed words are counted only in passing
  blocks.
* Blocks inside a link-down period are neither counted as failed nor
  reported as windows.
* Sums saturate per event, in the order in which the lane receives the
  events.
* Signed registers are written as 32-bit two's complement values.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Cycle timing. Events reach the accumulator at their arrival stamp and
  positions retire at exactly e + W. The spacing of one retirement every 8
  core_clk cycles is not modelled, so a testbench must not rely on the time
  a result appears.
* Link training and retrain. D and U are inputs. The generator estimates
  them, and a testbench hands the measured values back (see Vector files).
* Blocks cut short outside a link-down period, which would upset the
  receiver's word alignment. The model drops them and raises a warning.
* Packets, the frame store, the Ethernet counters and resets of any domain.
* Changes of the scan size and timing (``N_COLS``, ``N_LINES``, ``DWELL``,
  ``OFFSET``) within one stimulus. The model raises an error on such a
  write.
* Commands (``COMMAND``) during the run.
* The order in which markers and commands reach the scan unit. The model
  takes them in stamp order, which holds when a stop acts at least 256 ticks
  after the previous marker's stamp and before the next one.

Reference
---------

``reference.center_of_mass(events_xy_chip, config, line, column)`` takes
rows of chip x, chip y and chip number and returns the center of mass in
scan axes, in pixels. It applies the mask, orientation, placement and
ellipse with the register values as exact real numbers, averages, subtracts
the descan polynomial and rotates, all in double precision. It returns
(0, 0) when no event counts. ``center_of_mass_groups`` does the same for many
positions at once.

``reference.assign_positions(times, markers, config)`` assigns unwrapped
event times to positions from the marker stamps alone. It rebuilds the lines
with a separate frame state machine and counts columns by stepping, then
takes the latest line start at or before each time. It shares no code with
the model's bucket lookup. ``closure_times`` gives every opened position's
end and retirement time.

``reference.radius_squared(x, y, chip, config)`` gives the R2 of the lane's
ring step in double precision. The two shifts of the lane are one floor of a
division by 2^16, and every value stays below 2^53, so the result is exact.
``ring_counts_groups`` counts rings 0 to 4 per position from it, ring 4 only
in the segmented-detector mode.

Scene generator
---------------

``scene.load_case(path)`` reads a scenario file, and ``scene.generate(case)``
returns the ``Stimulus`` and a ``Truth`` that holds, per event, its chip,
time, coordinates, true position (frame, line, column and sequence number, or
-1 outside), arrival stamp and whether it was sent, lost to a dead link, in a
failed block, too late, early, masked or dropped from a guard band.

The generator builds the marker sequence first. Events form a Poisson process
over the whole run at four times the rate per chip. Each event lands on a
disc of the given radius around the pattern center of its position, which is
the known deflection field rotated back into detector axes plus the descan
polynomial. The coordinates are then distorted with the inverse of the
programmed ellipse correction and quantized to eighth pixels. Each chip sends
its events in order of readiness (time plus latency) on its own link
timeline, one word per 16.667 ns scaled by the chip's drift, 255 payload
words and one CRC word per block, idle words otherwise. The arrival stamp is
the floor of the pin time of the word's last bit. Events whose lateness falls
within G of a threshold are replaced by idle words, and failed blocks are
chosen so that their window edges stay clear of every position boundary.

With ``link.fill_every_slot`` the links are filled instead. Every payload word
of each chip from its first event to its last carries an event, at the link's
own rate with its drift, and the rate per chip is not used. We take the
detector's queue as never empty and never growing, so each event is stamped
its drawn latency before the start of its word, and it lands on the part of
the beam disc that falls on its chip. Bursts, placed and malformed words and
an idle rate below 1 need free words, so the option refuses them.

Events at exact radii
~~~~~~~~~~~~~~~~~~~~~

A ``[[beam.at_r2]]`` event reaches an exact R2 of the lane's ring step. The
generator lists every pair (Xr, Yr) with Xr^2 + Yr^2 = R2 and takes them in
random order. For each pair it maps the middle of its bin,
65536 Xr + 32256 and 65536 Yr + 32256, back through the inverse of the
ellipse matrix, tries the detector coordinates within two eighth pixels of
that point, and keeps the first one on an unmasked pixel (of the given chip)
that the model's geometry takes to exactly (Xr, Yr). The event falls at a
random time in the position and is sent with the smallest latency, like a
burst. The reference recomputes the R2 of every such event, and the self
check fails when one differs.

An R2 that is not a sum of two squares cannot be reached, and the generator
stops with an error. Every value 3 mod 4 is such a case, so inner - 1 of a
bound 64 r^2 (a whole radius in pixels) never can be reached. We therefore
give ring 4 bounds as ``config.ring4_r2`` of the form (8r)^2 + 1, for which
all four edges are sums of two squares: 257 and 57,601 give 256, 257, 57,600
and 57,601.

Mode switch between frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``[[switch]]`` entry writes the given registers between frame
``after_frame`` and the next one. The generator places these host writes:

#. ``SCAN_CONTROL`` = 0 at ``disable_us`` (default 1) after the frame's last
   position has ended, so that the frame is not cut.
#. One write of each register at every ``refused_us`` offset from there
   (default 10 us), each of which must lie before the end of busy and gets
   status 2.
#. The same writes with ``repeat`` set from 2 us before the end of busy, the
   retirement time of the frame's last position. The testbench repeats each
   until the first reply that takes it, so the write lands in the first
   cycle that accepts it.
#. ``SCAN_CONTROL`` = 1 at ``enable_us`` (default 1) after the band in which
   the writes are taken.

A marker that falls while the scan is disabled would be dropped, so the
generator stops with an error in that case. The scan is disabled from
``disable_us`` after the end of the frame's last position to 220.4 us plus
``enable_us`` after it, and the frame flyback less the frame lead must exceed
that. Latency bands up to 400 us (as in ``mode_switch``) keep late and
too-late events of the first frame arriving around the writes.
``Truth.configs`` holds the configuration that each frame runs under.

Scenario files are TOML. Times are given from T0, which is tick
``start_tick`` (or 2^36 minus ``wrap_at_us``, rounded down to 4 ticks).

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``seed``, ``start_tick``, ``wrap_at_us``
     - 1, 0, none
     - random seed, time origin
   * - ``lead_us``, ``tail_us``
     - 10, 20
     - time before the first line, time after the last closure
   * - ``scan.n_cols``, ``n_lines``, ``frames``
     - 16, 16, 1
     - scan size and number of frames
   * - ``scan.dwell_ns``, ``offset_ns``
     - 200, 0
     - converted to ticks
   * - ``scan.line_flyback_ns``, ``frame_flyback_ns``, ``frame_lead_ns``
     - 1000, 1000, half the frame flyback
     - gaps between lines and frames, frame marker ahead of line 0
   * - ``scan.extra_lines``, ``scan.glitch``
     - 0, none
     - line markers after each complete frame, and [frame, line, ns] glitches
   * - ``[[scan.abort]]``
     - none
     - frame, line, column (fraction of a dwell from the line start), kind
       ``stop`` or ``frame``, restart_ns to the next frame's first line
   * - ``beam.rate_per_chip_mhz``, ``idle_rate_fraction``, ``radius_px``
     - 10, 1, 20
     - event rate, rate outside positions, pattern radius
   * - ``beam.home_px``, ``rotation_deg``
     - [256, 256], 0
     - pattern center at rest, scan rotation (sets ROT_COS and ROT_SIN)
   * - ``beam.deflection``
     - amplitude 0
     - sine field in scan axes, ``amplitude_px`` and ``periods`` per axis
   * - ``beam.ellipse``
     - ratio 1
     - ``ratio`` and ``angle_deg`` of the distortion (sets A11 to A22)
   * - ``beam.descan``
     - 0
     - ``x`` and ``y``, six coefficients in pixels per column and line power
   * - ``[[beam.burst]]``
     - none
     - chip, frame, line, column, count, at_px, spread_px
   * - ``[[beam.at_r2]]``
     - none
     - frame, line, column, ``r2`` (list of R2 values) or ``edges`` (a ring
       number, for its inner - 1, inner, outer - 1 and outer), count per
       value, chip (any when left out)
   * - ``[[beam.start_bucket]]``
     - none
     - frame, line and count per chip of events between the line's start and
       the end of its 128-tick bucket. A line that starts on a bucket edge is
       refused.
   * - ``latency``
     - min 1100 ns, mean 2000 ns
     - exponential latency, ``band`` fractions with uniform ranges in us,
       ``early_fraction``
   * - ``link.drift_ppm``, ``phase_ns``, ``relock_us``
     - per chip, 100
     - word clock drift, first word time, relock estimate
   * - ``link.fill_every_slot``
     - false
     - an event in every payload word, see above
   * - ``[[placed]]``
     - none
     - chip, time_us, lateness_us, slot ``first`` or ``last``, backlog
   * - ``[[crc_error]]``
     - none
     - chip, time_us, count, spacing in blocks
   * - ``[[dropped_clock]]``, ``[[lost_pair]]``
     - none
     - chip, time_us, duration_us (none means to the end), pair
   * - ``[[malformed]]``
     - none
     - chip, time_us, count
   * - ``config``
     - see ``scene.DEFAULTS``
     - center, ring radii in pixels (a fifth pair sets ring 4), chip
       orientation and offset, masked detector pixels
   * - ``config.detector_mode``, ``config.ring4_r2``
     - 0, none
     - segmented-detector mode, ring 4 bounds as register values (eighth
       pixels squared), which take the place of a fifth radius pair
   * - ``[[switch]]``
     - none
     - after_frame, the new ``detector_mode`` and ``ring4_r2``,
       ``disable_us``, ``refused_us`` (list), ``enable_us``, see below
   * - ``expect``
     - none
     - clean frames, saturated positions, windows merged, incomplete after a
       time, checked by the self check

.. list-table:: Scenarios in ``tests/cases/scenes``
   :header-rows: 1

   * - Scenario
     - Case
   * - ``back_to_back``
     - six 16 x 16 frames at 200 ns with 1 us flyback, an abort by frame
       marker and one by stop each followed at once by a new frame, a glitch,
       extra lines
   * - ``large_frame``
     - two 48 x 48 frames at 200 ns with 10 us frame flyback
   * - ``late_199_201``
     - events 199 us and 201 us late, first and last in their blocks, with
       and without a backlog of full blocks
   * - ``link_down_wrap``
     - a clock that dies before the time wrap and never returns
   * - ``four_columns``
     - 4-column lines at 200 ns with 0.5 us flyback
   * - ``edge_burst``
     - 15,000 events near the far detector corner in one position, with sum,
       count and ring saturation
   * - ``long_line``
     - 2 ms lines at 50 us dwell across the time wrap
   * - ``offset``
     - 3 us offset with 2 us flyback
   * - ``abort_50us``, ``abort_200ns``
     - a stop after column 10, the next frame 10 us later
   * - ``idle_crc``
     - CRC failures during 1.2 ms without a scan, ten of them close enough to
       merge, the first frame clean
   * - ``frame_straddle``
     - four back-to-back 10 x 10 frames (100 results, one packet and a part)
   * - ``general_200ns``, ``general_2us``
     - deflection, descan, rotation, ellipse, masked pixels, early and late
       events, malformed words, a CRC failure, time wrap mid-frame
   * - ``faults``
     - a 5 us dead clock and a 30 us lost pair, both relocking, and CRC
       failures
   * - ``full/frame_1024``
     - the full 1024 x 1024 frame at 200 ns, run by its own script

.. list-table:: Scenarios in ``tests/cases/model``
   :header-rows: 1

   * - Scenario
     - Case
   * - ``ring4_edges``
     - segmented-detector mode with ring 4 from R2 = 257 to 57,601, which
       overlaps rings 0 to 3, and events at R2 = 256, 257, 57,600 and 57,601
       in two positions, one of them all on chip 2
   * - ``ring4_saturation``
     - 4,200 events of each chip in one position and in ring 4, so that R4
       and the count clamp at 16,383
   * - ``mode_switch``
     - two 8 x 8 frames, the mode switched on between them with a refused
       write 10 us after the scan is disabled, and late events up to 400 us

Vector files
------------

``scripts/gen_vectors.py [names]`` writes each scenario's vectors to
``build/vectors/<name>/``. All files are text, one record a line, fields
separated by spaces. Stamps are 36-bit values as the image holds them, and
pin times are picoseconds from the instant the time base holds the value
loaded through ``T0_LOAD``, one time_clk cycle before the T0 pulse.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Contents
   * - ``regs.txt``
     - ``ADDR VALUE`` (hex)
     - configuration, the whole mask of every chip, ``T0_LOAD_LOW`` and
       ``T0_LOAD_HIGH``, then ``SCAN_CONTROL`` = 1
   * - ``timing.txt``
     - ``origin N``, ``end_stamp N``, ``end_ps N``
     - time origin in ticks and the end of the run
   * - ``chip<k>.txt``
     - ``PIN_END_PS WORD_HEX``
     - every word chip k sends, in order, ending at that pin time
   * - ``markers.txt``
     - ``PIN_PS KIND STAMP``
     - rising edges of ``line`` and ``frame`` 1 tick before the sample that
       gives the stamp
   * - ``markers.txt``
     - ``PIN_PS stop STAMP EARLIEST LATEST``
     - abort command, any stamp from EARLIEST to LATEST gives the same results
   * - ``link.txt``
     - ``CHIP KIND STAMP``
     - expected ``down`` and ``up`` stamps (estimates)
   * - ``writes.txt``
     - ``PIN_PS STAMP ADDR VALUE STATUS EARLIEST LATEST``
     - host writes during the run, only in scenarios that have them. STATUS
       is the reply, or ``first`` for a write repeated from STAMP on until
       the first reply that takes it, which must come between the stamps
       EARLIEST and LATEST
   * - ``expected_results.txt``
     - ``SEQ FRAME POSITION DATA_HEX FLAGS UNDECIDED``
     - one line per result in sequence order, UNDECIDED is 1 when the
       incomplete flag is open, plus 2 when the count, rings and center of
       mass are open
   * - ``expected_counters.txt``
     - ``ADDR NAME VALUE TOLERANCE``
     - lane and global counters, tolerance nonzero only for lateness counters
       when events are undecided

The testbench drives each pair so that the last bit of a word ends at its
pin time, with the bit times of a word spread evenly over the interval since
the previous word. A gap of more than two word times means the forwarded
clock stops for the gap. After a chip's last word its clock stops. Before T0
the testbench may send whole idle blocks (255 idle words and their CRC word)
for training, so the block phase of the file is kept. Marker pulses are high
for 32 ticks.

D and U depend on the receiver's detection and retrain times, which the
generator can only estimate. A testbench that sees a link event reads
``LINK_DOWN_STAMP`` and ``LINK_UP_STAMP``, writes them as a link file and
reruns ``scripts/gen_vectors.py NAME --link-file FILE`` to get the expected
results for the measured stamps.

Checks
------

``PYTHONPATH=model python3 -m stemmodel.selfcheck`` runs every scenario and
compares the model with the truth and the reference. It checks the CRC
against a bit-serial one, the scan unit and bucket lookup against the
reference on 300 random marker sequences, every binned event's sequence
number against the reference assignment, the set of binned events and every
counter against the truth, the position ends against the reference, that
every position which lost an event to a link fault is flagged incomplete,
each scenario's own expectations, and the center of mass of every complete
position against the double-precision reference, within the specification's
budget of 18.2/8192 pixel. It also compares the five ring counts of every
position that lost no event with ``ring_counts_groups`` under the
configuration of the position's frame, and the R2 of every event placed at an
exact radius. Without scenario arguments it runs the files of
``tests/cases/scenes`` and ``tests/cases/model``. With ``--negative faults``
it also breaks a copy of each check's input (eight cases) and fails unless
every check catches it.

Release 1.0 identity
~~~~~~~~~~~~~~~~~~~~

With the mode off every result, counter and result packet must be what
release 1.0 gives. ``tests/cases/model/release_1_0_digests.txt`` holds, per
scenario, digests of the expected results and counters as the vector files
give them, and of the stimulus (registers without the three new ones,
markers, stops, every word with its stamps, link events). It was written by
``tests/model/release_digests.py --root`` on a checkout of commit e5f5e81.
Every file of ``tests/cases/scenes`` appears as written and with the chip
clock offsets that the top-level bench adds, every scenario of
``tests/cases/top`` with those offsets, and the full frame as written.
The model emits no packets, and the testbench checks the image's packets
against these results. ``test_release_identity.py`` recomputes each
digest with the current model. The full frame and the three 1024 x 1024
full-rate scenarios take one to 7.5 minutes and up to 12 GB each, so they
are marked slow and run only with ``-m slow``, outside CI.

``scripts/run_full_frame.py`` runs the full frame through the generator, the
model and the same checks, and prints the run time and the worst error.
``--detector-mode 1`` runs it with the segmented-detector mode on and ring 4
from R2 = 1,601 to 25,601 (5 to 20 pixels) unless ``--ring4-r2`` gives other
bounds. The report goes to ``build/model/full_frame.txt``, or
``full_frame_mode1.txt`` with the mode on.

.. list-table:: Latest figures
   :header-rows: 1

   * - Run
     - Result
   * - self check with ``--negative faults``, 19 scenarios
     - all checks pass, 8 of 8 broken inputs caught, worst error
       0.000960 px (7.86/8192)
   * - ``make full-frame``, 12.05 M events, 1,048,576 results, mode off
     - worst error 0.001521 px (12.46/8192), generator 43 s, model 80 s on
       a loaded machine
   * - the same with ``--detector-mode 1``
     - worst error 0.001521 px (12.46/8192), 6,808,045 events in ring 4, ring
       counts of every complete position equal to the reference
   * - ``pytest tests/model``
     - 374 passed, 6 slow tests left out, 67 s
   * - ``pytest -m slow -k release tests/model/test_release_identity.py``
     - 4 passed (full frame and three full-rate scenarios), 494 s
   * - ``release_digests.py`` on commit e5f5e81, four full-size scenarios
     - 1.0 to 7.5 minutes each, up to 12.1 GB of memory
