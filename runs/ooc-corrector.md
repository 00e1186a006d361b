# Out-of-context run of corrector

We synthesized and placed the corrector alone to check its size against the
budget of about 2,000 LUTs, 0 block RAMs and 8 multipliers, and its speed
against the 84 MHz target of a 62.5 MHz unit.

    flow/ooc/corrector.sh
    SEED=2 flow/ooc/corrector.sh    # and 3, 4

Tools: Yosys 0.69+post (git sha1 v0.69) with its built-in `read_slang`,
nextpnr-ecp5 0.11.1, device LFE5U-85F-8BG381 (`--85k --package CABGA381
--speed 8`), `--out-of-context`, `--freq 84`, two threads. There is no commit
yet, so the source state is named by content:

| File | sha256, first 16 digits |
|---|---|
| `rtl/corrector/corrector.sv` | `2f9160816178cff3` |
| `rtl/corrector/corrector_datapath.sv` | `ea551a823547c905` |
| `rtl/corrector/corrector_factors.sv` | `2b72a850d51b216a` |
| `rtl/corrector/corrector_quadratic.sv` | `a6fa4111bdd445e3` |
| `rtl/corrector/corrector_tables.sv` | `d9f0d9fa749adb74` |

The corrector does not import `otdr_pkg`, which does not elaborate because it
uses the keyword `sequence` as a name, so this run needs no patched copy.

## Result

| Figure | Value | Budget |
|---|---|---|
| LUT4 (Yosys) | 1,474 | |
| CCU2C (Yosys) | 393 | |
| PFUMX (Yosys) | 213 | |
| TRELLIS_DPR16X4 (Yosys) | 12 | |
| TRELLIS_COMB (nextpnr, LUT4 + carry + slice muxes) | 2,510 | about 2,000 |
| TRELLIS_RAMW (nextpnr) | 12 | |
| TRELLIS_FF | 2,931 | |
| DP16KD | 0 | 0 |
| MULT18X18D | 8 | 8 |
| Fmax, seed 1 | 158.78 MHz | 84 MHz |
| Fmax, seeds 2, 3, 4 | 154.06, 150.47, 156.27 MHz | 84 MHz |

    Info:           MULT18X18D:       8/    156     5%
    Info:           TRELLIS_FF:    2931/  83640     3%
    Info:         TRELLIS_COMB:    2510/  83640     3%
    Info:         TRELLIS_RAMW:      12/  10455     0%
    Info: Max frequency for clock 'clk': 158.78 MHz (PASS at 84.00 MHz)

The critical path of seed 1 runs from the octave count of the logarithm half
through the e x 80 trim and the addend adder to its register, 6.30 ns. The
running-sum loop is a single 45-bit adder and is not near the limit.

## What changed

The first complete datapath had 64-segment reciprocal and 32-segment g and
ln tables, counted leading zeros before shifting, and rounded the numerator
and the binary32 result. It synthesized to about 3,050 LUT cells. It was
never placed. We made these changes, each checked against the unit tests and
the model tests:

* Tables of 32 segments for the reciprocal and 16 each for g and ln. The
  ROMs fell from 465 to about 240 LUT4, and the table errors grew to
  2.7e-6 at most.
* Normalizers that shift by 16, 8, 4, 2 and 1 as they test, instead of a
  leading-zero count followed by a barrel shifter.
* The sign of shots - S from one 46-bit subtraction, without a separate
  45-bit comparison.
* Numerator truncated to 18 bits and the result truncated toward zero.
  The worst error went from 1.21e-5 to 1.78e-5 on the same 200,000 bins.
* x put into fixed point by a one-hot product on the multiplier that the
  width factors use, instead of a 5-level barrel shifter (about 250 LUT4
  when synthesized alone). The width factors borrow it while no bin is in
  flight.
* A non-restoring divider for the width factors, which dropped 39 PFUMX.

