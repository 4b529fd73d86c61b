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
   arrival stamp.
#. Accumulator. Events are added to their record one at a time in lane
   order, with every field saturating as specified. Groups whose running sum
   never leaves the 32-bit range are summed in one step.
#. Taint. The list of eight windows per lane is replayed in report order. At
   each report, windows with ``now`` - e > H are dropped first, then the new
   window is appended or, with a full list, merged into the newest entry. At
   retirement time T a position is flagged when D <= T < U for some link-down
   period, or when a window held at T meets its span.
#. Merge. Sums, division, descan, rotation, clamping and flags follow the
   merge arithmetic of the specification bit for bit. ``pack`` builds the
   128-bit result word.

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
* Changes of configuration within one stimulus.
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
     - center, ring radii in pixels, chip orientation and offset, masked
       detector pixels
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

Vector files
------------

``scripts/gen_vectors.py [names]`` writes each scenario's vectors to
``build/vectors/<name>/``. All files are text, one record a line, fields
separated by spaces. Stamps are 36-bit values as the image holds them, and
pin times are picoseconds from T0, the instant the time base holds the value
loaded through ``T0_LOAD``.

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
budget of 18.2/8192 pixel. With ``--negative faults`` it also breaks a copy
of each check's input and fails unless every check catches it.

``scripts/run_full_frame.py`` runs the full frame through the generator, the
model and the same checks, and prints the run time and the worst error.

.. list-table:: Latest figures
   :header-rows: 1

   * - Run
     - Result
   * - self check, 15 scenarios
     - all checks pass, worst error 0.00096 px (7.9/8192)
   * - full frame, 12.05 M events, 1,048,576 results
     - model 30 s, generator 23 s, 72 s for the whole script, 6 GB of
       memory, worst error 0.00152 px (12.5/8192)
