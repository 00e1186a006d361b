# Twenty-second full-size place and route: hold exception, refused nets, empty slices; seed 2 down to one hold failure

`make pnr` in clones on the same machine as the twenty-first run, netlist
of f03b80f (synthesis reused, its inputs unchanged), four seeds side by
side, static placer and router1. The first routing of every seed is again
that of the eighteenth run, so only the hold checks and the repair differ.

## What changed since the twenty-first run

- **Hold exception for the configuration crossing.** The worst failure of
  seed 2 (-0.428 ns) was `config_staged -> held` in the crossing of the
  staged set. `held` loads only at `clk_reg` edges at which the register
  bus keeps `config_staged` still (the offer rises with the last copy, and
  a COMMIT is refused until the crossing is ready again), so the path
  cannot take a new value too early, whatever the skew. The checker now
  leaves such paths out and counts them (timing chapter, Hold exceptions),
  and `reg_bus_tb` checks the rule at every load (7 on the real RTL; with
  the offer raised one copy early it fails at the first COMMIT). 1,002
  paths fall under it on every seed; seed 2's repair starts from 198
  failures instead of 208.
- **Nets in the way refused and searched around.** When a net moved aside
  by a detour finds no way back through free wires, that net is now
  refused and the detour searched again, up to four times.
- **Empty slices.** A capture flop at `M` with no set/reset or enable may
  move into an empty slice of a tile whose flops all take its clock and
  set/reset.
- Six repair passes instead of four.

## How the run went

- The first form left a net in the way that could not be mended to
  router1 (first try of each pass). On seed 2, in a scratch copy from its
  first routing, pass 2 left 6 nets; router1 started from 9 open arcs,
  was at 12,000 after 102,000 iterations (424 s) and was stopped. It was
  dropped for the refusal above (7e30fda), as the nineteenth run had
  already shown for whole nets.
- The refusal as first committed read the repaired net's delays from a
  table that the mend of a net in the way had overwritten, and stopped
  with a KeyError on the second search of seed 2 (fixed in 1fdb6c8, with a
  test that failed on the old code).
- The full run at 1fdb6c8 (`build24`) repaired seed 2 down to one
  failure in six passes: the hold exception took the crossing, and passes
  3 and 4 lengthened the second and third inputs of the LUT before
  `group_index[1]_81/DI` of TDC 1, which four passes had not reached.
- The empty slices were tried on a copy of seed 2 after its first repair
  pass. Every empty slice first failed nextpnr's slice rules, which take
  one clock and one set/reset for every flop of a tile; the candidates are
  now limited to matching tiles (a2d1792). Then every one passed the slice
  rules, but the moved flop's `Q` net found no way back to its sink at
  X44/Y75 `A2`, whose only free input wire (`C2`) has no free wire above
  it. Letting that mend move small nets aside too was tried on the same
  copy: 313 s for one slice, and still no way, so it was not kept.

## Before and after

| Run, code | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|
| twenty-first, bdbbb7e (seed 2) | `clk_sample` 120.6 MHz | 208, 13, 5, 4, 3 | `clk_sample` 124.2 MHz | 167, 4, **0, PASS** |
| twenty-second, 1fdb6c8 | 120.6 MHz | 198, 10, 4, 2, 1, 1, 1 | 124.2 MHz | 166, 4, **0, PASS** |
| twenty-second, 3823550 (empty slices) | 120.6 MHz | 198, 10, 4, 2, 1, 1, 1 | 124.2 MHz | 166, 4, **0, PASS** |

Hold failures with the clock-arrival estimate before each repair pass and
after the last. The run at 3823550 (`build25`, a second `make pnr` in a fresh
clone, synthesis reused) gave every figure of the run at 1fdb6c8 again: in its pass
5 the last failure tried 24 empty-slice places, of which 21
found no route for the moved flop's nets and 3 failed the slice rules.

Seed 2 meets every other check: nextpnr `clk_sample`
130.5 MHz, every clock met, packed, 233 crossings within bound and 50
waived. Its one failure:

```
clk_hist   u_hist[7].engine.w_key_TRELLIS_FF_Q_10 -> u_hist[7].engine.last_key_TRELLIS_FF_Q_8/M   -0.101 ns, skew 0.998 ns
```

```
| 1 | exit 1 | no | no | 5 failed | none | FAIL |
| 2 | exit 0 | yes | no | 1 failed | packed | FAIL |
| 3 | exit 1 | no | no | 6 failed | none | FAIL |
| 4 (committed) | exit 0 | yes | yes | passed | packed | PASS |
pnr_summary: FAIL: no other seed meets every check
```

With the repair, seed 2 holds up to 29.9 ps per tile on `clk_hist` (the
assumed figure is 31.1 to 33.3), and every other clock of seed 2 to 33.2
ps or more.

![placement](pnr-placement-twenty-second.png)
