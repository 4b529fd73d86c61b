# Full-length runs at the stated rates

## Release run, commit 4ec033f

`make full-rate` inside the release 1.1.1 run (`runs/release-1.1.1.md`),
four runs side by side in word mode, the same scenes as release 1.1. All four
passed with every result bit for bit, the frame store checked, 4.976 M
results/s on the pins and worst latency 101.8 us (101.9 us at 50 us dwell).
Every figure but the wall time equals the release 1.1 run's, so the bucket
writer's change left these frames' results unchanged. The step took 5,200 s.

| Run | Events | Wall time |
|---|---|---|
| full_rate_link_peak_ring4 | 50.38 M, 239.1 M/s, mode on | 4,646 s |
| full_rate_peak | 50.07 M, 237.6 M/s, mode off | 4,583 s |
| full_rate_uneven | 42.15 M, 200.0 M/s, mode off | 4,571 s |
| full_rate_50us_ring4 | 3.13 M, 209.9 M/s, mode on | 304 s |

The figures files `full_rate_link_peak_ring4.txt`, `full_rate_50us_ring4.txt`,
`full_rate_peak.txt` and `full_rate_uneven.txt` now hold this run; the
release 1.1 run's are in their history at commit 44890d8.

## Release run, commit 05f7140

`make full-rate` on the release 1.1 clone (`runs/release-1.1.md`), four runs
side by side in word mode. The link-peak frame and the 50 us dwell ran with
the segmented-detector mode on (ring 4 from 5 to 20 pixels, scenes
full_rate_link_peak_ring4 and full_rate_50us_ring4); full_rate_peak and
full_rate_uneven ran with the mode off. All four passed, every result bit for
bit, the frame store checked, 4.976 M results/s (79.6 MB/s) on the pins,
worst latency 101.8 us (101.9 us at 50 us dwell), burst buffers at most 258
of 1,024, the report, result and marker FIFOs at most 1 of 16, and the model
counted no event too late, late after closure or as a slot overrun. Every
result of the link-peak frame carries a ring 4 count (at most 78). The
frames took 5,907 to 5,913 s each.

| Run | Scan | Events | Results on the pins | Worst latency | Wall time |
|---|---|---|---|---|---|
| full_rate_link_peak_ring4 | 1024 x 1024 at 200 ns, mode on | 50.38 M, 239.1 M/s (59.8 a chip), 0 idle words between first and last event | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 5,909 s |
| full_rate_peak | 1024 x 1024 at 200 ns, mode off | 50.07 M, 237.6 M/s (59.4 a chip) | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 5,913 s |
| full_rate_uneven | 1024 x 1024 at 200 ns, mode off | 42.15 M, 200.0 M/s (54.3, 54.8, 45.2, 45.6) | 1,048,576 bit-exact, 4.976 M/s | 101.8 us | 5,907 s |
| full_rate_50us_ring4 | 32 x 8 at 50 us, mode on | 3.13 M, 209.9 M/s, 13,824 events in one position and lane | 256 bit-exact | 101.9 us | 526 s |

The frame store model saw one power-up sequence, 28,072 refreshes with the
longest interval 7.570 us and 4,194,304 data words in the link-peak run.
This is the second run of the step on that clone: in the first, the
machine's disk filled for a few minutes while the frames ran, the
simulations lost part of their result files, and the runs were stopped.
The Ethernet unit's queue has no fill monitor in the bench, so its fill is
not reported. The pins were not driven bit by bit in this run.
`full_rate_link_peak.txt` and `full_rate_50us.txt` keep release 1.0's.

## Release run, commit e5f5e81

`make full-rate` in the release run (`runs/release-1.0.md`), four runs side
by side in word mode on the release commit: full_rate_link_peak (239.1 M
events/s, every word slot full), full_rate_peak (237.6 M/s), full_rate_uneven
(200.0 M/s) and full_rate_50us all passed, every result bit for bit, the
frame store checked, 4.976 M results/s on the pins, burst buffers at most 258
of 1,024, 7,158 to 7,171 s each for the frames. The figures files
`full_rate_peak.txt`, `full_rate_uneven.txt`, `full_rate_50us.txt` and
`full_rate_link_peak.txt` now hold this run; the figures of the earlier runs
below are in the history of those files at the commits named.

## Every word slot full

The scenario full_rate_link_peak fills every payload word of all four links
from the first event to the last, which is the detector head at its peak
(the generator's option `fill_every_slot`, in the model notes, section Scene
generator). Each link runs at its own clock offset (+100, -100, +50, -50
ppm), so the chips carry 59.76 to 59.77 M events/s and 239.1 M/s in all,
against 59.4 M/s a chip in full_rate_peak. Each event is stamped its drawn latency (at least
1.1 us, 2 us on average) before the start of its word, and it lands on its
chip's part of a 20 px disc on the chips' common corner, moved 0.5 px by the
deflection over the scan.

