# Nineteenth full-size place and route: hold repair, the committed seed meets every check

`make pnr` in a clone of the repository, netlist of f03b80f (synthesis gave
the same netlist as in the eighteenth run), four seeds side by side, one
thread each, static placer and router1. The clone was at 9857ef7 when the
run started. Its hold repair scripts were brought to cc47e4f, which never
rips up a net with locked routes, before the first repair pass began, and
the seeds' input stamps were rewritten to match, so that the timing stage
would not route again; the timing stage ran with the hold sweep of c1a4f5e
(to 60 ps per tile). Placement and the first routing are those of the
eighteenth run, since nextpnr is deterministic for one netlist, seed and
flow, so the placement picture is the eighteenth's.

## Cause

nextpnr gives the global network no delay and has no hold repair. With the
clock-arrival estimate of the timing chapter, the tiles from the centre jump
between the last column under one tap and the first under the next, so a
short path across such a boundary, away from the centre, sees its capture
clock 0.5 to 0.8 ns late. Every hold failure with the estimate in the
eighteenth run crossed one of these boundaries:

| Tap boundary (columns) | Tiles jump | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| 43 / 44 | 25 | 124 | 129 | 129 | 97 |
| 104 / 105 | 19 | 30 | 24 | 27 | 27 |
| 86 / 87 | 19 | 12 | 27 | 20 | 30 |
| 21 / 22 | 17 | 8 | 28 | 32 | 13 |
| none | | 0 | 0 | 0 | 0 |
| all | | 174 | 208 | 208 | 167 |

Most were a flop feeding a flop directly (92 of seed 4's 167 into an `M`
input), the rest went into LUT RAM write ports, flop `DI` through one LUT,
and a few `CE` and `LSR` inputs.

## Fix

`flow/hold_repair.sh` (9857ef7, cc47e4f) runs after the first routing. The
checker lists each failure with the connections on its earliest path and
their set-up slack, and a further nextpnr pass loads the routed netlist and
lengthens one connection per failure by rerouting its own branch (timing
chapter, Hold repair). The SDF of a repair pass takes the first pass's cell
delays, because nextpnr gives a loaded netlist other delays for the second
half of a carry cell, the LUT RAM halves and five I/O registers; every net
delay of a pass that only loads the netlist is the same as the first pass's
(371,508 connections compared).

## Result

| Seed | nextpnr `clk_sample` (MHz) | Hold failures with the estimate, before and after repair | Repair | Result |
|---:|---:|---|---|---|
| 1 | 120.6 (FAIL) | 174, not repaired | not run, nextpnr failed | FAIL |
| 2 | 130.5 | 208, router failed | pass 1 failed | FAIL |
| 3 | 124.2 (FAIL) | 208, not repaired | not run, nextpnr failed | FAIL |
| 4 (committed) | 140.6 | 167, 3, 0 | 2 passes | **PASS** |

Seed 4, after two passes (140 and 3 connections lengthened, 24 failures
covered by a shared connection, 3 nets ripped up for the router), passed
every check of the timing stage: hold with the estimate on every clock
(worst slack 0.003 ns on `clk_reg`, 0.004 ns on `clk_sample`), every
set-up (`clk_sample` 7.836 ns), 233 crossings within bound and 50 waived,
the RGMII budgets, the gate spread (0.832 ns) and the safety clear. Its
nextpnr figures after the repair were `clk_sample` 140.6, `clk_hist` 92.2,
`clk_reg` 74.2 and `eth_rxc` 150.1 MHz, all above their constraints, and
the bitstream packed. Hold holds up to 31.8 ps per tile on `clk_sample` by
the sweep's chord, which lies below the true limit; the check at the
assumed 31.1 and 33.3 ps is met.

```
| 4 (committed) | exit 0 | yes | yes | passed | packed | PASS |
Hold repair pass 1: 167 failures with the estimate, 24 covered, 140 lengthened, 3 not repaired; 3 nets ripped up for the router.
Hold repair pass 2: 3 failures with the estimate, 3 lengthened; 0 nets ripped up for the router.
After the hold repair: 0 failures with the estimate.
```

## Seed 2

The first repair pass lengthened 207 of 208 connections and ripped up 36
nets for the router. router1 then ripped up its way from 199 arcs to 12,500
open ones and after 164,000 iterations (590 s) failed on a net of TDC 1's
delay line:

```
Warning: Failed to find a route for arc 1 of net u_tdc[1].channel.line.settle_rank[333].
ERROR: Routing design failed.
```

The locked detours and the ripped nets left no way through the strip. The
fix (e0be625) rips nothing in the first pass, at most eight nets a pass
after it and never a net of a floorplanned cell, retries a pass whose
router fails without ripping, and otherwise keeps the pass before. On a
copy of seed 2 the second pass, with eight nets ripped, failed in router1
on the same net, so 140e949 no longer leaves a net in the way to the
router: the script cuts off only the part below the wires it takes and
routes that again itself. The twentieth run takes that.

`make pnr` failed its release rule on this run, since no seed besides the
committed one met every check.
