# First place and route of the whole design

Command: `make pnr-explore SEED=1` (nextpnr-ecp5 0.11.1, `--placer static`,
`--timing-allow-fail` so that the reports are written although a clock
misses). The netlist came from the working tree at commit e83458e with the
accumulator bank as it stood shortly before its own commit (4e40a59), and
with the register file before the fix in 017f7b1. Placement took 268 s of
simulated annealing after the static placer and routing 1,915 s with the
default router, 40 minutes in all on one core.

## Utilization

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 35,455 | 83,640 | 42% |
| TRELLIS_COMB (LUT4 and carry halves) | 38,207 | 83,640 | 46% |
| flip-flops | 36,122 | 83,640 | 43% |
| DP16KD block RAM | 147 | 208 | 71% |
| MULT18X18D | 57 | 156 | 37% |
| I/O | 116 ports on 153 balls | 259 | |

Block RAM per unit: acc 64, lane 52, rx 20, ctrl 4, scan 4, eth 3. The plan
expected 130 to 140; the lanes need 13 each instead of 4 to 9, because the
line ring keeps 26 bits of every line start (design review case 12) and the
bucket entry carries the start offset inside the bucket. Multipliers: lane 32,
merge 24, ctrl 1.

## Fmax after routing

| Clock | Achieved | Required | |
|---|---|---|---|
| core_clk | 71.9 MHz | 90 MHz | missed |
| time_clk | 175.1 MHz | 160 MHz | met |
| rx_clk, chips 0 to 3 | 148.7, 149.8, 141.6, 153.6 MHz | 120 MHz | met |
| eth_tx_clk | 150.3 MHz | 125 MHz | met |
| eth_rx_clk | 224.7 MHz | 125 MHz | met |
| sdram_clk | 209.6 MHz | 100 MHz | met (I/O registers only) |

Only a few core_clk endpoints fail. The slack histogram has fewer than 200 of
them below zero, and the worst is -2.8 ns.

## Worst core_clk path

    clk-to-q  0.40   path[1].acc.m_from_w2            forward select, W+2
    routing   3.78   to the operand mux               fanout to all 137 record bits
    logic     1.49   priority mux of W, W+1, W+2, RAM
    logic     2.06   32-bit saturating adder of sum_x
    routing   3.61   overflow flags to the sticky bit
    total    13.91 ns against 11.11 ns

Out of context the same loop routed at 129 to 141 MHz. In the full design the
bank is spread out, the select registers drive 137 mux bits across it, and the
overflow flags travel far to the sticky bit.

## What the next run must fix

* The accumulator's forwarding loop. The forwards from W+1 and W+2 are now
  picked one stage early, so M keeps a single 2:1 mux in the loop, and the
  select of the W forward is kept twice to halve its fanout. The operand is the
  same in every cycle, so the Rumur model's rule still holds. Out of context
  this took the bank from 129 to 141 MHz up to 152 to 156 MHz.
* The receive units spread over the lower half of the die (blue in the
  picture) instead of staying near their banks on the left and right edges.
  No floorplan constraints are used yet.
* Routing took 32 minutes with the default router; the next runs try the
  second router on one seed.

![placement](placement_run1.png)

Colours: rx blue, lane green, acc red, scan orange, merge purple, eth cyan,
ctrl grey, other black.

## Correction on hold and on `--timing-allow-fail`

This record did not report hold. nextpnr 0.11.1 does check it after routing:
it prints `N Hold/min time violations` when N is above zero and fails the
run, unless `--timing-allow-fail` is given, which turns the violations into
warnings, as they would have been here. The log of this run is no longer
kept, so whether it had a hold violation is not known.

The option is also not needed to keep the reports. nextpnr 0.11.1 writes the
JSON report and the configuration when a clock misses without it too; only
its exit status changes.
