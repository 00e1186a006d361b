# Out-of-context run of tdc_channel

`flow/ooc/tdc_channel.sh` with Yosys 0.69+post (`read_slang`, `synth_ecp5`) and
nextpnr-ecp5 0.11.1, LFE5U-85F, speed 8, CABGA381, `--out-of-context`, two
threads. The delay line is placed at column 2, row 26, the clock is timed at
167 MHz, and `flow/ooc/tdc_channel.check.py` reads the routed netlist back.
Source state: the working tree before the unit's first commit, SHA-256 of
`rtl/tdc/*.sv` and `flow/ooc/tdc_channel.*` concatenated beginning
`d71a45d33734d43e`.

## Result

| Seed | Fmax (MHz) | LUT4 | FF | RAMW | EBR | MULT18 |
|---|---|---|---|---|---|---|
| 1 | 184.54 | 2,463 | 2,684 | 36 | 2 | 0 |
| 2 | 187.44 | 2,463 | 2,684 | 36 | 2 | 0 |
| 3 | 186.19 | 2,463 | 2,684 | 36 | 2 | 0 |

The target of 167 MHz is met on all three seeds. The LUT count is nextpnr's
TRELLIS_COMB figure, which includes the 514 carry LUTs of the line and four
LUTs per LUT RAM cell. It is 17 % above the estimate of 2,100.

```
Info: Max frequency for clock 'clk': 184.54 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  4.10  4.10 Source calibration.histogram.0.0.DOA9
Info:      setup  0.00  5.42 Source calibration.scan_count_2_TRELLIS_FF_Q_9.DI
placement: 257 carry cells from X2/Y26/SLICEA to X66/Y26/SLICEA, feed-out at X66/Y26/SLICEB, 512 tap flip-flops in the slices of their carry cells
FCI to FCO per slice (max): 56 to 56 ps, carry links 0 to 0 ps, 256 slices 14.34 ns, 286 taps per period
FCI to sum (max): 293 to 328 ps, sum to tap flip-flop 34 to 118 ps
assumed fast corner (0.65 of max): 9.32 ns over 512 taps, 440 taps per period
```

The worst path is now the block RAM's unregistered read (4.10 ns clock to
output) into the fabric register that follows it, which no logic change
shortens.

## Placement

A BEL attribute on a CCU2C stops nextpnr 0.11 before placement, because the
packer copies it to both TRELLIS_COMB halves:

```
ERROR: Cell 'g[0].first.cc$CCU2_COMB0' cannot be bound to bel 'X10/Y20/SLICEA.K0' since it is already bound to cell 'g[0].first.cc$CCU2_COMB1'
```

Binding only the first half from a pre-place script places one cell and then
aborts with `dict::at()`. Binding every half, every sum's flip-flop and the
packer's feed-out, as `tdc_channel.pre_place.py` does from the `tdc_slice`
attributes, places the whole strip. The check finds all 514 halves, the
feed-out and the 512 tap flip-flops where the line puts them. A run without
the script places the chain elsewhere and the check fails:

```
FAIL line.g_cell[9].g_tap.carry_cell$CCU2_COMB1 at X40/Y6/SLICEB.K1
FAIL 1027 chain cells are not where the line puts them
```

## Timing closure

| Step | Fmax, seed 1 (MHz) | Worst path |
|---|---|---|
| first run | 154.39 | scan: Q(k) to bin, bin compare, width adder, LUT RAM write |
| bins registered a stage earlier | 166.44 | snapshot: LUT RAM read, adder, snapshot write |
| snapshot read registered | 174.31 | passes |
| unused carry-cell inputs undriven | 165.02 | histogram: forward compare, mux, increment |
| forward compare a cycle ahead | 156.89 | encoder: block search, index mux |
| per-block selection before the block search | 184.03 | block RAM read to register |
| snapshot read from the boundary cycle | 184.54 | block RAM read to register |

Leaving the unused inputs of the carry cells undriven removed about 2,000
constant routes, and the placement that followed exposed the histogram and
encoder paths. The encoder change also took one stage out of the hit latency,
which is now nine cycles.

## Not checked

Paths from `on_detector` through the switch and the chain are not timed here,
because `on_detector` is a port. In the full design they start at a
`clk_sample` flip-flop and reach about 14 ns, and nextpnr has no way to waive
them. The log reports setup slack only, so hold is not checked here.