The whole frame ran with `scripts/run_full_rate.py full_rate_link_peak --jobs
1` in word mode, beside other work on the same machine. The bench was built
from the checkout after commit f1e34db, with changes to the Ethernet and
receive units still in the tree. Commits ec6d575 and fecb964 changed both
units after that build, so a band of 32 lines (`--lines 32`) was run again on
e5f5e81, the commit that holds the scenario and these units.

| Run | Events | Results on the pins | Worst latency | Highest fills | Wall time | Verdict |
|---|---|---|---|---|---|---|
| whole frame, 1024 x 1024 at 200 ns | 50.38 M, 239.1 M/s | 4.976 M/s, 79.6 MB/s | 101.8 us | burst buffer 258 of 1,024, FIFOs 1 of 16 | 6,478 s | pass |
| 32 lines, same build | 1.58 M, 239.3 M/s | 4.979 M/s, 79.7 MB/s | 101.8 us | burst buffer 258 of 1,024, FIFOs 1 of 16 | 229 s | pass |
| 32 lines, e5f5e81 | 1.58 M, 239.3 M/s | 4.979 M/s, 79.7 MB/s | 101.8 us | burst buffer 258 of 1,024, FIFOs 1 of 16 | 159 s | pass |

Figures: `full_rate_link_peak.txt` and `full_rate_link_peak_32_lines_e5f5e81.txt`.

* No chip sent an idle word between its first and last event, CRC words
  aside, over 12.64 M words a chip. The lanes took 12,594,064, 12,596,497,
  12,594,742 and 12,595,925 events, as many as the model expects, so every
  event word reached its lane.
* Every one of the 1,048,576 results matched the model bit for bit, and every
  counter matched. Blocks dropped at a full burst buffer, results dropped by
  the Ethernet unit or the frame store, requests dropped, merge inputs out of
  step and long refresh intervals all read zero. The model counts no event as
  too late, early, late after closure or a slot overrun.
* Each burst buffer held at most 258 of its 1,024 words, as at 59.4 M/s. The
  lanes take 90 M words/s, so the last 0.4 M events/s a chip do not build up.
  The report, result and marker FIFOs held at most one entry. The largest
  lane held 32 events in one position.
* The frame store was written and checked. The SDRAM model saw one power-up
  sequence, 28,072 refreshes with the longest interval 7.570 us, and
  4,194,304 data words, four for each result.
* The simulation ran at 32.7 us of simulated time a second. The vectors and
  model took 225 s, the largest process 13.1 GB, and the script 1 h 55 min
  in all.

Not covered:

* The whole frame has not run on the RTL of e5f5e81, only its first 32 lines.
* The idle words are counted in the words that the chip driver plays, not at
  its output. The driver sends them one for one at their own times.
* The pins were not driven bit by bit at this load.
* The bench records no fill of the Ethernet unit's result queue (2,048
  results), only the crossing FIFOs and the burst buffers.

## Runs with the frame store, commit 8b9f13e

`TOP_BUILD=full_rate_rerun scripts/run_full_rate.py full_rate_peak
full_rate_uneven --jobs 2`, RTL of commit 8b9f13e with the SDRAM model on the
pins, beside a place and route of four seeds on the same machine. Both whole
frames pass again: every one of the 1,048,576 results bit for bit, every
counter, no event lost, and the frame store checked by the same rules as the
CI scenes. The SDRAM model saw one power-up sequence, 28,052 refreshes with
the longest interval 7.570 us, and 4,194,304 data words written, four for
each result, with no violation.

| Run | Events | Results on the pins | Worst latency | Wall time | Verdict |
|---|---|---|---|---|---|
| full_rate_peak, words | 50.07 M, 237.6 M/s | 4.976 M/s, 79.6 MB/s | 101.8 us | 5,130 s | pass |
| full_rate_uneven, words | 42.15 M, 200.0 M/s | 4.976 M/s, 79.6 MB/s | 101.8 us | 5,161 s | pass |

Figures: `full_rate_peak_8b9f13e.txt`, `full_rate_uneven_8b9f13e.txt`. The
50 us run and the bit-level bands below were not repeated with the store.

## First runs, commit 7ed1bb8, before the frame store

Command: `make full-rate` (`scripts/run_full_rate.py --record runs/full_rate`),
RTL of commit 7ed1bb8 with the bench of this change, three simulations side by
side on a machine shared with other work. The figures of each run are in the
`.txt` files beside this record, as the script wrote them.

