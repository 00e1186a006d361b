# Release 1.1, fifth run: make release at 7b89481

7b89481 is the fourth run's design (`runs/release-1.1-fourth.md`) with
three changes for the paths that failed there under the clock-tree
estimate: the hit window's queue fill level as a thermometer code and its
range flags and dark decision in a stage of their own (e9d9f17), copies of
the MAC's idle and data states for each eighth of the transmit header
register (4e02bf6), and the set registers of gates 4 to 7 at the free tile
nearest column 43 instead of the middle column (7b89481). `make release`
ran in a fresh clone, all eight seeds side by side.

The machine that ran it stopped before the run ended, and its build
folder went with it. The figures below were read from the run's logs and
from `scripts/sdf_timing.py` run by hand on each seed's first-pass SDF
while the run went on; the place-and-route summaries, the placement
picture, the netlist smoke test, the flash image and the end of the full
top-level set were not seen, so no summary of this run is in `runs/`.

| Run | Result |
|---|---|
| Synthesis | field image 37,992 LUT4, 8,531 CCU2C, 55,261 flip-flops, 186 DP16KD, 69 MULT18X18D; golden image 38,111 LUT4, 8,505 CCU2C, 55,185 flip-flops |
| Place and route | all eight seeds legalised and routed; field seeds 3 and 4 took about 5,400 s to route; field 3 and golden 1 missed `clk_sample` in nextpnr |
| Release rule | not met: no seed of either image met `clk_sample` under the clock-tree estimate, except that the committed golden seed 4 met setup and kept one `clk_hist` hold path after the repair |
| Rate run | 640 frames of version 2 compared with the model, passed |
| Full top-level set | 42 cases had ended with code 0 when the machine stopped; the rest, and the coverage step, were not seen |
| Netlist smoke test, flash image, timing summaries | not seen |

## Timing

The hit window's internal paths and the set terms of gates 4 to 7, which
failed in the fourth run, were not among the worst paths of any seed.
The top failure on four of the eight seeds was `calibration_seen` of a
TDC channel, whose enable and clear no neighbouring flop shared, so that
legalisation put it up to 90 columns from its encoder.

| Seed | nextpnr `clk_sample` (MHz) | Worst `clk_sample` setup with the estimate (ns) | Path |
|---|---:|---:|---|
| field 1 | 135.15 | 8.329 | the scheduler's `boundary_next` into the trigger counters' clear, 2 levels, -1.73 ns of estimated skew |
| field 2 | 126.68 | 8.357 | TDC 2 `edge_valid` into `calibration_seen`'s enable |
| field 3 | 118.43 | missed in nextpnr | `cal_valid` routed 6.72 ns to `calibration_seen`'s enable at (91,15) |
| field 4 (committed) | 138.26 | 8.187 | reset copy 18 into the scheduler's `taking` clear; the event FIFO's `wr_gray` into `counted_*` at 7.941 |
| golden 1 | 121.70 | missed in nextpnr | `pattern_on` at (123,36) into `next_kind`'s clear |
| golden 2 | 128.62 | 8.025 | `calibration_seen` |
| golden 3 | 125.36 | 8.463 | `calibration_seen`; then `scan_nonzero_4` into `scan_range`'s enable (8.113), `group_any` into `part_2` (8.110), `counted_outside` into `outside`'s enable (8.093) |
| golden 4 (committed) | 128.87 | 7.998 | met; one `clk_hist` hold path left after the repair (-0.072 ns, corrector 2's bin into `read_addr_b`) |

## What followed

- 2c61774: `calibration_seen`, `no_calibration` and the calibration's
  `scan_range` are flop instances in synthesis that take their next values
  through LUTs, with no enable or clear of their own.
- The sixth run (`make release` at ff75b03) lays out that change.
- Left for later runs: the scheduler's trigger and `taking` clears from
  `boundary_next` and the reset copies, `pattern_on` into `next_kind`'s
  clear, and the event FIFO's write side into the hit window's counts.
