# Twenty-ninth full-size place and route: every seed meets every clock in nextpnr

`make pnr` at cb735ae from a fresh clone, both images, four seeds each,
static placer and router1, one thread per seed, beside the end of the
second release run. The only change from the release commit 8a353c9 is the
phase counter's reset copy of its own (`RESET_PHASE`, DR-55).

| Image, seed | `clk_sample` (nextpnr) | SDF checks | Result |
|---|---:|---|---|
| field 1 | 136.67 MHz | setup 8.390 ns with the clock-tree estimate (frame builder `index` into `read_addr`'s enable), 1 hold in `clk_hist` (-0.034 ns) | FAIL |
| field 2 | 131.77 MHz | every check passed | PASS |
| field 3 | 136.80 MHz | 1 hold in `clk_reg` (-0.164 ns) | FAIL |
| field 4 (committed) | 131.93 MHz | setup 8.405 ns with the estimate (scheduler reset copy into a configuration load enable) | FAIL |
| golden 1 | 128.80 MHz | every check passed | PASS |
| golden 2 | 129.37 MHz | 1 hold in `clk_sample` (-0.003 ns) | FAIL |
| golden 3 | 132.89 MHz | setup 8.476 ns with the estimate (TDC 2 `commit_replica` into its calibration range enable), 4 hold in `clk_hist` | FAIL |
| golden 4 (committed) | 131.30 MHz | setup 8.124 ns with the estimate (scheduler reset copy into a configuration load enable) | FAIL |

Every seed of both images met every clock in nextpnr, for the first time
in these runs, against three misses on the reset copy in the release run.
Every crossing was within its bound, and the gate spread was 0.832 ns.

    field 4:  8.405 | 7.573 | -0.832 | 1 | u_reset_sample_copies.g_copy[18].g_level[1].flop -> u_scheduler.loaded_channel_TRELLIS_FF_Q_666/CE
    golden 4: 8.124 | 7.225 | -0.899 | 1 | u_reset_sample_copies.g_copy[18].g_level[1].flop -> u_scheduler.loaded_channel_TRELLIS_FF_Q_772/CE

Both committed seeds fail on the one path that DR-55 leaves open: the
scheduler's reset copy through `rst || load_replica` into the enables of
the configuration set, which passes in nextpnr and fails once the
estimated clock skew is added. A seed other than the committed one passes
every check in each image (field 2, golden 1), so the release rule needs
the committed seed to pass too. The fix for the next run is the load copies
taking the reset from the tree's first level, a cycle earlier, so that a
flop drives the enables; no further run was made.

The placement picture is field seed 4.
