# Release 1.1 run

Commit 05f7140, cloned into an empty folder with an empty build folder and an
empty HOME, then `make results`. The Rumur models, their broken variants and
synthesis ran first. CI then ran beside the release place and route only, and
the full-frame model runs, the out-of-context runs, coverage and the four
full-rate runs followed it, beside the place and route. Nothing was run by
hand on the clone during the run, and no priority was changed. The load
average stayed between about 8 and 35 on the 15 cores.

Other work filled the machine's disk for a few minutes about 70 minutes
into the run, while the full-rate frames were running. Their result files
then had gaps of about 14,000 results, so the runs were stopped, which
`make results` counted as a failed step, and `make full-rate` was run again
on the same clone once the disk had room and `make results` had ended. The
other steps had ended before the disk filled, and their logs are whole.

## Steps

`build/results/times.txt` of the run:

| Step | Status | Wall time | Result |
|---|---|---|---|
| Rumur models (`make model`) | pass | 37 s | slot protocol 866,518 states in 3 s, accumulator pipeline 498,104 in 8 s, frame store 10,518,906 in 15 s, no error |
| broken Rumur variants (`make model-variants`) | pass | 155 s | 24 variants rejected with their expected messages, the longest in 14 s; selftest: every check failed on its bad input |
| synthesis | pass | 278 s | 26,471 LUT4, 42,301 FF, 175 DP16KD, 57 MULT18X18D |
| CI (`make ci`) | pass | 1,419 s | 20 steps passed, none failed, beside the release place and route |
| full-frame model runs | pass | 133 s | 1,048,576 results each, worst error 0.001521 px against 0.003906 with the mode off and on (6,808,045 events in ring 4) |
| out of context (`make ooc`) | pass | 528 s | every unit meets its target on three seeds |
| release place and route (`make pnr-release`) | pass | 3,283 s | every clock and hold met on all four seeds, release rule met |
| coverage | pass | 1,963 s | 95.4% of the RTL's line points, all 24 scenes passed |
| full-rate runs (`make full-rate`, four side by side) | fail | 2,907 s | the machine's disk filled while the frames ran, the simulations lost part of their result files and were stopped (below) |
| bitstream (`make bitstream`) | pass | 3 s | 2,333,375 bytes, not committed |
| full-rate runs again on the same clone (`make full-rate`), by hand after `make results` ended | pass | 6,389 s | four of four passed, see below |

## CI

    PASS top-level testbench (1398 s, 5922 CPU s)      63 passed, 0 failed
    PASS netlist smoke test (1397 s, 1385 CPU s)       264 results in 3 packets, 858 us simulated, mode on
    PASS planted faults (1224 s, 5828 CPU s)           25 caught, 0 survived, 2 line gone, 1 equivalent, 1 not built
    PASS four-state runs (390 s, 717 CPU s)            0 unknown outputs in both runs, mode on; planted register caught
    PASS eth unit tests (352 s, 618 CPU s)
    PASS rx unit tests (186 s, 402 CPU s)
    PASS scan unit tests (184 s, 316 CPU s)
    ...
    CI took 1419 s with 6 steps side by side
    20 passed, 0 failed

The planted faults left out m013 and m017 (their lines are gone), m016
(equivalent) and m018 (does not build). Every row drawn for this release was
caught: m022 by `make pack` through the clock check, m023 to m029 by the
unit tests or the top-level scenes of their units. The netlist smoke test
spent 1,115 s in the Verilator build of the netlist beside the place and
route.

## Out of context, after routing, MHz (seeds 1 / 2 / 3)

| Unit | Clock | Target | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| rx | rx_clk | 160 | 175.99 / 174.73 / 176.68 | 189.29 / 180.38 / 178.22 |
| rx | core_clk | 120 | 145.07 / 133.80 / 145.56 | 151.45 / 152.63 / 156.35 |
| lane | core_clk | 120 | 161.55 / 168.49 / 175.93 | 165.92 / 160.13 / 155.21 |
| acc | core_clk | 120 | 145.54 / 149.95 / 148.72 | 153.42 / 152.04 / 156.08 |
| scan | core_clk | 120 | 128.5 / 131.0 / 129.6 | 128.5 / 131.0 / 129.6 |
| time base | time_clk | 213 | 248.6 / 253.9 / 260.4 | 255.4 / 262.6 / 257.0 |
| merge | core_clk | 120 | 147.60 / 148.68 / 139.31 | 136.00 / 150.33 / 146.91 |
| eth | eth_clk | 167 | 187.93 / 188.68 / 178.19 | 189.11 / 192.09 / 190.69 |
| eth | eth_rx_clk | 167 | 260.21 / 243.19 / 243.84 | 237.64 / 261.99 / 232.23 |
| eth | core_clk | 120 | 198.06 / 219.11 / 176.30 | 193.42 / 198.61 / 173.49 |
| register file | core_clk | 120 | 168.38 / 164.74 / 161.32 | 128.29 / 131.79 / 138.41 |
| SDRAM unit | sdram_clk | 133 | 151.79 / 143.97 / 147.82 | 146.37 / 145.90 / 149.05 |

