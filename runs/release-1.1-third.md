# Release 1.1, third run: make release at 09c2ccc

09c2ccc is main with the corrector's stage request in a register and the
array's rotation kept as a mask (1dfd76d), on top of the second run's
design and the sensor unit's second bus clear (3c2a4ca). `make release`
ran in a fresh clone, all eight seeds side by side, beside other jobs on
the machine (load average about 20 on 15 cores).

| Run | Result |
|---|---|
| Synthesis | field image 37,864 LUT4, 8,555 CCU2C, 54,777 flip-flops; golden image 37,828 LUT4, 8,529 CCU2C, 54,701 flip-flops |
| Place and route | every seed left strict legalisation in about a minute and was routed. `clk_hist` met on all eight (67.5 to 96.7 MHz). `clk_sample` missed in nextpnr on four (field 3 and 4, golden 1 and 2, 106.4 to 120.7 MHz), and with the clock-tree estimate on the other four |
| Hold repair | ran on the four seeds that met every clock in nextpnr: 0 failures left on field 1 and 2 and golden 3, one on golden 4 (`clk_reg`, -0.106 ns, no detour found) |
| Rate run | 640 frames of version 2 compared with the model, 0 differ |
| Full top-level set | 42 cases passed; `sensor_reads` and `watchdog_healthy` were stopped unfinished when the fourth run began, so no coverage figure |
| Netlist smoke test | stopped unfinished when the fourth run began |
| Flash image | not assembled: neither committed seed passed |

## clk_hist

The registered request takes the stage grant off the worst paths. Before,
every routed seed missed `clk_hist` at 35.3 to 46.5 MHz on the request,
rotation and grant in one cycle across the die (8616e11). Now the worst
`clk_hist` path of field seed 1 is 14.303 ns (14.906 ns with the
estimate) against 16 ns.

| Seed | clk_hist (MHz) | clk_sample (MHz) | clk_reg (MHz) | eth_rxc (MHz) | Worst clk_sample setup with the estimate (ns) |
|---|---:|---:|---:|---:|---:|
| field 1 | 67.5 | 137.9 | 57.7 | 139.8 | 8.587 |
| field 2 | 88.0 | 134.3 | 71.2 | 173.6 | 8.452 |
| field 3 | 80.0 | 106.4 | 69.1 | 116.5 | 10.954 |
| field 4 (committed) | 76.7 | 120.7 | 71.3 | 140.9 | 9.219 |
| golden 1 | 86.1 | 109.1 | 75.7 | 176.3 | 8.825 |
| golden 2 | 96.7 | 120.7 | 78.3 | 155.9 | 9.029 |
| golden 3 | 85.4 | 136.9 | 77.6 | 141.1 | 8.672 |
| golden 4 (committed) | 92.0 | 126.8 | 77.5 | 164.2 | 8.575 |

## clk_sample

On every seed that met its clocks in nextpnr, the estimate's failures are
the scheduler's dwell counters: the shot start (`fire_now`, `at_start`)
drives the count enables of `triggers` and `dark_shots`, 64 flops that
the placer keeps by the snapshot, across the die from the phase compares.

    field 1   8.587  fire_now -> dark_shots/CE   (data 7.089, skew -1.498)
    field 2   8.452  fire_now -> triggers/CE
    golden 3  8.672  at_start -> triggers/CE,  8.417 at_start -> dark_shots/CE
    golden 4  8.575  u_eth.builder.mac_idle -> header_parts/CE,  8.066 fire_now -> dark_shots/CE

The seeds that missed in nextpnr add `discard` into the shot flag's eight
copies (field 4, 9.219 ns: `discard` lay 67 columns from the flag's
logic), the trigger count enable (golden 1), the hit windows' counters
(golden 1, `counted_hit` into `hits`), the event FIFO's read pointer
synchronizer into the write enable (field 3, 5.20 ns of routing) and the
frame builder's header enables (golden 2, `data_next`).

Fix for the next run (babc09d): the dwell counters count from registered
enables a cycle after the shot start, which no boundary or restart meets,
and the shot flag's copies take `discard` from a copy of their own. The
scheduler benches pass (42). The header enables of the frame builder,
the hit windows' counters and the FIFO synchronizer are not changed.

## What failed or went unchecked

- Both committed seeds fail: field 4 on `clk_sample` in nextpnr, golden 4
  on one `clk_reg` hold path after six repair passes.
- The full set, the coverage figure and the smoke test were not completed
  for this commit, because the fourth run superseded it.
- The routed linearity and the flash image need a passing committed seed.
