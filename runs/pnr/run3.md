# Third place and route: the frame store in, one seed misses core_clk

Command: `make pnr-release` on commit 645f9f1, the first netlist with the
SDRAM controller, frame store and resend path, the store registers, the
pipelined time base and the per-lane configuration copies. Seeds 1 to 3 ran
side by side without `--timing-allow-fail`. Seed 4 was stopped after 2,400 s
of routing, with 49,520 wires still overused, to free its core for the fourth
run; it is not reported. Placement took 243 to 312 s of simulated annealing,
routing 944 to 1,671 s.

## Fmax after routing

| Clock | Required | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 90 MHz | 94.41 | **85.90** | 96.59 |
| time_clk | 160 MHz | 163.13 | 169.69 | 162.58 |
| rx_clk chip 0 | 120 MHz | 156.25 | 134.39 | 141.64 |
| rx_clk chip 1 | 120 MHz | 149.03 | 162.15 | 149.28 |
| rx_clk chip 2 | 120 MHz | 148.54 | 133.40 | 144.43 |
| rx_clk chip 3 | 120 MHz | 128.14 | 157.06 | 153.89 |
| eth_tx_clk | 125 MHz | 149.59 | 161.45 | 149.12 |
| eth_rx_clk | 125 MHz | 199.28 | 196.77 | 189.11 |
| sdram_clk | 100 MHz | 115.98 | 112.97 | 115.93 |
| hold violations | | 0 | 0 | 0 |

## Cause of the miss

Seed 2's worst core_clk path starts at the clock-to-out of a block RAM of
chip 0's burst buffer and ends at the read enable of another block RAM of
the same buffer:

    clk-to-q  4.26  path[0].link.burst_buffer.memory.0.3.DOB9
    routing   0.81  path[0].event_word[63]            (87,22) -> (87,23)
    logic     0.18  path[0].lane.accepting_LUT4_B_Z_LUT4_Z
    routing   2.48  path[0].lane.accepting_LUT4_B_Z   (87,23) -> (63,47)
    logic     0.36  burst_buffer.rd_loaded, rd_load
    routing   2.97  path[0].link.burst_buffer.rd_load (63,47) -> (19,70)
    setup     0.26  burst_buffer.memory.0.1.CEB
    11.64 ns, 5.06 logic, 6.58 routing

The read enable of the buffer waited for the lane's answer to the word just
read, and the block RAMs of one buffer were placed far apart. Commit 8b9f13e
puts a register on core_clk behind the buffer's output, so the enable now
starts from flip-flops. The other seeds' worst core_clk paths are the
register file's read mux (seed 1, 10.6 ns, eight LUT levels from
``pending_address`` through the counter index) and time_clk's is the write
side of the time base's marker FIFO (6.1 ns, full flag to write accept), both
mostly logic and both met.

## Utilization, seed 1

`scripts/unit_utilization.py` counts cells by the hierarchy of their names;
cells named after nets that nextpnr made are given the unit of a named net
they connect to, and the rest stay under "other".

| Unit | Logic cells | Flip-flops | Distributed RAM | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| rx (4) | 14,873 | 11,728 | 76 | 20 | 0 |
| lane (4) | 4,316 | 6,154 | 0 | 52 | 32 |
| acc (4) | 3,491 | 3,311 | 0 | 64 | 0 |
| scan | 4,360 | 3,004 | 82 | 4 | 0 |
| merge | 3,409 | 5,110 | 175 | 0 | 24 |
| sdram | 2,903 | 2,406 | 112 | 3 | 0 |
| eth | 4,006 | 3,803 | 117 | 5 | 0 |
| ctrl | 3,000 | 2,115 | 0 | 4 | 1 |
| other | 2,247 | 1,965 | 0 | 0 | 0 |
| total | 42,605 | 39,596 | 562 | 152 | 57 |

nextpnr counts 39,639 LUT4 (47%), 152 of 208 DP16KD (73%) and 57 of 156
MULT18X18D (37%). The lane's own logic is far below its estimate while the
receive unit is about twice its estimate of 7,200 LUTs for the four links.

## Crossings

`scripts/crossing_report.py` on seed 1 lists 201 crossing groups; all 56
with a bound meet it. The frame store's crossings, for example:

    store.result_fifo.wr_gray_meta   core_clk      -> sdram_clk_int  5 bits  skew 0.25 < 11.11 met
    store.item_fifo.wr_gray_meta     sdram_clk_int -> eth_tx_clk     5 bits  skew 0.19 < 10.00 met
    store.position_gray_sync         sdram_clk_int -> core_clk      32 bits  skew 0.61 < 10.00 met
    store.reader.held_position       eth_tx_clk    -> sdram_clk_int 32 bits  1.57 ns  < 20.00 met

## Not checked

* Seed 4 was not finished, so the release rule (four seeds reported) was not
  judged on this run.
* Hold at the pins and against the skew of the global clock network, which
  nextpnr takes as zero (`doc/io_timing.rst`).
