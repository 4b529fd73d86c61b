# pothos-stem

Production FPGA image of a 4D-STEM center-of-mass processor on a Lattice
LFE5U-85F-8BG554. Four detector chips send clustered electron events over 32
LVDS pairs. The image bins each event into its scan position, corrects the
elliptical distortion, accumulates count, sums and ring counts, merges the
four lanes, divides, removes the descan, rotates, and sends each 16-byte
result over gigabit Ethernet, with a copy in an SDR SDRAM frame store that
serves resend requests.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, rules, arithmetic, budgets and resets that verification needs |
| `doc/interface.rst` | top-level ports, host protocol, register map, where requests meet |
| `doc/pinout.rst` | bank and pin plan, PCLK, GPLL and edge-clock use |
| `doc/clocks.rst` | clock and reset plan, list of crossings |
| `doc/floorplan.rst` | fixed sites, where each unit sits and the constraints that hold it |
| `doc/design_review.rst` | design review findings, fixes and the test or run that covers each |
| `doc/rx.rst`, `lane.rst`, `acc.rst`, `scan.rst`, `merge.rst`, `sdram.rst`, `eth.rst`, `ctrl.rst` | unit notes; the SDRAM note holds the SDRAM I/O budget |
| `doc/io_timing.rst` | timing budgets of the pins that nextpnr does not time |
| `doc/model.rst`, `doc/rumur.rst`, `doc/testbench.rst`, `doc/primitives.rst`, `doc/sdram_model.rst`, `doc/mutants.rst` | model, model checking, testbench, primitive models, SDRAM model, planted faults |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one folder per unit, `rtl/top` for the top level and I/O cells |
| `sim/primitives/` | simulation models of the ECP5 I/O and clock primitives |
| `sim/sdram_model.sv` | SDRAM model that stops on every timing or protocol violation |
| `model/` | bit-exact model, double-precision reference, scene generator (Python, NumPy) |
| `formal/rumur/` | Rumur models of the slot protocol and the accumulator pipeline |
| `constraints/` | LPF and the frozen pin table |
| `flow/` | synthesis script, lint waivers, the SDRAM unit's out-of-context flow |
| `tests/` | unit testbenches, model tests, top-level testbench; inputs in `tests/cases/` |
| `runs/` | figures and short records of the runs that decided something |

## Build and test

Everything is built under `build/`, which is not committed. Make it a link to
a folder outside the checkout, or let the first command create it. The tools
are Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog
and Python 3 with NumPy and pytest.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the checks side by side and ends with one `N passed, N failed` line.

| Target | What it does |
|---|---|
| `make ci` | pin and hold checks, primitive models, unit tests, SDRAM model checks, model tests, planted faults, lint, top-level testbench, four-state runs, synthesis packed for the device and the smoke test on its netlist |
| `make lint` | Verilator lint of the whole design |
| `make synth` | synthesis of the whole design (`synth_ecp5 -nowidelut`) |
| `make pack` | synthesis and `nextpnr-ecp5 --pack-only` with the LPF |
| `make pnr SEED=n` | place and route, fails when a clock misses |
| `make pnr-explore SEED=n` | exploratory place and route with `--timing-allow-fail`, never used for figures |
| `make pnr-release` | release place and route with the floorplan: seeds 1 to 4 side by side without allow-fail, the crossing report on each seed's routed report, one summary of all four, fails unless seed 1 and one other meet every clock and hold and have every crossing classified and within its bound |
| `make bitstream` | `ecppack` of seed 1 of the release place and route (the bitstream is not committed) |
| `make model` | the three Rumur models (outside CI, needs the Debian package rumur); `make model-variants` runs their broken variants and the Makefile's self-test |
| `make full-frame` | one 1024 x 1024 frame at 200 ns through the model, with the segmented-detector mode off and on |
| `make full-rate` | whole frames at the stated rates through the top-level testbench (outside CI, hours) |
| `make ooc` | out-of-context place and route of every unit, three seeds each |
| `make pnr-explore-seeds` | the whole design on seeds 1 to 4 side by side |
| `make coverage` | line coverage of the RTL under the top-level testbench |
| `make results` | every result above from a clean checkout: Rumur models and synthesis first, then CI beside the release place and route, then the rest; each step's log and wall time in `build/results` |

Each unit has its own `make -C tests/<unit> test` and `ooc` target.

## Status

The figures come from the release run of commit 4ec033f (`make results` from
a clean checkout with an empty build folder and an empty HOME,
`runs/release-1.1.1.md`), except where a row names another run. They were
made with the tools listed above; nothing has run on hardware.

### Release 1.1.1

