# Release 1.1.1 run

Commit 4ec033f, cloned into an empty folder with an empty build folder and an
empty HOME, then `make results`. The Rumur models, their broken variants and
synthesis ran first. CI then ran beside the release place and route, and the
full-frame model runs, the out-of-context runs, coverage and the four
full-rate runs followed it. Nothing was run by hand on the clone during the
run. The load average reached about 45 on the 15 cores while CI ran, and
a clean-clone `.ci/run` of the same commit ran beside the full-rate step.

The release mends the bucket writer's restart. After power-up, a core reset
or a T0 that cut a line whose start the writer had not reached, the writer
kept its old line number, so the bucket entry's L + 1 named the wrong line
and the first line's events between its start and the end of its bucket were
counted outside (lane counter 4) without a flag. The restart now sets the
line to one below the next line it fetches. The scan checker did not see the
fault because it checked the line field only of valid entries; with the
stricter check every scan case failed on the release 1.1 RTL. The release
place and route now also runs the crossing report on every seed.

## Steps

`build/results/times.txt` of the run:

| Step | Status | Wall time | Result |
|---|---|---|---|
| Rumur models (`make model`) | pass | 31 s | slot protocol 866,518 states in 2 s, accumulator pipeline 498,104 in 8 s, frame store 10,518,906 in 12 s, no error |
| broken Rumur variants (`make model-variants`) | pass | 132 s | 24 variants rejected with their expected messages; selftest: every check failed on its bad input |
| synthesis | pass | 210 s | 26,521 LUT4, 42,301 FF, 175 DP16KD, 57 MULT18X18D |
| CI (`make ci`) | pass | 1,065 s | 20 steps passed, none failed, beside the release place and route |
| full-frame model runs | pass | 108 s | 1,048,576 results each, worst error 0.001521 px against 0.003906 with the mode off and on |
| out of context (`make ooc`) | pass | 465 s | every unit meets its target on three seeds |
| release place and route (`make pnr-release`) | pass | 2,389 s | release rule met on seeds 1, 2 and 3, seed 4 misses time_clk |
| coverage | pass | 1,660 s | 95.5% of the RTL's line points, all 26 scenes passed (`runs/coverage.txt`) |
| full-rate runs (`make full-rate`, four side by side) | pass | 5,200 s | four of four passed, below |
| bitstream (`make bitstream`) | pass | 2 s | 2,333,375 bytes, not committed |

## CI

    PASS top-level testbench (1024 s, 4414 CPU s)      65 passed, 0 failed
    PASS netlist smoke test (1050 s, 1032 CPU s)       264 results in 3 packets, 858 us simulated, mode on
    PASS planted faults (902 s, 4168 CPU s)            25 caught, 0 survived, 2 line gone, 1 equivalent, 1 not built
    PASS four-state runs (224 s, 400 CPU s)            0 unknown outputs in both runs; planted register caught
    PASS scan unit tests (134 s, 238 CPU s)            106 passed, 0 failed
    PASS pin check tests (118 s, 110 CPU s)
    ...
    CI took 1064 s with 6 steps side by side
    20 passed, 0 failed

The scan unit's planted fault `restart_keeps_old_line` (the restart without
the new line) is caught by the first case, four_columns: "bucket 17280 at
cycle 2485 line 0 leads the lane to line 1 for the start at offset 110". The
top-level scenes `bucket_restart_core` and `bucket_restart_t0` pass; on the
release 1.1 RTL both fail with position 0 of each checked first line short
and the window events counted at lane counter 4.

## Out of context

Only the scan unit's RTL changed. Its routed Fmax on seeds 1, 2 and 3 is
126.5, 130.3 and 128.6 MHz against 120 (release 1.1: 128.5, 131.0, 129.6),
with 5,096 logic cells (5,062). Every other unit gave the figures of the
release 1.1 run.

## Release place and route

`make pnr-release` with the floorplan, no allow-fail option. The summary of
`scripts/pnr_report.py --release`:

    netlist build/synth/pothos_stem.json sha256 2cadbb179223a26c1b47b523b118a6e0e8e3584757d97eaf15988feb84054a98

                     target  seed 1       seed 2       seed 3       seed 4
    chip0_rx_clk     120.0   153.37       150.13       150.15       157.43
    chip1_rx_clk     120.0   134.84       150.38       136.74       147.78
    chip2_rx_clk     120.0   137.14       133.46       141.46       151.22
    chip3_rx_clk     120.0   161.55       153.12       166.47       151.26
    core_clk         90.0    90.02        96.82        105.98       99.79
    eth_rx_clk       125.0   184.06       217.53       215.01       204.12
    eth_tx_clk       125.0   148.39       153.37       161.19       141.42
    sdram_clk_int    100.0   120.41       117.44       117.32       123.82
    time_clk         160.0   178.48       192.09       176.40       155.30 MISSED
    hold violations  0       0            0            0            0
    clock crossings          220 met      220 met      220 met      220 met
    LUT4s                    42789 (51%)  42789 (51%)  42789 (51%)  42789 (51%)
    DP16KD                   175 (84%)    175 (84%)    175 (84%)    175 (84%)
    MULT18X18D               57 (37%)     57 (37%)     57 (37%)     57 (37%)
    nextpnr exit     0       0            0            0            1
    verdict                  PASS         PASS         PASS         FAIL

    build/pnr_release/seed4 fails:
      nextpnr exit status 1
      time_clk 155.3 MHz against 160.0 (nextpnr FAIL)

    CLOCK CROSSINGS, SEED 1 (whole list in its crossings.txt)
      32  Gray count           bounded
      25  held value           bounded
       1  load value           bounded
      20  reset synchronizer   no bound
      10  level                no bound
       4  clock activity       no bound
      24  toggle               no bound
      64  four-phase handshake no bound
      40  I/O cell control     no bound
    220 crossings, 0 missed their bound, 0 without a class (37 endpoints on output pins left to the I/O timing budgets)

    RELEASE RULE MET (passing seeds: 1, 2, 3)

