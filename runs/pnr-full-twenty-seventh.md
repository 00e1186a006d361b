# Twenty-seventh and twenty-eighth full-size place and route: the field image closes on every seed in nextpnr

Both runs were `make pnr` from fresh clones, both images, four seeds each,
static placer and router1, one thread per seed.

- Twenty-seventh: at 9413630, release 1.0 with three fixes. The frame
  builder takes a one-hot snapshot select registered in the arbiter
  (DR-40). The crossing check bounds a `reset_fanout` clear by two periods
  (DR-41). The receive parser registers its inputs with their range tests
  (DR-42).
- Twenty-eighth: the same sources with the 160-bin pre-roll in block RAM
  merged (main at 7d21b2c; the run's clone was the same tree apart from
  the README).

| Netlist (field image) | LUT4 | LUT RAM (DPR16X4) | FF | DP16KD |
|---|---:|---:|---:|---:|
| 506d208, release 1.0 | 36,850 | 1,263 | 54,256 | 154 |
| 9413630, twenty-seventh | 36,764 | 1,263 | 54,291 | 154 |

## Twenty-seventh run

Every field seed met every clock in nextpnr, and the two best seeds met
every check of the release rule.

| Image, seed | `clk_sample` (nextpnr) | SDF checks | Result |
|---|---:|---|---|
| field 1 | 126.25 MHz | setup 8.221 ns with the clock-tree estimate (TDC 0 calibration, a LUT RAM placed 30 rows from its channel), 3 hold | FAIL |
| field 2 | 142.98 MHz | 1 hold (-0.238 ns) | FAIL |
| field 3 | 138.58 MHz | every check passed | PASS |
| field 4 (committed) | 130.01 MHz | every check passed | PASS |
| golden 1 | 134.25 MHz | setup 8.066 ns with the estimate (reset copy 18 into the scheduler's configuration enables) | FAIL |
| golden 2 | 118.86 MHz | reset copy 18, 3.14 ns of route, into the scheduler's `taking` clear | FAIL |
| golden 3 | | stopped by hand after 79 minutes, about 500 wires still overused for the last 40 | FAIL |
| golden 4 (committed) | 137.57 MHz | setup 8.046 ns with the estimate (TDC 2 `commit_replica`), 2 hold in corrector 2 | FAIL |

The arbiter left every worst-path list, and `eth_rxc` met on the seven
seeds that finished routing (147.2 to 167.7 MHz) with no setup failure
with the estimate. The safe-hold copies' clears took at most 7.955 ns
(field seed 4) against the new 16 ns bound. Every crossing was ok on the
seven seeds, and the gate spread was 0.832 ns against 2.0 ns.

    field image, seed 4: sdf_timing: every check passed
    pnr_summary: FAIL: the committed seed 4 does not meet every check   (golden)

The field image meets the release rule on this run. The golden image does
not, and in two of its three finished failures the path starts at reset
copy 18. That copy served the scheduler and both of its synchronizers
(`u_run_crossing`, `u_freed_crossing`), and the placer put its second
level beside the freed-pointer synchronizer, 3 to 4.5 ns from the
scheduler.

## Twenty-eighth run

With the pre-roll in block RAM the netlist has 36,191 LUT4, 751 LUT RAM and
170 DP16KD (synthesis at a69e348, the same RTL). Field seeds 1 and 3 met
every clock in nextpnr (`clk_sample` 135.92 and 126.82 MHz) and golden
seed 4 did too (132.96 MHz). Five seeds missed `clk_sample`, each by less
than 0.1 ns:

| Image, seed | `clk_sample` | Worst path |
|---|---:|---|
| field 2 | 124.92 MHz | reset copy 18 at X92/Y29, 4.20 ns into a configuration load enable |
| field 4 | 124.81 MHz | `fire_now` at X28/Y31, 4.12 ns to the set term of gate 7, 3.01 ns on to its stage |
| golden 1 | 123.89 MHz | builder `kind` through `frame_done` into the transmit count's enable, 6.94 ns of route |
| golden 2 | 124.60 MHz | reset copy 18 at X91/Y35, 4.43 ns into a configuration load enable |
| golden 3 | 124.41 MHz | reset copy 18 at X73/Y25, 4.36 ns, the same path |

The first is a fault of the RTL as synthesized: the eight `fire_replica`
flops had the same input as `fire_now`, so Yosys merged them, and the
per-channel copies existed only in simulation (DR-43).

## Fixes before the release run (3e7f0de)

- `fire_replica` and `body_replica` are `TRELLIS_FF` instances under
  synthesis.
- The transmit count takes `sent` a cycle late from a flop of its own.
- The run and freed-pointer synchronizers take a reset copy of their own
  (`RESET_CROSSINGS`), so the scheduler's copy is placed among its loads.
- Loading the configuration set from a registered reset was tried too, and
  the scheduler's unit test "clk_sample reset alone: restart, delivery in
  the first cycle after it applies" failed on it with 13,049 errors, so it
  was dropped.

Out of context the scheduler reached 223.9 MHz at 3e7f0de (167 MHz target).
The placement picture is field seed 4 of the twenty-seventh run. The SDF
checks of the twenty-eighth run were not read, because the release run
started before they were written.
