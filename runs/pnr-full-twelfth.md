# Twelfth full-size place and route: every clock met on seed 3, bitstream packed

Netlist of d4e6228 (`make pnr`, the committed flow: Yosys 0.69+post,
nextpnr-ecp5 0.11.1, static placer, router1, one thread per seed, the
project LPF and `flow/floorplan.py`), four seeds side by side; about 50
minutes from synthesis to the last routed seed, with the top-level
testbench, the rate run and the netlist smoke test sharing the machine.
nextpnr's packing: 61,686 of 83,640 logic cells (74 %), 53,432 flops,
154 block RAMs, 65 multipliers.

## What changed since the eleventh run

The fixes listed at the end of `runs/pnr-full-eleventh.md`: the header
load copies follow WAIT or LOAD, the receive command word has no enable,
the scheduler's dwell counters are cleared from registers, and the
calibration's batch count and range bit take a later stage.

## Result

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_sample` | 125.00 | 119.2 | 122.9 | **130.5** | 118.9 |
| `clk_hist` | 62.50 | 96.2 | 96.7 | 92.7 | 82.2 |
| `eth_rxc` | 125.00 | 158.3 | 153.1 | 157.5 | 127.4 |
| `clk_reg` | 50.00 | 82.6 | 74.8 | 81.7 | 85.8 |
| `clk_cal` | 24.58 | 149.6 | 154.5 | 143.0 | 127.7 |
| `clk_ref` | 25.00 | 869.6 | 851.8 | 851.8 | 869.6 |

Seed 3 meets every clock in nextpnr, which exits 0, and `ecppack` packs its
bitstream (not committed). Seeds 1, 2 and 4 miss `clk_sample`; the committed
seed is 1. `clk_hist` on seed 4 (82.2 MHz) is just under the third of margin
(83 MHz).

The SDF checks on seed 3, with the clock-arrival estimate: `clk_sample`
worst set-up 7.56 ns against 8, every other clock met; RGMII transmit
set-up and hold at least 1.680 ns against 1.2, receive at 44 DELAYG steps
with 0.418 ns of margin over the assumed step range; gate and trigger
spread 0.832 ns (estimate); safety clear at most 10.3 ns at a pad against
100 ns; every designed crossing within its bound. Hold: met on every clock
with equal clock arrival (worst slack 0.358 ns); with the assumed
clock-arrival estimate it fails on 53 `clk_sample`, 43 `clk_hist`, 10
`clk_reg` and 2 `clk_cal` paths by up to 0.45 ns, between neighbouring
flops that the estimate puts on either side of a quadrant or tap boundary.
`make pnr` therefore still judges every seed FAIL.

## Linearity from the routed delays of seed 3

All nine chains read from seed 3's SDF, carry layout, with the command of
the seventh record (`--first-half 2`, chains 0 to 7 from `det_p`, chain 8
from `sync_p`):

| Corner | Chain lengths | Taps a period | Worst corrected DNL | Worst corrected INL |
|---|---|---|---:|---:|
| slow | 14.161 to 14.517 ns | 281 to 291 | 0.0518 LSB (chains 7 and 8) | 0.0482 LSB (chain 7) |
| fast (0.65 x slow) | 9.205 to 9.436 ns | 435 to 445 | 0.0520 LSB (chain 3) | 0.0491 LSB (chain 3) |

Both targets (0.1 and 0.2 LSB peak to peak) are met on every chain at both
corners, with no `RANGE` flag and no empty bin; the assumed spread, skew and
drift are those of the Trellis-delay record.

## Cause of the remaining `clk_sample` misses

| Cause | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| published-buffer toggles through the arbiter's live pending check and `take` into the frame builder's state enable | 3 (8.40) | 3 (8.56) | 0 | 3 (8.67) |
| scheduler's discard into a window's discard copy | 0 | 1 (8.17) | 0 | 0 |
| scheduler's gate register to the gate pad | 0 | 1 (8.01) | 0 | 0 |

Endpoints over 8 ns with the clock-arrival estimate, worst path in ns.
Seed 4 also misses `eth_rxc` in the SDF check with the estimate (8.45 ns),
on the parser's command path.

## Fix for the next run

The arbiter's choice is valid from its registers alone. The live check it
replaced only mattered in the two cycles after the buffer state changes: a
sent frame is followed by the MAC's inter-frame gap, so the next take is at
least eight cycles later, and buffers drop only under `hist_in_reset`,
which now blocks the choice for three cycles after it ends. A simulation
assertion holds every take to the live state, and fires on a planted
arbiter that ignores its registers.

![placement](pnr-placement-twelfth.png)
