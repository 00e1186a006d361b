# Release 1.0, second run: make release at 8a353c9

The first `make release` of release 1.0 at 506d208 missed the release rule
on both images (`release-1.0.md`). With the fixes of DR-39 to DR-42 and the
twenty-seventh and twenty-eighth runs behind it, `make release` ran again
twice in fresh clones with empty build folders.

- At 3e7f0de it was stopped after place and route showed three seeds
  missing `clk_sample` at 109.46 to 118.91 MHz on the scheduler's body flag
  copies, made into `TRELLIS_FF` instances in that commit and placed at the
  far side of the die from their gates. The copies went back to the
  inferred flops of 7d21b2c (DR-43).
- At 8a353c9 it ran to its end. The machine ran the twenty-ninth place and
  route and a CI check beside it for part of the time.

| Run | Result |
|---|---|
| Synthesis | field image 36,113 LUT4, 7,846 CCU2C, 751 LUT RAM, 54,214 FF, 170 DP16KD, 65 MULT18X18D; golden image 36,032 LUT4, 7,818 CCU2C, 54,138 FF, the rest the same |
| Rate run | 640 frames compared with the model, 0 differ; 912.7 Mb/s of bins while sending, banks freed 1,220.0 us after each boundary |
| Netlist smoke test | field image's netlist, `default_table`: 512 frames compared, 0 differ, 18 ms simulated in 3,793 s |
| Full top-level set with coverage | 34 passed, 0 failed: all 32 cases (`deep_preroll`, the four golden cases and `dac_writes_falling` among them), the support self-test and the four-state run; RTL line coverage 2,738 of 2,856 lines, 95.9 % |
| Place and route, field image | fails the release rule: seeds 2, 3 and 4 meet every clock in nextpnr, but none meets every check |
| Place and route, golden image | fails the release rule: seeds 2 and 3 meet every clock in nextpnr, the committed seed 4 does not |
| Flash image | not assembled by the target, because the committed golden seed 4 left no bitstream; assembled by hand from field seed 4 and golden seed 3 and passed `check_flash.py` (images of 2,321,785 bytes at 0 and 0x400000, jump record at 0xFFFF00) |

## Place and route

| Image, seed | `clk_sample` (nextpnr) | Checks that failed |
|---|---:|---|
| field 1 | 115.78 MHz | reset copy 18 at X101/Y29, 5.62 ns into the phase counter's clear |
| field 2 | 133.62 MHz | 1 hold after repair (TDC 0 encoder, -0.057 ns) |
| field 3 | 131.34 MHz | setup 8.635 ns with the clock-tree estimate (`restart` into the `triggers` clear), 1 hold |
| field 4 (committed) | 135.50 MHz | setup 8.068 ns with the estimate (reset copy 18 into a configuration load enable), 4 hold |
| golden 1 | 120.99 MHz | reset copy 18 at X96/Y32, 5.66 ns into the phase counter's clear |
| golden 2 | 130.75 MHz | setup 8.010 ns with the estimate (sync tracker into a hit window), 4 hold (`window` and the configuration crossing into the scheduler's `M` pins) |
| golden 3 | 134.72 MHz | setup 8.431 ns with the estimate (frame payload into the transmit CRC) |
| golden 4 (committed) | 124.18 MHz | reset copy 18 at X79/Y29, 5.46 ns into the phase period's enable |

`eth_rxc` met on every seed (141.3 to 166.7 MHz). Every crossing was within
its bound, and the gate spread was 0.832 ns against 2.0 ns.

The scheduler's reset copy is the main cause. With the run and
freed-pointer synchronizers moved to a copy of their own (3e7f0de), copy 18
serves only the scheduler, whose flops lie beside all nine pads, and the
placer put the copy in the east (X79 to X101) while the phase counter sits
at the west edge. Three seeds missed on that route in nextpnr, and a fourth
failed the estimate on it. The remaining failures are the hold checks that
the repair could not mend in congested regions (flop to `M` pin with 0.8 to
1.2 ns of estimated clock skew) and single setup paths that pass in
nextpnr and fail by 0.01 to 0.64 ns once the estimated skew is added.

## Routed linearity

From the SDF of field seed 4 and golden seed 3, with the command of the
seventh record, run by hand after the target: met on all nine chains at
both corners, worst corrected DNL 0.0520 LSB and INL 0.0491 LSB peak to
peak (chain 3), against 0.1 and 0.2.

## What followed

The phase counter now takes its reset from a copy of its own
(`RESET_PHASE`, cb735ae). In the twenty-ninth run on that commit, every
seed of both images met every clock in nextpnr (see
`pnr-full-twenty-ninth.md`). The next step is a loading of the
configuration set from a reset one level earlier in the tree, so that the
scheduler's copy no longer reaches a thousand enables through a LUT, and a
new release run; neither was done in this session.

The summaries are `pnr-release-8a353c9-field.md` and
`pnr-release-8a353c9-golden.md`, and the placement picture is that of the
committed field seed, `pnr-placement-8a353c9-field.png`. The whole target
ended in an error from the place-and-route summaries and `make flash`, as
it must when the rule is not met.
