# Out-of-context run of eth_top

Source state: working tree before its first commit, `rtl/eth/*.sv` and
`flow/ooc/eth_top.*` with the content hash 99f7a828b1662c69
(`sha256sum rtl/eth/*.sv flow/ooc/eth_top.* | sha256sum`, first 16 digits).
The CDC modules are those of `rtl/cdc/` at the same time.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1, LFE5U-85F-8BG381.

Run: `SEED=<n> flow/ooc/eth_top.sh` for seeds 1 to 4, which synthesizes with
`synth_ecp5 -top eth_top` and places and routes with
`--out-of-context --freq 167 --placer-heap-timingweight 30`, all clocks
constrained to 167 MHz.

## Result

| Item | Figure |
|---|---|
| LUT4 | 3,760 (logic 2,666, carry 362, LUT RAM 488, RAM write 244) |
| FF | 3,034 |
| EBR | 8 (DP16KD, 512 x 36) |
| MULT18X18D | 0 |

| Seed | clk_sample | eth_rxc (clk_rx) | clk_reg | clk_hist |
|---|---|---|---|---|
| 1 | 170.15 MHz | 181.62 MHz | 197.71 MHz | 395.41 MHz |
| 2 | 180.64 MHz | 190.15 MHz | 223.46 MHz | 394.79 MHz |
| 3 | 174.03 MHz | 179.86 MHz | 201.57 MHz | 377.79 MHz |
| 4 | 167.79 MHz | 183.42 MHz | 199.92 MHz | 378.36 MHz |

Every clock meets 167 MHz on all four seeds, but `clk_sample` only just. The
two FIFOs, 225 and 257 bits wide in LUT RAM, take 732 of the 3,760 LUT4.

```
Info:     Total LUT4s:      3760/83640     4%
Info:      Total DFFs:      3034/83640     3%
Info: 	              DP16KD:       8/    208     3%
Info: Max frequency for clock 'clk_sample': 167.79 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  4.26  4.26 Source frames.g_ram[4].ram.memory.0.0.DOB11
Info:    routing  1.70  5.96 Net frames.g_ram[4].ram.read_word[29] (31,22) -> (31,7)
```

## What failed and what changed

The first run closed `clk_sample` at 99.9 MHz. The arbiter searched the eight
channels in a chain from a rotating start and fed the frame builder and the
buffer drop logic in the same cycle. We registered its choice in two stages
(a masked round robin on one-hot grants), checked the registered choice
against the live buffer state when it is taken, and stopped trace choices
while the `clk_hist` reset is seen, so the drop logic reads only registers.
The receive counters had their clear in front of the adder, which limited
`clk_rx` to 163.6 MHz, and now the clear only selects.

That left the block RAM read. Its unregistered output has a clock to output
of 4.26 ns in the timing database, so the word is now registered right at
the RAM before the 8-to-1 channel mux. The bin prefetch was already one word
ahead, so the frame still needs no stall. With default placement this path
met 167 MHz on seeds 1 and 2 only (164.5 MHz on seeds 3 and 4).

We then placed the RAM by hand as a DP16KD with `REGMODE_B = "OUTREG"`.
nextpnr times every DP16KD output from the NOREG entry of its database
whatever `REGMODE` says, so the report got worse (127 MHz, the mux now after
the RAM) although the silicon path would be shorter. We went back to the
inferred RAM and its fabric register, and raised the placer's timing weight
from the default to 30, which keeps that register close enough on all four
seeds.

| Step | clk_sample | clk_rx | Seeds passing |
|---|---|---|---|
| first run | 99.9 MHz | 163.6 MHz | 0 of 1 |
| arbiter registered, counters split | 122.5 MHz | 200.1 MHz | 0 of 1 |
| RAM word registered | 164.5 to 168.8 MHz | 172 to 206 MHz | 2 of 4 |
| DP16KD with OUTREG, no fabric register | 127.3 MHz | 178.2 MHz | 0 of 1 |
| fabric register, timing weight 30 | 167.8 to 180.6 MHz | 179.9 to 190.2 MHz | 4 of 4 |

## Not checked here

* The RGMII pads are replaced by `flow/ooc/eth_top.pads.sv`, fabric
  registers with the same ports, because nextpnr places DELAYG and the DDR
  cells only next to a pad and builds no pads out of context. Their timing
  belongs to the RGMII budget of the routed design.
* Clocks are not promoted to global nets out of context, so clock skew is
  not in these figures.
* The margin on `clk_sample` is thin and set by one net from a block RAM
  output to its register. The full-device run must keep the same placer
  setting or show the path again.

## Rerun at commit df63aa8

The register reply header now comes from one-hot position tokens instead of
a parallel-load shift register, and the frame-buffer read uses a one-hot
channel select. `SEED=<n> flow/ooc/eth_top.sh` for seeds 1 to 4 at df63aa8:
2,308 LUT4, 98 CCU2C, 122 DPR16X4 and 3,234 flops in Yosys (3,236 LUT4
equivalents in nextpnr), 8 EBR.

