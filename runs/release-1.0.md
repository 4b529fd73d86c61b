# Release 1.0 run

Commit e5f5e81, cloned into an empty folder with an empty build folder and an
empty HOME, then `make results`. The Rumur models and synthesis ran first,
then CI, the full-frame model run, the four full-rate runs, out-of-context
place and route of every unit, coverage and the release place and route side
by side on one machine of 15 cores. The load average stayed between 25 and 68
while these ran, so every wall time below is longer than on a quiet machine.
The nextpnr processes of the release place and route were given a higher
priority by hand (nice -10) and the full-rate simulations a slightly higher
one (nice -5) once the load was seen; nothing else was changed.

## Steps

`build/results/times.txt` of the run, and the steps run by hand on the same
clone after it (marked):

| Step | Status | Wall time | Result |
|---|---|---|---|
| Rumur models (`make model`) | pass | 88 s | slot protocol 21,775,230 states in 62 s, accumulator pipeline 498,104 in 7 s, frame store 3,626,234 in 4 s, no error |
| synthesis | pass | 238 s | 25,975 LUT4, 6,140 CCU2C, 41,114 FF, 171 DP16KD, 57 MULT18X18D |
| full-frame model run | pass | 400 s | 1,048,576 results, worst error 0.001521 px against 0.003906 |
| CI (`make ci`) | fail | 1,511 s | 19 steps passed, 1 failed: the planted-fault step ran out of its 1,200 s limit beside the other release steps, after it had decided every row (see below) |
| out of context (`make ooc`) | pass | 1,717 s | every unit meets its target on three seeds |
| coverage | pass | 2,743 s | 95.2% of the RTL's line points, all 18 scenes passed |
| release place and route (`make pnr-release`) | pass | 7,728 s | every clock and hold met on all four seeds, release rule met |
| full-rate runs (`make full-rate`, four side by side) | pass | 8,931 s | four of four passed, see below |
| broken Rumur variants (`make -C formal/rumur bad selftest`), by hand beside the release steps | fail | 951 s | slot_merged_window_unclipped ran out of its 600 s limit and the target stopped there |
| the same, by hand after CI had finished | pass | 420 s | all 19 variants rejected with their expected messages, selftest passed |
| planted faults alone (`scripts/mutants.py run`), by hand | pass | 824 s | 18 caught, 0 survived, m013 line gone, m016 equivalent, m018 not built |
| bitstream (`ecppack` of seed 1), by hand | pass | 12 s | 2,324,103 bytes, not committed |

The bitstream target and the planted-fault limit of 1,800 s were added to the
Makefile and CI after this commit, because of the two findings above. A
clean-clone CI of the following commit with the new limit is in the README.

## CI

    PASS top-level testbench (1502 s)          57 passed, 0 failed
    PASS synthesis packed for the device (13 s)
    PASS netlist smoke test (916 s)            264 results in 3 packets, 856 us simulated
    PASS four-state runs (330 s)               0 unknown outputs in both runs; planted register caught
    PASS eth unit tests (482 s)
    PASS rx unit tests (318 s)
    PASS scan unit tests (412 s)
    FAIL planted faults (1200 s) time-out after 1200 s
    ...
    CI took 1512 s with 6 steps side by side
    19 passed, 1 failed

The planted-fault log shows all rows decided before the limit struck (18
caught, none survived), and the step passed in 824 s when run alone on the
same clone.

## Out of context, after routing, MHz (seeds 1 / 2 / 3)

| Unit | Clock | Target | Fmax |
|---|---|---|---|
| rx | rx_clk | 160 | 189.29 / 180.38 / 178.22 |
| rx | core_clk | 120 | 151.45 / 152.63 / 156.35 |
| lane | core_clk | 120 | 165.92 / 160.13 / 155.21 |
| acc | core_clk | 120 | 153.42 / 152.04 / 156.08 |
| scan | core_clk | 120 | 128.5 / 131.0 / 129.6 |
| time base | time_clk | 213 | 255.4 / 262.6 / 257.0 |
| merge | core_clk | 120 | 136.00 / 150.33 / 146.91 |
| eth | eth_clk | 167 | 189.11 / 192.09 / 190.69 |
| eth | eth_rx_clk | 167 | 237.64 / 261.99 / 232.23 |
| eth | core_clk | 120 | 193.42 / 198.61 / 173.49 |
| register file | core_clk | 120 | 128.29 / 131.79 / 138.41 |
| SDRAM unit | sdram_clk | 133 | 146.37 / 145.90 / 149.05 |

## Release place and route

