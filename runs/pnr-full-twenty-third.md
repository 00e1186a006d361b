# Twenty-third full-size place and route: branch points in a second round; seeds 4 and 2 meet every check

`make pnr` at fd6ddef in a fresh clone on a new machine, netlist of f03b80f
(synthesis run again there, the same 36,357 LUT4, 7,630 CCU2C and 53,802 FF),
four seeds side by side, static placer and router1. The first routing of
every seed is again that of the eighteenth run (the placement PNG is the
same file), so only the hold repair differs.

## What changed since the twenty-second run

- **Branch points.** Where a sink's own branch finds no detour, the repair
  now lengthens the segment above the lowest point where the net splits,
  then the next one up, within the least set-up slack of every sink below
  the point (9729f43). `sdf_timing.py` lists every sink of the connection's
  net with its slack for this. On a copy of seed 2's routing at 3823550 one
  pass mended the last failure, `last_key` of histogram engine 7, at
  X43/Y73/V02S0601 (599 to 2,114 ps, three sinks, least slack 11.99 ns on
  `clk_hist`), and the check after it found no hold failure.
- **Bookkeeping within a pass** (a503d0f). A failed detour puts each wire
  back at its own strength, and later repairs in a pass take the delay and
  set-up slack that earlier ones left at every sink they delayed.
- **Branch points last** (fd6ddef). The first full run with branch points
  (at 9729f43, below) tried them at once after the own branch, in every
  pass. They are now a second round, from the second pass on, after every
  failure of the pass has had its own branch and its flop move.

## How the run went

The full run at 9729f43 passed seed 4 (166, 3, 0) but seed 2 went 198, 3,
1, 1 and stuck on a new failure, `read_addr_a_TRELLIS_FF_Q_6/M` of
corrector 1 (125.1 ps short), whose own branch, two branch points and
swap candidates found no route. In pass 1 its neighbour
`read_addr_a_TRELLIS_FF_Q_4/M` had been mended at a branch point
(X41/Y47/H00L0000, free wires only) and took the wires by which the
twenty-second run had lengthened `_6` in pass 3, after swapping `_4` in
pass 2. A second run at a503d0f was started beside it; the machine was
replaced before either finished, so neither left a summary, and the figures
above were read from the log while seed 2 was in its repair passes.

Hence the ordering at fd6ddef. Pass 1 is now that of the twenty-second run,
and pass 2 repeats its swap of `_4`:

```
hold_repair: not repaired   125.1 ps  u_correctors.u_corrector[1].corrector.read_addr_a_TRELLIS_FF_Q_6/M
hold_repair: lengthened     101.4 ps  u_hist[7].engine.last_key_TRELLIS_FF_Q_8/M
hold_repair: swapped         65.4 ps  u_correctors.u_corrector[1].corrector.read_addr_a_TRELLIS_FF_Q_4/M
hold_repair: lengthened      49.2 ps  u_tdc[1].channel.encoder.group_index[1]_TRELLIS_FF_Q_81/DI
hold_repair: lengthened      42.2 ps  u_tdc[1].channel.encoder.group_index[1]_TRELLIS_FF_Q_80/DI
hold_repair: 8 lengthened, 1 not repaired, 1 swapped
```

Three of these were mended at branch points in the second round:
`last_key_8` at X43/Y73/V02S0601 (the same 599 to 2,114 ps as the trial),
and `group_index[1]` bits 81 and 80 of TDC 1 at the LUT inputs above their
`DI` (424 to 1,134 ps and 405 to 1,308 ps, four sinks each), which the
twenty-second run had reached only in passes 3 and 4. Pass 3 then
lengthened `_6` by its own branch (509 to 2,660 ps), and the check before
pass 4 found no failure. Seed 4 needed no branch point. `make pnr` took
about 64 minutes.

## Before and after

