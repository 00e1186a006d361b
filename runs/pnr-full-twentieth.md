# Twentieth full-size place and route: the committed seed meets every check, no second seed does

`make pnr` in a clone of the repository, netlist of f03b80f (the same
netlist as in the eighteenth and nineteenth runs), four seeds side by side,
one thread each, static placer and router1. The clone was at 140e949 when
the run started, and its hold repair script was brought to bb89f46 (a
reach of twelve tiles from the second pass) while the first repair passes
ran; those first passes are the same under both, since the change only acts
from the second pass. The seeds' input stamps were rewritten to match, so
that the timing stage would not route again. The first routing of every
seed is that of the eighteenth run.

## What changed since the nineteenth run

In the nineteenth run, seed 2's first repair pass ripped up 36 nets whole
and left them to router1, which failed. Now the first pass takes free wires
only. From the second pass on a repair may take wires of a small net (at
most 32 sinks, 24 nets a pass, none on a floorplanned cell); that net gives
up its route below the wires taken and the script routes the cut-off sinks
again at once, or puts everything back (140e949, timing chapter, Hold
repair).

## Before and after

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|
| eighteenth, no repair | 174 hold failures, `clk_sample` 120.6 MHz | 208 hold failures | 208, `clk_sample` 124.2 MHz | 167 |
| nineteenth | not repaired (nextpnr failed) | router failed in the repair | not repaired | **0, PASS** |
| twentieth | not repaired (nextpnr failed) | 208, 13, 6, 5, 4 | not repaired | 167, 4, **0, PASS** |

Hold failures are counted with the clock-arrival estimate, before each
repair pass and after the last.

## Result

| Check | Seed 2 | Seed 4 (committed) |
|---|---|---|
| nextpnr after the repair (MHz): `clk_sample`, `clk_hist`, `clk_reg`, `eth_rxc` | 130.5, 92.5, 76.1, 155.8 | 140.6, 92.2, 74.2, 150.1 |
| worst `clk_sample` set-up with the estimate (ns, 8.000) | 7.709 | 7.836 |
| worst hold slack with the estimate (ns) | -0.428 (`clk_reg`), -0.125 (`clk_hist`) | 0.003 (`clk_reg`), 0.004 (`clk_sample`) |
| hold failures with the estimate | 4 | 0 |
| hold with equal arrival, worst slack (ns) | 0.359 | 0.359 |
| hold met up to (ps per tile, chord bound) | 16.2 (`clk_reg`) | 33.3 (`clk_sample`) |
| crossings | 233 within bound, 50 waived | 233 within bound, 50 waived |
| gate and trigger spread (ns, estimate) | 0.832 | 0.832 |
| safety clear at the pads (ns, bound 100) | 10.5 | 10.6 |
| bitstream | packed | packed |
| result | FAIL | **PASS** |

Seeds 1 and 3 missed `clk_sample` in nextpnr by 0.29 and 0.06 ns, as in
the eighteenth run, so their repair did not run.

```
| 1 | exit 1 | no | no | 5 failed | none | FAIL |
| 2 | exit 0 | yes | no | 2 failed | packed | FAIL |
| 3 | exit 1 | no | no | 6 failed | none | FAIL |
| 4 (committed) | exit 0 | yes | yes | passed | packed | PASS |
Hold repair pass 1: 167 failures with the estimate, 24 covered, 139 lengthened, 4 not repaired; 0 nets moved aside.
Hold repair pass 2: 4 failures with the estimate, 4 lengthened; 3 nets moved aside.
After the hold repair: 0 failures with the estimate.
```

`make pnr` fails its release rule, because no seed but the committed one
meets every check.

## Seed 2's last four failures

All four are a flop feeding another flop's `M` input directly, with more
than 15 ns of set-up slack, so any detour would do:

```
clk_reg   u_reg_bus.config_staged_TRELLIS_FF_Q_804   -> u_config_crossing.held_TRELLIS_FF_Q_172/M        -0.428
clk_hist  u_correctors.u_corrector[1].corrector.bin_TRELLIS_FF_Q_5 -> ...read_addr_a_TRELLIS_FF_Q_6/M   -0.125
clk_hist  u_hist[7].engine.w_key_TRELLIS_FF_Q_10     -> u_hist[7].engine.last_key_TRELLIS_FF_Q_8/M       -0.101
clk_hist  u_correctors.u_corrector[1].corrector.bin_TRELLIS_FF_Q_10 -> ...read_addr_a_TRELLIS_FF_Q_4/M  -0.065
```

Every free wire into the capture slice's `M` inputs was taken, and each net
that could give one up had a sink in the same crowded tiles that the
script could not route again. A separate repair of seed 2's first routing,
run beside this one while the repair code went from 140e949 to bb89f46,
ended with three of these four (all but `last_key`). On a copy of
that routing, a further pass that searched up to twenty tiles away with a
window of 4 ns, and tried six times per failure without the nets that had
failed to move, repaired none of the three; that change was not kept.
Moving the capture flop was tried next on the same copy: a free slice
within six tiles, on the launching flop's side of the boundary, the flop
moved there by BEL and its nets routed again by the script. For
`u_config_crossing.held` none of 118 free slices passed nextpnr's slice
rules, since the slices of a tile share clocks and set/resets in pairs and
the tiles around it hold other clocks; for the two `read_addr_a` flops the
few slices that passed left no free route for the flop's `M` or `CE` net.
That change was not kept either. Last, the first pass was allowed to move
nets aside as well, on a fresh copy of seed 2's first routing, so that the
worst failures were tried before other repairs took wires near them: the
pass left 6 failures instead of 13, but the same four were among them and
no net was moved for them. What is left is to keep wires free for such a
flop in placement, which the flow does not do.

## Linearity from the routed delays of seed 4

All nine chains from seed 4's repaired SDF, with the command of the
seventh record; the repair touched no net of a delay line, and the figures
are those of the eighteenth run:

| Corner | Chain lengths | Worst corrected DNL | Worst corrected INL |
|---|---|---:|---:|
| slow | 14.161 to 14.517 ns | 0.0518 LSB (chain 8) | 0.0481 LSB (chain 8) |
| fast (0.65 x slow) | 9.205 to 9.436 ns | 0.0517 LSB (chain 4) | 0.0479 LSB (chain 4) |

Both targets (0.1 and 0.2 LSB peak to peak) are met on every chain at both
corners, with no `RANGE` flag and no empty bin.

![placement](pnr-placement-twentieth.png)
