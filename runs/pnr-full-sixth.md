# Sixth full-size place and route

The fifth run stalled at 13,673 overused wires. We first checked whether
the stall came from timing pressure, then cut the two largest groups that
its heatmap named, and placed the smaller netlist with and without fixed
block RAM and multiplier sites.

Tools as before: Yosys 0.69+post, nextpnr-ecp5 0.11.1, HeAP with
`--placer-heap-beta 0.75`, router2, one thread per run, the project LPF and
`flow/floorplan.py`.

## Without timing-driven placement and routing

Netlist of 03df0ee (the RTL of the fifth run with the four-state rewrites),
seeds 1 and 2 with `--no-tmdriv`:

| Seed | Best overused wires | At pass | Then |
|---|---:|---:|---|
| 1 | 18,382 | 9 | rose to 21,213 at pass 12 |
| 2 | 14,812 | 9 | rose to 19,735 at pass 14 |

This is no better than the timing-driven fifth run, so the stall was not
caused by critical nets refusing detours. Both runs were stopped.

## Where the wires went

A placement-only run of seed 1 on the same netlist was read with two small
scripts kept outside the repository: the longest nets by Manhattan span, and
a rough path search over the placed netlist with nextpnr's placement delay
estimate (76 ps a tile). The longest nets were the histogram banks' address
and data nets (86 to 90 tiles, their block RAMs spread along whole rows) and
several `clk_sample` nets that cross the device: the synchronized reset,
the scheduler's `boundary`, and the encoders' valid pipelines, which Yosys
had merged into one chain for all nine channels because every copy was
driven by the same reset. The slowest estimated `clk_sample` paths (15 to
18 ns) were of this kind.

## Smaller netlist

Two changes went in before the placement below:

* The corrector datapath went from 27 to 16 stages (bf69e6f), which took
  the full netlist from 57,631 to 49,971 flops.
* The frame header became one shift register (3a5d590), which removed the
  six token-gated header images that were the largest single hot spot of
  the fifth run.

| | Fifth run | This run |
|---|---:|---:|
| LUT4 | 34,555 | 34,744 |
| CCU2C | 7,486 | 7,430 |
| TRELLIS_FF | 57,631 | 49,971 |
| TRELLIS_DPR16X4 | 1,227 | 1,227 |

## Fixed block RAM and multiplier sites

Three seeds ran with the committed floorplan and three with a version that
also fixed each histogram engine's 16 block RAMs side by side in the inner
half of an EBR row near its channel, and each corrector's 8 multipliers in a
DSP row next to them.

| Seed | Floorplan | HeAP | `clk_sample` after placement | Best overused wires | At pass |
|---|---|---:|---:|---:|---:|
| 1 | committed | 643 s | 61.80 MHz | 1,945 | 24 |
| 2 | committed | 659 s | 69.55 MHz | 4,337 | 18 |
| 3 | committed | 913 s | 69.97 MHz | 4,236 | 19 |
| 1 | fixed blocks | 268 s | 62.28 MHz | 3,075 | 18 |
| 2 | fixed blocks | 563 s | 55.81 MHz | 3,225 | 17 |
| 3 | fixed blocks | 494 s | 52.54 MHz | 2,796 | 20 |

Every run then turned upward again, seed 1 of the committed floorplan from
1,945 to 5,367 at pass 39. The smaller netlist took the best result from
13,673 to 1,945 overused wires.

The fixed sites made the first passes faster but stalled earlier. Their
heatmap put the remaining overuse in two patches around columns 24 to 40 and
72 to 88, rows 24 to 56 and 72 to 88, which are the inner half rows we had
given the engines. Gathering the engines there crowded the middle of the
device while the columns near the strips kept spare wires. The fixed sites
were dropped and are not in the flow.

## Next step

The reset of `clk_sample` now reaches every unit through a flop of its own,
which also keeps the per-channel pipelines from being merged (25c3b2e), the
encoder holds two bits per group instead of three (fd054d1), and the frame
buffers read through the block RAM's output register (25c3b2e). The seventh
run places that netlist with the committed flow, and beside it with a bin
density of 0.65 and without timing-driven placement, to see which of the
two spreads the middle of the device.

## Not checked

No run routed, so there is no SDF, hold result, crossing bound, gate skew,
RGMII budget, bitstream or routed linearity figure from this run.
