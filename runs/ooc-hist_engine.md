# Out-of-context run of hist_engine

We synthesized and placed the histogram engine alone to check its size and
its speed against the 84 MHz target of a 62.5 MHz unit.

    flow/ooc/hist_engine.sh

Tools: Yosys 0.69+post (git sha1 v0.69) with its built-in `read_slang`,
nextpnr-ecp5 0.11.1, device LFE5U-85F-8BG381 (`--85k --package CABGA381
--speed 8`), `--out-of-context`, `--freq 84`, two threads. There is no commit
yet, so the source state is named by content:

| File | sha256, first 16 digits |
|---|---|
| `rtl/hist/hist_engine.sv` | `cddffc687163eef6` |
| `rtl/hist/hist_bank.sv` | `695eaa249d4797b9` |
| `rtl/hist/hist_preroll.sv` | `76ce1e3cd3caab7e` |
| `rtl/otdr_pkg.sv` | `e479d4ae2c08ac7f` |

The first runs stopped in `read_slang`, because the package then used the
keyword `sequence` as a name. The earlier figures in the table of changes
below come from a copy with only that name changed, and the final figures
from the corrected package.

## Result

| Figure | Value | Budget |
|---|---|---|
| LUT4 (Yosys) | 710 | |
| CCU2C (Yosys) | 41 | |
| TRELLIS_DPR16X4 (Yosys) | 64 | |
| TRELLIS_COMB (nextpnr, LUT4 + carry + LUT RAM) | 1,194 | 900 |
| TRELLIS_RAMW (nextpnr) | 64 | |
| TRELLIS_FF | 295 | |
| DP16KD | 16 | 16 |
| MULT18X18D | 0 | 0 |
| Fmax, seed 1 | 101.83 MHz | 84 MHz |
| Fmax, seeds 2, 3, 4 | 101.19, 99.43, 101.25 MHz | 84 MHz |

    Info:         TRELLIS_COMB:    1194/  83640     1%
    Info:         TRELLIS_RAMW:      64/  10455     0%
    Info:               DP16KD:      16/    208     7%
    Info: Max frequency for clock 'clk': 101.83 MHz (PASS at 84.00 MHz)

The critical path is the read-modify-write of stage D. It leaves the block
RAM output latch (4.10 ns clock to output), crosses the bank and operand
muxes and the 32-bit incrementer, and ends at the write data of W, 9.82 ns
in all.

    Info:   clk-to-q  4.10  4.10 Source g_bank[1].counts.g_slice[0].ram.DOA0
    Info:      setup  0.00  9.82 Source w_data[0]_TRELLIS_FF_Q_29.M

## What changed

The first complete version placed at 93.5 MHz with 940 LUT4 and 1,424
TRELLIS_COMB. Most of the excess was the pre-roll. Without it the engine
needed 413 LUT4. Its LUT RAM needs four copies of 32 x 32 (two banks, two
read ports each), and every read of a 32-deep copy needs a mux between its
two 16-deep halves before the bank and operand muxes. We made three changes.

* W keeps a second copy of its value per bank, reset to zero unless that bank
  is written. The flip-flop reset replaces 64 LUTs that gated the write data
  of port B for the clear.
* The corrector's pre-roll slot is registered and the LUT RAM is read in the
  next cycle, instead of registering the LUT RAM output. This removes one mux
  level on each read port.
* One shared mux picks the clear or the corrector address for whichever bank
  is idle, instead of a three-way mux per bank.

| Version | LUT4 | TRELLIS_COMB | Fmax, seed 1 |
|---|---|---|---|
| first complete version | 940 | 1,424 | 93.53 MHz |
| after the three changes | 708 | 1,192 | 96.20 MHz |
| with the reset fix below | 710 | 1,194 | 101.83 MHz |

The unit test then found that a one-cycle reset let a stale count land on
bin 1 and pre-roll slot 0 of a bank after the clear had passed them, because
the per-bank write data was not cleared by the reset. The fix adds the reset
to it and costs two LUT4. It is not on the critical path, so we read the
change in Fmax between the last two rows as placement spread.

## Open

* TRELLIS_COMB is 1,194 against the estimate of 900, 33 % over. The pre-roll
  accounts for 378 LUT4 of muxing, 64 LUT RAM blocks (256 LUTs in RAM mode
  and 64 RAMW slices) and three CCU2C. Without it the engine needs 332 LUT4
  and 38 CCU2C. The pre-roll came into the plan after the estimate, with the
  per-bin pre-roll counts of the design review (DR-09). We did not cut it,
  and we list the overrun.
* Synthesis with `-nowidelut` gives 656 LUT4, 1,140 TRELLIS_COMB and
  97.22 MHz on seed 1. The figures above use the default `synth_ecp5`, as
  the top-level flow does.
* Out of context the clock is not routed, so the figure includes no clock
  skew. We did not look at hold in this run.
* The timing check was seen to fail once: the same netlist with
  `--freq 120` ends with `ERROR: Max frequency for clock 'clk': 101.83 MHz
  (FAIL at 120.00 MHz)` and exit status 1.

## Rerun at commit 4399ad1

The same script on the committed sources gave the same figures: 1,194
TRELLIS_COMB and 101.83 MHz against 84 MHz.

## Fourth pipeline stage, commit b8be73d

