# Fourth place and route: release run, every clock and hold met on all four seeds

Command: `make pnr-release` on commit 8b9f13e (the third run's netlist plus
the register behind the burst buffer), seeds 1 to 4 side by side, no
`--timing-allow-fail` and no allow-unconstrained option. Seed 4 was stopped
by mistake in its first minutes and started again with `make
pnr-release-seed-4` eight minutes later, on the same netlist. Placement took
256 to 432 s of simulated annealing, routing 1,286 to 2,104 s on seeds 1, 2
and 4 and 5,711 s on seed 3, whose router spent its last hour on a few
thousand overused wires.

## Fmax after routing

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Third run, seed 2 |
|---|---|---|---|---|---|---|
| core_clk | 90 MHz | 99.77 | 90.51 | 98.75 | 99.21 | 85.90 |
| time_clk | 160 MHz | 213.13 | 180.21 | 213.72 | 202.72 | 169.69 |
| rx_clk chip 0 | 120 MHz | 139.80 | 148.74 | 154.18 | 151.08 | 134.39 |
| rx_clk chip 1 | 120 MHz | 139.45 | 147.95 | 150.08 | 146.22 | 162.15 |
| rx_clk chip 2 | 120 MHz | 153.61 | 148.48 | 157.68 | 151.17 | 133.40 |
| rx_clk chip 3 | 120 MHz | 161.68 | 144.05 | 154.56 | 151.95 | 157.06 |
| eth_tx_clk | 125 MHz | 142.27 | 155.88 | 153.28 | 144.20 | 161.45 |
| eth_rx_clk | 125 MHz | 182.48 | 193.20 | 187.37 | 197.82 | 196.77 |
| sdram_clk | 100 MHz | 122.13 | 116.74 | 117.08 | 120.00 | 112.97 |
| hold violations | | 0 | 0 | 0 | 0 | 0 |
| nextpnr exit status | | 0 | 0 | 0 | 0 | 1 |

The release rule (the committed seed and one of three others meet every
clock and hold, all four reported) is met, by all four seeds. The summary of
`scripts/pnr_report.py --release` reads:

                     target  seed 1       seed 2       seed 3       seed 4
    core_clk         90.0    99.77        90.51        98.75        99.21
    sdram_clk_int    100.0   122.13       116.74       117.08       120.00
    time_clk         160.0   213.13       180.21       213.72       202.72
    hold violations  0       0            0            0            0
    nextpnr exit     0       0            0            0            0
    verdict                  PASS         PASS         PASS         PASS
    RELEASE RULE MET (passing seeds: 1, 2, 3, 4)

## Worst paths

    core_clk seed 1  ctrl.pending_address -> counter read index -> read mux, 10.0 ns
    core_clk seed 2  path[0].acc.m_from_w_other -> operand rings -> sticky -> w_data,
                     11.05 ns (1.48 logic, 9.57 routing; 4.56 ns for the select
                     net alone, which spans 104 columns)
    core_clk seed 4  ctrl.pending_address -> counter read index -> read mux
    time_clk         timebase.marker_fifo full flag -> write accept (seeds 1, 2, 4)

The burst buffer's read enable, the third run's miss, is no longer among the
worst paths. Seed 2 keeps only 0.06 ns on core_clk, in the accumulator's
forwarding select, whose flip-flop was placed at the far side of the die from
the bank it steers.

## Utilization, seed 1

nextpnr counts 39,648 LUT4 (47%), 39,808 flip-flops (47%), 152 of 208 DP16KD
(73%) and 57 of 156 MULT18X18D (36%). Per unit, from
`scripts/unit_utilization.py` (cells by the hierarchy of their names, cells
named after nextpnr's own nets given the unit of a named net they connect to):

| Unit | Logic cells | Flip-flops | Distributed RAM | DP16KD | MULT18X18D | Estimate LUTs / BRAM / Mult |
|---|---|---|---|---|---|---|
| rx (4) | 14,873 | 11,937 | 76 | 20 | 0 | 7,200 / 16 / 0 |
| lane (4) | 4,280 | 6,157 | 0 | 52 | 32 | 14,000 / 16 / 56 |
| acc (4) | 3,099 | 3,234 | 0 | 64 | 0 | 10,000 / 64 / 0 |
| scan | 4,456 | 2,985 | 82 | 4 | 0 | 1,500 / 2 / 0 |
| merge | 3,407 | 5,110 | 175 | 0 | 24 | 4,500 / 4 / 26 |
| sdram | 2,913 | 2,406 | 112 | 3 | 0 | 2,500 / 6 / 0 |
| eth | 4,009 | 3,803 | 117 | 5 | 0 | 4,000 / 8 / 0 |
| ctrl | 3,050 | 2,151 | 0 | 4 | 1 | 2,000 / 0 / 0 |
| other | 2,527 | 2,025 | 0 | 0 | 0 | |
| total | 42,614 | 39,808 | 562 | 152 | 57 | 45,700 / 116 / 82 |

Logic cells include the carry halves and the distributed RAM's logic, so they
run above the LUT4 count.

## Crossings

`scripts/crossing_report.py build/pnr_release/seed1/report.json` lists 201
crossing groups; all 56 with a bound meet it, the rest are synchronized levels
and I/O cell controls. The frame store's bounded crossings:

    store.result_fifo.wr_gray_meta   core_clk      -> sdram_clk_int   5 bits  skew < 11.11 ns met
    store.result_fifo.rd_gray_meta   sdram_clk_int -> core_clk        5 bits  skew < 10.00 ns met
    store.item_fifo.wr_gray_meta     sdram_clk_int -> eth_tx_clk      5 bits  skew < 10.00 ns met
    store.item_fifo.rd_gray_meta     eth_tx_clk    -> sdram_clk_int   5 bits  skew <  8.00 ns met
    store.position_gray_sync         sdram_clk_int -> core_clk       32 bits  skew < 10.00 ns met
    store.reader.held_frame, held_position, held_count
                                     eth_tx_clk    -> sdram_clk_int  80 bits  delay < 20.00 ns met

## Bitstream

`ecppack` packs the seed 1 configuration into 2,280,061 bytes in 3.6 s. It
is not committed.

## Not checked

* Hold at the pins, in the edge-clocked receive groups and against the skew
  of the global clock network, which nextpnr takes as zero. Those paths have
  budgets with assumed figures in `doc/io_timing.rst` and the SDRAM unit note.
* core_clk on seed 2 is the thinnest margin. The scan unit misses its
  out-of-context target of 120 MHz (113.8 to 115.4 MHz) although the whole
  design meets 90 MHz on it.

![placement](placement_run4.png)

Colours: rx blue, lane green, acc red, scan orange, merge purple, eth cyan,
SDRAM yellow, ctrl grey, other black.
