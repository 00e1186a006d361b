# Release 1.0, fifth and sixth runs: make release at f989c5b and fdf7c64, both stopped

f989c5b is 5e750e4 (the fourth run) with two fixes. The transmit MAC takes
each byte into the FCS a cycle after it sends it, so the frame builder's
payload word ends in a register beside the CRC (golden seed 4 of the fourth
run failed that path at 8.609 ns with the clock-tree estimate). Each gate's
set term `gate_set` became a register, loaded from the early compare and
the next values of the flag copies, so every input of an output stage is a
flop (DR-43, golden seed 1 of the fourth run at 113.9 MHz).

`make release` ran in a fresh clone. We stopped it once the place and route
of six seeds had been checked after hold repair, because the field image's
committed seed failed on a path that the second fix had made, and the rate
run, smoke test and full set were rerun in the sixth run. Field seed 3 and
golden seed 1 were still in hold repair when the run was stopped.

| Image, seed | `clk_sample` (nextpnr, MHz) | Check after hold repair |
|---|---:|---|
| field 1 | 134.3 | every check passed |
| field 2 | 142.0 | setup 8.004 ns with the estimate (`u_sync_tracker.sync_found` into the shot counter's enable), one `clk_reg` hold at -0.189 ns, the `safe_hold` stage's clear above its bound from `clk_cal` and `clk_reg` |
| field 3 | 130.0 | not finished |
| field 4 (committed) | 129.4 | setup 8.103 ns with the estimate |
| golden 1 | 126.5 | not finished |
| golden 2 | 128.2 | setup 8.268 ns with the estimate (hit window 3's refused count into its dropped count's enable) |
| golden 3 | 141.3 | every check passed |
| golden 4 (committed) | 143.6 (see below) | every check passed |

The build folder of this run was removed before its summaries were written, so
the figures are those read from its logs while it ran. Golden seed 4's figure is
the last `clk_sample` line of the run's log, written when that seed, the last
to finish routing, ended.

The payload word left the worst-path lists, and golden seed 4 now passes.
The field image's committed seed failed on the new set register:

    from u_scheduler.fire_TRELLIS_FF_Q to u_scheduler.gate_set_TRELLIS_FF_Q_7/M
    delay 6.373 ns, skew -1.730 ns (high per-tile figure), 8.103 ns against 8.000 ns

The set register of gate 7 was placed beside gate 7's pad, and the one
`fire` flop drove all eight set registers across the die. fdf7c64 gives each set register its own copy of the shot flag,
`fire_twin_replica`, loaded at the wrap exactly as `fire` is, so the
route from the scheduler is split over one more flop. The scheduler bench
asserts that every copy equals `fire` in every cycle, and it fails with
`discard` left out of a copy's load.

## Sixth run, stopped after synthesis

`make release` at fdf7c64 was stopped 40 minutes in, once its field
netlist showed no `fire_twin_replica` flop: Yosys had merged the eight
copies back into `fire` although the synthesis script marks every
`*_replica` register as kept, as it had merged the flag copies of DR-43.
With the same netlist as f989c5b on that path, the run could only repeat
the failure. In 63d4432 the copies are `TRELLIS_FF` instances in synthesis,
and `flow/synth.tcl` fails unless all eight reach the flat netlist. That
check failed on the scheduler of fdf7c64 (0 of 8) and passes on 63d4432.
The seventh run is at 63d4432.