| Run, code | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|
| twenty-second, 3823550 | `clk_sample` 120.6 MHz | 198, 10, 4, 2, 1, 1, 1 | `clk_sample` 124.2 MHz | 166, 4, **0, PASS** |
| twenty-third, 9729f43 (not finished) | 120.6 MHz | 198, 3, 1, 1, ... | 124.2 MHz | 166, 3, **0** |
| twenty-third, fd6ddef | 120.6 MHz | 198, 10, 1, **0, PASS** | 124.2 MHz | 166, 4, **0, PASS** |

Hold failures with the clock-arrival estimate before each repair pass and
after the last.

```
| 1 | exit 1 | no | no | 5 failed | none | FAIL |
| 2 | exit 0 | yes | yes | passed | packed | PASS |
| 3 | exit 1 | no | no | 6 failed | none | FAIL |
| 4 (committed) | exit 0 | yes | yes | passed | packed | PASS |
pnr_summary: the committed seed and 1 other seeds meet every check
```

| Seed | `clk_sample` | `clk_hist` | `clk_reg` | `eth_rxc` | Worst hold (ns) | Hold up to (ps a tile) |
|---|---:|---:|---:|---:|---:|---:|
| 2 | 130.5 | 92.5 | 76.1 | 155.8 | 0.000 (`clk_sample`) | 33.2 (`clk_sample`) |
| 4 | 140.6 | 92.2 | 74.2 | 150.1 | 0.003 (`clk_reg`) | 33.3 |

nextpnr figures in MHz of the repair pass that is packed. Both seeds have
233 crossings within bound and 50 waived, gate spread 0.832 ns, the safety
clear within 100 ns and every RGMII budget met. Seed 2's hold sweep, with
one per-tile figure for the whole network:

```
| clk_hist   | ... | 0.043 | 0.025 | 0.007 | -0.020 | ... | 33.3 ps per tile |
| clk_sample | ... | 0.043 | 0.025 | 0.007 | -0.023 | ... | 33.2 ps per tile |
```

Seeds 1 and 3 miss `clk_sample` in nextpnr as before, by 0.29 and 0.06 ns
(worst paths `channel_select -> header_parts` of the frame builder, and
`gate_next -> gate_p[7]` with gate 7's output logic far from its pad).

## Linearity from the routed delays

All nine chains from the repaired SDF of seeds 2 and 4, with the command
of the seventh record. Both targets (0.1 and 0.2 LSB peak to peak) are met
on every chain at both corners, with no `RANGE` flag and no empty bin.

| Seed, corner | Chain lengths | Worst corrected DNL | Worst corrected INL |
|---|---|---:|---:|
| 4, slow | 14.161 to 14.517 ns | 0.0518 LSB (chain 8) | 0.0481 LSB (chain 8) |
| 4, fast (0.65 x slow) | 9.205 to 9.436 ns | 0.0517 LSB (chain 4) | 0.0479 LSB (chain 4) |
| 2, slow | 14.161 to 14.517 ns | 0.0518 LSB (chain 8) | 0.0481 LSB (chain 8) |
| 2, fast | 9.205 to 9.436 ns | 0.0520 LSB (chain 3) | 0.0491 LSB (chain 3) |

## Not checked, and weaknesses

- The order costs a repair in one case the tests build: a sink whose own
  branch is mended first in round one spends set-up slack that a branch
  point above it would have needed for a neighbour. It did not occur here.
- A pass whose router fails is run again with free wires only, and that
  run has no second round either, since it does not move.
- The linearity was not run from the release's SDF below, only from this
  run's, whose routing the release repeats.

## Release

`make release` at 03418a6 in a fresh clone with an empty build folder ran
the rate run (640 frames, 0 differ), the netlist smoke test (512 frames,
0 differ, 3,756 s after a 1,613 s build) and `make pnr` with synthesis from
scratch. Its summary is the file of the run above byte for byte, and it is
in `runs/pnr-release.md`, with its placement in `runs/pnr-placement.png`.

![placement](pnr-placement-twenty-third.png)
