# Release 1.0, fourth run: make release at 5e750e4

5e750e4 is a07b0e7 (the third run) with the fixes that its failures asked
for (`release-1.0-third.md`): hit windows that register the hits and the
sync tracker's outputs at their input, the receive pads registered before
the receiver, and hold exceptions for the configuration set and the
snapshot, each with its assertion. It sits on the branch `release-1.0`.
`make release` ran in a fresh clone with an empty build folder, beside CI
checks of main for part of the time. It ended with an error, because the
golden image's summary failed the release rule.

| Run | Result |
|---|---|
| Synthesis | field image 36,139 LUT4, 7,846 CCU2C, 54,714 FF, 170 DP16KD, 65 MULT18X18D; golden image 36,017 LUT4, 54,638 FF |
| Rate run | 640 frames compared with the model, 0 differ; banks freed 1,220.0 us after each boundary |
| Netlist smoke test | field image's netlist, `default_table`: 512 frames compared, 0 differ, 18 ms simulated in 4,136 s |
| Full top-level set with coverage | 34 passed, 0 failed; RTL line coverage 2,756 of 2,874 lines, 95.9 % |
| Place and route, field image | meets the release rule: all four seeds meet every clock in nextpnr, hold with the clock-arrival estimate after the repair and every SDF check, and pack |
| Place and route, golden image | fails the release rule: seed 3 passes every check, the committed seed 4 fails one setup path with the clock-tree estimate |
| Routed linearity | met on all nine chains at both corners from the SDF of seed 4 of each image: worst corrected DNL 0.0523 LSB and INL 0.0491 LSB peak to peak |
| Flash image | assembled from seed 4 of both images by `make flash`, run in the same clone once both bitstreams were packed: field image at 0, golden image at 0x400000 (2,321,785 bytes each), jump record at 0xFFFF00, passed by `check_flash.py` |

## Place and route

| Image, seed | `clk_sample` | `clk_hist` | `eth_rxc` | Hold left after repair | Result |
|---|---:|---:|---:|---:|---|
| field 1 | 140.2 | 87.2 | 159.0 | 0 | PASS |
| field 2 | 142.4 | 90.7 | 179.6 | 0 | PASS |
| field 3 | 127.9 | 85.8 | 160.3 | 0 | PASS |
| field 4 (committed) | 131.4 | 89.5 | 143.1 | 0 | PASS |
| golden 1 | 113.9 | 97.6 | 158.7 | - | FAIL, the scheduler's flag copy `body_replica` 8.78 ns into gate 7's output stage (DR-43) |
| golden 2 | 131.9 | 88.5 | 174.7 | 0 | FAIL, setup 8.238 ns with the estimate (TDC 5 calibration into its width LUT RAM), and the `safe_hold` synchronizer's clear above its bound |
| golden 3 | 134.0 | 95.2 | 175.5 | 0 | PASS |
| golden 4 (committed) | 137.3 | 89.1 | 167.1 | 0 | FAIL, setup 8.609 ns with the estimate |

Frequencies are nextpnr's, in MHz. The golden image's committed seed fails
on the frame builder's payload word into the transmit CRC:

    | 8.609 | 7.111 | -1.498 | 5 | `u_eth.builder.payload_word_TRELLIS_FF_Q_26` | `u_eth.transmitter.crc_TRELLIS_FF_Q_21/DI` |

The same path failed golden seed 3 of the second run (8.431 ns). Five
levels of logic from the payload word through the byte select into the CRC
leave no room for 1.5 ns of estimated skew. The next fix is a register
between the byte select and the CRC, in step with the transmitted byte.

The new hold exceptions left out 1,002 paths from the configuration
crossing into the loaded set (worst slack without it -0.346 ns on field
seed 4) and 104 from the loaded set into the snapshot (0.433 ns). The
assertions behind them were seen to fail on planted faults: the set loaded
at a boundary fails the scheduler bench, and the set loaded at every edge
fails `requests_replay` at the crossing's delivery. The sync tracker and the
receive pads left every worst-path list. Every crossing was within its
bound on the passing seeds, and the gate spread was 0.832 ns against 2.0 ns.
