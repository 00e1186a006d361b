# Release 1.1, fourth run: make release at babc09d

babc09d is the third run's design with the scheduler's dwell counters
counting from registered enables and the shot flag's copies taking
`discard` from a copy of their own (`runs/release-1.1-third.md`).
`make release` ran in a fresh clone, all eight seeds side by side.

| Run | Result |
|---|---|
| Synthesis | field image 37,815 LUT4, 8,555 CCU2C, 54,781 flip-flops; golden image 37,791 LUT4, 8,529 CCU2C, 54,705 flip-flops |
| Place and route | every seed left strict legalisation in about a minute and was routed; `clk_hist` met on all eight (77.0 to 90.9 MHz); seven of eight met every clock in nextpnr, golden 3 missed `eth_rxc` (119.66 MHz) |
| Timing checks | every crossing ok or waived on every routed seed (32 waived), switch-select retiming 1.068 to 1.424 ns against the 2.5 ns lag; field seed 4 passes every check, I/O budgets included |
| Release rule | not met. Field: the committed seed 4 passes every check, seeds 1 to 3 miss `clk_sample` under the clock-tree estimate. Golden: no seed passes, the committed seed 4 misses `clk_sample` under the estimate |
| Rate run | 640 frames of version 2 compared with the model, 0 differ |
| Routed linearity | seed 4 of each image, all nine chains at both corners, with the command of `pnr-full-seventh.md`: worst corrected DNL 0.0518 LSB and INL 0.0481 LSB peak to peak on the field image, 0.0520 and 0.0491 on the golden image (targets 0.1 and 0.2) |
| Full top-level set | 46 passed, 0 failed: 43 cases with the support self-test (20), the four-state run (9) and the coverage step: RTL line coverage 96.8 %, 3,077 of 3,179 lines (at least 90 %). `sensor_reads` ran 6,925 s against its 7,200 s limit |
| Netlist smoke test | `default_table` on the field image's netlist: 512 frames compared with the model, 0 differ, 20 ms simulated in 5,143 s after a 2,792 s build |
| Flash image | `make flash` assembled it from seed 4 of both images and `scripts/check_flash.py` passed it; the golden bitstream is from a seed that fails the rule, so it is not a release image |

## Timing

The registered enables took the dwell counters off the worst paths of
every seed. What is left under the estimate differs from seed to seed,
and every one carries 1.2 to 1.7 ns of estimated clock skew.

| Seed | nextpnr clk_sample / clk_hist (MHz) | Worst clk_sample setup with the estimate (ns) | Path |
|---|---|---:|---|
| field 1 | 139.8 / 90.9 | 8.149 | `start_early` into gate 7's set register |
| field 2 | 132.3 / 87.4 | 8.653 | hit window 3, `tail` into `lead_in_1`, 5 levels |
| field 3 | 131.1 / 85.0 | 8.069 | `boundary_early` into gate 7's set register |
| field 4 (committed) | 133.3 / 89.8 | 7.695 | met |
| golden 1 | 134.8 / 82.2 | 8.729 | a `safe_hold` copy into the shot flag's copy for gate 7 (1.93 ns of estimated skew); `eth_rxc` 8.644 ns under the estimate, a receive shift register flop into the next |
| golden 2 | 129.6 / 77.0 | 8.390 | hit window 6, event FIFO `wr_gray` into the FIFO's write enables, 6 levels |
| golden 3 | 139.4 / 76.2 | not checked | `eth_rxc` 119.66 MHz in nextpnr: the receive counters' acknowledge logic, 8 levels |
| golden 4 (committed) | 125.1 / 88.7 | 8.338 | hit window 0, `window_2` into `wr_data`, 6 levels; 8.300 from a `safe_hold` copy into the shot flag's copy for gate 7 |

Gate 7's set term is the release 1.0 margin problem again: the floorplan
holds the set register beside gate 7's output stage, where the estimate
gives the clock 1.4 to 1.6 ns before it reaches the scheduler. The hit
window paths are inside one window, whose logic the placer spread over a
tap boundary of the clock tree.

The hold repair left failures on four seeds: field 1 (one `clk_reg` path,
-0.453 ns), field 2 (one `clk_sample` path, -0.060 ns), golden 1 (eight,
-0.264 ns) and the committed golden seed 4 (three `clk_sample` paths into
the TDC encoder of channel 0, worst -0.430 ns), each with no detour found
in six passes. Golden 3, which missed `eth_rxc` in nextpnr, was not
repaired.

## What failed or went unchecked

- The release rule is not met on either image, so release 1.1 is not
  released.
- `make release` ends with an error, because `pnr_summary.py` fails both
  images.
- `sensor_reads` took 6,925 s of its 7,200 s limit with coverage. The
  limit of a top-level case is 14,400 s since 33707e4, after this run.
