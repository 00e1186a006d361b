# Out-of-context run of status_sample

We timed the unit alone to separate its own logic from the long routes
between units. The first run, at a1325ef, was the baseline before the unit
was restructured. On seed 4 of the eighth full place and route the worst
`clk_sample` path had run from the question handshake through the clear
decode of `status_sample` (11.36 ns, 9.59 ns of it routing). The figures
below are those of commit 01a8055, after the status read was gathered into
per-channel and per-chain registers (b6dee7e) and the status base was
gathered as well (5ad12fd).

    flow/ooc/status_sample.sh

The script reads `flow/ecp5_cells.sv` and the list `rtl/files.f` with
`--top status_sample` (eight channels and nine chains from `otdr_pkg`),
synthesizes with `synth_ecp5`, and places and routes seeds 1 to 4 side by
side with `--out-of-context --freq 167`, one thread each. Tools: Yosys
0.69+post (`read_slang`), nextpnr-ecp5 0.11.1, LFE5U-85F, speed 8,
CABGA381.

## Result

| Synthesis (Yosys) | Count |
|---|---:|
| LUT4 | 1,542 |
| CCU2C | 64 |
| PFUMX | 65 |
| TRELLIS_DPR16X4 | 16 |
| TRELLIS_FF | 1,086 |

nextpnr places 1,784 TRELLIS_COMB, 1,086 TRELLIS_FF and 16 TRELLIS_RAMW,
with no DP16KD and no MULT18X18D. At a1325ef the unit had 1,136 LUT4,
19 PFUMX, 221 flops and 1,378 TRELLIS_COMB. We did not break the growth
down by register.

| Seed | Fmax (MHz) | Worst path | Logic, routing (ns) |
|---:|---:|---|---|
| 1 | 225.43 | `base_valid` through the channel select to the reset of `base_gathered` | 1.53, 2.91 |
| 2 | 214.96 | as seed 1 | 1.53, 3.12 |
| 3 | 228.00 | as seed 1 | 1.53, 2.86 |
| 4 | 226.91 | as seed 1 | 1.53, 2.88 |

Every seed meets 167 MHz. The worst seed:

```
Info: Max frequency for clock 'clk': 214.96 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source base_valid_TRELLIS_FF_Q_2.Q
Info:      logic  0.18  2.59 Source clear_sampled_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.13  3.88 Source clear_sampled_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D.OFX
Info:      setup  0.29  4.65 Source base_gathered_TRELLIS_FF_Q_23.LSR
Info: 1.53 ns logic, 3.12 ns routing
```

`base_gathered` loads the base of the selected channel when it is valid
and zero otherwise, and the zero reaches the flops through their reset
input. The baseline at a1325ef placed at 204.54 to 223.86 MHz, with its
worst path from `base_valid` to the reset of `base_sampled`.

## Not checked

* The question, the select lines and every counted source are ports here,
  so the routes from the handshake and from the eight windows are absent.
* Clocks are not promoted to a global net out of context, and hold is not
  examined.
