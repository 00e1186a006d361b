# Out-of-context run of the clk_sample reset

We timed the `clk_sample` reset alone to separate its own paths from the
routes into the units it serves. The first run, at a1325ef, was the baseline
before the distribution was restructured. On seed 1 of the eighth full place
and route the worst `clk_sample` path had begun at copy 10 of
`reset_fanout` with a 4.44 ns route into the event FIFO of channel 1. The
figures below are those of commit 01a8055, where `reset_fanout` is a
two-level registered tree (b6dee7e).

    flow/ooc/reset_fanout.sh

`flow/ooc/reset_fanout.harness.sv` wires `reset_sync` and `reset_fanout` as
the top level does for `clk_sample`, with 23 copies (nine chains, eight
channels and six other units). The script reads `flow/ecp5_cells.sv`, the
list `rtl/files.f` and the harness, synthesizes with `synth_ecp5`, and
places and routes seeds 1 to 4 side by side with
`--out-of-context --freq 167`, one thread each. Tools: Yosys 0.69+post
(`read_slang`), nextpnr-ecp5 0.11.1, LFE5U-85F, speed 8, CABGA381.

## Result

Yosys gives 48 TRELLIS_FF (two synchronizer stages and two levels of 23
copies) and no other cell. nextpnr places the 48 flops and 2 TRELLIS_COMB.

| Seed | Fmax (MHz) | Worst path | Logic, routing (ns) |
|---:|---:|---|---|
| 1 | 905.80 | synchronizer output to the first level of copy 14 | 0.40, 0.71 |
| 2 | 1,010.10 | synchronizer output to the first level of copy 21 | 0.40, 0.60 |
| 3 | 896.86 | synchronizer output to the first level of copy 7 | 0.40, 0.72 |
| 4 | 896.86 | synchronizer output to the first level of copy 4 | 0.40, 0.72 |

```
Info: Max frequency for clock 'clk': 896.86 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copies.g_copy[0].g_level[0].d_TRELLIS_FF_Q.Q
Info:    routing  0.72  1.12 Net rst_sync (3,3) -> (2,2)
Info:      setup  0.00  1.12 Source copies.g_copy[7].g_level[0].flop.M
Info: 0.40 ns logic, 0.72 ns routing
```

Every seed meets 167 MHz by far. Out of context the worst path is still
the synchronizer output driving the 23 first-level flops. Yosys names the
last synchronizer stage after a net it drives
(`copies.g_copy[0].g_level[0].d`). The baseline at a1325ef had 25 flops and
placed at 903.34 to 1,043.84 MHz.

## Not checked

* The loads of the copies are ports here. The second level is meant to sit
  among its unit's load, and the routes from it into the unit and the logic
  the reset feeds there cannot be seen without the units or stand-in loads
  in the harness.
* Clocks are not promoted to a global net out of context, and hold is not
  examined.
