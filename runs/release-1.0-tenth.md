# Release 1.0, tenth run: make release at 1d41108

1d41108 is the head of the branch `release-1.0`. Against the fourth run
(5e750e4), the last whose field image met the release rule, it has:

- the transmit MAC taking each byte into the FCS a cycle after it sends it
  (`release-1.0-fifth.md`);
- each gate's set term as a register with a shot flag copy of its own, and
  in synthesis the set and next state registers as LUT and flop instances
  (`release-1.0-seventh.md`, `release-1.0-eighth.md`);
- the TDC calibration's width LUT RAM written from registers, a cycle after
  the write is formed (`release-1.0-eighth.md`);
- the set registers fixed by the floorplan: beside their stage for the
  gates on the trigger's side of the die (0 to 3), in the middle column for
  the others (`release-1.0-ninth.md`).

`make release` ran from a clean clone of the branch and ended with every run done. Results:

| Run | Result |
|---|---|
| Synthesis | field image 36,202 LUT4, 7,844 CCU2C, 54,955 FF, 170 DP16KD, 65 MULT18X18D; golden image 36,206 LUT4, 7,820 CCU2C, 54,879 FF |
| Rate run | 640 frames compared with the model, 0 differ; banks freed 1,220.0 us after each boundary, 780.0 us before the next |
| Netlist smoke test | `default_table` on the field image's netlist: 512 frames, 0 differ, 18 ms simulated in 4,015 s |
| Place and route, field image | meets the release rule: seeds 1 and 4 (committed) pass every check; seeds 2 and 3 meet every clock in nextpnr but fail one setup path each with the clock-tree estimate |
| Place and route, golden image | meets the release rule: seeds 1, 3 and 4 (committed) pass every check; seed 2 fails setup and hold with the estimate |
| Full top-level set with coverage | 34 passed, 0 failed: all 32 cases with `deep_preroll`, `dac_writes_falling` and the four golden cases, the support self-test (20) and the four-state run (9); RTL line coverage 2,778 of 2,896 lines, 95.9 % |
| Factory flash image | `make flash` from seed 4 of both images: field image at 0x000000, golden image at 0x400000, jump record at 0xFFFF00; `check_flash.py` passed |

## Place and route

| Image, seed | `clk_sample` (nextpnr, MHz) | Worst `clk_sample` setup with the estimate | Result |
|---|---:|---:|---|
| field 1 | 132.3 | 7.693 ns | PASS |
| field 2 | 125.8 | 8.098 ns, `boundary_early[7]` into `g_set[7].set_flop`, skew -1.40 ns | FAIL |
| field 3 | 131.2 | 8.472 ns, TDC 2's `table_ready` into `calibrated`'s enable, skew -2.23 ns | FAIL |
| field 4 (committed) | 136.0 | 7.998 ns | PASS |
| golden 1 | 131.3 | 7.829 ns | PASS |
| golden 2 | 126.9 | 8.080 ns, `body_replica[1]` into `g_set[7].set_flop`, and 5 holds down to -0.208 ns | FAIL |
| golden 3 | 129.9 | 7.912 ns | PASS |
| golden 4 (committed) | 132.6 | 7.632 ns | PASS |

Every seed of both images meets every clock in nextpnr. The gate and
trigger spread at the pads is 0.832 ns against its 2.0 ns limit on both
committed seeds. The summaries are `pnr-release-1d41108-field.md` and
`pnr-release-1d41108-golden.md`, and the placement picture of the committed
field seed is `pnr-placement-1d41108-field.png`.

The committed field seed meets `clk_sample` with 2 ps to spare under the
estimate, so the margin is the estimate's and not a measured one. Two of
the three failures are still set terms of the far-side gates (7), with
1.4 to 1.6 ns of estimated skew into the middle of the die.

## Routed linearity

All nine chains from the SDF of seed 4 of each image, with the command of
`pnr-full-seventh.md`: met at both corners on every chain, worst corrected
DNL 0.0520 LSB and INL 0.0491 LSB peak to peak (targets 0.1 and 0.2).
