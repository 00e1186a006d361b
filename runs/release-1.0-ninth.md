# Release 1.0, ninth run: make release at aa4ab4f, stopped after place and route

aa4ab4f is 1238dec (the eighth run) with every gate's set and next state
registers fixed in the middle column of the die, on the row of the gate's
output stage, instead of beside the stage. We stopped the run once both
images had been routed and checked, because no seed met the release rule
and the cause was clear, so that the next run could start at once. The
rate run had passed (640 frames, 0 differ). The full top-level set and the
netlist smoke test were stopped before their end.

## Place and route

Every seed of both images met every clock in nextpnr, the field image at
139 to 143 MHz on `clk_sample`, its best figures so far. The checks with
the clock-tree estimate failed every seed but golden seed 4, by 13 to
515 ps:

| Image, seed | `clk_sample` (nextpnr, MHz) | Worst setup with the estimate | Path | Estimated skew |
|---|---:|---:|---|---:|
| field 1 | 140.4 | 8.037 ns | `discard` into `g_fire_twin[7].twin_flop` | -1.43 ns |
| field 2 | 141.4 | 8.013 ns, and one hold at -0.096 ns | `boundary_early[3]` into `g_set[3].set_flop` | -1.90 ns |
| field 3 | 139.0 | 8.189 ns | the transmit MAC's `step` into the arbiter's `mask` enable | -1.07 ns |
| field 4 (committed) | 143.0 | 8.515 ns | safe-hold copy 9 into `g_fire_twin[3].twin_flop` | -1.73 ns |
| golden 1 | 134.3 | 8.013 ns | safe-hold copy 9 into `g_fire_twin[2].twin_flop` | -1.40 ns |
| golden 2 | 136.4 | 8.084 ns | `discard` into `g_fire_twin[7].twin_flop` | -1.36 ns |
| golden 3 | 129.6 | 8.299 ns, and holds at -0.486 and -0.328 ns (`clk_hist`) | `boundary_early[3]` into `g_set[3].set_flop` | -1.46 ns |
| golden 4 (committed) | 131.3 | 7.828 ns, met; one `clk_reg` hold at -0.054 ns | `start_early[0]` into `g_set[0].set_flop` | -1.96 ns |

The estimate gives a register in the middle of the die its clock up to
2 ns before one at the edge, so a path from the edge into the middle loses
that much. Gates 0 to 3 have their pads on the scheduler's side of the
die (the trigger's side), and their set terms now went from the scheduler
to the middle and back to the pad, where they had been a short route
before. The shot flag copies followed their set registers into the middle.

The next run keeps the middle column only for the gates on the far side
(4 to 7) and puts the set registers of gates 0 to 3 beside their stages.

The placement picture of the committed field seed is
`pnr-placement-aa4ab4f-field.png`.
