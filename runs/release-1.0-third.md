# Release 1.0, third run: make release at a07b0e7

a07b0e7 is cb735ae (the phase counter's own reset copy) with the fix of
DR-55: the configuration set's load copies take the scheduler's reset from
the first level of its tree, so a flop drives the thousand enables. It sits
on the branch `release-1.0`, which holds no part of the background
subtraction. `make release` ran in a fresh clone with an empty build folder.

The full top-level set was stopped after 40 minutes by a process kill aimed
at a test run of another checkout, which matched its command line. It was
run again with `make release-tb` in the same clone at the same commit, and
its figures below are from that second run. `make release` itself therefore
ended with an error.

| Run | Result |
|---|---|
| Synthesis | field image 36,123 LUT4, 7,846 CCU2C, 54,216 FF, 170 DP16KD, 65 MULT18X18D |
| Rate run | 640 frames compared with the model, 0 differ |
| Netlist smoke test | field image's netlist, `default_table`: 512 frames compared, 0 differ |
| Full top-level set with coverage | 34 passed, 0 failed; RTL line coverage 2,738 of 2,856 lines, 95.9 % |
| Place and route, field image | fails the release rule: seeds 1, 2 and 4 meet every clock in nextpnr and pack, but each keeps one to seven hold failures after the repair |
| Place and route, golden image | fails the release rule: only seed 3 passes every check, the committed seed 4 misses `clk_sample` |
| Flash image | not assembled, because the committed golden seed left no bitstream |

## Place and route

| Image, seed | `clk_sample` (nextpnr) | Checks that failed |
|---|---:|---|
| field 1 | 134.4 MHz | 2 hold: configuration crossing into `loaded_channel`, `loaded_channel` into `snapshot_channel` |
| field 2 | 132.2 MHz | 1 hold in `clk_hist` (corrector 2's datapath valid, -0.038 ns) |
| field 3 | 120.3 MHz | window 1's FIFO pointer synchronizer into its write enable, 8.31 ns; many holds |
| field 4 (committed) | 127.2 MHz | 4 hold in `clk_sample` (configuration crossing into `loaded_channel`), 3 in `clk_hist` (`u_hist[2]` write value into its last-value register) |
| golden 1 | 130.5 MHz | `eth_rxc` 123.03 MHz in nextpnr |
| golden 2 | 132.9 MHz | `eth_rxc` 111.23 MHz in nextpnr |
| golden 3 | 130.5 MHz | none, PASS |
| golden 4 (committed) | 123.3 MHz | `sync_coarse` routed 5.37 ns from the sync tracker to hit window 0's queue compare |

DR-55 left every worst-path list: no reset copy appears in any of them.

## Causes and fixes

- `eth_rxc` on golden 1 and 2: the receive pads' I/O registers fed the
  receiver's decode, which the placer put far from the pads (2.92 ns), and
  the parser's input flop lay farther still (3.60 ns). The pads' outputs
  now go through one flop each before the receiver (cb756f1).
- `clk_sample` on golden 4 and the worst path of field 4: one sync tracker
  feeds eight hit windows across the die. Each window now registers the
  tracker's outputs and its hits at its input, so it acts as before one
  cycle later (cb756f1).
- The recurring hold failures from the configuration crossing into the
  loaded set, and from the loaded set into the snapshot, are left out as
  hold exceptions, each with its assertion: the crossing never delivers at
  a load, and the set never loads at a boundary (5e750e4).
- The `clk_hist` hold failures in the histogram engines and the
  correctors are not addressed.

The next run is `make release` at 5e750e4.