The committed seed and two others meet every clock and hold, and every clock
line of the LPF was applied. A place and route of the same netlist (same
sha256) on a clone of commit 20d27a7, started before the tests were in,
gave the same four results. Each seed's 220 crossing groups have a class,
and every bounded one is met (worst Gray skew 1.95 ns against 6.25 ns,
`path[3].link.time_sync`; worst held value 2.34 ns, the measure command of
chip 3). There are 25 held-value groups against 24 in release 1.1. In this
netlist the training's search and align commands stay two registers on chips
1 and 2 and are one register on chips 0 and 3.

Seed 4 misses time_clk by 0.19 ns (6.44 ns): the marker FIFO's synchronized
read pointer into its full test, the write accept, the queue pop and the
queue count (6 LUT levels, 4.78 ns of routing). Seed 1 keeps 0.65 ns on
time_clk (release 1.1: 0.01 ns). Seed 1 meets core_clk by 0.002 ns, on the
register file's write enable (`ctrl.pending` to the enable of `ctrl.a12`,
11.11 ns, of which 9.99 ns routing across the die). The worst core_clk paths
of seeds 2 and 3 are in the accumulators' ready logic into the scan unit
(10.33 ns) and an accumulator's write data (9.44 ns).

### Against release 1.1

| Figure | Release 1.1 (05f7140) | Release 1.1.1 (4ec033f) |
|---|---|---|
| seeds meeting every clock and hold | 1, 2, 3, 4 | 1, 2, 3 |
| core_clk, seeds 1 to 4 | 100.27 / 101.31 / 102.90 / 98.71 | 90.02 / 96.82 / 105.98 / 99.79 |
| time_clk, seeds 1 to 4 | 160.31 / 177.49 / 165.18 / 185.15 | 178.48 / 192.09 / 176.40 / 155.30 |
| eth_tx_clk, seeds 1 to 4 | 142.03 / 148.17 / 146.95 / 145.24 | 148.39 / 153.37 / 161.19 / 141.42 |
| sdram_clk, seeds 1 to 4 | 117.52 / 123.29 / 112.96 / 118.84 | 120.41 / 117.44 / 117.32 / 123.82 |
| rx_clk, all chips and seeds | 139.72 to 163.99 | 133.46 to 166.47 |
| worst core_clk path, seed 1 | 9.97 ns, scan unit | 11.11 ns, register file write enable |
| crossings on seed 1 | 219, checked by hand | 220, checked by the release flow on every seed |
| LUT4 | 42,723 | 42,789 |
| flip-flops | 42,301 | 42,301 |

Per unit on seed 1 (`scripts/unit_utilization.py`):

| Unit | Logic cells | Flip-flops | Distributed RAM | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| rx (4) | 16,545 | 12,909 | 76 | 20 | 0 |
| lane (4) | 4,535 | 6,181 | 0 | 52 | 32 |
| acc (4) | 3,388 | 3,468 | 0 | 68 | 0 |
| scan | 5,018 | 3,141 | 82 | 4 | 0 |
| merge | 3,533 | 5,324 | 187 | 0 | 24 |
| sdram | 2,944 | 2,469 | 115 | 3 | 0 |
| eth | 4,236 | 4,261 | 120 | 24 | 0 |
| ctrl | 3,260 | 2,371 | 0 | 4 | 1 |
| other | 2,620 | 2,177 | 0 | 0 | 0 |
| total | 46,079 | 42,301 | 580 | 175 | 57 |

## Full-rate runs

Word mode, each chip at its own clock offset, every run checked as a CI
scene (`runs/full_rate/record.md`). Every figure but the wall time equals
the release 1.1 run's.

| Run | Scan | Events | Results on the pins | Worst latency | Wall time |
|---|---|---|---|---|---|
| full_rate_link_peak_ring4 | 1024 x 1024 at 200 ns, mode on | 50.38 M, 239.1 M/s, 0 idle words between first and last event | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 4,646 s |
| full_rate_peak | 1024 x 1024 at 200 ns, mode off | 50.07 M, 237.6 M/s | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 4,583 s |
| full_rate_uneven | 1024 x 1024 at 200 ns, mode off | 42.15 M, 200.0 M/s | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 4,571 s |
| full_rate_50us_ring4 | 32 x 8 at 50 us, mode on | 3.13 M, 209.9 M/s | 256 bit-exact | 101.9 us | 304 s |

## Not checked or not met

* Seed 4 misses time_clk (155.30 MHz against 160). Seed 1 meets core_clk by
  0.002 ns.
* The RGMII receive capture keeps 0.02 ns of setup on its assumed clock
  insertion (README known issues).
* Hold is checked by nextpnr only between registers of one clock; the pins,
  edge-clocked groups and PLL phases rest on budgets with assumed figures.
* The `VERSION` register still reads 0x00010001, as in release 1.1.
* Nothing ran on hardware.

![placement](pnr/placement_release_1_1_1.png)
