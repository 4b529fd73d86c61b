Top-level testbench
===================

The testbench runs the whole image, ``pothos_stem_top`` with every unit and
the primitive models of ``sim/primitives``, under Verilator with timing. It
drives the detector links bit by bit, the scan markers on their pins and the
host on RGMII, and it configures the image only through the register protocol
of the interface document. Every result that leaves in a UDP packet and every
counter read at the end are compared bit for bit with the bit-exact model, and
every result must leave within 1 ms of its position's closure. A short
four-state run under Icarus checks the outputs for unknown values.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tests/top/tb_top.sv``
     - clock and board reset, scene sequence, markers, stops, resets, readout,
       monitors on unit boundaries
   * - ``tests/top/chip_driver.sv``
     - one detector chip: forwarded clock and eight data pairs
   * - ``tests/top/eth_host.sv``
     - PHY and host: register requests, replies, result packets
   * - ``tests/top/tb_xcheck.sv``
     - four-state check of the outputs after the power-up reset
   * - ``tests/top/tb_host_checks.sv``
     - frames with one fault each, which the host model must report
   * - ``tests/top/run_scenes.py``
     - build, vectors, runs in parallel, model rerun, verdicts
   * - ``tests/top/check_results.py``
     - comparison of captured results and counters with the model's files,
       result latency
   * - ``tests/top/closures.py``
     - closure time of every position of a vector set, from the model's scan
       rules
   * - ``tests/top/test_check_results.py``
     - cases that ``check_results.py`` must pass and must fail
   * - ``tests/top/check_store.py``, ``tests/top/test_check_store.py``
     - frame store checks (memory model, store registers and counters,
       resend answers and resent results) and their cases
   * - ``tests/top/bench.vlt``
     - width warnings waived for the SDRAM model
   * - ``sim/sdram_model.sv``
     - the SDRAM at its pins, our own model (SDRAM model note)
   * - ``sim/sdram_board.sv``
     - pad and trace delays between the FPGA and the SDRAM model, read
       capture and bus turnaround checks
   * - ``tests/top/stubs/``
     - behavioural stand-ins for the time base, an accumulator bank, the merge
       and the eth unit, used only when asked for
   * - ``tests/cases/top/scenes.toml``
     - the scene list
   * - ``tests/cases/top/*.toml``
     - scenarios written for this bench (peak rate, reset traffic, frame
       store, full-length runs)
   * - ``scripts/run_full_rate.py``
     - full-length runs at the stated rates
   * - ``scripts/coverage.py``
     - line coverage of the RTL over the CI scenes
   * - ``tests/fourstate/``
     - four-state runs of the whole image with traffic and resets under
       Icarus: bench, detector links, PHY and host, runner
   * - ``tests/netlist/``
     - smoke test of the synthesized netlist: bench, models of DP16KD and
       MULT18X18D, runner
   * - ``tests/cases/netlist/smoke.toml``
     - the netlist smoke test's scenario

Running
-------

``make -C tests/top test`` builds the bench and writes the vectors with
``scripts/gen_vectors.py``, one scenario a process. The checker self-tests,
the host checks and the two Icarus runs need no bench, so they start beside
the build. The CI list then runs in parallel, one scene a core, the longest
first by simulated time and the planted bench faults last, because most of
those stop early. It prints one PASS or FAIL line per scene as each ends and
closes with ``N passed, N failed``. It exits non-zero on any failure. ``make run
SCENE=name`` runs one scene, ``make long`` the scenes outside CI and ``make
list`` shows them all. ``STUBS="eth_top merge"`` builds with bench stubs in
place of those units, and a scene built with any stub never passes.
``run_scenes.py build --trace`` builds ``obj_trace/Vtb_top`` with FST
tracing. It is run by hand with the command line that a scene's ``run.log``
shows, and ``+trace=FILE`` and ``+trace_from_us=N`` switch the trace on.
``WORDS=1`` (``--words``) runs with the words injected behind the IDDRX2F
(see below).

Products go to ``build/top/``, or to the folder under ``build/`` that
``TOP_BUILD`` names, so that runs by hand do not meet a CI run in the same
checkout. Each scene gets its own folder with the simulator log, the captured
files, the closure times, and the model's rerun where a link event was
measured. The vectors go to ``vectors/`` in the same folder.

Build
-----

The binary is built with ``verilator --binary --timing -O2 -CFLAGS -O2``,
``--timescale-override 1ps/1ps`` and ``--x-initial 0``. Zero initial values
match the ECP5 after configuration, where every register and block RAM
starts at zero. One warning is switched off. ``ZERODLY`` is raised for every
delay that the bench computes at run time from the vector files or the SDRAM
corner, where zero is a legal value. A unit whose module is not in ``rtl/`` is replaced by its
stub, and the build records which stubs it used. A scene that names a
smaller frame store gets a build of its own (see Frame store), which starts
once the main build is done, so that it does not hold back the scenes.

The host checks bench (``tb_host_checks.sv``) is 6 MB of C++ that simulates
for under a second, so its C++ is compiled with ``-O0``. At ``-O2`` its build
took 1,044 s of wall time in a loaded CI run, longer than any scene, and at
``-O0`` it builds and runs in 32 s (45 CPU seconds).

A scene runs at about 10 to 20 us of simulated time per second, and a CI
scene takes one to three minutes on one core. The whole CI list, 50 items,
took 21 minutes with three scenes side by side and both builds from scratch
(62 CPU minutes), and 18 minutes with the builds up to date (53 CPU
minutes).

Word mode
~~~~~~~~~

With ``WORD_INJECT`` defined (``--words``) the bench forces each chip's
``rx_clk`` and ``rx_bits``, the outputs of its divider and IDDRX2F cells, from
the chip driver, and the pins stay quiet. Every nibble is taken on the
``rx_clk`` edge three quarters of a word after its last bit, which keeps the
arrival stamps within the guard band of the pin times. ``rx_clk`` runs at half
the word period of the vector file, so clock offsets and gaps reach the
receive unit as they would through the divider. The delay lines have no
effect, so every tap of the power-up sweep sees a clean eye. The mode runs
three to four times faster (40 against 14 us a second at the peak rate on a
loaded machine) and is used for the full-length runs only, since the pins,
the edge clock and training on a real eye are left out.

Scene sequence
--------------

#. Board reset for 1 us. Each chip sends idle blocks from 2 us on, with its
   first edge a few nanoseconds after the others.
#. The bench reads ``ID`` until the register path answers, then reads
   ``STATUS`` every 20 us until all four links are up, the PLLs lock and the
   slot clear is over. Power-up training takes about 400 us.
#. ``SCAN_CONTROL`` is written 0. While the scan is idle the configuration of
   ``regs.txt`` is written and read back. Every configuration register must
   read what was written.
#. T0 is issued with ``T0_LOAD`` = origin - setup, with a setup time of 30,720
   ticks (48 us). Tick origin therefore comes 48 us after T0.
#. The bench reads the time base count once, a few time_clk cycles after T0,
   and places the origin in simulation time from it. This is the only read
   of the time base's inside.
#. Each chip driver lines its idle blocks up so that the last one ends where
   the scene's first word begins, by changing the word period of the
   remaining idle blocks by at most 6%. Of the two whole block counts either
   side of the exact fit it takes the one with the smaller change. The
   scene's words then follow at their pin times.
#. ``COMMAND`` bit 2 clears the counters, and ``SCAN_CONTROL`` is written with
   the scene's value as a request of one entry. The time from the request's
   first nibble to the change of the scan enable is kept as the command
   latency. All of this must finish before the origin.
#. Markers and stops run at their times. The bench waits until the scene's
   end, then for the expected number of results or at most 130 us, which
   covers the 100 us packet flush.
#. The bench reads every counter, the link stamps and writes its files.

Mask words are written only where they differ from what the bench has
written before, which is zero after power-up, so that a scene without masked
pixels does not spend 8,192 writes on them. ``MASK_ADDRESS`` is written again
before a word that follows a skipped one. The scene ``full_mask`` writes every
word.

Detector links
--------------

Each word's eight bits are spread evenly over the interval since the previous
word's end, and the last bit ends at the word's pin time. Pair p carries word
bits p+56 down to p. The forwarded clock has an edge in the middle of each
bit, rising on the first bit of a word, so it is low between words. Where two
words are more than two word times apart the clock stops for the gap and the
word takes one nominal word time. The clock offset is the one in the pin
times of the vector files.

The chips' forwarded clocks run at +100, -100, +50 and -50 ppm from the
shared reference (chips 0 to 3), the limits of the detector head's clock
accuracy that the specification assumes. ``run_scenes.py`` adds these values
as ``link.drift_ppm`` to every scenario that sets none before it writes the
vectors, so the model sees the same word times. The time base and every
internal clock run from the exact 40 MHz reference, and RXC from the PHY runs
at -50 ppm.

Each pair has a fixed skew against the clock, different per chip and at most
0.6 UI either way.

.. list-table:: Pair skew in ps, pairs 0 to 7
   :header-rows: 1

   * - Chip
     - Skew
   * - 0
     - 0, 400, -300, 800, -800, 1250, -1250, 200
   * - 1
     - -600, 0, 1000, -1000, 300, -200, 600, 1250
   * - 2
     - 1250, -1250, 0, 500, -500, 900, -900, 100
   * - 3
     - 200, -700, 700, -100, 1100, -1100, 0, 450

Before T0 and after a scene's last word the driver sends idle blocks, whose
CRC word it computes itself. A chip file that holds an all-idle block must
carry the same CRC word. A chip whose last link event in ``link.txt`` is a
link-down stops its clock after its last word instead. Dropped clocks, lost
pairs and CRC errors are already in the vector files.

Markers
-------

Each marker pulse rises at its pin time and is high for 32 ticks, or half the
gap to the next pulse on the same pin when that is shorter. The stamp of every
marker that the scan unit takes is compared with ``markers.txt``. A stop is
``COMMAND`` bit 1, sent as a request of one entry so that it acts in the
middle of the stamp window that the vector file allows, using the command
latency. The bench checks that ``now`` at the abort pulse lies inside the
window. No other request is started in the 40 us before a stop.

Host on RGMII
-------------

The PHY model drives RXC at 125 MHz - 50 ppm, unrelated to the reference,
with data launched 2 ns after each edge. It samples TXD and TX_CTL on both
edges of TXC. The host has MAC 02:00:00:00:00:FE, IP 192.168.1.1 (the default
``HOST_IP``) and sends its requests from UDP port 21331. It ignores
``eth_rst_n``, which the design releases 10 ms after power-up.

Every frame from the image must have a good preamble, FCS and minimum size,
at least 12 idle bytes before it, no TX_ER, an IPv4 header of 20 bytes with a
good checksum, no fragmentation, UDP lengths that agree and a zero UDP
checksum. The source must be the image's MAC and IP.

* Register replies come from port 21328 to the request's MAC and port. Each
  must carry the request's tag and addresses, bit 7 set in the opcode and a
  status of 0 for every entry. A reply that does not come within 400 us fails
  the scene.
* Result packets come from port 21329 to the broadcast MAC and port 21330.
  They must have the magic, type 0, 1 to 88 results, a UDP length of 16 + 16 n
  bytes, zero bytes 10 and 11 and a live sequence number one above the last.
  Each result is written with its frame, position (the first position plus
  its index), the end of its frame and the time at which its last byte was
  sampled on TXD.

The host sends one request at a time and waits for its reply.

Result latency
--------------

Position p closes at e_p + W, where e_p is its end (see the closure rules of
the specification). ``closures.py`` computes e_p for every position from the
vector set's registers and marker stamps with the model's own scan rules, and
converts e_p + W to simulation time from the origin that the bench placed for
that part. The check fails when a result's last byte leaves more than 1 ms
after its position closed, or before it closed, and when a result has no
closure time. Each scene prints its worst latency on its PASS line.

In the first part of a core or time reset only the results that left before
the reset are measured, since the reset moves closure for the rest. Resent
results are not measured, since the documents set them no limit. Live
results are measured while resends run.

Crossings and buffers
---------------------

The bench follows the fill of each burst buffer (1,024 words, counted with
the block not yet committed), each link report FIFO, the result FIFO into
the eth unit and the marker FIFO, from their own pointers while neither side
is held in reset, and writes the highest value to ``summary.txt``. A link
report that meets a full FIFO outside a core reset fails the scene, because
the receive unit drops it without a count. Blocks dropped at a full burst
buffer (lane counter 12), results and requests dropped by the eth unit and
merge inputs out of step must all read zero at the end. ``report_fifo`` shows
the highest fill of the four report FIFOs on its PASS line.

Link events
-----------

Every change of a link LED after the scene has started is followed by a read
of the matching ``LINK_DOWN_STAMP`` or ``LINK_UP_STAMP``. When a scene
measures link events, or its ``link.txt`` has estimates, the runner reruns
``scripts/gen_vectors.py`` with ``--link-file`` and the measured stamps, and
compares against that rerun.

Resets
------

The reset scenes run ``reset_traffic`` (ten 12 x 12 frames at 200 ns, events
on every link) and put the reset 300 us after the origin, when frames run,
events stream and results leave.

.. list-table::
   :header-rows: 1

   * - Domain
     - How the bench resets it
     - Access in the first cycle after the reset
     - What is compared
   * - rx of chip 1
     - ``rx_reset_request`` forced high for 2 us
     - the chip streams on, so rx_bits carry words in every cycle
     - everything, with the measured D and U given to the model
   * - core
     - ``COMMAND`` bit 8
     - none placed on a cycle, the links stream on through the reset
     - results before the reset, then a second scene after its own T0
   * - time
     - ``time_rst`` forced for 160 time_clk cycles, released after an edge
     - a line marker sampled just before the release, so the time base sees
       it in its first cycle; it must never be stamped
     - as for core, the second scene's frames numbered on from
       ``frames_started``
   * - time base by T0 (``t0``)
     - ``COMMAND`` bit 0 while the scan runs, with ``T0_LOAD`` set to the
       second part's origin less four setup times
     - none
     - as for time, with the reset taken at the fall of ``time_valid``
   * - eth
     - ``eth_rst`` and ``eth_rx_rst`` forced, released after their own edges
     - a register read whose first nibble the unit sees in its first
       eth_rx_clk cycle out of reset; it must be answered
     - everything except one run of missing results
   * - sdram
     - ``COMMAND`` bit 10, held by a force until a resend request waits at the
       store, released after an sdram_clk edge
     - the resend request, which the store must refuse while its power-up
       sequence runs
     - everything, and the frame store as in Frame store

During a core reset the bench fails the scene when a lane takes an event,
the scan unit takes a marker or the merge offers a result. Frames cut by the
eth reset are tolerated for 20 us after it.
The T0 reset fails the scene when ``time_valid`` does not fall and rise
again. ``+plant=t0_reset`` writes ``COMMAND`` without bit 0 and must stop the
bench on that check. It is run by hand, not in CI.

A core, time or T0 reset restarts the image's positions, so those scenes run a
second scenario after the first part (``reset_second`` in the reset scenes).
Its origin is at tick 2^30, so that a time base restarted there closes every
position that the first part left open. The first part is cut 20 us after the
reset, and the second starts 110 us later. When the scan stays busy with old
positions, T0 comes first, with four times the setup time, and the
configuration follows once the scan is idle. The second part's counters are
cleared before it runs and compared in full. A scene whose first part has
ended before the reset sets ``whole_first_part``, and that part is then
compared in full too, with the counters read 110 us after the reset. No soft
reset clears them.

``reset_time_peak`` stops the time base 400 us after the origin of a scan at
200 ns dwell, 58 M events/s a chip and the largest offset (65,535 ticks).
At that moment 1,567 positions are open: those that end within W + R before
the reset and those that start no later than the reset plus the offset. The
specification's bound is 1,615 for lines without flyback. The first part is
checked with ``--closed-by-reset``:

* every position that starts no later than the reset plus the offset and has
  not closed leaves exactly once, in sequence order, with the incomplete flag;
* its last byte leaves within 1 ms of the reset, and the worst time goes on
  the PASS line;
* counter 0x0420 reads zero. The bench reads it in the second part once
  ``STATUS`` shows the scan idle, before T0 and the counter clear.

Positions that start or close within 1 us of the reset may fall either way.

Comparison
----------

``check_results.py`` reads ``expected_results.txt`` and
``expected_counters.txt`` of the model, and ``summary.txt``,
``results.txt``, ``packets.txt`` and the counter file of the bench. It fails on
any difference, on a missing or unreadable file or line, and on a bench that
did not end normally or reported errors.

* Results are compared in sequence order, all 128 bits, except the fields
  that the model leaves open in an undecided result. These are the
  incomplete flag, or the count, rings 0 to 3 and center of mass, or both.
* Each counter must lie within the model's tolerance, which is zero except for
  the lateness counters of events that lie within G of a threshold.
* Results dropped while the MAC was in reset must be zero, bad FCS frames
  and dropped requests zero, and the packet counter must match the result
  packets captured.
* Blocks dropped at a full burst buffer and merge inputs out of step must be
  zero.
* Every result's latency lies between 0 and 1 ms, as above.
* With ``--touched-flagged``, every position that holds an event of a failed
  block carries the incomplete flag. The failed blocks are found in the chip
  files by their CRC, and the events are placed by the reference's own scan
  rules, so this check does not use the model's taint windows.

.. list-table:: Comparison modes
   :header-rows: 1

   * - Mode
     - Used for
     - Rule
   * - full
     - every single scene
     - same results, same order
   * - prefix
     - first part of core, time and T0 resets
     - results that left before the reset are the model's first ones, bit for
       bit; later ones keep the model's order and may skip positions
   * - gap
     - eth reset
     - one run of consecutive results may be missing, and no more results may
       be counted as dropped than are missing

Frame store
-----------

The SDRAM model of ``sim/sdram_model.sv`` sits on the ``sdram_*`` pins in
every scene. It stops the simulation with ``$fatal`` on every timing or
protocol rule that it sees at its pins and on a read of a word that was never
written. At the end the bench prints the model's counts and writes them to
``summary.txt``, and ``check_store.py`` fails a scene whose model saw no
complete power-up sequence, no refresh, or a refresh interval above
7.8125 us. Width warnings of the model, which is written for both
simulators, are waived for that file alone in ``tests/top/bench.vlt``.

SDRAM pins
~~~~~~~~~~

The image runs with the board's read capture, the rising edge behind 80
DELAYF taps, so no build overrides ``SDRAM_READ_FALLING_EDGE``. The board
model between the FPGA's pins and the SDRAM model delays every pin with the
figures of the I/O timing budget in the SDRAM unit note, at the corner that
``+sdram_corner`` names. At the start the bench writes that corner's DELAYF
step into the 32 DQ delay cells.

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (default)
     - Fast
   * - memory clock: ODDRX1F and output buffer, trace, duty cycle error
     - 2.93 + 0.6 + 0.2 ns
     - 1.61 + 0.3 - 0.2 ns
   * - commands, address, masks and write data: the same path with the pin
       skew in place of the duty cycle error
     - 2.93 + 0.6 + 0.7 ns
     - 1.61 + 0.3 - 0.7 ns
   * - DQ output enable to the pads, then the trace
     - 8.1 + 0.6 ns
     - 3.3 + 0.3 ns
   * - read data: trace, input buffer, DELAYF
     - 0.6 + 0.97 ns + 32.5 ps a tap
     - 0.3 + 0.53 ns + 17.5 ps a tap

Both signs are chosen to narrow the read window. The commands then keep
4.5 ns of setup and hold at the memory, where the budget takes 4.1 ns with
the skew and the duty cycle error in the worse sense together. The SDRAM model
checks tIS, tIH and bus contention on the delayed pins. The board model
reports through the bench's error count:

* a read word that does not meet the IDDRX1F's setup (0.31 ns) or hold
  (0.20 ns) at its capture edge, or meets no capture edge at all. The word is
  valid from tAC after one memory clock edge to tOH after the next, and
  reaches the IDDRX1F after the trace, the input buffer and the taps;
* the FPGA driving DQ while the memory's data still arrives at its pads, or
  while the memory drives its own pins.

``ideal`` sets every delay to zero and the step to 25 ps, for a build with
the falling-edge capture. ``+sdram_dq_taps=N`` loads N taps into the DQ delay
cells at the start, which stands for a build with ``DQ_DELAY_TAPS`` = N. At
the end the board prints the read words checked and the least setup and hold.

.. list-table:: Corners
   :header-rows: 1

   * - Scenes
     - Corner
   * - store_readback, reset_sdram
     - slow
   * - store_hold, store_overtake
     - fast
   * - plant_read_hold
     - fast with 0 taps, must fail on the hold
   * - every other scene
     - slow, by default

The hold check fails in ``plant_read_hold``. The setup check (110 taps at the
slow corner), a word that meets no capture edge (the ``ideal`` corner with
the rising-edge capture) and both contention checks were each made to fail
once by hand, outside CI. The first two ran in this bench, the contention
checks in a scratch testbench that drives the board model alone.

Run side by side on one machine against a build with ideal pins, the board
model added 2% to the CPU time of ``store_readback`` and 5% to that of
``peak_rate``.

What the bench records
~~~~~~~~~~~~~~~~~~~~~~

The bench writes ``store.txt`` for the checker:

* every result that the merge offers to the store, in the order in which the
  store writes them, with the frame and position;
* each change of ``store_ready``, ``store_hold`` and ``sdram_rst`` at the
  store's ports, with the number of results offered so far;
* every read of ``STORE_WRITE_POSITION``, ``STORE_OLDEST`` and ``STATUS``
  (one request), with the time at which the request left and the time at
  which its reply arrived;
* each hold, and each resend request with its status and the rule that the
  scene means it to meet.

The host sends a resend request as the 20-byte request of the interface
document and checks that the reply repeats it, with opcode 0x83 and the
status in byte 6. Resend packets go to their own files. Each must have type 1,
0 to 88 results, a zero byte 11 and its own sequence number, zero in the first
packet after power-up and one above the last after that (an eth reset
restarts it). Byte 10 is zero in a packet with results. In an end packet bit
0 must be set, bit 1 may be, and no other bit.

Store actions
~~~~~~~~~~~~~

A scene lists its actions under ``[[scene.store]]``. Each comes at a time
after the origin (``at_us``) or a delay after the closure of a position of
the first part (``after = [frame, position]``, ``delay_us``), and they run in
order.

.. list-table::
   :header-rows: 1

   * - Kind
     - What the bench does
   * - ``resend``
     - reads the store registers, sends the request, reads them again
   * - ``hold``, ``release``
     - writes ``STORE_CONTROL`` 1 or 0
   * - ``read``
     - reads the store registers
   * - ``reset_resend``
     - places a request in the first cycle after the scene's SDRAM reset

A request waits until the last accepted resend has sent its end packet,
unless the scene means it to be answered busy. The store registers are read
again after every end packet, ahead of the next action, because the host's
lock is not fair. No action starts in the 60 us before a stop.

With ``reset_resend`` the SDRAM reset is still ``COMMAND`` bit 10, but the
bench holds ``sdram_rst`` with a force from its rise, sends the request,
waits until it stands at the store's port, and releases the reset just after
an sdram_clk edge. A monitor fails the scene unless
``resend_request_valid`` is high in the first sdram_clk cycle out of reset.
Another fails every scene in which the store takes a request after its side
has been in reset for more than four eth_clk cycles.

Checks
~~~~~~

``check_store.py`` runs on every scene. It rebuilds the store from
``store.txt`` with the segments, the frame table and the decision list of the
specification's Frame store section, and knows nothing of the RTL.

* The store holds the results offered since its last reset, less the dropped
  ones. Without a hold or an SDRAM reset none may be dropped, and the final
  ``STORE_WRITE_POSITION`` must equal the results offered.
* A hold drops one run of results, every result offered while
  ``store_hold`` is set (within two results of each edge), and counter
  0x0448 must equal the results offered less those written. Since the exact
  start is not seen, every start that fits is tried.
* After an SDRAM reset the store must hold exactly the results offered after
  ``store_ready`` rose, within 8. Counter 0x0448 must lie between the
  results offered from the reset to that rise and 17 more, which the input
  FIFO and the head register can lose at the reset, within 8. ``store_ready``
  must fall within 1 us of the reset and rise no earlier than 200 us after
  its end, and ``STORE_WRITE_POSITION`` must read 0 in between.
* A request is decided for every writer position between the reads before
  and after it, for each level of ``store_ready`` in that time, and for a
  resend running or not where the wire leaves that open. A resend counts as
  running for certain while fewer of its results than its total less 300
  have left on the wire (reader buffer 8, crossing 16, packetizer ring 256),
  and as ended once its end packet has left. The answer must be one that the
  rules give, and the rules must give the scene's own rule and no other, so
  that a scene whose timing has drifted fails instead of passing on another
  rule.
* An accepted resend must send its positions in order from the first, each
  bit for bit equal to the model's result for that frame and position
  (with the fields of an undecided result open) and to the live result that
  the host received, then one end packet of the same frame. Without a cut
  the end packet carries p + n. With a cut it carries a position inside the
  range, the first one not sent, and the read after the end packet must show
  the writer more than 2^STORE_LOG2 beyond that position's writer position.
  The scene says whether it expects a cut.
* ``STORE_OLDEST`` must equal max(0, w - 2^STORE_LOG2) at the end, and lie
  within 16 above it in earlier reads, where it is read a few cycles after w.
  ``STORE_WRITE_POSITION`` never goes back between two SDRAM resets.
  ``STATUS`` bit 9 must follow ``store_ready``, and bit 10 must be set while a
  resend runs for certain and clear while none can run.
* Counters 0x0450, 0x0458 and 0x0460 must equal the answers accepted, refused
  and busy, 0x0468 the cut end packets, and 0x0470 must be zero.
* A resend that an SDRAM reset stops has no end packet, and the scene must
  expect ``stopped``. Its packets are those that leave before the next
  accepted request. Its positions run in order from the first, each bit for
  bit, and its last packet leaves no later than 130 us after the reset (the
  100 us flush and one packet behind live ones).
* A resend that an eth reset meets misses one run of positions when the scene
  expects ``gap``, and only then. The last result before the run must leave
  no later than 20 us after the reset ends, and the first one after it after
  the reset begins.

Resend rate
~~~~~~~~~~~

A full resend packet of 88 results takes 1,490 byte times of 8 ns on the
wire, preamble and gap included, so the wire carries at most 7.38 M results/s
(118 MB/s of results). With no live load the store reads far faster, and the
packets should follow each other without a gap. ``check_store.py
--resend-rate F`` measures every complete resend without a gap during which
no live packet left, from the last byte of its first result to that of the
result k x 88 later (k full packets). It fails below F times the wire's
figure, and when no resend qualifies.

The scenes use F = 0.9 (6.64 M results/s). Register replies go ahead of
resend packets, and the bench reads the store registers around its requests.
Such a reply is 98 byte times (three entries), 6.6% of a packet time, and
the bench sends at most one of them in a packet time. A resend that loses
more than a tenth of the wire, for instance by waiting for the reader
between packets, fails.

Smaller stores
~~~~~~~~~~~~~~

With 2^21 results the writer needs 0.4 s of peak load to overtake a resend,
far beyond a scene. ``store_overtake`` therefore runs in a second build of the
bench with ``STORE_LOG2`` = 10 (``-GSTORE_LOG2=10``, in ``obj_store10/``),
which serves that scene only. ``store_overtake_long`` uses its own build with
``STORE_LOG2`` = 12. A scene names its store size with ``store_log2``.

The reader runs ahead of the wire by up to about 280 results, so a cut is
certain only when the range is more than twice that plus the margin above the
oldest position. The scene asks for positions 70 to 1023 of its first
1,024-result frame as soon as the frame is stored. In the last run the
oldest position held lay between 10 and 56 at the decision, and the resend
was cut at position 616.

Resends cut by an eth reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+resend_cuts`` lists cuts as kind and point, for instance
``clock:accepted,soft:reply``. The bench waits until every live result has
arrived, so that no cut drops one, and then sends one resend request that is
not cut. It measures three times from that request's first nibble on the
pins: the first eth_tx_clk edge at which it is offered to the store
(``resend_request_valid``), the first edge with its accepted status back,
and the end of its reply. A soft reset with nothing in flight gives the
latency from the register file's ``eth_soft_reset`` pulse to ``eth_rst``.

Each cut then sends a request and places the reset from these figures:

.. list-table::
   :header-rows: 1

   * - Point
     - Reset placed at
   * - before
     - halfway between the end of the request frame and its offer to the store
   * - crossing
     - halfway between the offer and the accepted status
   * - accepted
     - 16 ns after the accepted status
   * - reply
     - 300 ns before the end of the reply, which is 576 ns long
   * - last_byte
     - one byte time (8 ns) before the host has the whole reply

A clock cut forces ``eth_rst`` and ``eth_rx_rst`` for about 1 us and
releases them as ``reset_eth`` does, so that the next request's first nibble
is sampled one RXC period before the receive reset ends. A soft cut pulses
``eth_soft_reset`` for one core_clk edge, so the reset takes the path of
``COMMAND`` bit 9, and it is sent earlier by the measured latency. The
design then ends the receive reset on the third rising RXC edge after
``eth_rst`` falls. The bench places the next request for that edge and fails
when the receive reset ends elsewhere. It also classifies where the rise of
``eth_rst`` fell and fails when that is not the point asked for.

A cut request that gets no reply must add no resend packet at all. One
that gets its reply runs, and the reset may drop its queued packets and its
end packet, as the interface's resend table allows. The request after the
reset must be answered accepted, or busy when the cut request was answered,
and its 20 results and end packet must arrive. The requests that were
answered go to ``store.txt``, so the store checker compares every resent
result with the model and counts one end packet for each accepted request.
That checker knows one eth reset per scene, so a cut whose resend loses
packets is judged there only when it is the scene's only cut, which is why
``resend_cut_last_byte`` is a scene of its own.

Both scenes were run on the RTL with the reply commit of the specification's
Resets section (``TOP_BUILD=t15 python3 run_scenes.py run
resend_cut_eth_reset resend_cut_last_byte``, side by side on a loaded
machine). The calibration request was offered to the store 766 ns after its
first nibble, its status was back at 918 ns and its reply ended at 1,572 ns.
A soft reset reached ``eth_rst`` 21.7 ns after the pulse.

.. list-table::
   :header-rows: 1

   * - Scene
     - Result
     - Cuts
   * - resend_cut_eth_reset
     - pass, 200 s
     - all eight landed at their points (clock reset at 671, 842, 934 and
       1,272 ns, soft reset at 669, 841, 941 and 1,273 ns after the first
       nibble); every cut request dropped without a resend packet, every
       next request accepted and its 20 results received
   * - resend_cut_last_byte
     - pass, 122 s
     - reset at 1,564 ns; the reply arrived whole and the resend ran, with
       15 of its 20 results lost to the reset (a gap) and its end packet
       received; the next request accepted

On the RTL of release 1.0, unchanged up to commit 13fa1c8, the same bench
fails ``resend_cut_eth_reset`` (161 s, 7 errors).
The cuts before the store pass. At crossing, accepted and reply, with either
kind of reset, the cut request gets no reply and its resend runs anyway, with
0 to 20 resent results and an end packet each, and after the soft reset at
crossing the next request is answered busy. The store checker then counts
14 end packets for 8 accepted requests. With ``+plant=cut_packets`` the
bench fails at the first cut.

Frame store scenes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Scene
     - List
     - Scenario
     - Store actions
   * - reset_sdram
     - CI
     - reset_traffic
     - a resend before the reset; a request in the first cycle after it and
       one 100 us later, both refused while the power-up sequence runs; frames
       8 and 9 resent whole once the store is ready; frame 0 not found
   * - store_readback
     - CI
     - back_to_back
     - frame 0 whole and in sub-ranges, a range not yet written, frame not
       found, n = 0, p + n wrapping in 32 bits, beyond a segment, the aborted
       frame 2 resent while frame 4 is written (two frames back), frames 1,
       3 and 5
   * - store_hold
     - CI
     - peak_rate
     - writes held over 100 positions, then the lost range and earlier
       positions refused and later ones resent
   * - store_overtake
     - CI
     - store_peak, ``STORE_LOG2`` = 10
     - the oldest frame resent while the writer overtakes it at peak live
       load, a request answered busy while that resend runs, an overwritten
       range, a later range resent
   * - store_peak_long
     - long
     - store_peak_long
     - four 1,024-result frames resent whole, one after the other, from peak
       live load to an idle wire, each with a request answered busy
   * - store_overtake_long
     - long
     - store_overtake_long, ``STORE_LOG2`` = 12
     - as store_overtake with 4,096-result frames
   * - resend_idle
     - CI
     - resend_idle
     - a 33 x 16 frame (six full live packets) resent whole once its last live
       packet has left, with the rate measured
   * - resend_idle_long
     - long
     - resend_idle_long
     - a 256 x 256 frame resent whole 100 us after its last closure, with the
       rate measured. The resend takes 8.9 ms, so ``+resend_wait_us`` lets the
       bench wait up to 10 ms for it, where 2 ms is the default.
   * - resend_sdram_reset
     - CI
     - resend_sdram_reset
     - a 33 x 16 frame resent at live load and stopped by an SDRAM reset 40 us
       later, a request refused in the power-up sequence, positions 300 to 527
       of frame 3 resent once the store is ready again, with the rate measured
   * - resend_eth_reset
     - CI
     - resend_eth_reset
     - a 33 x 32 frame resent at live load and met by an eth reset 43 us
       later (a gap), a request answered busy after the reset, half of the
       next frame resent, with the rate measured
   * - resend_cut_eth_reset
     - long
     - resend_cut
     - eight resend requests of 20 results, cut by an eth_clk reset and by an
       eth soft reset at each of the points before, crossing, accepted and
       reply, each followed by a request in the first receive cycle after the
       reset (no store actions, ``+resend_cuts``)
   * - resend_cut_last_byte
     - long
     - resend_cut
     - one resend request cut by an eth_clk reset at its reply's last byte,
       the next request sent once the cut resend has ended

``store_peak`` and its long form scan 64 x 16 positions at 200 ns with 400 ns
of line flyback, 4.86 M results/s during the frame, so the live results take
the wire as at peak load. The latency of every live result is checked in
these scenes as in every other, while the resends run.

The checker's own cases are in ``test_check_store.py``, 37 of them, run with
the comparison cases in CI. Each breaks one thing in a small passing log: a
resent result against the model and against the live copy, an end packet
without the cut, a refused range served, a missing end packet, a skipped
position, the model's line and its refreshes, each counter, the writer
position, ``STORE_OLDEST``, both ``STATUS`` bits, a scene whose rule is not
the one the rules give, a cut before the writer passed, a missing cut, a hold
that drops at once, a busy answer where the resend had ended, an unparsed
line, the power-up wait and the missing first-cycle request. Eleven more take
the resets and the rate: a gap that the scene expects and one it does not, a
gap away from the eth reset, a missing gap, a resend that an SDRAM reset
stops and one that ends instead, a stopped resend whose packets leave after
the flush or that has no reset, and a resend at the wire's rate, one below
the limit and one that met live packets. The bench's own
two checks have the planted scenes ``plant_reset_request`` and
``plant_reset_take``, and the host's checks of resend packets and replies
have eleven cases in ``tb_host_checks.sv``.

Copies of the RTL with one fault each were built in a scratch folder and run
once by hand, outside CI:

.. list-table::
   :header-rows: 1

   * - Fault
     - Scene
     - Caught by
   * - overtake check of the reader always false
     - store_overtake
     - no cut where one was expected, 379 resent results differing from the
       model
   * - end marker sent with the cut bit clear
     - store_overtake
     - end packet without the cut at position 616, counter 0x0468
   * - the beyond-segment refusal removed
     - store_readback
     - two refused ranges answered accepted, positions sent that the scene
       does not have
   * - bit 8 of every resent result flipped
     - store_readback
     - resent results differing from the model
   * - refresh interval of 800 cycles
     - reset_sdram
     - the SDRAM model's refresh interval rule

Findings
~~~~~~~~

``store_hold`` first failed: the RTL dropped every result while the hold
was set, and the specification then said that results queue in the input
FIFO first. The hold is a diagnostic, so the specification and the interface
document were changed to what the RTL does, and the checker with them. Its
self-test for the former reading now has to fail.

Not covered here:

* a hold together with an SDRAM reset in one scene, which the checker does
  not take;
* the latency of resent results, for which the documents set no limit;
* the resend of a whole 1024 x 1024 frame, at peak live load or with none,
  which needs a full-length run. The long list resends a 256 x 256 frame.

Scenes
------

.. list-table:: CI
   :header-rows: 1

   * - Scene
     - Scenario
     - Covers
   * - back_to_back
     - back_to_back
     - six 16 x 16 frames at 200 ns, 1 us flyback, an abort by frame marker,
       a stop, a glitch, extra lines
   * - late_199_201
     - late_199_201
     - events 199 us and 201 us late, first and last in a block, with and
       without a backlog
   * - time_wrap
     - general_200ns
     - time wrap in mid-frame, a CRC error, masked pixels, early, late and
       malformed words, ellipse, descan, rotation
   * - peak_rate
     - peak_rate
     - 320 positions at 58 M events/s per chip, 97% of the link
   * - reset_rx
     - reset_traffic
     - rx reset of chip 1 in traffic, relock, taint
   * - reset_core
     - reset_traffic, reset_second
     - core reset in traffic
   * - reset_time
     - reset_traffic, reset_second
     - time base reset in traffic, marker in the first cycle after it
   * - reset_eth
     - reset_traffic
     - eth reset in traffic, request in the first cycle after it
   * - reset_sdram
     - reset_traffic
     - sdram reset in traffic, resend requests around it
   * - store_readback
     - back_to_back
     - resends read back bit for bit, refusals, two frames back
   * - store_hold
     - peak_rate
     - results dropped by a hold, lost and earlier positions refused
   * - store_overtake
     - store_peak
     - a resend overtaken by the writer in a store of 2^10 results, busy,
       latency while the resend runs
   * - report_fifo
     - report_fifo
     - runs of three failed blocks with one good block between, on all four
       chips at once at 58 M events/s, taint lists merging, every touched
       position flagged, report FIFO fill on the PASS line
   * - retrain_mid_pass
     - retrain_mid_pass
     - a lost pair on chip 2 that clears in the middle of a search pass,
       detection to lock and fault clear to lock on the PASS line, both under
       1 ms, the other chips without a link event
   * - reset_time_peak
     - reset_time_peak, reset_second
     - time reset at peak load with 1,567 positions open, each sent flagged,
       none dropped, worst time from the reset on the PASS line
   * - resend_idle
     - resend_idle
     - a whole frame resent with no live load, rate against the wire
   * - resend_sdram_reset
     - resend_sdram_reset
     - an SDRAM reset while a resend runs, the next request served
   * - resend_eth_reset
     - resend_eth_reset
     - an eth reset while a resend runs, busy until it ends, the next request
       served
   * - ring4_peak
     - ring4_peak
     - the segmented-detector mode at 58 M events/s per chip on all four
       chips, ring 4 overlapping rings 1 to 3
   * - ring4_saturate
     - ring4_saturate
     - 17,000 events of two chips in one 50 us position, all inside ring 4,
       so ring 4 clamps at 16,383 with the saturated flag
   * - ring4_edges_on, ring4_edges_off
     - ring4_edges_on, ring4_edges_off
     - events at R2 equal to inner - 1, inner, outer - 1 and outer of ring 4
       on all four chips, ring 4 overlapping rings 1 and 2, with the mode on
       and with it off (ring 4 zero in every result)
   * - mode_switch
     - mode_switch
     - two 8 x 8 frames, the first with the mode off and the second with
       it on and new ring 4 bounds, late (up to 199 us) and too-late (up to
       400 us) events of the first frame, writes of the three registers
       refused with status 2 at 5, 100 and 210 us into busy, then written
       again and again until taken
   * - range_checks
     - four_columns
     - ``N_COLS``, ``N_LINES``, ``DWELL`` and ``OFFSET`` written at each bound
       and one past it before the scan (status 4, value kept), the scene's
       values written back, bounds and values beyond them refused with status
       2 during the scan, and the scan run with the scene's values
   * - bucket_restart_core
     - bucket_restart_first, bucket_restart_second
     - the first line after power-up and after a core reset, each starting
       inside its bucket with an event on every chip before the bucket ends
   * - bucket_restart_t0
     - bucket_restart_cut, bucket_restart_second
     - the same after power-up, then after a T0 that cuts a line whose start
       the bucket writer has not reached (62.6 us offset), the cut line's
       positions sent flagged

A scene of the segmented-detector mode names what the model's results must
show (``+ring4=nonzero``, ``zero``, ``clamped`` or ``switch``, the last for
ring 4 zero in frame 0 and counted later), and the bench fails before
power-up when they do not, so a scene cannot pass without its point. The
model writes the switch's writes to ``writes.txt`` with the status each must
get, or ``first`` for a write that the bench repeats until it is taken. The
bench sends a repeated write in requests of 32 entries, back to back, and
watches the core's register bus. Every entry before busy falls must get
status 2 and every later one 0, busy must fall inside the model's band (the
last retirement and R + G after it, with 64 ticks of slack for the sampled
time base), and the entry that is taken must follow the fall within 4 us,
with no refusal decided more than 12 core cycles after it. In the last run
the entry was taken 244 ns after busy fell. The further registers of the
same switch are then written once and must be taken at once.

The checks of these scenes were each seen to fail once, by hand, on the
binary of the same build: ``+plant=write_status``, ``write_refused``,
``busy_band``, ``take_late`` and ``range_status`` stop the bench with
their message, and a wrong ``+ring4`` expectation on ring4_peak,
ring4_edges_off and mode_switch stops it before power-up.

``make long`` runs every other scenario of ``tests/cases/scenes`` (dropped
clock with retrain and lost pair, link down across the wrap, 48 x 48 frames,
long lines at 50 us, the saturating burst, CRC failures while idle, and the
rest), ``full_mask``, which writes all 8,192 mask words, the three long
frame store scenes and the two scenes of resends cut by an eth reset. The scenes of the set ``full`` belong to the full-length
runs below.

Full-length runs
----------------

``make full-rate`` runs four scenarios of ``tests/cases/top`` through
``scripts/run_full_rate.py``, outside CI, and copies each run's figures to
``runs/full_rate/``. Each is checked like any scene (every result bit for bit,
every counter, the latency and the buffers), and the run also fails when the
model counts an event as too late, late after closure or a slot overrun,
since each of those would be an event lost for lack of room.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Scan
     - Load
   * - full_rate_peak
     - 1024 x 1024 at 200 ns
     - 59.4 M events/s a chip, disc on the chips' common corner, 99.4 to
       99.6% of every link
   * - full_rate_uneven
     - 1024 x 1024 at 200 ns
     - 200 M events/s in all, disc 1.5 px off the corner, about 54 M/s on
       chips 0 and 1 and 45 M/s on chips 2 and 3
   * - full_rate_50us
     - 32 x 8 at 50 us, 300 us flyback without events
     - every link near its peak, and a burst of 10,800 more events on one
       chip in the last column of each line
   * - full_rate_link_peak
     - 1024 x 1024 at 200 ns
     - every payload word of every link carries an event, 59.76 to 59.77 M/s
       a chip at the chips' own clock offsets, disc on the common corner

The generator sends Poisson events, so a link loaded at its full 59.76 M
words/s would build a queue without bound and its events would turn too
late. The peak run therefore stays at 99.6% of the busiest link, and the
link-peak run fills every word slot instead, with each event stamped a
detector latency before its word leaves (model note). Its disc is
moved 0.06 px off the corner, because the rounding of the landing points
otherwise gives chip 3 25.2% of the events and chip 0 24.8%. In the 50 us run the
burst lane holds about 13,800 events for one position, and its last event
leaves the chip about 180 us after its time, within the lateness limit. The
flyback carries no events, so each burst has drained before the next line.

The model writes the vectors one scenario at a time, because a whole frame
at the peak rate takes about 180 s and 14 GB. The runs use word mode
unless ``--bits`` is given, and ``--lines N`` cuts each frame to its first N
lines. The script reports the scan time, the simulated and wall time, the
events a second over the scan, the largest number of events in one position
and lane, the results a second on the RGMII pins, the worst latency and the
highest buffer fills.

Line coverage
-------------

``make coverage`` builds the bench again with ``--coverage-line`` under
``build/coverage/``, once more with ``STORE_LOG2`` = 10 for
``store_overtake``, and runs every CI scene that is not a planted fault,
three side by side, reset and frame store scenes included. Each scene is
checked in full, and its coverage counts only when it passes. The figure is
the share of Verilator's line points in files under ``rtl/`` that any scene
reaches. A point counts once for its place in the source, so that the copies
that Verilator makes of a module for each set of parameters share it. The
target fails below 90% and when a scene fails.

Planted faults
--------------

Each check of the bench is shown to fail by a scene that plants a fault in
the bench's own expectation and passes only when the bench stops with that
check's message. The checks of the host model are exercised apart, in
``tb_host_checks.sv``, where 52 frames and register accesses each carry one
fault or none (preamble, start delimiter, FCS, size, gap, TX_ER, every
Ethernet, IPv4 and UDP field that is checked, every header field of a reply,
a result packet or a resend packet, a duplicated reply, wrong reply entries,
a status, a missing reply, a resend reply that does not repeat its request)
and the model must report each with its own message. ``check_results.py`` has
its own cases in ``test_check_results.py``, and the four-state run is
repeated with an output forced unknown.

.. list-table::
   :header-rows: 1

   * - Scene
     - Check that must fire
   * - plant_idle_crc
     - idle block CRC word of a chip file
   * - plant_fcs, plant_ip_checksum, plant_reply_address
     - FCS, IPv4 checksum and reply addresses in a full run
   * - plant_readback
     - configuration read back
   * - plant_marker_stamp, plant_markers_missing
     - marker stamps, markers that never reach the scan unit
   * - plant_stop_window, plant_stop_reach
     - stop inside its window, stop reaching the scan unit
   * - plant_result_sequence
     - live packet sequence numbers
   * - plant_reset_port, plant_marker_port, plant_result_port
     - transfers during a core reset
   * - plant_markers_forbidden
     - markers stamped before T0 after a time reset
   * - plant_first_cycle_read
     - the read in the first cycle after the eth reset
   * - plant_scan_busy
     - the scan staying busy after a new T0
   * - plant_time_valid, plant_origin_count
     - time base valid after T0, count before the origin
   * - plant_scan_enable, plant_setup_overrun, plant_counter_clear
     - scan control reaching the scan unit, setup before the origin, counter
       clear
   * - plant_links_ready, plant_power_up_reply
     - links, PLLs and slot clear ready, first register reply
   * - plant_line_up, plant_late_edge
     - chip line-up with the scene, pin edges in the past
   * - plant_reset_domain, plant_reset_time_missing
     - an unknown reset domain, a reset without its time
   * - plant_reset_request, plant_reset_take
     - the request in the first cycle after the SDRAM reset, a request taken
       during it
   * - corrupt_markers, corrupt_chip, corrupt_regs
     - an unreadable line in a vector file
   * - plant_report_lost
     - a link report that meets a full FIFO
   * - plant_time_limit
     - the simulation time limit of a scene
   * - plant_read_hold
     - read capture hold at the IDDRX1F, with 0 taps at the fast corner

The latency check and the zero counters of the buffers are exercised in
``test_check_results.py`` (a result 1 ms after closure, a result before
closure, a missing closure time, a missing origin, an overflow and an
out-of-step count), and so are the checks of touched and reset-closed
positions (a touched position without the flag, vectors without a failed
block, and a position that a time reset closed missing, without the flag,
1 ms late, or counted as dropped).

Four-state run
--------------

``tb_xcheck.sv`` runs the image under Icarus for 20 us after the power-up
reset with all inputs quiet except the reference and RXC. No control output
may be unknown or floating, TXD may not be unknown while TX_CTL is high, and
the inouts may float but not be driven unknown. The run prints a note when
TXD is unknown while TX_CTL is low.

Four-state run with traffic
---------------------------

``tests/fourstate/run.py`` runs the whole image under Icarus with every
register and block RAM starting unknown, ``sim/sdram_model.sv`` on the SDRAM
pins, a detector driver of its own on each link (``link_source.v``) and a PHY
and host of its own (``rgmii_host.v``). The Verilator bench's drivers are not
used, because Icarus 13 rejects their queues, structs and static variables.

Each link sends idle blocks from 2 us, bit by bit at 480 Mb/s with bits of
2,083 and 2,084 ps (80 ppm slow) and no pair skew. Once its LED is lit, half
of its payload words are events at random pixels. An event's time lies 150 us
before its last bit, and 2 us after the core reset. The scan (32 x 32
positions at 200 ns, 1 us flyback) starts during training, so results leave
soon after the links come up. It runs with the segmented-detector mode on and
ring 4 from 0 to 0xFFFFFFFF, so ring 4 counts every event, and a run fails
when no result leaves the merge with a ring 4 count. Each run waits up to
100 us at its end for the first such result, since positions with events
close about 220 us after the first events. The eth reset waits for a gap on
the wire, because the host model fails a frame that the reset cuts and the
three added register writes had moved a frame into the reset. With these
changes both runs passed with no unknown output (272 and 268 s side by side,
2 and 7 results with a ring 4 count), and a copy with the mode left off
stopped on the missing ring 4 count. Two simulations start from the same power-up
and run side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - After the power-up reset
   * - ``traffic_rx_eth``
     - a register write and read, live results and SDRAM writes, a resend of
       positions 0 to 15 of frame 0 with its 16 results and end packet, the
       rx reset of chip 1 (``rx_reset_request`` forced for 2 us) until the
       link is up again, the eth reset (as in Resets) with a register read at
       once
   * - ``core_time_sdram``
     - a register write and read, live results and SDRAM writes, the core
       reset (``COMMAND`` bit 8) and a new frame, the time reset (as in
       Resets) and a new T0, the SDRAM reset (``COMMAND`` bit 10) and 20 us
       more

After each reset the run waits for a live packet and an SDRAM write, except
after the core and SDRAM resets. There the next result would come only when a
position of the new frame closes, or when the memory has run its power-up
sequence again, both later than the run goes.

Every output and inout of ``pothos_stem_top`` is checked, the 70 bits that the
pin plan places. The runner compares its list with the ports of the top level
and the pins of the LPF first, and fails on any difference. An output is
checked while the reset of its own domain is low, so that a domain's reset
excuses only its own pins. A change of a control output is judged 1 ps after
it, once the other outputs of the same edge have settled.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked
     - Governing reset
   * - ``t0_p``
     - every change
     - ``time_rst``
   * - ``led[3:0]``
     - every change
     - ``core_rst``
   * - ``eth_txc``, ``eth_tx_ctl``, ``eth_mdc``, ``eth_mdio`` (with the pin's
       pull-up), ``eth_rst_n``
     - every change
     - ``eth_rst``
   * - ``eth_txd[3:0]``
     - both TXC edges while TX_CTL is high
     - ``eth_rst``
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm[3:0]`` and the DQ output
       enable (``data_drive`` of ``sdram_io``)
     - every change
     - ``sdram_rst``
   * - ``sdram_ba[1:0]``, ``sdram_a[11:0]``
     - each rising memory clock with a command other than NOP
     - ``sdram_rst``
   * - ``sdram_dq[31:0]``
     - each rising memory clock: no unknown bit while the enable is high, and
       no unknown line while it is low, which would be a clash
     - ``sdram_rst``

A run fails on an unknown output, on a phase without its live packet, SDRAM
write or resend, on links that are not up 600 us after power-up or not up
again 300 us after the rx reset, on a register access without its answer, on
a bad frame from the image, on an output group that was never checked, on a
chip that sent no events, and at its time limit. A third simulation copies
``rtl/`` into the build folder, removes the power-up reset of the PHY reset
flag (``phy_reset_done`` in ``eth_top.v``) and must stop on an unknown
``eth_rst_n``. It runs 30 us.

Both runs passed with no unknown output on the RTL of commit ef88150
(``python3 tests/fourstate/run.py``, the three simulations side by side on a
loaded machine, 8.0 minutes of wall time, 11.5 CPU minutes). Icarus ran at
about 1 us of simulated time per CPU second, and the links came up at 395 us,
so power-up takes most of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Seen on the pins
     - Wall time
   * - ``traffic_rx_eth``
     - 488 us
     - 10 live packets (880 results), 16 resent results and the end packet,
       1,002 SDRAM writes and 16 reads, chip 1 down 2 us after its rx reset
       and up again 22 us later
     - 478 s
   * - ``core_time_sdram``
     - 489 us
     - 8 live packets (673 results), 704 SDRAM writes, a live packet and
       SDRAM writes after the time reset
     - 475 s
   * - ``planted_register``
     - 30 us
     - ``eth_rst_n`` unknown from 1.76 us, when the eth reset ends
     - 46 s

TXD was unknown while TX_CTL was low in 1,298 samples of each run, which the
check allows, since TXD is data there.

Not covered by these runs:

* the SDRAM's power-up sequence after its own reset, and results after the
  core reset, both later than the runs go;
* an access in the first cycle after each reset other than eth, pair skew
  and drifting chip clocks, which the Verilator bench covers;
* reads of unwritten block RAM that reach no output, since only the pins are
  checked.

Netlist smoke test
------------------

``tests/netlist/run.py`` writes a Verilog netlist from the JSON that ``make
synth`` leaves in ``build/synth/`` (``yosys write_verilog -noattr``, in its own
build folder), and builds it under Verilator with ``tb_netlist.sv``, the chip
driver, the host, the SDRAM model and the primitive models of
``sim/primitives``. The ECP5 cells come from the Yosys installation as they
are (``common_sim.vh`` and ``ccu2c_sim.vh`` from its ``ecp5`` folder,
``simcells.v`` for the tristate buffers). Yosys 0.69 ships DP16KD and
MULT18X18D only as black boxes, so ``tests/netlist/cells/`` models the
modes that ``synth_ecp5`` gives this design: block RAM with both ports of one
width (9, 18, or 36 bits as a write and a read port), no output register and
chip select 0, and multipliers with every register bypassed. Any other mode
stops the simulation.

The scene ``tests/cases/netlist/smoke.toml`` is one 24 x 11 frame at 200 ns,
264 positions that fill three packets, with 20 M events/s per chip, masked
pixels, the ellipse, the descan and the rotation. The bench follows the scene
sequence above up to the readout, places the origin from one change of the
time base count (``timebase.count``, which keeps its name in the netlist), and
writes the files that ``check_results.py`` reads. Every result is compared bit
for bit, every counter and every latency as in a CI scene. Stops, resets and
resends are left out: a stop needs the command latency that only the RTL bench
measures inside, and the netlist keeps the board's rising-edge SDRAM read
capture, which the ideal pins here cannot meet. The buffer fills are not
visible and are written as zero.

The scene runs with the segmented-detector mode on (ring 4 from R2 1,600
to 102,400, overlapping rings 1 to 3), so that ring 4 is part of every
compared result. The bench fails when the scene's register writes leave the
mode off or when no expected result carries a ring 4 count. With that scene
the bench passed on the RTL (``--rtl``, 264 results bit for bit, each with a
ring 4 count), and with the scene of release 1.0 it stopped on the ring 4
check. It has not yet run on a netlist synthesized with ring 4.

``--rtl`` runs the same bench on the RTL, and ``--plant lut`` inverts the
INIT of a LUT4 behind result bit 110 (com_x bit 2) in a copy of the netlist.
In CI the step starts once the synthesis step has passed.

The last run passed on a netlist synthesized from commit ef88150
(``python3 tests/netlist/run.py``): all 264 results bit for bit, every counter
within the model's tolerance, worst latency 23.2 us. It took 22 minutes of
wall time on a loaded machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - vectors and model
     - 1 s
   * - ``write_verilog``
     - 14 s
   * - Verilator build: elaboration 19 s, conversion 324 s, C++ 321 s on four
       jobs
     - 733 s
   * - simulation of 1,785 us at 3.1 us/s
     - 579 s

Verilator turns the 71,000 cells into 177 MB of C++, so the build takes most
of the time, and the code that runs once is compiled without optimization.
The figures above come from a netlist of commit ef88150, on which the links
came up only after 1,330 us (chip 2 repeated its power-up sweep until a fault
of the phase monitor, since fixed, let two sweeps agree). On the release
commit e5f5e81 the links are up after about 400 us, 856 us are simulated in
all, and the step took 916 s in CI beside the other release steps. The same
bench on the RTL (``--rtl``) passed at 8.3 us/s after a build of 94 s. In CI
the step starts only once synthesis has passed.

The Verilator build takes half the cores (``--jobs``, seven on 15 cores)
because it is the longest stage of the CI's longest chain, and it leaves
``PINMISSING`` off. The netlist leaves the unused pins of 66,256 cells open,
and reporting each of them cost about 30 CPU seconds of the conversion and a
33 MB log. A conversion alone of the netlist of commit 13fa1c8 took 290 s,
spread over many passes (the three DFG passes 67 s, scope and linkdot 35 s,
scheduling 24 s), so the option that we did not try, a flatter netlist from
Yosys, would have to save time in several of them. In the CI run of the
change that followed commit 13fa1c8 (see CI run time) the step took 729 s:
``write_verilog`` 7 s, Verilator build 529 s and simulation 190 s.

The planted fault was run once by hand on the same netlist (``--plant lut``,
21 minutes): the LUT4 ``merge.rotate.clamped_x_TRELLIS_FF_Q_DI_LUT4_D_Z_LUT4_Z_1``
got INIT 0xCC0F for 0x33F0, and the comparison failed with all 264 results
differing from the model, the ten that it lists in bit 110 only. It is not
part of CI, because it needs a second build.

CI run time
-----------

``make ci`` (``scripts/ci.py``) runs 20 steps, six side by side, and prints
each step's wall time and the CPU time of all its processes as the step
ends. Steps start in list order, the longest first. The netlist smoke test
waits for synthesis and then goes ahead of every step still waiting.
Synthesis, the netlist smoke test and the top-level testbench keep the CI's
own priority and every other step runs under ``nice -n 5``, so that the
short steps take the cores that the long poles leave idle. CI keeps a ccache
in ``build/ccache`` and hands it to Verilator's makefiles (``OBJCACHE``), so
it works with an empty HOME. ``.ci/run`` installs the Debian package ccache.

We changed the following after timing the steps of a clean clone of commit
13fa1c8 with an empty HOME. That run met a load average of up to 150 from
other work, and we stopped it after the planted faults had run out of their
1,800 s and ten scenes had hit the bench's wall limit of 1,500 s, so it
gave causes but no figures:

* The netlist smoke test waited 12 minutes in the queue after synthesis had
  passed, because a step that waits for another went to the back of the
  queue behind the unit tests.
* The host checks bench took 1,044 s to build at ``-O2`` (see Build).
* The top-level step started the checker self-tests, the host checks and the
  Icarus runs only after its bench build, although they need no bench. They
  now run beside the build.
* The bench build with the smaller frame store ran beside the main build,
  which every scene waits for. It now follows it.
* Scenes started in list order. They now start longest first.
* The planted faults start their four top-level rows at once, each with a
  full bench build of its own, which held back the top-level testbench's
  build. They now run niced, four rows side by side instead of three.
* The netlist build takes half the cores and leaves ``PINMISSING`` off (see
  Netlist smoke test).

The compiler cache served 858 of 1,416 compilations in the run below. It
helps with Verilator's run-time library and the unit benches that are built
more than once, not with the planted top-level rows, because a changed
module changes how Verilator inlines and splits the whole design, so every
design file of the bench differs.

Both runs below were made on the shared 15-core machine with other work
running beside them (load average 12 to 110), with ``bash .ci/run`` in a
clean clone of commit 13fa1c8 with this change and an empty HOME. Every step
passed in both. Run A had the planted faults at the CI's own priority and
both bench builds side by side, and run B is the form described above. The
earlier figures come from clean-clone runs of commits cf40cdc and 96f59cf.

.. list-table::
   :header-rows: 1

   * - Step
     - cf40cdc (s)
     - 96f59cf (s)
     - run A (s)
     - run B (s)
     - run B (CPU s)
   * - whole ``.ci/run``
     - 1,715
     - 1,321
     - 1,152
     - 1,208
     - 11,456
   * - top-level testbench
     - 1,543
     - 1,142
     - 1,150
     - 1,206
     - 4,195
   * - planted faults
     - 1,293
     - 943
     - 755
     - 768
     - 3,129
   * - synthesis packed for the device
     - 366
     - 261
     - 320
     - 320
     - 281
   * - netlist smoke test
     - 911
     - 723
     - 729
     - 788
     - 1,207
   * - four-state runs
     - 458
     -
     - 491
     - 438
     - 619
   * - eth unit tests
     - 615
     -
     - 461
     - 419
     - 537
   * - rx unit tests
     - 369
     -
     - 273
     - 236
     - 336
   * - scan unit tests
     - 431
     -
     - 212
     - 215
     - 253
   * - ctrl unit tests
     - 185
     -
     - 116
     - 146
     - 227
   * - sdram unit tests and model checks
     - 138
     -
     - 90
     - 102
     - 174
   * - the other ten steps
     -
     -
     - 441
     - 494
     - 494

In run B the netlist smoke test spent 553 s in its Verilator build and 227 s
in simulation, and the top-level bench built in 299 s, then the store build
in 374 s. The first scenes, which ran beside the netlist build, the planted
faults and the unit tests, took about 600 s each, against one to three
minutes alone, so the top-level testbench stays the long pole and the CPU time
of the whole run, about 11,500 s, bounds it near 13 minutes on 15 idle cores.
We have not had the machine to ourselves, so the 15-minute aim is not shown,
and neither run is a figure for an idle machine. Still open: the top-level
scenes and the planted top-level rows are CPU-bound simulations that
scheduling cannot shorten, and the netlist's Verilator conversion (about
290 s) stays on the critical path.

With the segmented-detector scenes, the resend cut rows and the new planted
rows, a clean clone of commit 3c48f01 with an empty HOME passed ``bash
.ci/run`` in 1,140 s (19.0 minutes), 20 of 20 steps, run under ``nice -n
10`` beside four full-rate simulations: top-level testbench 1,138 s (4,538
CPU s), planted faults 978 s (5,435 CPU s), netlist smoke test 757 s
(1,163 CPU s) after synthesis in 325 s. The CI step of the release 1.1 run
took 1,419 s beside the four seeds of the release place and route. Neither
figure is for an idle machine.

Last run
--------

The lists were run on the RTL of commit 7ed1bb8 with every unit in place and
no stub, with the chips' clocks at their offsets. The CI list was run again
on the RTL of commit 645f9f1, with the frame store in the top level and the
SDRAM model on the pins. Of the long list only the two frame store scenes
were run on that RTL, and both passed (269 s and 351 s). The full-length runs
have not been repeated with the SDRAM model.

.. list-table::
   :header-rows: 1

   * - List
     - Passed
     - Failed
     - Wall time
   * - CI, with the planted faults, the host model cases, the comparison cases
       and both four-state runs
     - 49 of 50
     - store_hold
     - 18 minutes, three scenes side by side
   * - long
     - 14 of 14
     - none
     - 51 minutes, one scene at a time
   * - full-length runs (``runs/full_rate/``)
     - 3 of 3 in word mode, and two runs bit by bit
     - none
     - 58 minutes for a whole frame

In every scene of both lists the worst latency is 101.8 us or less, set by
the 100 us packet flush, except in store_readback (106.6 us) and
store_peak_long (102.3 us), where a flushed live packet waited for the resend
frame on the wire. The burst buffers held at most 259 of their 1,024
words, and the report, result and marker FIFOs one entry, with two exceptions
in the reset scenes.

* After the time reset of ``reset_time``, the new T0 closes every position
  that the first part left open at once. The scan retires one position every
  8 core_clk cycles, faster than the MAC sends, so the result FIFO fills (16 of
  16) and 148 results are counted as dropped (0x0420). The prefix comparison
  allows this, but the interface document describes that counter as results
  dropped while the MAC was in reset.
* In the first part of ``reset_core``, chip 3 dropped one block at its burst
  buffer while the core side was in reset. That part's counters are not
  compared.

The scenes for the report FIFO, the retrain, the time reset at peak load and
the resends were run later on the RTL of commit f1e34db, the six CI scenes
four side by side with ``run_scenes.py run`` and ``resend_idle_long`` alone
in word mode. The CI list as a whole was not run again on that RTL.

.. list-table::
   :header-rows: 1

   * - Scene
     - Result
     - Figures
   * - report_fifo
     - pass, 286 s
     - 18 failed blocks on every chip in six runs of three, 10 windows merged
       in every lane, 11 positions touched and all flagged, report FIFO fill 1
       of 16 on every chip
   * - retrain_mid_pass
     - pass, 322 s
     - pair back 163.0 us after detection, detection to lock 183.4 us, fault
       clear to lock 20.5 us, no link event on chips 0, 1 and 3
   * - reset_time_peak
     - pass, 378 s
     - 1,559 positions closed by the reset (and the boundary ones), all sent
       flagged, the last byte at most 300.6 us after the reset, 0x0420 zero
   * - resend_idle
     - pass, 300 s
     - 7.383 M results/s over five packets, the wire's figure
   * - resend_sdram_reset
     - pass, 281 s
     - resend stopped after 345 results, its last packet 98.8 us after the
       reset, 7.383 M results/s for the range served afterwards
   * - resend_eth_reset
     - pass, 344 s, run alone
     - 240 resent positions and 129 live results lost to the eth reset, the
       next request answered busy, 7.383 M results/s for the half frame
       served afterwards
   * - resend_idle_long
     - pass, 1,398 s in word mode
     - 65,536 results at 7.383 M results/s over 744 packets

Power-up training took 1,330 us in these runs, because a fault of the
phase monitor made chip 2's sweeps disagree. With the fault fixed the links
are up after about 400 us (release run, commit e5f5e81), and the six scenes
took 2 to 7 minutes each in the coverage run of that commit.

What the bench does not check
-----------------------------

* Timing of the pins. Every primitive model samples ideally, so setup, hold
  and the edge clock's real delay are left to the static timing of the
  routed design.
* The SDRAM pins beyond the budget's figures. The board model takes one
  delay per pin and corner, with no spread between the DQ lines, no jitter
  and the two corners never mixed, while the bus turnaround budget in the
  SDRAM unit note combines the memory's latest turn-off with our earliest
  turn-on.
* ARP, MDIO and frames that the image must drop (bad FCS, other addresses, a
  third waiting request). The eth unit's own tests cover them.
* The retrain's worst time. Every tap offset sees a clean eye in the
  primitive models, so ``retrain_mid_pass`` locks at the first offset tried
  after the pair returns, far below the specification's bound for a fault
  that clears in the middle of a pass.
* The register that folds failed-block windows in front of a full report
  FIFO. The specification derives at most one block report in the FIFO, and
  ``report_fifo`` saw one at most at the highest rate of failed blocks below
  the link-down rule, so no scene reaches the fold.
* The latency of resent results, and of results after a core or time reset,
  whose positions close by the reset rather than by the time base.
* The first-cycle access in the core domain is not placed on an exact cycle.
  The core reset relies on the streaming links.
* Cases the model leaves out, among them blocks cut short outside a link-down
  period and changes of configuration within one scene.
* The pins, the edge clock and the delay line taps in the full-length runs,
  which inject words behind the IDDRX2F.
