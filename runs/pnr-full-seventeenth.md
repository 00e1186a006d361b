# Seventeenth full-size place and route: three seeds meet every clock

Netlist of e6772bb (`make pnr`, the committed flow: Yosys 0.69+post,
nextpnr-ecp5 0.11.1, static placer, router1, one thread per seed, the
project LPF and `flow/floorplan.py`), four seeds side by side in a clone of
the repository, about 45 minutes from synthesis to the summary.

## What changed since the fifteenth run

* The calibration's `table_ready` is an instance flop with its clears in its
  data (f059d71), so legalisation no longer moves it away from its logic.
* The frame builder keeps `header_sent` as a flag instead of comparing the
  byte index on the carry chain for the payload read enable (e6772bb).

## Before and after

`clk_sample` in MHz against 125 from nextpnr:

| Run, netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds meeting every clock in nextpnr |
|---|---:|---:|---:|---:|---|
| fourteenth, 3dddf66 | 126.6 | 108.0 | 126.4 | 101.2 | 1, 3 |
| fifteenth, 04f3009 | 91.3 | 127.9 | 125.0 | 94.2 | 2 |
| sixteenth, f059d71 | 124.4 | 130.4 | 116.1 | 120.2 | 2 |
| seventeenth, e6772bb | **126.4** | 124.0 | **133.7** | **136.8** | 1, 3, 4 |

## Result

| Clock | Constraint (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_sample` | 125.00 | **126.4** | 124.0 | **133.7** | **136.8** |
| `clk_hist` | 62.50 | 87.9 | 91.4 | 81.7 | 85.5 |
| `eth_rxc` | 125.00 | 164.1 | 156.1 | 162.4 | 151.2 |
| `clk_reg` | 50.00 | 68.3 | 61.4 | 80.1 | 76.2 |
| `clk_cal` | 24.58 | 143.8 | 92.0 | 123.5 | 144.8 |
| `clk_ref` | 25.00 | 851.8 | 988.1 | 869.6 | 748.5 |

Seeds 1, 3 and 4 meet every clock in nextpnr, which exits 0, and `ecppack`
packs their bitstreams (not committed). Seed 2 misses `clk_sample` by
0.06 ns on the frame builder's `kind` through the MAC's frame-done decode
into the enable of the frame counter.

The SDF checks with the clock-arrival estimate added:

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| worst `clk_sample` set-up (ns, 8.000) | 8.447 | 9.148 | 8.128 | **7.977** |
| other clocks' set-up | met | met | met | met |
| hold, equal arrival (worst slack, ns) | 0.359 | 0.359 | 0.359 | 0.359 |
| hold, estimate (worst slack, ns) | -0.430 | -0.486 | -0.453 | -0.430 |
| hold met up to (ps per tile) | 16.1 | 15.4 | 15.8 | 16.2 |
| RGMII receive, DELAYG 44, margin (ns) | 0.418 | 0.418 | 0.418 | 0.418 |
| gate and trigger spread (ns, estimate) | 0.832 | 0.832 | 0.832 | 0.832 |
| safety clear at the pads (ns, bound 100) | 10.7 | 11.0 | 11.1 | 11.5 |
| designed crossings | every one within its bound | same | same | same |

Seed 4 meets every check but hold with the estimate. The set-up misses
with the estimate are single paths where the estimate adds 0.5 to 0.7 ns
of skew: seed 1 the frame builder's payload word into the MAC's CRC (12
endpoints, 7.91 ns with equal arrival), seed 3 a safe-hold copy into the
gate 4 output register (7.48 ns with equal arrival), seed 2 the frame-done
decode above. `clk_hist` is under the third of margin (83 MHz) on seed 3,
on the corrector's bin counter into its credit decision, fixed after this
run (f03b80f).

Hold is met with equal clock arrival on every clock of every seed and fails
with the estimate at the assumed 31.1 to 33.3 ps per tile. It holds up to
15.4 to 16.2 ps per tile on the worst clock of each seed, `clk_sample` or
`clk_reg`.

## Linearity from the routed delays of seed 1

All nine chains from seed 1's SDF, with the command of the seventh record:

| Corner | Chain lengths | Taps a period | Worst corrected DNL | Worst corrected INL |
|---|---|---|---:|---:|
| slow | 14.161 to 14.517 ns | 281 to 291 | 0.0518 LSB (chain 8) | 0.0481 LSB (chain 8) |
| fast (0.65 x slow) | 9.205 to 9.436 ns | 435 to 445 | 0.0508 LSB (chain 1) | 0.0477 LSB (chain 1) |

Both targets (0.1 and 0.2 LSB peak to peak) are met on every chain at both
corners, with no `RANGE` flag and no empty bin.

![placement](pnr-placement-seventeenth.png)