| Version | LUT4 | CCU2C | PFUMX + L6MUX21 | TRELLIS_COMB | Fmax, seed 1 |
|---|---|---|---|---|---|
| first complete version | 2,181 | 436 | 373 | not placed | |
| smaller tables, staged normalizers, one subtraction | 1,504 | 422 | 265 | not placed | |
| truncated numerator and result | 1,477 | 391 | 244 | 2,510 | 157.75 MHz |
| x shifted by a multiplier, non-restoring divider | 1,438 | 393 | 209 | 2,474 | 167.22 MHz |
| frame-buffer address held between writes, addresses reset | 1,474 | 393 | 213 | 2,510 | 158.78 MHz |

The last row came from the four-state reset test, which found the
frame-buffer address unknown after reset (its buffer bit follows an unreset
pipeline tag). The address now loads only with a write and is reset, and the
snapshot addresses are reset too. The other 36 LUT4 of that row did not come
from these flip-flops (taking the resets out again gave 1,475 and 1,485), so
we count them as the spread of the mapper between nearby netlists.

A planted target of 250 MHz in a copy of the script makes nextpnr stop with
`ERROR: Max frequency for clock 'clk': 167.22 MHz (FAIL at 250.00 MHz)` and
the script return 1, so a missed target is never recorded as a pass.

## Open

* The LUT budget is missed by about 25 %. Synthesized alone, each 32-bit
  normalizer takes about 290 cells, the coefficient tables about 400 and the
  width-factor engine about 660, most of it the 58-bit accumulator with its
  shifted addend and the 60-bit divider. Timing has almost half its period
  in hand, which buys nothing in LUTs.
* Out of context the clock is not on a global net and there are no pads, so
  the figures are for the unit only.
* The asynchronous reads of the width and sync snapshots cross the device to
  the TDC channels. They are single-cycle `clk_hist` paths in the full design
  and are not timed here.

## The array with one shared width-factor engine

The eight correctors now share one width-factor engine and one sync copy in
`corrector_array` (specification, Corrector, Shared width-factor engine), and
`flow/ooc/corrector.sh` times the array. In the full netlist the eight
engines and the eight read multiplexers of the sync copies had cost about
11,000 LUT4; one engine with its eight-way width select replaces them.

| Unit | LUT4 | CCU2C | DPR16X4 | LUT4 equivalents | TRELLIS_FF | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|
| eight old correctors and eight sync copies, Yosys alone | 19,007 | 3,147 | 96 | 25,877 | 24,478 | 64 |
| `corrector_array` | 9,083 | 2,426 | 112 | 14,607 | 19,979 | 65 |

nextpnr, seed 1, 84 MHz on both clocks:

    Info:         TRELLIS_COMB:   15769/  83640    18%
    Info: Max frequency for clock        'clk': 144.18 MHz (PASS at 84.00 MHz)
    Info: Max frequency for clock 'clk_sample': 369.14 MHz (PASS at 84.00 MHz)

That is 1,826 LUT4 equivalents a channel against the 2,000 of the budget,
and 65 multipliers against the 64 of the correctors' budget row, because the
engine has its own (DR-26). The worst `clk_hist` path runs from the
shift-multiplier operand register through the multiplier of corrector 0.
The width reads, asynchronous from the TDC channels' snapshots, are still not
timed here, and the `clk_sample` figure covers only the copy sequence.
The working tree was that of the commit that brings in the array.

## At commit 01a8055

`SEED=<n> flow/ooc/corrector.sh` for seeds 1 to 4, one after the other,
places the whole array (eight correctors and the width-factor engine) with
both clocks at 84 MHz. The only change to the corrector sources since
b07c36f is that a dwell without shots now gives +0.0 bins and `NO_SHOTS`
(d9532d8).

| Figure | Value |
|---|---:|
| LUT4 / CCU2C / PFUMX / L6MUX21 (Yosys) | 9,109 / 2,370 / 1,285 / 16 |
| TRELLIS_DPR16X4 (Yosys) | 112 |
| TRELLIS_FF | 12,467 |
| TRELLIS_COMB (nextpnr) | 15,651 |
| TRELLIS_RAMW (nextpnr) | 112 |
| DP16KD | 0 |
| MULT18X18D | 65 |