Commit 4ec033f is release 1.1.1. The bucket writer now finds the first line
after power-up, a core reset or a T0 that cut a pending line, whose events
between its start and the end of its bucket release 1.1 counted outside.
The release place and route runs the crossing report on every seed and
fails on a crossing without a class or a missed bound. The `VERSION`
register still reads 0x00010001. Every step of the release run passed.

| Requirement | State | Figure and where it comes from |
|---|---|---|
| every clock met on the committed seed and one of three others, all four reported, no allow-fail | met | `make pnr-release` with the floorplan: seeds 1, 2 and 3 meet every clock and hold, seed 4 misses time_clk (155.30 MHz); core_clk 90.02, 96.82, 105.98 and 99.79 MHz against 90, time_clk 178.48, 192.09, 176.40 and 155.30 against 160, sdram_clk 117.32 to 123.82 against 100, rx_clk 133.46 to 166.47 against 120, eth_tx_clk 141.42 to 161.19 and eth_rx_clk 184.06 to 217.53 against 125 |
| every LPF clock line applied | met | no clock constraint skipped on any seed; `make pack`, `make pnr` and the release report fail on a skipped line or a clock off the plan |
| hold met | met between registers of one clock | no hold violation on any of the four seeds; pins, edge-clocked receive groups and PLL phases rest on budgets with assumed figures (`doc/io_timing.rst`, `doc/sdram.rst`) |
| every port with pin and I/O standard | met | 116 port bits on 153 balls, 14 checks against the Trellis package data (`scripts/check_lpf.py`) |
| every crossing listed, synchronized and bounded in routed delays | met | checked by `make pnr-release` on every seed: 220 crossing groups, 58 bounded and met (worst Gray skew 1.95 ns against 6.25 ns), 162 each with the class that needs no bound, none without a class (`doc/clocks.rst`); the release fails on a crossing without a class or a missed bound (`tests/scripts/test_pnr_report.py`) |
| each external interface has a timing budget, assumed figures marked | met, one margin short | LVDS, RGMII both ways, SDRAM, markers and T0; the RGMII receive side keeps 0.02 ns, see known issues |
| RTL matches the model bit for bit | met on every scene | top-level CI list 65 passed, 0 failed; every release 1.0 scene with the mode off, six scenes of the mode and the range checks, and the first line after each restart of the bucket writer (`bucket_restart_core`, `bucket_restart_t0`) |
| mode off gives release 1.0 results | met | model digests of every CI, long and full-size scene equal to the release 1.0 model's (`tests/model/test_release_identity.py`, full-size scenes outside CI) |
| model within 1/256 pixel of the double-precision reference | met | worst 0.001521 px on a full 1024 x 1024 frame with the mode off and on (`make full-frame`) |
| too-late events counted, never binned | met | model tests and the `late_199_201` and `mode_switch` scenes, late-after-closure counter zero |
| retrain within 1 ms | met | budget 27 to 463 us (`doc/specification.rst`); rx bench cases 21.7 to 298.8 us after detection; `retrain_mid_pass` 226.1 us from detection at the top level |
| eye the training accepts keeps margin | met | 19 taps, 7.5 ps at the budget's shortest tap and 75 ps at nominal taps; rx cases `eye_below_threshold` (refused, link down) and `eye_at_threshold` (locks, holds at +150 and -150 ps) |
| results within 1 ms of closure | met in every top-level scene | worst 101.9 us from a position's closure to its last byte on the RGMII pins; after a time_clk reset at peak load, 1,559 positions closed at once, all sent and flagged, worst 300.6 us from the reset, none dropped |
| 200 M events/s sustained | met in word-injection runs | whole 1024 x 1024 frames at 200 ns, every result bit-exact, every drop counter zero, the frame store written and checked, 4.976 M results/s (79.6 MB/s) on the RGMII pins: every word slot of all four links full with the segmented-detector mode on (239.1 M events/s), 237.6 M/s Poisson and 200 M/s uneven with it off; 50 us dwell with the mode on, 13,824 events in one position and lane (`runs/full_rate/record.md`, release 1.1.1 run); pins driven bit by bit only on 32 lines and the 50 us run of earlier commits |
| no position silently short | met | failed-block windows never lost (`report_fifo`); an eye below the threshold leaves the link down and its positions flagged |
| drifting clocks | met in CI | chip clocks at +100, -100, +50 and -50 ppm and the PHY clock offset in every scene; burst buffers at most 258 of 1,024 words |
| SDRAM frame store and resend | met | SDRAM model checks, unit bench and top-level scenes with the board's read capture at two corners; resends at the wire's 7.383 M results/s with no live load; a resend cut by an Ethernet reset before its reply has left never runs (`resend_cut_eth_reset`, long list) |
| Rumur models | met | slot protocol 866,518 states in 2 s, accumulator pipeline 498,104 in 8 s, frame store with the resend commit 10,518,906 in 12 s; 24 broken variants rejected, the longest in 12 s |
| planted faults caught by CI | met | 29 rows; 25 caught, none survived, one equivalent, one unbuilt, two lines gone (`doc/mutants.rst`) |
| testbench covers 90% of the RTL's lines | met | 95.5% (1,824 of 1,910 line points) over the 26 CI scenes (`runs/coverage.txt`) |
| smoke test on the synthesized netlist | met | 264 results bit-exact on the netlist with the mode on, in CI |
| four-state run shows no unknown control output after reset | met | two Icarus runs with traffic, the mode on and every domain's reset, 0 unknown outputs on 18 ports, in CI |
| bitstream packs | met | 2,333,375 bytes from seed 1 of the release run (`make bitstream`), not committed |
| CI within twenty minutes | met on a shared machine | 1,065 s (17.8 minutes) as the release run's CI step beside the release place and route, 20 passed; `.ci/run` from a clean clone of commit 4ec033f with an empty HOME, beside the four full-rate simulations: 20 passed, 1,041 s (17.4 minutes). Not measured on an idle machine (`doc/testbench.rst`, CI run time) |

