# Fifteenth full-size place and route: calibration block RAMs fixed

Netlist of 04f3009 (`make pnr`, the committed flow: Yosys 0.69+post,
nextpnr-ecp5 0.11.1, static placer, router1, one thread per seed, the
project LPF and `flow/floorplan.py`), four seeds side by side, about an hour
from synthesis to the summary, with the line-coverage run and out-of-context
runs sharing the machine. The timing checks ran with the hold sweep of
01a8055.

## What changed since the fourteenth run

* The floorplan fixes each channel's two calibration block RAMs at the free
  EBR sites nearest the middle of its strip. In the fourteenth run a
  channel's pair was often split across the die (seed 2, channel 0 at
  columns 89 and 109 for a strip at columns 2 to 66), and the calibration
  logic followed one of them.
* The scheduler drives the windows' discard from a flop of its own, so its
  own discard flop is no longer pulled towards eight far window replicas
  (seed 4 of the fourteenth run, 9.58 ns).

## Result

`clk_sample` in MHz against 125 from nextpnr:

| Run, netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds meeting every clock in nextpnr |
|---|---:|---:|---:|---:|---|
| fourteenth, 3dddf66 | 126.6 | 108.0 | 126.4 | 101.2 | 1, 3 |
| fifteenth, 04f3009 | 91.3 | **127.9** | 125.0 (fails by rounding) | 94.2 | 2 |

| Clock | Constraint (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_sample` | 125.00 | 91.3 | **127.9** | 125.0 | 94.2 |
| `clk_hist` | 62.50 | 88.0 | 97.0 | 98.4 | 89.1 |
| `eth_rxc` | 125.00 | 156.8 | 163.6 | 155.1 | 137.4 |
| `clk_reg` | 50.00 | 86.0 | 77.9 | 76.8 | 53.0 |
| `clk_cal` | 24.58 | 144.2 | 111.4 | 133.1 | 99.3 |
| `clk_ref` | 25.00 | 869.6 | 869.6 | 869.6 | 869.6 |

The calibration memories now sit beside their strips on every seed, and no
worst path runs into a calibration block RAM. `clk_hist` gained 6 to 10 MHz
on three seeds. Seed 2 meets every clock in nextpnr and its bitstream was
packed. Its SDF checks with the clock-arrival estimate still find one set-up
miss: `u_sync_tracker.sync_coarse` into the window subtraction of windows 1
and 5 (8.36 ns with the estimate, 21 endpoints) and a calibration count into
the enable of `table_ready` (8.67 ns). With equal arrival its worst
`clk_sample` path is 7.82 ns. RGMII receive sits at 44 DELAYG steps with
0.418 ns of margin over the assumed step range, the gate and trigger spread
is 0.832 ns (estimate), and the safety clear reaches every pad within
10.2 ns of the 100 ns bound.

## What limited seeds 1 and 4

Both are limited by one flop, the calibration's `table_ready`, placed far
from every cell it connects to:

    routing  5.03  5.43 Net u_tdc[8].channel.calibration.table_ready (99,83) -> (26,40)
    routing  4.85 10.67 Net u_tdc[8].channel.calibration.table_ready_TRELLIS_FF_Q_LSR (26,40) -> (99,83)

Its data input, enable, set/reset input and only load all lie within two
tiles of (26,40) on seed 1, and of (28,47) on seed 4, where the flop sits at
(91,7). Yosys had mapped its clears (reset, full batch, commit) to the
flop's own set/reset input through a LUT, which gives it a set/reset net and
an enable that no other flop shares. The static placer's legalisation then
put it wherever it found a free slice for that control set. The same flop
limited seeds 2 and 4 of the fourteenth run. On the other seeds it lies 0 to
60 tiles from its LUT.

Seed 3 fails by rounding on a reset path, the scheduler's reset copy through
the load enable of channel 1's configuration (8.00 ns, 7.43 ns of route).

## Hold over the per-tile figure

Hold with equal clock arrival is met on every clock of every seed (worst
slack 0.359 ns). With the clock-tree estimate it fails at the assumed 31.1
to 33.3 ps per tile. The new sweep gives the largest per-tile figure at
which hold is met:

| Seed | `clk_sample` | `clk_hist` | `clk_reg` | `eth_rxc` | `clk_cal`, `clk_ref` |
|---:|---:|---:|---:|---:|---|
| 1 | 15.8 | 15.8 | 17.2 | 28.1 | met to 30 |
| 2 | 16.2 | 21.5 | 21.1 | 21.5 | met to 30 |
| 3 | 16.2 | 20.3 | 21.3 | 23.4 | met to 30 |
| 4 | 20.5 | 21.5 | 25.1 | 22.3 | met to 30 |

## Fix for the next run

`table_ready` becomes a TRELLIS_FF instance with its enable tied high and
its set/reset tied low, the control set of most flops, with the clears in
its data (f059d71). The scheduler's reset-to-load-enable path and the sync
tracker's broadcast of `sync_coarse` into the window subtraction were left
as they are: the first would need the reset one cycle early or a change to
when a set delivered just after reset applies, and the second would need
the window to see the whole sync record a cycle late, which shifts hits at
the start of a shot.

![placement](pnr-placement-fifteenth.png)