The runs inject the words behind the IDDRX2F (word mode of the testbench
notes). A whole frame bit by bit runs at about 14 us of simulated time a
second, which is about 4.1 hours for the 211 ms of a frame, against 58
minutes in word mode. The pins were therefore run bit by bit on a band of 32
lines of the peak scenario and on the whole 50 us scenario instead. Every
chip's clock runs at its own offset (+100, -100, +50, -50 ppm), and every run
is checked as a CI scene is: every result bit for bit against the model,
every counter, the latency from closure and the buffer fills.

## Results

| Run | Scan | Events | Per chip (M/s) | Results on the pins | Worst latency | Wall time | Verdict |
|---|---|---|---|---|---|---|---|
| full_rate_peak, words | 1024 x 1024 at 200 ns, 210.7 ms | 50.07 M, 237.6 M/s | 59.4, 59.4, 59.4, 59.4 | 4.976 M/s, 79.6 MB/s | 101.8 us | 3,473 s | pass |
| full_rate_uneven, words | 1024 x 1024 at 200 ns, 210.7 ms | 42.15 M, 200.0 M/s | 54.3, 54.8, 45.2, 45.6 | 4.976 M/s, 79.6 MB/s | 101.8 us | 3,401 s | pass |
| full_rate_50us, words | 32 x 8 at 50 us, 14.9 ms | 3.13 M, 209.9 M/s | 52.4 to 52.6 | 0.017 M/s | 101.8 us | 243 s | pass |
| full_rate_peak, 32 lines, pins | 1024 x 32 at 200 ns, 6.6 ms | 1.57 M, 237.9 M/s | 59.3 to 59.6 | 4.979 M/s, 79.7 MB/s | 101.8 us | 515 s | pass |
| full_rate_50us, pins | 32 x 8 at 50 us, 14.9 ms | 3.13 M, 209.9 M/s | 52.4 to 52.6 | 0.017 M/s | 101.8 us | 1,181 s | pass |

The simulated times are 211.5 ms for the frames and 15.6 ms for the 50 us
runs, 0.7 ms more than the scan for power-up, training, setup and readout.
Word mode ran at 61 to 64 us of simulated time a second, the pins at 13 to
14. The bit-level runs were `scripts/run_full_rate.py full_rate_peak --lines
32 --bits` and `scripts/run_full_rate.py full_rate_50us --bits`.

* Every one of the 1,048,576 results of each frame matched the model bit for
  bit, and every counter matched. Blocks dropped at a full burst buffer,
  results and requests dropped by the Ethernet unit and merge inputs out of
  step all read zero. The model counts no event as too late, late after
  closure or a slot overrun.
* Each burst buffer held at most 258 of its 1,024 words, about one block
  waiting for its CRC word. The lanes take a word a core_clk
  cycle (90 M/s) against 59.8 M/s, so nothing else builds up. The report,
  result and marker FIFOs held at most one entry.
* The pins carry 4.976 M results/s over the frame, which is the scan's own
  rate of 1,024 positions a 205.8 us line. Within a line the rate runs from
  4.92 to 5.10 M/s as the packets of 88 results leave.
* The worst latency, 101.8 us, belongs to the last packet of each run, which
  leaves on the 100 us flush timer.
* In the 50 us run the burst positions held up to 13,824 events in one lane
  (of the specification's 15,000), and their results saturate as the model
  says.

## Loads

The peak load is 59.4 M events/s a chip, not 59.8 M/s. The generator sends
Poisson events, and a link loaded at its full 59.76 M words/s (less at
+100 ppm) builds an unbounded queue, whose events would turn too late. At
59.4 M/s the busiest link runs at 99.6%. The 200 M/s frame puts a disc 1.5 px
off the chips' common corner, towards chips 0 and 1, and a deflection of
0.5 px moves it over the scan. The 50 us run has a 300 us flyback without
events after each line, so that each line's burst drains from the chip's
link before the next line starts.

## First attempt

The first 50 us run failed. Its frame marker came 150 us before the first
line (half the 300 us frame flyback), 140 us before the origin and therefore
before the bench had started the scene:

    ERROR 294600000 ps: marker at 196898438 ps is already past
    counter lane0.outside is 780573, expected 0

The scenario now has a 2 us frame flyback, and the run, made again alone,
passed.

## Not covered

* The frames ran in word mode only, so the pins, the edge clocks and training
  on a real eye were not exercised at length. The bit-level band of 32 lines
  and the whole 50 us run cover them at the same rates.
* The model needs 14.1 GB and about three minutes for the vectors of a whole
  frame at the peak rate.
* The runs used the RTL of 7ed1bb8, before the frame store joined the top
  level, so no SDRAM write or resend ran beside the live results. They have
  to be made again on the RTL with the frame store and the bench's SDRAM
  model.