Resources on seed 1 of the release run: 42,789 LUT4 (51%), 42,301
flip-flops, 175 of 208 block RAMs, 57 of 156 multipliers; per unit in
`runs/release-1.1.1.md`.

### Release 1.1

Commit 05f7140 was release 1.1 (`runs/release-1.1.md`). It adds the
segmented-detector mode with a fifth annular ring (`DETECTOR_MODE`, `RING_INNER4`, `RING_OUTER4`, `VERSION`
0x00010001). With the mode off every result, counter and result packet is the
one release 1.0 gives. It also refuses out-of-range scan sizes with status 4,
refuses an LVDS eye narrower than 19 taps, runs a resend only after its
accepted reply has left, and checks that nextpnr applies every clock line of
the LPF. Every step of the release run passed except the full-rate runs,
whose result files lost data when the machine's disk filled during the run.
They passed when run again on the same clone.

### Release 1.0

Commit e5f5e81 was release 1.0 (`runs/release-1.0.md`). Its CI step ran out
of its time limit beside the other release steps and passed alone on the
same clone.

## Known issues

* The requirements put the SDRAM on the bottom of the board. The bottom banks
  have 27 user pins against 56, so the SDRAM shares the top banks with the PHY
  (design review case 10). The board team has to accept this.
* The SDRAM part is not named yet. Its figures, the PHY's and the detector
  head's are assumptions. The I/O budgets that use them leave 0.8 ns of setup
  margin on the SDRAM read capture at the slow corner and 7.5 ps on an LVDS
  pair with the smallest eye the training accepts (19 taps at the budget's
  shortest tap step, for the eye as the sweep measures it, so not a margin at
  a stated bit error ratio) (`doc/io_timing.rst`, `doc/sdram.rst`).
* Not met: the RGMII receive capture keeps 0.02 ns of setup, on an assumed
  minimum clock insertion of 2.0 ns that no tool of the flow reports, against
  the 0.25 ns asked for on both sides. Three capture schemes were worked
  through with the budget's figures: a delay on RXD and RX_CTL moves the
  sampling point the wrong way, 12 taps of delay on RXC give at best 0.23 ns
  either side and take RXC off its dedicated clock path, and RXC's pin is not
  a PLL input. The budget's window leaves 0.25 ns on both sides only if the
  added delay varies by less than 0.14 ns (`doc/io_timing.rst`, RGMII
  receive).
* In the rx bench, a pair at 19 taps with the budget's shortest tap step
  (17.5 ps) measured 17 to 18 taps in most sweeps and never locked. An eye
  that narrows after power-up is never refused, because a retrain does not
  sweep.
* The top-level bench runs the board's SDRAM read capture (rising edge
  behind 80 DELAYF taps) with the I/O budget's assumed pin delays, one per
  pin, at the slow or fast corner per scene. The SDRAM unit bench still uses
  ideal pins and the falling-edge setting.
* Chips 0 and 2 each put one data pair in the partner bank of their side, so
  that nextpnr 0.11.1 gives the second chip of each side the second edge clock
  and divider. nextpnr ignores a BEL attribute on these cells, so the sites
  cannot be locked; `flow/floorplan.py` checks them before placement and stops
  the run when they differ (`doc/floorplan.rst`).