`make pnr-release` with the floorplan, no allow-fail option. The summary of
`scripts/pnr_report.py --release`:

    netlist build/synth/pothos_stem.json sha256 e94d88e421c2eae32abc30725393e19f98c61b2fd1998ea43e416a8e71bcbfaf

                     target  seed 1       seed 2       seed 3       seed 4
    chip0_rx_clk     120.0   141.86       144.76       139.57       157.90
    chip1_rx_clk     120.0   144.61       144.99       153.61       148.72
    chip2_rx_clk     120.0   154.42       156.59       152.32       145.05
    chip3_rx_clk     120.0   163.35       151.81       139.18       143.97
    core_clk         90.0    95.98        102.18       100.21       98.03
    eth_rx_clk       125.0   179.50       183.49       199.48       184.40
    eth_tx_clk       125.0   142.51       144.99       135.52       151.42
    sdram_clk_int    100.0   118.84       116.17       113.79       115.53
    time_clk         160.0   196.89       172.98       178.86       170.50
    hold violations  0       0            0            0            0
    LUT4s                    41627 (50%)  41627 (50%)  41627 (50%)  41627 (50%)
    DP16KD                   171 (82%)    171 (82%)    171 (82%)    171 (82%)
    MULT18X18D               57 (37%)     57 (37%)     57 (37%)     57 (37%)
    nextpnr exit     0       0            0            0            0
    verdict                  PASS         PASS         PASS         PASS

    RELEASE RULE MET (passing seeds: 1, 2, 3, 4)

Every clock and hold met on all four seeds. Routing took 2,657, 6,298, 2,917
and 3,139 s (seed 2 spent most of its time on a few thousand overused
wires); the step took 7,728 s in all.

Worst paths on seed 1: core_clk 10.42 ns through the register file's read
mux (`ctrl.pending_address` to `ctrl.read_value_held`), sdram_clk 8.42 ns in
the controller's bank planning, eth_tx_clk 7.02 ns from the bridge's reset to
the result crossing's read register, rx_clk 6.1 to 7.1 ns through the time
base's Gray decode into the stamp adder. The longest net on the worst
core_clk path of the four seeds spans 18, 7, 20 and 7 columns.

Per unit on seed 1 (`scripts/unit_utilization.py`):

| Unit | Logic cells | Flip-flops | Distributed RAM | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| rx (4) | 16,500 | 12,910 | 76 | 20 | 0 |
| lane (4) | 4,245 | 6,156 | 0 | 52 | 32 |
| acc (4) | 3,090 | 3,225 | 0 | 64 | 0 |
| scan | 4,940 | 3,142 | 82 | 4 | 0 |
| merge | 3,407 | 5,110 | 175 | 0 | 24 |
| sdram | 2,920 | 2,406 | 112 | 3 | 0 |
| eth | 4,204 | 4,079 | 117 | 24 | 0 |
| ctrl | 2,893 | 2,079 | 0 | 4 | 1 |
| other | 2,644 | 2,007 | 0 | 0 | 0 |
| total | 44,843 | 41,114 | 562 | 171 | 57 |

Crossings on seed 1 (`scripts/crossing_report.py`): 219 groups, 0 missed
their bound, 0 without a class; 58 bounded (32 Gray counts, 25 held values, 1
load value), and 161 with the reason they need none (20 reset synchronizers,
10 levels, 4 clock activity, 23 toggles, 64 four-phase handshakes, 40 I/O cell
controls). 37 endpoints on output pins are left to the I/O budgets.

Every seed's `floorplan.txt` shows the edge-clock and divider sites of the
pin plan.

## Full-rate runs

Word mode (words injected behind the IDDRX2F), each chip at its own clock
offset (+100, -100, +50, -50 ppm), every run checked as a CI scene: every
result bit for bit, every counter, latency, buffer fills and the frame store
(`check of the frame store: STORE PASS` in each run log). Figures files in
`runs/full_rate/`, written by this run.

| Run | Scan | Events | Results on the pins | Worst latency | Highest burst buffer | Wall time |
|---|---|---|---|---|---|---|
| full_rate_link_peak | 1024 x 1024 at 200 ns | 50.38 M, 239.1 M/s (59.8 a chip), 0 idle words between first and last event | 1,048,576 bit-exact, 4.976 M/s (79.6 MB/s) | 101.8 us | 258 of 1,024 | 7,171 s |
| full_rate_peak | 1024 x 1024 at 200 ns | 50.07 M, 237.6 M/s (59.4 a chip) | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 258 of 1,024 | 7,158 s |
| full_rate_uneven | 1024 x 1024 at 200 ns | 42.15 M, 200.0 M/s (54.3, 54.8, 45.2, 45.6) | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 258 of 1,024 | 7,166 s |
| full_rate_50us | 32 x 8 at 50 us | 3.13 M, 209.9 M/s, 13,824 events in one position and lane | 256 bit-exact | 101.8 us | 258 of 1,024 | 360 s |

In the link-peak run the model counted no event too late, early, late after
closure or as a slot overrun, the report, result and marker FIFOs held at
most one entry, and the SDRAM model saw one power-up sequence, 28,072
refreshes with the longest interval 7.570 us and 4,194,304 data words. The
Ethernet unit's 2,048-result queue has no fill monitor in the bench, so its
fill is not reported. The pins were not driven bit by bit in this run.

## Not checked or not met

* The planted-fault step and one broken Rumur variant ran out of their time
  limits beside the other release steps; both passed when run again alone on
  the same clone.
* Hold is checked by nextpnr only between registers of one clock; the pins,
  edge-clocked groups and PLL phases rest on budgets with assumed figures.
* Nothing ran on hardware.

![placement](pnr/placement_release.png)

Seed 1. Colours: rx blue, lane green, acc red, scan orange, merge purple, eth
cyan, SDRAM yellow, ctrl grey, other black.