On the routed full design `clk_hist` reached only 79.8 to 84.4 MHz, below
the 83 MHz that a third of margin over 62.5 MHz asks for on some seeds. The
worst path on every seed was the read-modify-write of stage D. The placer
puts some of an engine's 16 block RAMs far from its logic, and the route
from port A of such a block RAM took up to 4.85 ns before the bank select,
the operand mux and the incrementer, 12.53 ns in all.

We split stage D in two. D now only selects the bank and the pre-roll word
and registers it in 32 fabric flip-flops, and a new stage C picks the
operand and increments it. The DP16KD output register would have done the
same without fabric flip-flops, but port A also serves the corrector, which
takes its data one cycle after the address. The word in C is now one cycle
older, so C forwards from W, the last write and a new prior write register,
with the selects still registered one stage early (Histogram engine,
Read-modify-write pipeline).

The script now places the seeds named on its command line side by side,
one thread each, and fails if any seed misses 84 MHz.

    flow/ooc/hist_engine.sh 1 2 3 4

The After column is from this command at commit 01a8055. The first run at
b8be73d gave the same counts, frequencies and worst paths.

| Figure | Before (a70e51c) | After (01a8055) |
|---|---|---|
| LUT4 (Yosys) | 710 | 695 |
| PFUMX, L6MUX21 (Yosys) | 120, 42 | 53, 15 |
| CCU2C (Yosys) | 41 | 41 |
| TRELLIS_FF | 295 | 391 |
| TRELLIS_COMB (nextpnr) | 1,194 | 1,179 |
| DP16KD | 16 | 16 |
| Fmax, seed 1 | 101.83 MHz | 143.43 MHz |
| Fmax, seed 2 | 101.19 MHz | 145.10 MHz |
| Fmax, seed 3 | 99.43 MHz | 148.28 MHz |
| Fmax, seed 4 | 101.25 MHz | 144.59 MHz |

Every seed passes 84 MHz. The worst path of every seed now ends at the
register of D, behind two LUTs.

    Info:   clk-to-q  4.10  4.10 Source g_bank[1].counts.g_slice[2].ram.DOA3
    Info:    routing  1.64  5.74 Net bank_out_a[11] (37,22) -> (42,5)
    Info:      setup  0.00  6.97 Source c_stored_TRELLIS_FF_Q_11.DI
    Info: 4.46 ns logic, 2.51 ns routing
    Info: Max frequency for clock 'clk': 143.43 MHz (PASS at 84.00 MHz)

The 96 flip-flops added are the registered word, the prior write, and the
key, bank and kind of C and of the last write. LUT4 fell by 15 and the wide
muxes (PFUMX and L6MUX21) by 94. We did not look into why.

### Checks and what is open

* The script was seen to fail once: a copy with `--freq 160` stopped with
  `ERROR: Max frequency for clock 'clk': 143.43 MHz (FAIL at 160.00 MHz)`
  on seed 1, the same on seed 2, and exit status 1.
* nextpnr reports only the worst path, so the delay of the new stage C
  (operand mux and incrementer, flip-flop to flip-flop) is known only to be
  under 6.97 ns out of context. We did not measure it on its own.
* With the 4.85 ns route of the full design, the new worst path would be
  about 4.10 + 4.85 + 0.36 of logic + 1 ns of local routing, some 10.3 ns
  or 97 MHz. This is an estimate. We did not place and route the full
  design.
* Out of context the clock is not routed, and we did not look at hold.
* TRELLIS_COMB is 1,179 against the estimate of 900, still 31 % over.

## Pre-roll in block RAM, commit a69e348

The pre-roll of window bins -160 to -1 (DR-39) first came in as LUT RAM,
160 x 32 per bank with an asynchronous read. It took the engine to 160 LUT
RAM cells and 1,543 LUT4. Each bank's pre-roll is now one DP16KD in 512 x 36
mode without the output register, addressed in stage R beside the bank, so
its word reaches D in step with the bank's and forwards like a window bin.

    flow/ooc/hist_engine.sh 1 2 3

Both columns are from this command on one thread per seed, the Before
column on the sources of 5698f32.

| Figure | Before (5698f32) | After (a69e348) |
|---|---|---|
| LUT4 (Yosys) | 1,543 | 579 |
| PFUMX, L6MUX21 (Yosys) | 486, 183 | 148, 15 |
| CCU2C (Yosys) | 41 | 41 |
| TRELLIS_DPR16X4 (Yosys) | 160 | 0 |
| TRELLIS_FF | 413 | 381 |
| TRELLIS_COMB (nextpnr) | 2,603 | 679 |
| DP16KD | 16 | 18 |
| Fmax, seed 1 | 130.72 MHz | 135.54 MHz |
| Fmax, seed 2 | 128.22 MHz | 132.68 MHz |
| Fmax, seed 3 | 129.52 MHz | 135.03 MHz |

The worst path of every seed still leaves a bank's block RAM and ends at
the register of D.

    Info:   clk-to-q  4.10  4.10 Source g_bank[0].counts.g_slice[7].ram.DOA2
    Info:    routing  2.49  6.59 Net bank_out_a[62] (69,22) -> (39,4)
    Info:      setup  0.00  7.54 Source c_stored_TRELLIS_FF_Q_30.M
    Info: Max frequency for clock 'clk': 132.68 MHz (PASS at 84.00 MHz)

The 32 flip-flops fewer are the corrector's pre-roll register, which the
block RAM's read latch replaces. TRELLIS_COMB is now under the estimate of
900. The two extra block RAMs per engine are placed by nextpnr with the
others, and the full design has not been placed with them.
