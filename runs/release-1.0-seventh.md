# Release 1.0, seventh run: make release at 63d4432

63d4432 is f989c5b (the fifth run) with each gate's set register taking the
shot flag from a copy of its own, `fire_twin_replica`, kept in synthesis as
`TRELLIS_FF` instances (`release-1.0-fifth.md`). `make release` ran in a
fresh clone beside the release 1.1 run of main. We stopped the smoke test
and the full set about two hours in, once every seed but the field image's
committed one had been routed and checked and no seed could make either
image meet the release rule, so that the release 1.1 placement got the
cores.

| Run | Result |
|---|---|
| Synthesis | field image 36,218 LUT4, 7,840 CCU2C, 54,731 FF, 170 DP16KD, 65 MULT18X18D; golden image 36,144 LUT4, 54,655 FF; all eight flag copies in the netlist |
| Rate run | 640 frames compared with the model, 0 differ; banks freed 1,220.0 us after each boundary |
| Full top-level set | stopped: 31 of its 32 cases had passed (the four golden cases, `deep_preroll` and `dac_writes_falling` among them), `sensor_reads` was running |
| Netlist smoke test | stopped before its end |
| Place and route | neither image meets the release rule |

## Place and route

| Image, seed | `clk_sample` (nextpnr, MHz) | Result |
|---|---:|---|
| field 1 | 115.4 | FAIL in nextpnr: the frame builder's state through the arbiter's choice and back into its own enable, placed 30 columns apart |
| field 2 | 119.6 | FAIL in nextpnr: TDC 3's calibration scan, 6.66 ns of route from its strip to the scan range's enable |
| field 3 | 124.3 | FAIL in nextpnr: `gate_set[5]` placed at X13/Y5, 5.97 ns of route to gate 5's set-reset register beside its pad at X124 |
| field 4 (committed) | - | still routing when stopped, with more than 100,000 overused wires after 268,000 iterations |
| golden 1 | 147.9 | FAIL, setup 8.040 ns with the estimate: TDC 3's calibration step into its width LUT RAM's write enable |
| golden 2 | 129.3 | FAIL, setup 8.932 ns with the estimate on the same path of TDC 7, and one hold at -0.074 ns |
| golden 3 | 128.1 | FAIL, setup 8.635 ns with the estimate: the scheduler's `refresh` into `picked_window` |
| golden 4 (committed) | 135.4 | FAIL, setup 8.565 ns with the estimate: the sync tracker's `shot_open` into `pending`'s enable |

The payload word into the CRC and the flag into the set registers stayed
off every list. Every other failure lies on a path that the fifth run
passed or that no earlier run listed, with 1.2 to 2.1 ns of estimated
clock skew on the estimate failures. The same netlist change of eight
flops moved placements across the whole die. One path recurs: a TDC
channel's calibration `step` into the write enable of its width LUT RAM
(golden seed 2 of the fourth run, golden seeds 1 and 2 here), seven
levels of logic. Registering that write enable is the next fix we would
take, with a set register that follows its gate (field seed 3).

The best release 1.0 figures remain those of the fourth run at 5e750e4.

The placement picture of golden seed 4 is `pnr-placement-63d4432-golden.png`.
The field image's committed seed had no routed netlist to draw.
