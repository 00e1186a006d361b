# Seventh full-size place and route: first routed design

Netlist of b07c36f: the sixth run's netlist with the reset copies of
`clk_sample`, the 2-bit encoder groups and the frame buffers read through
the block RAM's output register. Tools: Yosys 0.69+post, nextpnr-ecp5
0.11.1, HeAP, one thread per run, the project LPF and `flow/floorplan.py`.

| | Sixth run | This run |
|---|---:|---:|
| LUT4 | 34,744 | 34,156 |
| CCU2C | 7,430 | 7,426 |
| TRELLIS_DPR16X4 | 1,227 | 1,227 |
| TRELLIS_FF | 49,971 | 47,710 |
| nextpnr TRELLIS_COMB (of 83,640) | | 58,676 (70 %) |
| nextpnr TRELLIS_FF (of 83,640) | | 47,701 (57 %) |
| DP16KD, MULT18X18D | 154, 65 | 154, 65 |

## router2

Seeds 1 to 4 ran as `make pnr` at b07c36f, seeds 5 to 11 with the same
options by hand. Every seed came down and then turned up again:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Best overused wires | 1,295 | 1,148 | 3,409 | 527 | 3,325 | 2,361 | 3,364 | 4,059 | 805 | 1,836 | 2,935 |

In the last heatmap of seed 4 (pass 43, 1,454 overused wire uses) the
register bus's read multiplexer led (`answer_value` 152, `global_value`
104, `channel_view`, `decoded` and `check_good` about 90 together), all in
one patch around columns 79 to 90, rows 8 to 28.

Two other settings were tried on this netlist and dropped:

* `--placer-heap-beta 0.65` gave exactly the HeAP iterations and placement
  estimates of 0.75 on seeds 1 and 2, so HeAP does not use the option on
  this design. The fourth run's gain, put down to the 0.75 at the time, came
  from its netlist change.
* `--no-tmdriv` on seeds 1 and 2 reached 3,935 and 2,582 and then turned
  up, no better than the timing-driven seeds.

## router1

router1, the default router of nextpnr-ecp5, was then run on the
placements of seeds 2 and 4 (the same options and seeds, so the same
placement). Both routed:

| Seed | HeAP + refinement | router1 | `clk_sample` | `clk_hist` | `clk_reg` | `eth_rxc` | `clk_cal` |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 2 | 586 + 486 s | 1,771 s | 93.57 FAIL | 79.99 | 85.55 | 141.74 | 113.64 |
| 4 | 671 + 587 s | 1,796 s | 87.99 FAIL | 84.39 | 71.07 | 182.45 | 127.34 |

Constraints are 125, 62.5, 50, 125 and 24.58 MHz. nextpnr exits with an
error on the `clk_sample` miss, because the flow has no allow-fail option,
so no bitstream was packed. The SDF, the routed netlist and the report were
written. `flow/pnr.sh` uses router1 since d698190.

![Seed 2 after routing](pnr-placement-seventh.png)

## Worst paths

Both worst `clk_sample` paths are almost all routing between units that
the placer left far apart:

    seed 2, 10.69 ns (1.29 ns logic, 9.39 ns routing)
    u_tdc[0].channel.calibration.scan_tap_3 (8,8) ... LUT at (10,9)
      routing 3.62 ns (10,9) -> (56,38)   a LUT of channel 0's calibration
      routing 3.64 ns (56,38) -> (7,6)    back to the channel
    u_tdc[0].channel.calibration.step

    seed 4, 11.36 ns (1.77 ns logic, 9.59 ns routing)
    u_question_crossing.delivered (73,26)
      routing 3.51 ns -> (21,9)           status_question_sample[0]
      routing 3.94 ns (24,9) -> (51,64)   status clear logic
    u_status.base_sampled (LSR)

In seed 2 one LUT of channel 0's calibration sits 46 columns from the
channel, most likely because it also takes a signal broadcast from the
scheduler. In seed 4 the status read of `clk_sample`, which gathers the
counters of all eight windows, is spread across the device.

## Timing checks of seed 2

`scripts/sdf_timing.py` on the routed SDF first failed 15 checks. Six were
the check's own errors: Yosys had named three reset stages and one flop of
the status question's crossing after the nets they drive (`rst_hist`,
`rst_rx`, `rst_sample_sync`, `status_question_sample`), so they were not
recognised as synchronizers, and the reference clock, on no global buffer,
was named by its pad and had no period. db38d2a finds synchronizers by the
always block of their register and names pad-driven clocks, with two tests.
The run at db38d2a then gives:

| Check | Result |
|---|---|
| Setup, SDF | `clk_sample` 10.687 ns against 8 (FAIL), every other clock met |
| Hold, every clock | met, worst slack 0.359 ns (clock arrival taken as equal at every flop) |
| Crossings | all designed crossings within their bounds, except the safety clear of `gate_p[7]` from `clk_reg`, 8.248 ns against 8.000 |
| Switch select, `clk_sample` to `clk_txc` | 0.771 to 1.425 ns on the nine strips, against 2 ns |
| Gate and trigger skew at the pads | 0.832 ns across the nine outputs (estimate with the assumed global-wire delays) |
| RGMII transmit | `eth_txd[0]` and `[1]` set up 1.180 ns before TXC against 1.2 (FAIL), the others 1.213 to 1.346 |
| RGMII receive | hold margin -0.462 to -0.429 ns with DELAYG at 0 steps (FAIL); the check proposes 44 to 45 steps to centre the window |

## Linearity from the routed delays

All nine chains were read from the SDF of seed 2, carry layout (tap 0 is
the first sum after the switch):

    PYTHONPATH=model python3 -m otdr_model.linearity --sdf otdr_top.sdf --chains 0-7 \
      --chain-pattern 'u_tdc\[{chain}\]\.channel\.line\.g_cell\[(?P<slice>\d+)\]\.g_(?:switch|tap)\.carry_cell\$CCU2_COMB(?P<half>[01])' \
      --entry-pattern 'det_p\[{chain}\]\$tr_io' --first-half 2
    (chain 8 with --chains 8 --entry-pattern 'sync_p\$tr_io')

| Corner | Chain lengths | Taps a period | Worst corrected DNL | Worst corrected INL |
|---|---|---|---:|---:|
| slow | 14.161 to 14.517 ns | 281 to 291 | 0.0508 LSB (chain 2) | 0.0478 LSB (chain 7) |
| fast (0.65 x slow) | 9.205 to 9.436 ns | 435 to 445 | 0.0522 LSB (chain 5) | 0.0491 LSB (chain 3) |

Both targets (0.1 and 0.2 LSB peak to peak) are met on every chain at both
corners, with no `RANGE` flag and no empty bin. The assumed spread, skew and
drift are those of the Trellis-delay record.

## Fixes that follow

* `clk_sample`: keep the calibration logic of each channel local by giving
  it registered copies of the scheduler's broadcasts, and gather the window
  counters for the status read per channel before the select.
* Read multiplexer of the register bus, the last patch router2 could not
  clear.
* RGMII: set the receive DELAYG, once its step is known, and look at the
  two transmit data bits 20 ps short of 1.2 ns.
* The safety clear of `gate_p[7]` from `clk_reg`: 0.25 ns over one
  `clk_sample` period, the bound the check sets, far inside the 1 us of the
  safety requirement.

## Not checked

No bitstream, because nextpnr stops on the timing miss. The netlist smoke
test and the full-length rate run were not run. Seeds 1 and 3 were not
routed with router1 in this run.