## Rerun with the taps after the switch and the select retimed

The line now takes its taps from the 512 carry sums after the switch, and
the switch select is retimed beside the switch into `clk_switch` (the
90-degree PLL output in the top level). We reran `flow/ooc/tdc_channel.sh`
at commit 59af615 with the check script adapted to the new tap order.

    Info: Max frequency for clock 'clk': 181.06 MHz (PASS at 167.00 MHz)
    Info: Max delay posedge clk        -> posedge clk_switch: 0.91 ns
    Info: Max delay posedge clk_switch -> posedge clk       : 15.87 ns
    resources: 2492 LUT4 (logic, carry and RAM), 36 RAMW, 2686 FF, 2 EBR, 0 MULT18

| Figure | Before | After |
|---|---|---|
| Fmax, seed 1 | 184.54 MHz | 181.06 MHz |
| LUT4 (logic, carry and RAM) | 2,463 | 2,492 |
| select crossing, `clk` to `clk_switch` | none | 0.91 ns against 2 ns |

The long path from the select now ends in `clk`, launched from
`clk_switch`, so nextpnr lists it as a crossing (15.87 ns) and does not
time it. Every sample it can reach is blanked. Out of context the placer
puts the two retiming flops beside the switch. In the full design they are
left to the placer too, because nextpnr-ecp5 refuses a fixed BEL for a flop
that no LUT of its slice feeds, so the crossing there is read from the
routed design.

## Rerun at commit 4399ad1

The same script on the committed sources gave the same figures: 2,492 LUT4
equivalents (logic, carry and RAM), 2,686 flops, 2 EBR and 181.06 MHz
against 167 MHz.

## At commit 01a8055

`SEED=<n> flow/ooc/tdc_channel.sh` for seeds 1 to 3, one after the other,
with the delay line at column 2, row 26. The check passes on every seed.
It finds the 257 carry cells from X2/Y26 to X66/Y26, the feed-out at
X66/Y26 and the 512 tap flip-flops in the slices of their carry cells, and
it reports the same chain delays as the Result section.

| Seed | Fmax (MHz) | Worst path | Logic, routing (ns) |
|---:|---:|---|---|
| 1 | 188.75 | calibration histogram block RAM, port B, through one LUT to `scan_count_2` | 4.44, 0.86 |
| 2 | 177.65 | as seed 1, from port A | 4.28, 1.35 |
| 3 | 187.41 | as seed 1 | 4.44, 0.89 |

    resources: 2397 LUT4 (logic, carry and RAM), 36 RAMW, 2518 FF, 2 EBR, 0 MULT18
    Info: Max frequency for clock 'clk': 177.65 MHz (PASS at 167.00 MHz)
    Info: Max delay posedge clk        -> posedge clk_switch: 1.07 ns
    Info: Max delay posedge clk_switch -> posedge clk       : 15.87 ns

Every seed meets 167 MHz. Yosys gives 1,399 LUT4, 367 CCU2C, 166 PFUMX,
56 L6MUX21, 36 TRELLIS_DPR16X4 and 2,518 TRELLIS_FF. The select crossing
into `clk_switch` is 1.07 ns against 2 ns on all three seeds. At b07c36f,
after the encoder came to keep a 2-bit index per group of four taps
(fd054d1), seed 1 gave 2,411 LUT4 equivalents, 2,424 flops and 184.54 MHz.
The changes to the channel since then added 94 flops and took 14 LUTs out.

## Release 1.1: widths in block RAM, the read registered, the encoder's stage 2

With the calibration widths in block RAM (2ba2796, unchanged up to
f928ccd), seed 1 failed at 121.95 MHz on a working tree that differed from
f928ccd in the encoder only: the block RAM's 4.1 ns clock to output fed the
snapshot adder directly (8.2 ns). The channel had not been run out of
context since the widths moved. With the read registered in the
fabric and the encoder selecting the index within each block's highest
group in stage 2 (8616e11 holds both), seed 1 gives:

    resources: 2198 LUT4 (logic, carry and RAM), 12 RAMW, 2362 FF, 3 EBR, 0 MULT18
    Fmax clk: 189.65 MHz, target 167 MHz

The check passes with the same chain delays. Seeds 2 and 3 were not run.
