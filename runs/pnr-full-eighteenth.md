# Eighteenth full-size place and route: two seeds meet every set-up check

Netlist of f03b80f (`make pnr`, the committed flow: Yosys 0.69+post,
nextpnr-ecp5 0.11.1, static placer, router1, one thread per seed, the
project LPF and `flow/floorplan.py`), four seeds side by side in a clone of
the repository, about 45 minutes from synthesis to the summary, with a
clean-clone CI run sharing the machine.

## What changed since the seventeenth run

The corrector keeps `bins_done` and `segment_open` in registers beside its
bin counter, so the credit and issue decisions no longer wait on the
compares (f03b80f). On every seed of the seventeenth run this was the worst
`clk_hist` path, and seed 3 was under the third of margin at 81.7 MHz.

## Before and after

| Run, netlist | `clk_sample` seeds 1 / 2 / 3 / 4 | `clk_hist` seeds 1 / 2 / 3 / 4 | Seeds meeting every clock in nextpnr |
|---|---|---|---|
| seventeenth, e6772bb | 126.4 / 124.0 / 133.7 / 136.8 | 87.9 / 91.4 / 81.7 / 85.5 | 1, 3, 4 |
| eighteenth, f03b80f | 120.6 / **130.5** / 124.2 / **140.6** | 92.4 / 96.1 / 98.6 / 95.9 | 2, 4 |

## Result

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---:|---:|---:|---:|---:|
| `clk_sample` | 125.00 | 120.6 | **130.5** | 124.2 | **140.6** |
| `clk_hist` | 62.50 | 92.4 | 96.1 | 98.6 | 95.9 |
| `eth_rxc` | 125.00 | 138.4 | 155.9 | 155.6 | 150.1 |
| `clk_reg` | 50.00 | 79.3 | 76.6 | 78.0 | 77.7 |
| `clk_cal` | 24.58 | 147.3 | 141.5 | 150.0 | 99.7 |
| `clk_ref` | 25.00 | 869.6 | 796.8 | 869.6 | 869.6 |

`clk_hist` is above the third of margin (83 MHz) on every seed. Seeds 2 and
4 meet every clock in nextpnr and `ecppack` packs both bitstreams (not
committed). Seed 1 misses by 0.29 ns on the frame builder's channel select
through the reply FIFO's LUT RAM read into the header load, and seed 3 by
0.06 ns on gate 7, whose scheduler flop and output LUT were placed at
column 16 while its pad is at column 126.

The SDF checks with the clock-arrival estimate added:

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| worst `clk_sample` set-up (ns, 8.000) | 8.133 | **7.709** | 8.200 | **7.836** |
| other clocks' set-up | met | met | `eth_rxc` 8.056 | met |
| hold, equal arrival (worst slack, ns) | 0.317 | 0.359 | 0.359 | 0.359 |
| hold, estimate (worst slack, ns) | -0.428 | -0.428 | -0.379 | -0.388 |
| hold met up to (ps per tile) | 16.2 | 16.2 | 20.3 | 20.3 |
| RGMII receive, DELAYG 44, margin (ns) | 0.418 | 0.418 | 0.418 | 0.418 |
| gate and trigger spread (ns, estimate) | 0.832 | 0.832 | 0.832 | 0.832 |
| safety clear at the pads (ns, bound 100) | 11.6 | 10.5 | 10.8 | 10.6 |
| designed crossings | every one within its bound | same | same | same |

Seeds 2 and 4 meet every check but hold with the estimate. Hold is met with
equal clock arrival on every clock of every seed, and with the estimate it
holds up to 16.2 ps per tile on seeds 1 and 2 and 20.3 on seeds 3 and 4,
against the assumed 31.1 to 33.3.

## Committed seed

Seed 1 met every clock in the fourteenth and seventeenth runs and missed in
the fifteenth, sixteenth and this one. Seed 4 met every clock in the
seventeenth run and in this one. The committed seed is now 4, so that the
release rule is judged on a seed that closes on the current netlist; no
seed has closed in every run, and the spread of `clk_sample` over the four
seeds (120.6 to 140.6 MHz) shows how much of the result is placement.

## Linearity from the routed delays of seed 4

All nine chains from seed 4's SDF, with the command of the seventh record:

| Corner | Chain lengths | Taps a period | Worst corrected DNL | Worst corrected INL |
|---|---|---|---:|---:|
| slow | 14.161 to 14.517 ns | 281 to 291 | 0.0518 LSB (chain 8) | 0.0481 LSB (chain 8) |
| fast (0.65 x slow) | 9.205 to 9.436 ns | 435 to 445 | 0.0517 LSB (chain 4) | 0.0479 LSB (chain 4) |

Both targets (0.1 and 0.2 LSB peak to peak) are met on every chain at both
corners, with no `RANGE` flag and no empty bin.

![placement](pnr-placement-eighteenth.png)
