Design review
=============

The plan was reviewed against the requirements before design work, by
readings of normal operation, limits and error cases, and budgets. A second
reading of the plan added cases 12 to 17. Cases 18 to 20 were found while the
design was built, and cases 21 to 26 in the design and bring-up of the frame
store. Cases 27 to 35 come from a reading of the design before its release.
Cases 36 to 39 come from the review of the segmented-detector mode, and cases
40 to 48 from a second reading of release 1.0, at its ports and budgets,
and cases 49 and 50 from a reading of release 1.1.
Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that
covers it. A row whose test does not exist yet says so, and the known issues
in the README list it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Slots indexed by in-frame position. Back-to-back 16 x 16 frames at
       200 ns put positions k of three frames on one slot, a 1000 x 1000
       frame reuses slots of the previous frame's last 576 positions, and an
       abort does the same.
     - high
     - Slots, line ring and bucket ring are indexed by running counters that
       reset only with the core. Frame and position numbers serve only the
       result and the frame store.
     - model scene ``back_to_back`` (16 x 16 frames at 200 ns with an
       abort followed at once by a new frame) and ``large_frame``; top-level
       testbench scene ``back_to_back`` in CI, ``large_frame`` in the long
       list
   * - 2
     - Lateness decided by whether the position had retired when the event
       reached the accumulator, which depends on CRC block position and
       FIFO backlog that the model cannot know.
     - high
     - The rx unit stamps arrival and marks an event too late when the stamp
       minus its time exceeds 200 us, with guard band G. A binnable event
       that finds its position retired goes to the late-after-closure
       counter, which must stay zero.
     - model scene ``late_199_201``; top-level testbench scene
       ``late_199_201`` in CI with the late-after-closure counter checked at
       zero; rx unit test with the first and last events of every block 199
       and 201 us late
   * - 3
     - A link that never relocks taints an open window. After 2^35 ticks the
       signed difference wraps and positions retire unflagged.
     - high
     - A link-down level flags every position retired while down. Only
       closed windows are compared and each is dropped after H. The
       specification bounds every compared difference at 0.56 ms.
     - model scene ``link_down_wrap``; top-level scene ``link_down_wrap``
       (long list); scan unit test of the wrap
   * - 4
     - Retrain judged by CRC blocks alone takes 1.09 ms for one common tap
       sweep and 8.7 ms pair by pair.
     - high
     - Power-up training stores taps and phases. A retrain restores them,
       searches a common bit shift and a few taps with all pairs together,
       and finds the block boundary with a sliding-window CRC.
     - rx unit test of a dropped clock, a lost pair and a CRC run, with the
       detection-to-lock time printed; one rx bench case per row of the
       specification's retrain budget (27 to 463 us), each failing above
       1 ms; see also case 28
   * - 5
     - Frames stored in halves f mod 2. A small frame is overwritten 120 us
       after its last result, and 80 MB/s of resends cannot pass the wire at
       peak.
     - medium
     - Frame store as a ring of 2^21 results in the order they leave,
       addressed by the store's own writer position (case 21). The
       specification records the 38 MB/s left at peak.
     - SDRAM unit scenario ``readback``; top-level scene ``store_readback``
       (a 16 x 16 frame two frames back resent bit for bit) in CI, and
       ``store_peak_long`` (resends at peak live load, 2.58 M results/s) in
       the long list
   * - 6
     - A resend overtaken by the writer sends newer results under an old
       header, and ranges lost to a write FIFO overflow are resent as
       current.
     - medium
     - Every SDRAM read is checked against the writes already issued and a
       resend is cut short with its end position. A loss starts a new
       segment and only the newest segment of a frame is served, so the lost
       range is refused.
     - SDRAM unit scenarios ``overtake`` and ``hold_drop``; top-level scenes
       ``store_overtake`` (store of 2^10 results, cut at position 616) and
       ``store_hold`` (lost range and earlier positions refused) in CI,
       ``store_overtake_long`` in the long list
   * - 7
     - The 144-bit record has no room for a fifth ring. 150 bits need a ninth
       column and 8 more block RAMs.
     - low
     - Only the result format keeps room for ring 4. The fifth-ring change
       widens the record to 151 bits, which synthesis maps to 17 block RAMs
       of 2048 x 9 bits a bank, 4 more in all.
     - release 1.1 run: 175 of 208 block RAMs, 57 multipliers, every clock
       met on four seeds, worst core_clk path 9.97 ns on seed 1 outside the
       bank (``runs/release-1.1.md``)
   * - 8
     - Block RAM per unit did not close. The lane's mask takes its whole
       share, and a reciprocal table for counts up to 11,950 needs 16 block
       RAMs.
     - low
     - Normalized reciprocal with one Newton step and a multiply-back, rings
       budgeted per lane. Our own count with full 36-bit line starts is in
       the rates section of the README.
     - first and second full place and route, block RAM and multipliers per
       unit in the run records under ``runs/pnr``
   * - 9
     - 1,024-tick buckets give a 4-column scan at 200 ns with 0.5 us
       flyback the wrong line.
     - low
     - 128-tick buckets, at most one line start per bucket, the start offset
       inside the bucket kept in the entry.
     - model scene ``four_columns``; top-level scene ``four_columns`` (long
       list); lane unit test
   * - 10
     - The SDRAM cannot sit on the bottom banks at 3.3 V: bank 4 and bank 8
       have far fewer pins than its 56.
     - high
     - SDRAM and PHY share the top banks. The conflict stays in the known
       issues for the board team.
     - ``scripts/check_lpf.py`` against the Trellis package data, with a
       bad copy per rule
   * - 11
     - 15,000 edge events in one position wrap a 32-bit sum.
     - medium
     - Sums saturate with a sticky flag that reaches the result.
     - model scene ``edge_burst``; acc unit test of 15,000 edge events into
       one slot; top-level scene ``edge_burst`` (long list)
   * - 12
     - Line stamps kept as 20 bits. On a line longer than 2^20 ticks
       (1.64 ms, any 1024-column line above 1.6 us dwell) the column
       difference wraps, so an event in column 100 at 50 us dwell lands in
       column 1, which retired long ago. Most of the line is lost unflagged.
     - high
     - The lane keeps 26 bits of the line start and the bucket entry's
       valid bit bounds t - S below the line length plus one bucket, so the
       difference never wraps on the longest line (51.2 ms).
     - model scene ``long_line``; lane unit test of column 100; top-level
       scene ``long_line`` (long list)
   * - 13
     - Line chosen from the raw marker stamps with the offset subtracted
       later. With a 3 us offset and 2 us flyback the last 1 us of each line
       selects the next line and its events are dropped as flyback.
     - high
     - The scan unit adds the offset to each marker before it writes the
       rings, so selection, column and closure share one line start.
     - model scene ``offset``; lane unit test; top-level scene ``offset``
       (long list)
   * - 14
     - An abort in mid-line leaves later columns reserved. Retirement in
       order then blocks the next frame, or a new frame numbered after the
       last opened column takes old events.
     - high
     - The abort writes the number of opened columns into the line's ring
       entry. The lanes count events beyond it as outside and the next line's
       base follows it.
     - model scenes ``abort_50us`` and ``abort_200ns``; scan unit test;
       top-level scenes of the same names (long list)
   * - 15
     - Taint windows are dropped only by retirement, so with no scan running
       they fill the list, and after 53.7 s they alias onto new positions.
     - medium
     - Windows are dropped by the time base after H, scan or not. A full list
       merges the new window into the newest, which only flags more.
     - model scene ``idle_crc``; scan unit test with the time base preloaded;
       top-level scene ``idle_crc`` (long list). The slot protocol model found
       that a merged window can still wrap; its start is now clipped
   * - 16
     - A core reset leaves partial sums in the slots of open positions, and
       later frames add to them with no flag.
     - high
     - After a core reset every slot of every bank is written to zero and the
       rings invalidated before markers or events are taken.
     - acc unit test ``reset_mid_traffic`` (every slot read back as zero);
       lane unit test of a reset in mid-traffic; top-level scene
       ``reset_core`` in CI
   * - 17
     - A result packet spans two frames when the next frame starts within
       100 us, and the host numbers the new frame's results as the old
       frame's.
     - medium
     - A packet is also closed when the frame number changes or the position
       does not follow the last, so every packet holds consecutive positions
       of one frame.
     - eth unit test of the frame change after 65,560 results and of the
       position gap; model scene ``frame_straddle``; top-level scene
       ``frame_straddle`` (long list)
   * - 18
     - A link that fails single blocks, never four in a row, keeps the taint
       list full. Each merge keeps the oldest start, which falls behind until
       its difference to the time base wraps after 53.7 s, and positions that
       lost events retire unflagged.
     - high
     - The start of a merged window is clipped to now - H, before which no
       unretired position can lie.
     - the slot protocol model's variant ``slot_merged_window_unclipped``,
       which fails without the clip; scan unit tests rerun with it
   * - 19
     - Two geared receivers on one side cannot be packed by nextpnr 0.11.1,
       which gives the first edge clock promoted in every bank index 0, so
       both ask for the same divider.
     - high
     - Chips 0 and 2 lend data pair 7 to the partner bank of their side, so
       chips 1 and 3 get the second edge clock and divider.
     - pin check ``edge-clocks``; the gearing build of all four chips in the
       pin check tests; the full place and route
   * - 20
     - At a relock the receive unit raised the link level before it sent the
       relock window, and the scan unit needs one pass of its taint list to
       see a window. A position that retired in the gap of about 11 cycles
       after a dropped clock longer than W left with lost events and no flag.
     - high
     - The relock window goes out first and the level rises 16 core_clk
       cycles later.
     - top-level scene ``relock_long`` (long list), which failed before the
       fix
   * - 21
     - A store addressed by the core's sequence number. A core reset restarts
       the sequence, line and frame counters, so the next results overwrite
       the newest ones held and a resend of an older frame returns newer
       results.
     - high
     - The store counts its own writer position, which only an SDRAM reset
       clears, and maps frame and position to it through segments.
     - SDRAM unit scenario ``core_reset``; top-level scene ``reset_core``
       with the SDRAM model attached
   * - 22
     - A frame table with one entry for every frame held. At 16 x 16 and
       200 ns the ring holds 8,192 frames, and a table of their starts and
       lengths needs about 45 block RAMs against the unit's 6.
     - medium
     - 512 entries indexed by frame number mod 512, each tagged with the full
       number. Small frames older than 512 frame numbers are refused although
       the ring still holds them, as the specification says.
     - SDRAM unit scenario ``aliasing``
   * - 23
     - One burst of four words per turn between writer and reader. With a
       row change on every turn the bus carries data in 8 of about 17
       cycles, under half of 400 MB/s against the 70% asked for.
     - medium
     - Rows stay open in all four banks and each side keeps the bus for a
       run of bursts while it has work.
     - SDRAM unit scenario ``efficiency`` (both ports saturated, fails below
       70%)
   * - 24
     - Read data captured on the falling edge of the internal clock, which
       ideal pins favour. With the I/O delays of the speed 8 device the
       capture misses setup by 1.6 ns at the slow corner.
     - medium
     - Rising-edge capture behind 80 DELAYF taps on every DQ input on the
       board. The simulations keep ideal pins and the falling-edge setting,
       so the board setting rests on the I/O budget alone.
     - budget in the SDRAM unit note; not simulated (known issue)
   * - 25
     - A PRECHARGE issued two cycles into a read burst of the same bank, seen
       when an eth reset cut a resend short.
     - medium
     - Row commands wait two cycles after the last READ or WRITE of their
       bank.
     - SDRAM unit scenario ``eth_reset``, which failed before the fix; the
       SDRAM model stops on the early precharge
   * - 26
     - A resend request that meets an SDRAM reset is never answered, and the
       register bridge, which waits for the answer, blocks every later
       register access, including the soft reset that would clear it.
     - high
     - The request stays pending through the reset and is decided after it,
       so every request gets exactly one status.
     - SDRAM unit scenario ``sdram_reset``; top-level scene ``reset_sdram``
       (a request held at the store through the end of the reset)
   * - 27
     - A run of CRC failures while the training controller waits to send a
       window could fill the 16-entry report FIFO, and a report that found it
       full was dropped without a count. Its block's taint window never
       reached the scan unit, so a position could leave short without its
       incomplete flag.
     - high
     - The specification derives at most one block report in the FIFO. The
       register in front of it keeps a report that meets a full FIFO and
       folds every later failed-block window into it, so no window is lost.
     - rx unit bench of the report register (random FIFO stalls up to 18,000
       cycles, three planted faults); top-level scene ``report_fifo`` (runs
       of three failed blocks on all four chips, every touched position
       flagged, fill printed); planted fault m021
   * - 28
     - A retrain could exceed 1 ms: three failed passes fell back to the
       unbounded power-up sweep, and a pair back in the middle of the
       power-up sweep could leave a poor centre tap. The centre of a run cut
       by tap 0 was also off by up to 6 taps, so a 9-tap drift with a 12-tap
       eye never relocked.
     - high
     - The common shift is found from the CRC word's sync half at all eight
       shifts at once, passes over nine tap offsets repeat while the fault
       lasts, power-up sweeps repeat until two agree, cut runs take their
       centre from the widest whole run, and offsets other than 0 are probed
       before one is kept. Budget 27 to 463 us.
     - rx bench cases ``retrain/*`` (fault gone at detection, four failed
       blocks, fault clearing mid-pass, drift of 9 taps with 12- and 15-tap
       eyes, pair back mid power-up, clock back with another shift, dead
       clock), each failing above 1 ms; top-level scene ``retrain_mid_pass``
   * - 29
     - A time_clk reset closes up to 1,615 positions at 11.25 M/s, faster
       than the wire drains them, and the 16-entry result crossing dropped
       the excess, leaving holes in the frame and the frame store.
     - high
     - A 2,048-result queue on eth_clk behind the crossing; the worst backlog
       is 903 with the wire running and 1,871 without.
     - eth unit scenario ``burst`` (drops 502 on the old RTL); top-level
       scene ``reset_time_peak`` (every closed position sent and flagged,
       0x0420 zero)
   * - 30
     - The power-up sweep took a straddled CRC byte that matched the idle byte
       at a wrong rotation as the pair's rotation, so every later byte of
       that tap counted as a miss and split the pair's run. In the top-level
       bench the sweeps then disagreed for 1.3 ms.
     - medium
     - The phase monitor takes a pair's rotation from two bytes in a row
       that agree.
     - top-level bench: links up 401 us after power-up (1,330 us before);
       rx unit bench power-up and retrain cases
   * - 31
     - Resends were run at the top level only beside peak live load: no run
       at wire speed with no live load, none with an SDRAM or Ethernet reset
       in the middle of a resend.
     - medium
     - No design change.
     - top-level scenes ``resend_idle`` (7.383 M results/s, the wire's rate),
       ``resend_sdram_reset`` and ``resend_eth_reset``, and
       ``resend_idle_long`` in the long list
   * - 32
     - The frame store's request rules (one request at a time, busy, the
       writer overtaking a resend, cut and refused ranges, the end marker,
       resets meeting a request) were never model-checked.
     - medium
     - Rumur model of the request and answer messages with the writer and
       both resets. It found that the Ethernet side's wait after its reset
       holds by five cycles only; the specification states the decisions.
     - ``make model`` (frame store model, five broken variants rejected);
       SDRAM unit scenario ``restart_wait`` (fails with a wait of 10 cycles)
   * - 33
     - The rate runs used 59.4 M events/s a chip, below the link's own peak
       of 59.77 M/s in which every word slot carries an event.
     - medium
     - No design change.
     - ``make full-rate`` run ``full_rate_link_peak`` (every slot of all four
       links filled, chip clocks at their ppm offsets)
   * - 34
     - Every simulation captured SDRAM reads on the falling edge with ideal
       pins, while the image ships the rising-edge capture behind 80 DELAYF
       taps, which no simulation ran.
     - medium
     - The top-level bench puts the I/O budget's pin delays between the
       image and the memory at the slow or fast corner and checks the
       IDDRX1F setup and hold of every read word.
     - top-level scenes with the SDRAM at the slow corner (least setup
       1.10 ns) and the fast corner (least hold 1.44 ns); ``plant_read_hold``
       (0 taps) must fail on hold
   * - 35
     - The accumulator's forwarding select of lane 0 was placed 107 columns
       from the bank it steers, leaving 0.06 ns of core_clk slack, and the
       receive logic spread over the lower half of the die.
     - medium
     - Each chip's block RAMs and multipliers are held in the quadrant beside
       its pins (floorplan).
     - place and route of the same netlist with and without the floorplan on
       four seeds (worst core_clk 90.51 to 93.86 MHz, longest net on a
       worst core_clk path 54 columns)
   * - 36
     - The mode or the ring 4 bounds written between two frames. A write taken
       once the last position had ended would classify the previous frame's
       late events, up to 200 us later, under the new setting, and a merge
       that gated ring 4 by the live mode bit would clear it on positions
       retiring after the write.
     - medium
     - The mode and the ring 4 bounds are configuration registers, refused
       while the scan is busy, and busy holds until every opened position has
       retired. The merge takes ring 4 from the records only.
     - top-level scene ``mode_switch`` (write repeated until the first entry
       that is taken, earlier writes refused with status 2, the first frame's
       late and too-late events still arriving); model tests of the switch
   * - 37
     - The register file's read mux was the worst core_clk path of release
       1.0 (10.42 ns of 11.11 ns on seed 1), and the change adds three words
       to it.
     - medium
     - The read data is registered behind a first mux level per block of 16
       words, and the second level is an AND-OR of registered words.
     - register file out of context, 161.3 to 168.4 MHz against 120 on
       three seeds (``runs/ooc/ctrl.txt``); release place and route of the
       fifth-ring image on four seeds, where no worst core_clk path runs
       through the register file (seed 1: 9.97 ns in the scan unit against
       10.42 ns through the read mux in release 1.0)
   * - 38
     - Every reply with the mode off was to match release 1.0, yet a read of
       the version register or of a new address must differ, so every scene
       that reads them would fail by design.
     - low
     - The rule covers results, counters and result packets. ``VERSION`` and
       the three new addresses are the stated exceptions.
     - every existing top-level scene with the mode off and the version reply
       updated; model test of per-scene digests against the release 1.0 model
   * - 39
     - A classifier written with inner <= R2 <= outer passes every event at
       inner and at outer minus one. Ring 4 never exceeds the count, so a
       fault that drops its clamp from the saturated flag cannot be seen.
     - low
     - Events at inner minus one, inner, outer minus one and outer of ring 4
       in both modes. The ring 4 clamp fault is equivalent if drawn.
     - lane unit cases ``ring4_edges`` and ``ring4_edges_full_rate`` (13 bound
       pairs, both modes); top-level scenes ``ring4_edges_on`` and
       ``ring4_edges_off``
   * - 40
     - The four receive clock lines of the LPF named nets that synthesis never
       creates (``chipk_rx_clk``). nextpnr skipped them with a warning, and
       the receive clocks were timed only at the frequency it derived through
       CLKDIVF. A planted fault on such a line was caught only by the text
       check of the LPF.
     - medium
     - The lines name ``path[k].rx_clk``. ``scripts/check_clocks.py`` reads
       the applied and derived clock constraints from the nextpnr log and
       fails pack, place and route and the release report on a skipped line
       or a clock off the clock plan.
     - ``tests/scripts/test_check_clocks.py`` (a real pack log with the old
       lines fails on all four); planted row m022, a frequency change caught
       by ``make pack``
   * - 41
     - The training accepted an eye of 12 taps, which leaves -13 ps against
       the LVDS budget's assumed drift, so the image could lock onto an eye
       its own budget says will fail.
     - high
     - The training refuses an eye below 19 taps. A 19-tap eye keeps 7.5 ps
       at the budget's short-tap corner and 75 ps at nominal taps. A refused
       eye leaves the link down, so its positions are flagged, and the
       training keeps sweeping.
     - rx bench cases ``eye_below_threshold`` and ``eye_at_threshold``
       (locks and holds at +150 and -150 ps, relocks after a retrain);
       planted row m027
   * - 42
     - The RGMII receive capture keeps 0.02 ns of setup on an assumed minimum
       clock insertion of 2.0 ns that no tool of the flow reports.
     - medium
     - Not fixed. Three capture schemes were worked through with the budget's
       figures (delay on the data, 12 taps of delay on RXC, a PLL capture
       clock), and none keeps 0.25 ns on both sides. The best, a delay on
       RXC, gives 0.23 ns either side and takes the clock off its dedicated
       path.
     - I/O budget (RGMII receive) with the three schemes; the packing of a
       delayed RXC checked by ``make -C tests/eth delay-probe``
   * - 43
     - ``N_COLS``, ``N_LINES``, ``DWELL`` and ``OFFSET`` took any value. A
       dwell under 128 ticks breaks the rule of one line start per bucket,
       and positions are binned wrong without a flag.
     - high
     - A write outside the register's range is refused with status 4 and
       changes nothing. Busy (status 2) comes first.
     - register file unit case ``range_checks`` (each bound and one past);
       top-level scene ``range_checks``
   * - 44
     - A resend request cut off by an Ethernet reset could still be accepted
       and run, sending packets that no reply announced.
     - medium
     - A resend runs only after its accepted reply has left. The Ethernet
       unit commits the request with a toggle at the reply's last byte, and
       the store reads it three cycles after the level falls.
     - SDRAM unit scenario ``cut_request``; top-level scenes
       ``resend_cut_eth_reset`` and ``resend_cut_last_byte`` (long list);
       frame store model with the commit phase and five broken variants
   * - 45
     - Two faults in the scan unit's bucket writer (the head test one tick
       short, the far test off by half a ring) passed every simulation case.
     - low
     - No design change.
     - scan case ``head_edge`` fails on the head test fault (planted row
       m029). The far test fault needs ``now`` to jump while the time base
       stays valid, which the time base never does, so it is still seen only
       by the equivalence run (README known issues)
   * - 46
     - The slot model needed about 275 s of its 300 s limit on a loaded
       machine, and one broken variant ran out of its 600 s limit.
     - low
     - The slot model's lane 1 carries no events. Every model and variant
       now finishes within half its limit beside a CI run.
     - ``make model`` and ``make -C formal/rumur bad`` (``doc/rumur.rst``)
   * - 47
     - The stamp words could be read torn, both store registers read 0 during
       a core reset, ``STORE_OLDEST`` read 0 for 2^21 results after the
       writer wrapped, and an Ethernet soft reset written over Ethernet is
       never answered.
     - low
     - Each stamp's high word is latched on its low-word read. The store
       registers follow the writer through a core reset. ``STORE_OLDEST``
       keeps a flag of a full store. The unanswered soft reset is stated as
       the rule, because the reply cannot leave a unit that is being reset.
     - register file unit cases; SDRAM unit scenario ``oldest_wrap``; the
       soft reset rule has no test over Ethernet (README known issues)
   * - 48
     - CI took 22 to 29 minutes from a clean clone, against twenty.
     - low
     - Steps start longest first, the netlist step starts as soon as
       synthesis passes, Verilator builds share a compiler cache, the host
       checks bench builds without optimisation and the planted faults run
       four at a time.
     - clean-clone ``.ci/run`` timed in the README
   * - 49
     - After power-up, a core reset or a T0 that cut a line whose start the
       bucket writer had not reached, the first line's events between its
       start and the end of its bucket were counted outside and lost without
       a flag. The writer's restart kept its old line, so the lane read the
       wrong line L + 1.
     - high
     - The restart sets the entry's line to one below the next line it
       fetches. The scan checker now checks the line field of every entry
       whose next line starts inside the bucket.
     - scan case ``restart_lines`` and planted fault
       ``restart_keeps_old_line``; top-level scenes ``bucket_restart_core``
       and ``bucket_restart_t0``
   * - 50
     - The crossing report ran outside the release flow, so a crossing
       without a class or a missed bound would not stop a release.
     - medium
     - ``make pnr-release`` runs it on every seed's routed report and fails
       a seed on a crossing without a class, a missed bound or a report it
       cannot read. The summary carries the committed seed's figures.
     - ``tests/scripts/test_pnr_report.py`` (a release with an unclassified
       crossing on the committed seed fails); release run record