Each nextpnr log prints an Fmax after placement and one after routing; the
table gives the second. The rx unit's seed 2 was at 156.62 MHz after placement
and the SDRAM unit's seed 2 at 125.14 MHz, both met after routing.

## Release place and route

`make pnr-release` with the floorplan, no allow-fail option. The summary of
`scripts/pnr_report.py --release`:

    netlist build/synth/pothos_stem.json sha256 4b1205ca9d81d1f8f7ca589a6830f75ac4ab6fc3f31d0ccb81dabfe67e495371

                     target  seed 1       seed 2       seed 3       seed 4
    chip0_rx_clk     120.0   149.66       152.39       140.35       163.99
    chip1_rx_clk     120.0   139.72       155.11       139.82       148.70
    chip2_rx_clk     120.0   155.23       155.23       159.57       158.30
    chip3_rx_clk     120.0   161.32       152.04       140.33       153.94
    core_clk         90.0    100.27       101.31       102.90       98.71
    eth_rx_clk       125.0   176.71       175.32       209.51       182.52
    eth_tx_clk       125.0   142.03       148.17       146.95       145.24
    sdram_clk_int    100.0   117.52       123.29       112.96       118.84
    time_clk         160.0   160.31       177.49       165.18       185.15
    hold violations  0       0            0            0            0
    LUT4s                    42723 (51%)  42723 (51%)  42723 (51%)  42723 (51%)
    DP16KD                   175 (84%)    175 (84%)    175 (84%)    175 (84%)
    MULT18X18D               57 (37%)     57 (37%)     57 (37%)     57 (37%)
    nextpnr exit     0       0            0            0            0
    verdict                  PASS         PASS         PASS         PASS

    RELEASE RULE MET (passing seeds: 1, 2, 3, 4)

Every clock and hold met on all four seeds, and every clock line of the LPF
was applied (the release report now fails on a skipped line). Routing took
1,716, 1,517, 1,796 and 1,922 s. time_clk on seed 1 is met by 0.01 ns, on the
marker FIFO's write pointer into the time base's first-entry logic.

The fifth place and route (`runs/pnr/run5.md`) of the same change without
the result crossing's register stage missed eth_tx_clk on all four seeds
(94.8 to 109.5 MHz); with the stage it is 142.0 to 148.2 MHz.

### Against release 1.0

| Figure | Release 1.0 (e5f5e81) | Release 1.1 (05f7140) |
|---|---|---|
| core_clk, seeds 1 to 4 | 95.98 / 102.18 / 100.21 / 98.03 | 100.27 / 101.31 / 102.90 / 98.71 |
| worst core_clk path, seed 1 | 10.42 ns, register file read mux (`ctrl.pending_address` to `ctrl.read_value_held`) | 9.97 ns, scan unit (`marker_frame` to `scan.switch_line`); the register file's paths are shorter |
| time_clk, seeds 1 to 4 | 196.89 / 172.98 / 178.86 / 170.50 | 160.31 / 177.49 / 165.18 / 185.15 |
| eth_tx_clk, seeds 1 to 4 | 142.51 / 144.99 / 135.52 / 151.42 | 142.03 / 148.17 / 146.95 / 145.24 |
| worst eth_tx_clk path, seed 1 | 7.02 ns, bridge reset to the result crossing's read register | 7.04 ns, packetizer word to its ring RAM |
| sdram_clk, seeds 1 to 4 | 118.84 / 116.17 / 113.79 / 115.53 | 117.52 / 123.29 / 112.96 / 118.84 |
| rx_clk, all chips and seeds | 139.18 to 163.35 | 139.72 to 163.99 |
| LUT4 | 41,627 (50%) | 42,723 (51%) |
| flip-flops | 41,114 | 42,301 |
| DP16KD | 171 (82%) | 175 (84%) |
| block RAMs and multipliers held per chip quadrant | 34 + 8 | 35 + 8 |
| MULT18X18D | 57 | 57 |

The plan expected 179 block RAMs. Each accumulator bank maps its 151-bit
record to 17 DP16KD of 2048 x 9 bits (153 bits) instead of the plan's nine
18-bit columns in two rows (18).

