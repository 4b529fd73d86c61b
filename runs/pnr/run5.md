# Fifth place and route: segmented-detector image, eth_tx_clk missed on all four seeds

Command: `make pnr-release` on the combined RTL of the segmented-detector mode,
the range checks, the eye threshold and the resend commit (the RTL of commit
58c5841), with the floorplan, seeds 1 to 4 side by side, no allow-fail
option, on a machine loaded by other simulations. Routing took 1,775 to
3,224 s. Every LPF clock line was applied (no clock constraint warning).

## Fmax after routing

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core_clk | 90 MHz | 96.99 | 99.30 | 103.02 | 106.67 | 95.98 to 102.18 |
| time_clk | 160 MHz | 183.02 | 182.28 | 176.83 | 161.76 | 170.50 to 196.89 |
| rx_clk, four chips | 120 MHz | 141.72 to 164.37 | 143.70 to 164.39 | 153.94 to 169.32 | 149.28 to 163.43 | 139.2 to 163.4 |
| eth_tx_clk | 125 MHz | 102.66 | 109.52 | 94.79 | 108.94 | 135.5 to 151.4 |
| eth_rx_clk | 125 MHz | 183.12 | 193.20 | 176.27 | 185.05 | 179.5 to 199.5 |
| sdram_clk | 100 MHz | 114.04 | 115.82 | 117.40 | 105.56 | 113.8 to 118.8 |
| hold violations | | 0 | 0 | 0 | 0 | 0 |

42,770 LUT4 (51%), 42,137 FF, 175 DP16KD (84%), 57 MULT18X18D. Each chip's
quadrant holds 43 block RAMs and multipliers (35 and 8).

## Cause

Every eth_tx_clk miss starts at the Ethernet reset and ends on a wide enable
far from it, with about 8.2 to 9.7 ns of routing in 9.2 to 10.6 ns:

    seed 1  eth_rst (43,26) -> result_fifo.rd_hold -> rd_load (115,17)
            -> rd_data CE (59,62)                            9.74 ns
    seed 3  eth_rst (34,52) -> result_fifo.rd_hold (109,20)
            -> result_queue.push (78,25) -> storage WEA (55,70)  10.55 ns

The crossing of results into eth_clk sits near the PHY at the top right, its
164 data registers and the queue's block RAMs lower in the middle, and the
reset hold of the crossing was in both enables. The register file's read
path, the worst core_clk path of release 1.0, is on no seed's worst path; the
worst core_clk paths are now the write side of the same crossing (seeds 1 to
3, 10.07 to 10.31 ns) and the lane's divider on seed 4.

## Fix

The crossing's data registers load whenever its output is free, and a
register stage between the crossing and the queue gives the queue's write
enable and the stage's data enable from registers only (commit after
3ee610a). The release run of the fixed RTL is `runs/release-1.1.md`.
