# Fourteenth full-size place and route: the committed seed meets every clock

Netlist of 3dddf66 (`make pnr`, the committed flow: Yosys 0.69+post,
nextpnr-ecp5 0.11.1, static placer, router1, one thread per seed, the
project LPF and `flow/floorplan.py`), four seeds side by side, about 50
minutes from synthesis to the last seed, with the top-level testbench and
the rate run sharing the machine for part of it. nextpnr's packing: 61,668
of 83,640 logic cells (74 %), 53,775 flops, 154 block RAMs, 65 multipliers.

## What changed since the thirteenth run

The fixes listed at the end of `runs/pnr-full-thirteenth.md`: the header
shift at the MAC's accept from the READY copies and the MAC's idle state,
the calibration's bins a stage after Q(k), and the scheduler's published
set loaded on a registered enable.

## Before and after

`clk_sample` in MHz against 125 on seeds 1 (committed) to 4, from the
tenth run, the last before these causes were taken, to this one.

| Run, netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds meeting every clock in nextpnr |
|---|---:|---:|---:|---:|---|
| tenth, f898e6d | 109.1 | 106.9 | 111.3 | 110.3 | none |
| eleventh, 8a277bd | 124.1 | 133.6 | 124.3 | 102.8 | none (seed 2 missed `eth_rxc`) |
| twelfth, d4e6228 | 119.2 | 122.9 | 130.5 | 118.9 | 3 |
| thirteenth, b8162e5 | 113.2 | 128.2 | 124.8 | 129.4 | 2, 4 |
| fourteenth, 3dddf66 | 126.6 | 108.0 | 126.4 | 101.2 | 1, 3 |

## Result

| Clock | Constraint (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_sample` | 125.00 | **126.6** | 108.0 | **126.4** | 101.2 |
| `clk_hist` | 62.50 | 91.4 | 86.5 | 90.4 | 89.2 |
| `eth_rxc` | 125.00 | 162.4 | 157.4 | 158.5 | 141.0 |
| `clk_reg` | 50.00 | 87.0 | 86.7 | 86.4 | 77.7 |
| `clk_cal` | 24.58 | 113.2 | 109.2 | 104.7 | 71.7 |
| `clk_ref` | 25.00 | 869.6 | 851.8 | 869.6 | 869.6 |

The committed seed 1 and seed 3 meet every clock in nextpnr, which exits 0,
and `ecppack` packs both bitstreams (not committed). Seeds 2 and 4 miss
`clk_sample`. `clk_hist` is above the third of margin (83 MHz) on every
seed.

The SDF checks on seed 1: every set-up met with the clock-arrival estimate
added (`clk_sample` worst 7.90 ns against 8); RGMII receive at 44 DELAYG
steps with 0.418 ns of margin over the assumed step range and transmit
met; gate and trigger spread 0.832 ns (estimate); safety clear at most
11.1 ns at a pad against 100 ns; every designed crossing within its bound.
Seed 3 has one set-up path over 8 ns with the estimate (the scheduler's
gate register to `gate_p[7]`, 8.04 ns). Hold is met on every clock of every
seed with equal clock arrival (worst slack 0.317 ns); with the assumed
clock-arrival estimate it fails on seed 1 on 108 `clk_sample`, 30
`clk_hist`, 32 `clk_reg`, 3 `eth_rxc` and 1 `clk_cal` paths, worst
-0.430 ns. `make pnr` therefore judges every seed FAIL, on hold alone for
seed 1.

## Linearity from the routed delays of seed 1

All nine chains read from seed 1's SDF, carry layout, with the command of
the seventh record (`--first-half 2`, chains 0 to 7 from `det_p`, chain 8
from `sync_p`):

| Corner | Chain lengths | Taps a period | Worst corrected DNL | Worst corrected INL |
|---|---|---|---:|---:|
| slow | 14.161 to 14.517 ns | 281 to 291 | 0.0518 LSB (chain 8) | 0.0481 LSB (chain 8) |
| fast (0.65 x slow) | 9.205 to 9.436 ns | 435 to 445 | 0.0508 LSB (chains 1 and 3) | 0.0477 LSB (chain 1) |

Both targets (0.1 and 0.2 LSB peak to peak) are met on every chain at both
corners, with no `RANGE` flag and no empty bin; the assumed spread, skew and
drift are those of the Trellis-delay record.

## What limits seeds 2 and 4

Endpoints over 8 ns with the clock-arrival estimate, worst path in ns.

| Cause | Seed 2 | Seed 4 |
|---|---:|---:|
| calibration of a channel placed away from its strip: `table_ready` into `table_id` and its own clear, the scan count into `below`, the scan step into the histogram block RAM | 16 (9.66) | 24 (9.88) |
| scheduler: boundary and discard into `taking` and `discard` | 1 (8.16) | 1 (9.58) |
| rest (read-modify-write forwarding, an encoder into its block RAM) | 1 (8.03) | 1 (8.13) |

The calibration logic of one or two channels is placed far from its strip
on these seeds, the cause the eighth run also named; the floorplan anchors
the strips and their boundary registers but not the calibration.

![placement](pnr-placement-fourteenth.png)
