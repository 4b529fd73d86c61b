# Second place and route: every clock met on four seeds

Commands: `make synth`, then `make pnr-explore SEED=n` for seeds 1, 2 and 3
side by side, one core each, and seed 4 with `PNR_OPTIONS="--router router2"`.
The netlist is that of commit 9271b44. `--timing-allow-fail` only keeps the
reports when a clock misses; on seeds 1 and 2 nothing missed. Placement took
355 to 363 s of simulated annealing after the static placer, and routing 1,438
to 1,559 s with the default router.

## What changed since the first run

* The accumulator's forwards from W+1 and W+2 are chosen one stage early and
  the W select is kept twice, so M holds a single 2:1 mux in the loop.
* The register file's counters read through a registered block RAM output,
  and its read mux is registered before the response.

## Fmax after routing

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 | First run |
|---|---|---|---|---|---|---|
| core_clk | 90 MHz | 95.1 | 95.3 | 92.2 | 92.0 | 71.9 |
| time_clk | 160 MHz | 161.4 | 169.4 | 169.3 | 185.9 | 175.1 |
| rx_clk chip 0 | 120 MHz | 153.7 | 141.7 | 140.5 | 139.7 | 148.7 |
| rx_clk chip 1 | 120 MHz | 150.8 | 144.4 | 158.7 | 154.2 | 149.8 |
| rx_clk chip 2 | 120 MHz | 147.8 | 144.9 | 145.2 | 144.8 | 141.6 |
| rx_clk chip 3 | 120 MHz | 150.0 | 152.3 | 151.0 | 146.3 | 153.6 |
| eth_tx_clk | 125 MHz | 154.0 | 140.8 | 164.8 | 151.4 | 150.3 |
| eth_rx_clk | 125 MHz | 194.3 | 198.3 | 221.4 | 203.3 | 224.7 |
| sdram_clk | 100 MHz | 171.6 | 165.2 | 179.3 | 240.1 | 209.6 |

Seed 3 routed in 2,906 s. Seed 4 was first run with the second router, whose
overuse grew from 5,556 wires at iteration 17 to 9,405 at iteration 30, so it
was stopped and run again with the default router, which met every clock.

## Worst paths, seed 1

    core_clk  10.52 ns (1.98 logic, 8.15 routing)
      ctrl.pending_address -> ctrl.ring_inner, the write decode of a
      configuration register that sits next to the lanes it feeds
    time_clk   6.19 ns (0.90 logic, 4.90 routing)
      timebase.first_entry -> timebase.queue[3], the marker queue

The accumulator loop is no longer among the worst paths. Both remaining paths
are mostly routing, and time_clk keeps only 0.06 ns of slack on seed 1.

## Utilization, seed 1

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 35,950 | 83,640 | 43% |
| TRELLIS_COMB | 38,718 | 83,640 | 46% |
| flip-flops | 35,802 | 83,640 | 43% |
| DP16KD | 147 | 208 | 71% |
| MULT18X18D | 57 | 156 | 37% |

Block RAM and multipliers per unit are as in the first run.

## Crossings

`scripts/crossing_report.py build/pnr/explore1/report.json` lists 171 nets
that cross domains. All 48 with a bound meet it; the others are synchronized
levels and I/O cell controls. Excerpt:

    time_to_core               time_clk -> core_clk   34 bits  1.68 ns  skew 0.76 < 6.25
    path[0].link.time_sync     time_clk -> rx_clk     34 bits  1.55 ns  skew 0.62 < 6.25
    path[0].link.gearing       core_clk -> rx_clk     28 bits  1.60 ns  held, < 16.67
    path[0].link.burst_buffer  rx_clk -> core_clk      1 bit   1.20 ns  commit toggle
    timebase.count (T0_LOAD)   core_clk -> time_clk   68 bits  5.69 ns  held, < 50.00

## Bitstream

`ecppack` packs the seed 1 configuration into a 2.27 MB bitstream in 3 s.
Nothing is committed of it.

## Not checked

* Hold at the pins, and hold against the real skew of the global clock
  network, which nextpnr takes as zero (see the correction below).
* The release rule asks for the committed seed and one of three others to meet
  every clock, all four reported. All four seeds meet on this netlist. Later
  commits changed the receive unit's relock order (a five-bit timer and a
  flag per chip) and a comment in the register file; they were not placed and
  routed again.
* The time_clk slack of 0.06 ns on seed 1 is too thin to rely on.

## What the next run should fix

* Register the configuration write decode in the register file, or give each
  lane a local copy of its configuration, to take the 8 ns of routing out of
  the worst core_clk path.
* Shorten the marker queue's path in the time base (the out-of-context run
  already missed 213 MHz on one seed of three).

![placement](placement_run2.png)

Colours: rx blue, lane green, acc red, scan orange, merge purple, eth cyan,
ctrl grey, other black.

## Correction on hold

This record first said that nextpnr 0.11.1 has no hold analysis for ECP5. It
has one. After routing it checks the min delay of every register-to-register
path of one clock, prints `N Hold/min time violations` only when N is above
zero, and fails the run unless `--timing-allow-fail` is given. These runs used
that option, so a violation would have shown only as a warning. The four logs
of this run, kept outside the repository, were read again with
`scripts/pnr_report.py`. Each ends in a complete final timing report and has
no hold violation line, so nextpnr found no violation on any seed:

    hold violations  0       0            0            0            0

The option was also not needed to keep the reports. nextpnr 0.11.1 writes the
JSON report and the configuration when a clock misses without it; only its
exit status changes. Release runs go through `make pnr-release`, which does
not use it.