Worst paths on seed 1: core_clk 9.97 ns in the scan unit, time_clk 6.24 ns,
sdram_clk 8.51 ns in the controller's bank planning, eth_tx_clk 7.04 ns in
the packetizer, rx_clk 6.2 to 7.2 ns through the time base's Gray decode.

Per unit on seed 1 (`scripts/unit_utilization.py`):

| Unit | Logic cells | Flip-flops | Distributed RAM | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| rx (4) | 16,529 | 12,911 | 76 | 20 | 0 |
| lane (4) | 4,508 | 6,179 | 0 | 52 | 32 |
| acc (4) | 3,368 | 3,462 | 0 | 68 | 0 |
| scan | 4,937 | 3,103 | 82 | 4 | 0 |
| merge | 3,530 | 5,324 | 187 | 0 | 24 |
| sdram | 2,947 | 2,469 | 115 | 3 | 0 |
| eth | 4,229 | 4,261 | 120 | 24 | 0 |
| ctrl | 3,265 | 2,370 | 0 | 4 | 1 |
| other | 2,696 | 2,222 | 0 | 0 | 0 |
| total | 46,009 | 42,301 | 580 | 175 | 57 |

Crossings on seed 1 (`scripts/crossing_report.py`): 219 groups, 0 missed
their bound. The first report failed on one group without a class, the new
resend commit toggle (`store.commit_to_sdram`, eth_clk to sdram_clk); with
its rule added, 0 without a class: 57 bounded (32 Gray counts, worst skew
1.24 ns against 6.25 ns; 24 held values; 1 load value) and 162 with the
reason they need none (20 reset synchronizers, 10 levels, 4 clock activity,
24 toggles, 64 four-phase handshakes, 40 I/O cell controls).

Every seed's `floorplan.txt` shows the edge-clock and divider sites of the
pin plan, and each chip quadrant holds 43 block RAMs and multipliers.

## Full-rate runs

Word mode (words injected behind the IDDRX2F), each chip at its own clock
offset (+100, -100, +50, -50 ppm), every run checked as a CI scene: every
result bit for bit, every counter, latency, buffer fills and the frame store
(`STORE PASS` in each run log). The link-peak frame and the 50 us dwell ran
with the segmented-detector mode on, ring 4 from 5 to 20 pixels; every
result of the link-peak frame carries a ring 4 count. Figures files in
`runs/full_rate/`, written by the second run.

| Run | Scan | Events | Results on the pins | Worst latency | Highest burst buffer | Wall time |
|---|---|---|---|---|---|---|
| full_rate_link_peak_ring4 | 1024 x 1024 at 200 ns, mode on | 50.38 M, 239.1 M/s (59.8 a chip), 0 idle words between first and last event | 1,048,576 bit-exact, 4.976 M/s (79.6 MB/s) | 101.8 us | 258 of 1,024 | 5,909 s |
| full_rate_peak | 1024 x 1024 at 200 ns, mode off | 50.07 M, 237.6 M/s (59.4 a chip) | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 258 of 1,024 | 5,913 s |
| full_rate_uneven | 1024 x 1024 at 200 ns, mode off | 42.15 M, 200.0 M/s (54.3, 54.8, 45.2, 45.6) | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 258 of 1,024 | 5,907 s |
| full_rate_50us_ring4 | 32 x 8 at 50 us, mode on | 3.13 M, 209.9 M/s, 13,824 events in one position and lane | 256 bit-exact | 101.9 us | 258 of 1,024 | 526 s |

In the link-peak run the model counted no event too late, early, late after
closure or as a slot overrun, the report, result and marker FIFOs held at
most one entry, and the SDRAM model saw one power-up sequence, 28,072
refreshes with the longest interval 7.570 us and 4,194,304 data words. The
Ethernet unit's queue has no fill monitor in the bench. The pins were not
driven bit by bit.

## Not checked or not met

* The RGMII receive capture keeps 0.02 ns of setup on its assumed clock
  insertion (README known issues).
* Hold is checked by nextpnr only between registers of one clock; the pins,
  edge-clocked groups and PLL phases rest on budgets with assumed figures.
* The crossing report was run by hand on seed 1 after the run, with the
  commit toggle's rule added after the release commit.
* The full-rate step of `make results` failed when the disk filled, and
  passed when run again on the same clone.
* time_clk on seed 1 is met by 0.01 ns.
* Nothing ran on hardware.

![placement](pnr/placement_release_1_1.png)

Seed 1. Colours: rx blue, lane green, acc red, scan orange, merge purple, eth
cyan, SDRAM yellow, ctrl grey, other black.