| Seed | clk_sample | eth_rxc | clk_reg | clk_hist |
|---:|---:|---:|---:|---:|
| 1 | 165.56 MHz, FAIL | 169.55 MHz | 211.77 MHz | 358.04 MHz |
| 2 | 171.38 MHz | 187.62 MHz | 209.69 MHz | 404.86 MHz |
| 3 | 180.67 MHz | 171.59 MHz | 226.81 MHz | 378.93 MHz |
| 4 | 175.41 MHz | 179.15 MHz | 205.76 MHz | 405.51 MHz |

Three of four seeds keep a third in hand on every clock; seed 1 misses the
167 MHz target on `clk_sample` by 1.44 MHz, still well above 125 MHz. We did
not read its worst path in this run.

## At commit b07c36f

The frame header is one shift register (3a5d590) and each frame buffer is a
DP16KD instance whose read word comes from the RAM's own output register
(25c3b2e). `flow/ooc/eth_top.sh` now also reads the DP16KD declaration of
`flow/ooc/hist_engine.cells.sv`. Seeds 1 to 4, one after the other:

| Seed | `clk_sample` | `eth_rxc` | `clk_reg` | `clk_hist` |
|---|---:|---:|---:|---:|
| 1 | 189.36 | 197.90 | 193.76 | 356.00 |
| 2 | 179.73 | 181.95 | 188.75 | 388.50 |
| 3 | 183.12 | 210.22 | 239.92 | 376.51 |
| 4 | 193.72 | 195.58 | 215.84 | 406.83 |

Every clock meets 167 MHz on every seed, in MHz above. nextpnr counts
3,487 LUT4 and 2,772 flops, with 8 DP16KD. At df63aa8 seed 1 had missed at
165.56 MHz; at 3a5d590, before the output register, the worst path of three
seeds out of four ran from the block RAM output (4.26 ns clock to output)
into the fabric read register. With the output register nextpnr gives the
RAM 0.74 ns clock to output.

Earlier paragraphs of this record say that nextpnr times every DP16KD
output as unregistered. That holds for the inferred RAM; an instance with
`REGMODE_B = "OUTREG"` is timed from its output register.

## Rerun at commit 01a8055

`SEED=<n> flow/ooc/eth_top.sh` for seeds 1 to 4 stops in `read_slang` on
every seed, before synthesis, so no figure of this record was remade and
those above stand for b07c36f only.

```
rtl/eth/tx_frame.sv:167:5: error: unknown module 'TRELLIS_FF'
Build failed: 3 errors, 0 warnings
ERROR: Design elaboration failed; see full log for details
```

The transmit frame builder instantiates three TRELLIS_FF state copies per
header part under `SYNTHESIS` since 8a277bd. The script reads the cell
declarations of `flow/ooc/eth_top.cells.sv` and
`flow/ooc/hist_engine.cells.sv`, and neither declares TRELLIS_FF. The top
level reads `flow/ecp5_cells.sv`, which does. The script must declare the
flop before this unit can be timed out of context again.

The script now reads `flow/ecp5_cells.sv`, the declarations of the
top-level synthesis, in place of `flow/ooc/eth_top.cells.sv` (removed) and
`flow/ooc/hist_engine.cells.sv`. Rerun on the sources of 01a8055 with that
change, seeds 1 to 4 (Fmax in MHz):

| Seed | `clk_sample` | `eth_rxc` | `clk_reg` | `clk_hist` |
|---|---:|---:|---:|---:|
| 1 | 187.76 | 170.82 | 200.60 | 411.35 |
| 2 | 187.48 | 200.00 | 239.01 | 408.66 |
| 3 | 189.65 | 177.62 | 228.83 | 357.14 |
| 4 | 193.35 | 202.68 | 198.18 | 344.00 |

Every clock meets 167 MHz on every seed. nextpnr counts 3,465 LUT4 and
2,801 flops, with 8 DP16KD. The worst paths were not read in this run.

## Frame builder snapshot registered ahead of the load

Rerun at cf24e97 on seed 1 after the frame builder registered the chosen
channel's snapshot while it waits (d7486ba): `clk_sample` 180.90 MHz,
`eth_rxc` 182.12, `clk_reg` 260.62, `clk_hist` 370.23 and `clk_txc` 1,154.73
MHz against 167, with 3,647 LUT4. Seeds 2 to 4 were not rerun.

## One-hot snapshot select and the parser's input stage

Rerun at 9413630, seeds 1 and 2, after the builder took its snapshot select
from a one-hot choice registered in the arbiter (f2d2701) and the receive
parser registered its inputs with their range tests (9413630). Fmax in MHz
against 167:

| Seed | `clk_sample` | `eth_rxc` | `clk_reg` | `clk_hist` | `clk_txc` |
|---|---:|---:|---:|---:|---:|
| 1 | 204.33 | 200.96 | 259.13 | 378.36 | 968.99 |
| 2 | 203.00 | 177.05 | 209.82 | 396.83 | 1,154.73 |

`clk_sample` rose from 180.9 MHz (cf24e97, seed 1). nextpnr counts 3,457
LUT4 and 2,899 flops (98 more, the input stage and the one-hot choice), with
8 DP16KD. Seeds 3 and 4 were not run, and the worst paths were not read.
