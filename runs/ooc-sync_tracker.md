# Out-of-context run of sync_tracker

This is the baseline before the unit is restructured. On seed 3 of the
eighth full place and route the worst `clk_sample` path ran inside
`sync_tracker`, from the sync fine bin through the count bank read and its
increment.

    flow/ooc/sync_tracker.sh

The RTL is that of commit a1325ef, which is the same as 3ebe5df for every
file under `rtl/`. The script reads `flow/ecp5_cells.sv` and the list
`rtl/files.f` with `--top sync_tracker` (`HIT_LATENCY` from `tdc_pkg`),
synthesizes with `synth_ecp5`, and places and routes seeds 1 to 4 side by
side with `--out-of-context --freq 167`, one thread each. Tools: Yosys 0.69+post
(`read_slang`), nextpnr-ecp5 0.11.1, LFE5U-85F, speed 8, CABGA381.

## Result

| Synthesis (Yosys) | Count |
|---|---:|
| LUT4 | 225 |
| CCU2C | 51 |
| PFUMX | 33 |
| TRELLIS_DPR16X4 | 32 |
| TRELLIS_FF | 154 |

nextpnr places 537 TRELLIS_COMB, 154 TRELLIS_FF and 32 TRELLIS_RAMW, with no
DP16KD and no MULT18X18D.

| Seed | Fmax (MHz) | Worst path | Logic, routing (ns) |
|---:|---:|---|---|
| 1 | 123.50 | `clearing` to the count bank write data | 2.47, 5.62 |
| 2 | 118.54 | `counting_bank` to the count bank write data | 2.87, 5.57 |
| 3 | 123.87 | as seed 2 | 2.98, 5.09 |
| 4 | 119.45 | as seed 2 | 2.63, 5.74 |

The unit misses 167 MHz on every seed, and it misses 125 MHz too, so it
fails on its own and not only through the routes of the full design. The
script exits non-zero for that reason. The worst seed:

```
ERROR: Max frequency for clock 'clk': 118.54 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source counting_bank_TRELLIS_FF_Q.Q
Info:      logic  0.13  1.53 Source snap_addr_LUT4_B_Z_PFUMX_BLUT_Z_PFUMX_Z_1_BLUT_LUT4_Z.OFX
Info:      logic  0.18  2.67 Source bank_1.0.0$DPRAM_COMB0.F
Info:      logic  0.29  6.56 Source count_data_LUT4_Z_27_D_CCU2C_S1$CCU2_COMB1.F
Info:      setup  0.00  8.44 Source bank_1.0.7$DPRAM_COMB1.WD
Info: 2.87 ns logic, 5.57 ns routing
```

The path is a read, modify and write of a fine-bin count in one cycle.
`counting_bank` chooses between the count address and `snap_addr` for the
read port, the LUT RAM is read, the bank output is selected, and the 32-bit
count is incremented on the carry chain and written back. The restructuring
must split it, for example by registering the read word.

## Rerun after the restructuring

The fine-bin count is now read into a register, added and written back in
three registered steps without forwarding, since two syncs are a trigger
period apart (the specification's TDC chapter, sync tracker). The figures
below are those of the same script at commit 01a8055. The first run after
the restructuring, at d4e6228, gave the same counts, frequencies and paths.

| Synthesis (Yosys) | Count |
|---|---:|
| LUT4 | 579 |
| CCU2C | 51 |
| PFUMX | 257 |
| L6MUX21 | 192 |
| TRELLIS_DPR16X4 | 32 |
| TRELLIS_FF | 232 |

nextpnr places 891 TRELLIS_COMB, 232 TRELLIS_FF and 32 TRELLIS_RAMW, with no
DP16KD and no MULT18X18D.

| Seed | Fmax (MHz) | Worst path | Logic, routing (ns) |
|---:|---:|---|---|
| 1 | 201.21 | `read_bin` through the bank read to the `read_count` register | 1.42, 3.55 |
| 2 | 205.80 | as seed 1 | 1.42, 3.44 |
| 3 | 209.16 | as seed 1 | 1.42, 3.36 |
| 4 | 214.87 | `counting_bank` through the bank read to `read_count` | 1.42, 3.23 |

Every seed meets 167 MHz, the third of margin over `clk_sample`. The worst
seed:

```
Info: Max frequency for clock 'clk': 201.21 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source read_bin_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  3.06 Source bank_1.0.8$DPRAM_COMB1.F
Info:      setup  0.00  4.97 Source read_count_TRELLIS_FF_Q_11.M
Info: 1.42 ns logic, 3.55 ns routing
```

The read-modify-write no longer holds the worst path. The LUT RAM read into
its register does.

## Not checked

* Clocks are not promoted to a global net out of context, and hold is not
  examined.
* The sync hit and the shot pulses are ports here, so the routes from the
  sync channel and the scheduler are absent.