* The primitive simulation models were written without the complete vendor
  documents; their latencies and the DELAYF step are assumptions
  (`doc/primitives.rst`). The receive path is tested against these models
  only. Yosys ships no simulation model of DP16KD and MULT18X18D, so the
  netlist smoke test uses our own models of the modes the netlist uses.
* A retrain recovers a common drift of up to 9 taps. A drift of one pair
  alone by half a bit or more is found again only by the power-up training,
  and a lock at an outer tap offset keeps less margin until the next
  retrain. The worst retrain of the budget (463 us) is derived; the longest
  measured is 298.8 us after detection (`doc/rx.rst`).
* nextpnr checks hold only between registers of one clock and takes the
  global clock network as free of skew.
* The frame store serves only the newest segment of a frame and the latest
  512 frame numbers, as the specification says; older data still in the ring
  is refused. The 32-bit writer position wraps after 2^32 results (about
  14.3 minutes at peak), after which a stale frame table entry or a resend
  stalled for 2^32 writes could pass the store's checks; the specification
  states this as a limit.
* An Ethernet soft reset written over Ethernet is never answered. That is
  the stated rule (`doc/interface.rst`), because the reply cannot leave a
  unit that is being reset, and no test writes the command over Ethernet:
  the top-level bench forces the soft reset at the register file's output.
* The resend commit reads its toggle three sdram_clk cycles after the level
  falls, which the frame store model shows is needed for one cycle of skew
  between the two synchronizers. The benches' synchronizers have no skew, so
  no simulation fails with a shorter wait. The SDRAM reset must outlast the
  answer crossing to the Ethernet unit; the soft reset does (about 18
  sdram_clk cycles), and nothing simulates that bound.
* `tests/top/check_store.py` handles one Ethernet reset per scene, so the
  cut at the reply's last byte runs as a scene of its own. The window between
  the reply's commit and its last byte leaving the pins was probed at one
  offset.
* While a resend runs, a time-base flush can drop up to about 30 results from
  the frame store (counted at 0x0448), by arithmetic; not simulated. Lines cut
  short at the minimum dwell can close positions faster than the wire for long
  enough to fill the Ethernet queue; such results are dropped and counted at
  0x0420.
* Block RAM use is 175 of 208 against the plan's 130 to 140; the Ethernet
  unit's 2,048-result queue takes 19. Each accumulator bank holds its 151-bit
  record in 17 block RAMs of 2048 x 9 bits, one fewer than the plan's nine
  columns of 18 bits. The receive unit, the scan unit, the
  register file and the Ethernet unit are over their LUT estimates, and the
  lanes and accumulators well under theirs.
* The Rumur models are cut down (`doc/rumur.rst`): one faulting lane, which
  alone carries events, and one event per position in the slot model, two
  slots in the pipeline model, one tracked resend, four writes and two resets
  of each domain in the frame store model, whose commit phase has one-stage
  synchronizers and untimed eth_clk waits.
* The full-length runs inject words behind the IDDRX2F; the pins were driven
  bit by bit only on a band of 32 lines and on the 50 us run, because a whole
  frame bit by bit takes about four hours.
* The netlist smoke test covers traffic, register reads and results; no
  stops, resets or resends run on the netlist. In the four-state run the
  Ethernet reset now waits for a gap on the wire, because a frame cut by it
  fails the host model. A fault of half a ring in the scan unit's bucket
  writer far test passes every simulation case and is covered only by a
  one-off equivalence run: it needs `now` to jump while the time base stays
  valid, which the time base never does (`doc/scan.rst`). The head test's
  fault is caught by the scan case `head_edge`.
* Seed 4 of the release place and route misses time_clk by 0.19 ns (6.44 ns
  from the marker FIFO's synchronized read pointer through its full test
  into the marker queue's count); the rule is met on seeds 1, 2 and 3. Seed 1
  meets core_clk by 0.002 ns, on the register file's write enable, whose
  route crosses the die (9.99 of 11.11 ns). Seed 1 keeps 0.65 ns on time_clk.
* The `VERSION` register reads 0x00010001 in release 1.1.1 as in release
  1.1, so the two images cannot be told apart over the register bus.
* A ring 4 count cannot saturate in one lane at the top level (at most
  15,000 events a lane), and a clamp of ring 4 alone, without the count's,
  is seen only in the merge unit test.
* A planted fault whose line has moved is found again by the line's text.
  Where that text repeats in the file the nearest copy is taken, which need
  not be the drawn statement, and a row whose line is gone leaves the run
  until a new draw replaces it. Three of the top-level testbench's faults are
  caught by Verilator warnings in its build rather than by a compared result.
