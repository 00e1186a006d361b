# Release 1.0, eighth run: make release at 1238dec, stopped after place and route

1238dec is 63d4432 (the seventh run) with two changes:

- Each gate's set and next state registers are LUT and flop instances
  (`u_scheduler.g_set[c]`), and the floorplan fixed each pair to the free
  tile beside that gate's output stage, against the seventh run's field
  seed 3, where `gate_set[5]` lay 111 columns from its stage.
- The TDC calibration writes its width LUT RAM a cycle after the write is
  formed, from registers, against the calibration `step` into that RAM's
  write enable, which failed golden seeds of the fourth and seventh runs.

The scheduler bench now also runs on the synthesis view (Yosys's ECP5 cell
models with `SYNTHESIS` defined) and fails with the set LUT's body input
left out. We stopped the run once every field seed had missed `clk_sample`
in nextpnr, so that a fixed floorplan could go into the next run.

| Run | Result |
|---|---|
| Rate run | 1 passed: 640 frames compared with the model, 0 differ |
| Full top-level set, netlist smoke test | stopped before their end |
| Place and route | field image: every seed misses `clk_sample` in nextpnr. Golden image: seed 4 (committed) passes every check |

## Place and route

| Image, seed | `clk_sample` (nextpnr, MHz) | Result |
|---|---:|---|
| field 1 | 112.5 | FAIL in nextpnr: gate 5's compare into `gate_on_early[5]`, whose flop was drawn to X100 towards the fixed set register, 4.04 ns of route |
| field 2 | 112.9 | FAIL in nextpnr: the same path of gate 5, 4.29 ns |
| field 3 | 115.0 | FAIL in nextpnr: `g_set[7].body_next` from X11 to the set register at X123, 6.68 ns |
| field 4 (committed) | 117.4 | FAIL in nextpnr: gate 6's compare into `gate_on_early[6]` at X71, 3.85 ns |
| golden 1 | 120.2 | FAIL in nextpnr: `g_set[7].body_next` from X14 to X123, 6.43 ns |
| golden 2 | 130.3 | FAIL, setup 8.340 ns with the estimate: `boundary_early[4]` into `g_set[4].set_flop` |
| golden 3 | - | still routing when stopped |
| golden 4 (committed) | 128.5 | passes every check: `clk_sample` worst 7.984 ns with the estimate (`start_early[7]` into `g_set[7].set_flop`), hold slack 5 ps, no failure after repair |

The TDC calibration write enable stayed off every list. The set registers
did not work as placed. The placer kept each gate's compares with the
scheduler on the left half of the die, and every right-hand gate (4 to 7)
then carried its set term across the die into the fixed register:

    routing 6.68 8.40 Net u_scheduler.g_set[7].body_next (11,41) -> (123,86)
    routing 4.04 8.89 Net u_scheduler.gate_on_early_TRELLIS_FF_Q_5_DI (3,47) -> (100,49)

The next run fixes each set register in the middle column of the die on
its stage's row, as the safe-hold branches are, so the route from the
compares and the route on to the stage each cross half the die at most.

The placement picture of golden seed 4 is `pnr-placement-1238dec-golden.png`.
