# Out-of-context run of hit_window

We timed the unit alone to separate its own logic from the long routes
between units. The first run, at a1325ef, was the baseline before the unit
was restructured. In the eighth full place and route one of the worst
`clk_sample` paths had run from a reset copy through the event FIFO's write
side into `hit_window` (11.85 ns on seed 1, 10.43 ns of it routing). The
figures below are those of commit 01a8055, after the unit's boundaries were
registered (b6dee7e) and the queue write enable lost its reset (8a277bd).

    flow/ooc/hit_window.sh

The script reads `flow/ecp5_cells.sv` and the list `rtl/files.f` with
`--top hit_window` (one instance, `QUEUE_LOG2 = 4`), synthesizes with
`synth_ecp5`, and places and routes seeds 1 to 4 side by side with
`--out-of-context --freq 167`, one thread each. Tools: Yosys 0.69+post
(`read_slang`), nextpnr-ecp5 0.11.1, LFE5U-85F, speed 8, CABGA381.

## Result

| Synthesis (Yosys) | Count |
|---|---:|
| LUT4 | 167 |
| CCU2C | 127 |
| PFUMX | 29 |
| L6MUX21 | 1 |
| TRELLIS_DPR16X4 | 8 |
| TRELLIS_FF | 379 |

nextpnr places 523 TRELLIS_COMB, 379 TRELLIS_FF and 8 TRELLIS_RAMW, with no
DP16KD and no MULT18X18D.

| Seed | Fmax (MHz) | Worst path | Logic, routing (ns) |
|---:|---:|---|---|
| 1 | 206.65 | queue head through the queue-full subtraction to the queue LUT RAM write enable | 1.85, 2.99 |
| 2 | 207.81 | as seed 1, from the queue tail | 1.85, 2.96 |
| 3 | 213.77 | queue head through the LUT RAM read and a 24-bit carry chain to `coarse_1` | 1.79, 2.88 |
| 4 | 212.22 | as seed 3 | 1.91, 2.81 |

Every seed meets 167 MHz. The worst seed:

```
Info: Max frequency for clock 'clk': 206.65 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source head_TRELLIS_FF_Q_4.Q
Info:      logic  0.35  1.60 Source hit_valid_LUT4_B_D_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB0.FCO
Info:      logic  0.18  3.95 Source hit_valid_LUT4_B_1.F
Info:      setup  0.27  4.84 Source queue.0.0$DPRAM_COMB3.WRE
Info: 1.85 ns logic, 2.99 ns routing
```

The baseline at a1325ef had 174 LUT4, 330 flops and 530 TRELLIS_COMB, and
placed at 208.42 to 224.77 MHz with the same two kinds of worst path. The
unit has a third in hand on its own, so its full-design misses come from
the routes into it, which an out-of-context run cannot show.

## Not checked

* The reset and the FIFO `wr_ready` are ports here, so the paths that fail in
  the full design are absent.
* Clocks are not promoted to a global net out of context, and hold is not
  examined.