| Seed | Fmax `clk` (MHz) | Fmax `clk_sample` (MHz) | Worst `clk` path | Logic, routing (ns) |
|---:|---:|---:|---|---|
| 1 | 105.41 | 326.90 | stage-12 exponent of corrector 1 through the e x 80 trim, the a0 adder and the quadratic's result adder to `addend13` | 4.02, 5.46 |
| 2 | 105.90 | 371.20 | as seed 1, in corrector 7 | 3.88, 5.57 |
| 3 | 101.39 | 381.24 | width mantissa of corrector 5 through the width multiplier and the binary32 packing to `buffer_data` | 4.62, 5.25 |
| 4 | 107.07 | 381.10 | as seed 1, in corrector 2 | 3.90, 5.44 |

Every seed meets 84 MHz on both clocks. The worst seed:

    Info: Max frequency for clock        'clk': 101.39 MHz (PASS at 84.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source u_corrector[5].corrector.datapath.width_mantissa16_TRELLIS_FF_Q_16.Q
    Info:      logic  3.07  5.20 Source u_corrector[5].corrector.datapath.width_product_MULT18X18D_P9.P35
    Info:    routing  2.17  7.37 Net u_corrector[5].corrector.datapath.width_product[35] (78,58) -> (75,30)
    Info:      setup  0.00  9.86 Source u_corrector[5].corrector.buffer_data_TRELLIS_FF_Q_3.DI

At b07c36f, after the cut of the datapath from 27 to 16 stages (bf69e6f)
took the flops from 19,979 to 12,467, seed 1 alone had given 9,022 LUT4,
1,259 PFUMX, 15,564 TRELLIS_COMB and 105.30 MHz on `clk`. The width product is packed without a
register of its own. On seed 3 the multiplier was placed 25 rows from its
operand register and 28 rows from the packing logic, and the two routes
take 1.74 and 2.17 ns.

## Background subtraction in the array

`flow/ooc/corrector.sh` on the sources of fc3d036 (the array with the
estimate divider, the background memory and the shared subtraction stage),
84 MHz target:

| Seed | Release 1.0 sources | fc3d036 |
|---|---:|---:|
| 1 | 104.38 MHz | 104.43 MHz |
| 2 | | 104.83 MHz |

The worst path is still the datapath's exponent through the trim adder,
9.58 ns. The running-sum loop (`prior_sum` through the 45-bit adder) was
timed in a second run that gives `prior_sum` a clock of its own: 3.01 ns,
331.8 MHz, in a placement that differs from the real one. Seed 3 was run
only at 1c7e305 (104.38 MHz), whose stage request logic differs.

Synthesized alone with every port live (`synth_ecp5`, as the out-of-context
flow does), the array went from 14,233 to 15,529 LUT4 equivalents, from
12,483 to 12,913 flops and from 65 to 69 multipliers, within a tenth of the
release 1.0 figures counted the same way. In the field image, where the top
level holds the background inputs at their reset values, it is 16,212 LUT4
equivalents against 15,348 (`runs/corrector-size-1.0.md`), a lower bound
because synthesis removes the unused read port. The design with the stage
has not been placed and routed as a whole.

## Factor memories in block RAM

`flow/ooc/corrector.sh` (seed 1) on the sources of 0981e8b, where each
corrector's factor memory is a block RAM read a stage earlier:

| Figure | fc3d036 | 0981e8b |
|---|---:|---:|
| LUT4 (Yosys) | | 10,546 |
| TRELLIS_COMB (nextpnr) | | 17,008 |
| LUT RAM cells | | 33 |
| DP16KD | | 8 |
| Fmax `clk`, seed 1 | 104.43 MHz | 102.46 MHz |
| Fmax `clk_sample`, seed 1 | | 349.04 MHz |

The target is 84 MHz. The worst path is the width mantissa of corrector 6
through the width multiplier into the packed word, 9.76 ns, as on seed 3
of the release 1.0 runs. The running-sum loop was not timed again; its
logic did not change.
