# Twenty-first full-size place and route: moving the capture flop, seed 2 down to three hold failures

`make pnr` in a clone on a new machine, netlist of f03b80f (the same as in
the eighteenth to twentieth runs), four seeds side by side, static placer
and router1. The first routing of every seed is again that of the
eighteenth run (same figures to the last digit), so the flow is
deterministic across machines.

## What changed since the twentieth run

In the twentieth run seed 2 kept four hold failures, each a flop feeding a
neighbour's `M` input across a tap boundary, in tiles where no detour could
be routed. The cause is the placement of the capture flop on the late side
of the clock-tree jump, so the repair now may move that flop instead: next
to a flop of the same control set on the launching side, in the free other
flop of its slice, or in its place by a swap (timing chapter, Hold repair).
`sdf_timing.py` lists the candidates with the estimated slacks after the
move.

## How the run went

- The clone started at 980eacb and was brought to 689b662 (first form of
  the swap) before any repair began. Its repair pass 2 stopped on seed 2:
  the strength check walked nextpnr's wire map in a generator, which its
  iterator does not allow, so the pass ran again without moving (00448ba
  fixed it; the test fake now behaves as nextpnr).
- Bringing the code in a second time rewrote the input stamps of all seeds,
  but only seeds 1 and 3 had their status touched, so the timing stage
  placed and routed seeds 2 and 4 again from nothing (about 60 minutes
  lost). Their results are those of 00448ba.
- In pass 2 of that code every swap of seed 2 failed with "no route" for
  the partner's data net, which had to enter the crowded capture slice.
  Moving the capture flop alone into a free flop beside a candidate was
  added (bdbbb7e) and seed 2's repair was run again from its first routing
  with `flow/hold_repair.sh` in a scratch folder.

## Before and after

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|
| twentieth | `clk_sample` 120.6 MHz | 208, 13, 6, 5, 4 | `clk_sample` 124.2 MHz | 167, 4, **0, PASS** |
| twenty-first, 00448ba | 120.6 MHz | 208, 13, 6, 5, 4 (no move) | 124.2 MHz | 167, 4, **0, PASS** |
| twenty-first, seed 2 repaired again at bdbbb7e | | 208, 13, 5, 4, 3 (1 moved) | | |

Hold failures with the clock-arrival estimate, before each repair pass and
after the last. Seed 4's figures repeat the twentieth run: nextpnr
`clk_sample` 140.6 MHz, worst hold slack 0.003 ns on `clk_reg`, 233
crossings within bound and 50 waived, gate spread 0.832 ns, packed.

```
| 1 | exit 1 | no | no | 5 failed | none | FAIL |
| 2 | exit 0 | yes | no | 2 failed | packed | FAIL |
| 3 | exit 1 | no | no | 6 failed | none | FAIL |
| 4 (committed) | exit 0 | yes | yes | passed | packed | PASS |
pnr_summary: FAIL: no other seed meets every check
```

## Seed 2 with the move

Pass 2 moved `read_addr_a_TRELLIS_FF_Q_4` of corrector 1 into the free flop
beside `read_addr_a_TRELLIS_FF_Q`, and pass 3 then lengthened its
neighbour `read_addr_a_TRELLIS_FF_Q_6`. Three failures are left:

```
clk_reg    u_reg_bus.config_staged_TRELLIS_FF_Q_804 -> u_config_crossing.held_TRELLIS_FF_Q_172/M    -0.428
clk_hist   u_hist[7].engine.w_key_TRELLIS_FF_Q_10   -> u_hist[7].engine.last_key_TRELLIS_FF_Q_8/M     -0.101
clk_sample u_tdc[1].channel.encoder.edges_LUT4_Z_63 -> ...group_index[1]_TRELLIS_FF_Q_81/DI           -0.042
```

For `held_172` thirteen candidates were tried: every swap found no route
for the partner's data into the crowded slice, and the three free flops
beside candidates failed nextpnr's slice rules. For `last_key_8` the only
candidates were swaps, and their data nets found no route either. The
third failure comes through a LUT into `DI`; its earlier connection could
not be lengthened either, and it has no `M` for a move. What is left is to
route the partner's net with nets moved aside, or to keep wires free for
such flops in placement; neither was tried. Seed 2's full timing stage was
not run on the repaired routing, since hold already fails.

![placement](pnr-placement-twenty-first.png)
