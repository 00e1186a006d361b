# Release 1.1, second run: make release at 8616e11

8616e11 is main with the flops taken out for legalisation
(`runs/release-1.1-legalisation.md`), the mends of the LEDs, the
NO_CALIBRATION snapshot, the sensor bus clear and the `cdc_toggle` reset
race, their four top-level cases, and the repaired crossing, switch-select
and coverage checks. `make release` ran in a fresh clone, all eight seeds
side by side, beside other jobs on the machine.

| Run | Result |
|---|---|
| Synthesis | field image 54,762 flip-flops, 59,346 logic cells in nextpnr's pack (71 %), 186 DP16KD |
| Rate run | 640 frames of version 2 compared with the model, 0 differ |
| Netlist smoke test | the bench did not build: the dark counter deposit of `dark_overflow` reaches into `dut.u_window`, which the netlist has not got. Mended in ebc94b1 (test files only) and run there on the same netlist: `default_table`, 512 frames compared with the model, 0 differ, 20 ms simulated in 4,142 s |
| Place and route | strict legalisation ended on five seeds (field 2 and 4, golden 1, 3 and 4); field 1 and 3 and golden 2 were still legalising after about 50 minutes and were stopped (exit 143). Every routed seed misses `clk_hist` |
| Timing checks | run on the five routed seeds with the repaired checks; every crossing ok or waived, every switch-select retiming met; hold not repaired, because `pnr.sh` stops before the repair when nextpnr misses a clock |
| Full top-level set | 44 passed, 2 failed: `reset_reg_i2c` (21 rises of SCL before the first STOP, `TEMPERATURE0` 0 after the recovery) and the coverage step, which fails because `reset_reg_i2c` stopped without coverage data. Merged by hand from the 42 cases that left data, line coverage is 96.6 % (3,059 of 3,168 RTL lines) |
| Flash image | not assembled: no seed left a bitstream |

## clk_hist

| Seed | clk_hist (MHz, 62.5 needed) | clk_sample (MHz) | clk_reg (MHz) |
|---|---:|---:|---:|
| field 2 | 46.5 | 127.8 | 75.3 |
| field 4 (committed) | 37.1 | 131.4 | 70.9 |
| golden 1 | 35.3 | 122.7 | 85.8 |
| golden 3 | 43.9 | 130.8 | 80.2 |
| golden 4 (committed) | 45.3 | 140.0 | 72.7 |

Every worst `clk_hist` path is the corrector array's grant of the shared
background stage: from a corrector's `credit` register through its
`stage_request`, the array's rotating choice over all eight requests and
back into a corrector's `stage_grant` register. On golden seed 4 it is
22.06 ns, of which 19.57 ns is routing between correctors up to 86
columns apart:

    clk-to-q  0.40  0.40 Source u_correctors.u_corrector[2].corrector.credit_TRELLIS_FF_Q.Q
    routing   4.40  4.79 Net u_correctors.u_corrector[2].corrector.credit[0] (109,31) -> (58,73)
    ...
    routing   0.70 22.06 Net u_correctors.u_corrector[0].corrector.stage_grant_TRELLIS_FF_Q_DI[1] (71,39) -> (71,33)
                         Sink u_correctors.u_corrector[1].corrector.stage_grant_TRELLIS_FF_Q.M

Out of context the array meets 102.46 MHz, with all eight correctors in
one region. In the whole image each corrector sits by its own histogram
engine across the right half of the die (placement picture
`runs/pnr-placement-8616e11-field.png`), so the one-cycle request and
grant spans the die. The grant needs a registered request or a
registered choice, which changes the stage's timing that the corrector
benches, the bank-ownership model and the dark-shot cases check. That
change was not made in this run.

## Checks repaired before this run

On every routed seed the crossing check, which now judges every launch,
finds 257 crossings ok and 32 waived. On field seed 4 the configuration
crossing, which keeps no copy, is 3.186 ns against 8 ns for its 1,270
bits. The
switch-select retiming is 1.037 to 1.101 ns with skew and set-up against
the 2.5 ns lag on all nine chains. The coverage step compares line
coverage with 90 %.

## reset_reg_i2c

In `reset_reg_i2c` the `clk_reg` reset cuts a read and sensor 0 holds SDA
low for three clocks, over its acknowledge. The sensor takes the held-down
line for an acknowledge and goes on sending, so it holds the STOP of the
nine-clock clear down, the read fails and the next read's clear frees the
bus. After the run the unit came to clear up to twice per read (3c2a4ca);
alone, the case then passes with the bus freed by the second clear (21
rises of SCL), as do `sensor_recovery_byte` and the sensor benches. That
RTL is not laid out.

## What failed or went unchecked

- Hold: the five routed seeds fail hold with the clock-tree estimate
  (field 4: 50 paths on `clk_sample`, worst -0.273 ns) because the repair
  did not run after nextpnr's `clk_hist` miss.
- Three seeds did not legalise. The netlists are at 7,189 tiles of
  flip-flops, as release 1.0 is, but the outcome near that limit is random.
- The flash image and the routed linearity need bitstreams and SDF of a
  passing committed seed and were not made.
