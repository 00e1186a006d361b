# Release 1.1, sixth run: make release at ff75b03

ff75b03 is the fifth run's design (`runs/release-1.1-fifth.md`) with
`calibration_seen`, `no_calibration` and the calibration's `scan_range`
as flop instances that take their next values through LUTs, with no
enable or clear of their own (2c61774). `make release` ran in a fresh
clone, all eight seeds side by side. For part of the routing a second
place and route (`runs/pnr-scheduler-clears-55bb333.md`) and CI shared
the machine, so the run times are long.

| Run | Result |
|---|---|
| Synthesis | field image 38,062 LUT4, 8,531 CCU2C, 55,261 flip-flops, 186 DP16KD, 69 MULT18X18D; golden image 37,963 LUT4, 8,505 CCU2C, 55,185 flip-flops |
| Place and route | every seed legalised and routed; `clk_hist` met on all eight; golden seeds 1 and 2 missed `clk_sample` in nextpnr (120.13 and 120.58 MHz), the other six met every clock |
| Timing checks | every crossing of every seed ok or waived (257 and 32); the committed golden seed passes every check, I/O budgets included; summaries in `pnr-release-ff75b03-field.md` and `pnr-release-ff75b03-golden.md` |
| Release rule | not met. Golden: the committed seed 4 passes every check, no other seed does. Field: no seed passes; seeds 2 to 4 meet setup under the clock-tree estimate but keep hold failures after six repair passes, seed 1 misses setup under the estimate |
| Rate run | 640 frames of version 2 compared with the model, 0 differ |
| Full top-level set | 46 passed, 0 failed: 43 cases with the support self-test (20), the four-state run (9) and the coverage step: RTL line coverage 96.8 %, 3,107 of 3,209 lines (at least 90 %) |
| Netlist smoke test | `default_table` on the field image's netlist: 512 frames compared with the model, 0 differ, 20 ms simulated in 8,879 s |
| Flash image | `make flash` assembled it from seed 4 of both images and `scripts/check_flash.py` passed it; the field bitstream is from a seed that fails the rule, so it is not a release image |

## Timing

`calibration_seen` was on no failing path. Under the clock-tree estimate
the first pass of five seeds met `clk_sample`, the committed seed of each
image among them.

| Seed | nextpnr `clk_sample` / `clk_hist` (MHz) | Worst `clk_sample` setup with the estimate, first pass (ns) | Path | After the hold repair |
|---|---|---:|---|---|
| field 1 | 141.22 / 86.91 | 8.076 | hit window 4, the event FIFO's synchronized read pointer into `counted_refused`, 5 levels | hold met after three passes, setup fails |
| field 2 | 142.57 / 89.93 | 7.546 | met (the frame builder's `state` into `payload_word`'s clear) | three `clk_sample` hold paths left after six passes (worst -0.353 ns, hit window 3's `sequence_2` into `sequence_3`) and one `clk_hist` (-0.011 ns, histogram engine 0) |
| field 3 | 129.70 / 81.31 | 7.549 | met (hit window 0, `filled` into `marker_wanted`'s enable) | one `clk_hist` hold path left after six passes (-0.006 ns, histogram engine 3, `c_valid` into `w_valid`) |
| field 4 (committed) | 133.44 / 84.98 | 7.619 | met (the scheduler's `count_dark` into `dark_shots`' enables, -2.0 ns of estimated skew) | three `clk_sample` hold paths left after six passes, the scheduler's `window` into `snapshot_channel` (worst -0.428 ns), and two `clk_hist` paths in corrector 6 (-0.071 ns) |
| golden 1 | 120.13 / 81.83 | missed in nextpnr | the Ethernet reset copy through the transmitter's CRC count into `payload_word`'s clear | not repaired |
| golden 2 | 120.58 / 82.69 | missed in nextpnr | the frame builder's `state` through the arbiter's choice into its own enable, 5 levels | not repaired |
| golden 3 | 137.29 / 77.60 | 8.129 | hit window 0, `marker_3` into `wr_data`'s clear, 1 level, -1.86 ns of estimated skew | one `clk_sample` hold path left (-0.035 ns) |
| golden 4 (committed) | 130.09 / 81.19 | 7.702 | met (`boundary_next` into the trigger counter's clear) | passes every check after four passes |

## What failed or went unchecked

- The release rule is not met on either image, so release 1.1 is not
  released, and `make release` ends with an error.
- Golden seeds 1 and 2, which missed `clk_sample` in nextpnr, were not
  repaired.
- The routed linearity was taken from the SDF of golden seed 4 after its
  repair, with the command of `pnr-full-seventh.md`: all nine chains met
  at both corners, worst corrected DNL 0.0531 LSB and INL 0.0491 LSB peak
  to peak (targets 0.1 and 0.2). Field seed 4 was not measured.

## What followed

- The scheduler change of 55bb333 was placed and routed beside this run
  and taken back (`runs/pnr-scheduler-clears-55bb333.md`).
- Candidates for the next run, each from a failing path above: the
  scheduler's `discard`, `taking` and `extended_event` as flop instances
  without enable or clear; a copy of `marker_3` for the event word alone;
  the event FIFO's full flag from a registered compare; and the frame
  builder's payload clear and send decision in the Ethernet unit.
