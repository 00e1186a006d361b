# Thirteenth full-size place and route: every clock met on seeds 2 and 4

Netlist of b8162e5, the arbiter change (`make pnr`, the committed
flow: Yosys 0.69+post, nextpnr-ecp5 0.11.1, static placer, router1, one
thread per seed), four seeds side by side, about 40 minutes with a clean-clone
CI run sharing the machine. nextpnr's packing: 61,636 of 83,640 logic
cells (74 %), 53,435 flops.

## What changed since the twelfth run

The arbiter's choice is valid from its registers alone; the live check of
the buffer state is a simulation assertion (`runs/pnr-full-twelfth.md`,
Fix for the next run).

## Result

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_sample` | 125.00 | 113.2 | **128.2** | 124.8 | **129.4** |
| `clk_hist` | 62.50 | 92.3 | 78.9 | 84.2 | 90.8 |
| `eth_rxc` | 125.00 | 157.6 | 176.7 | 144.0 | 135.1 |
| `clk_reg` | 50.00 | 70.7 | 71.4 | 84.9 | 67.1 |
| `clk_cal` | 24.58 | 133.4 | 126.4 | 97.2 | 136.3 |
| `clk_ref` | 25.00 | 869.6 | 869.6 | 869.6 | 869.6 |

Seeds 2 and 4 meet every clock in nextpnr, which exits 0, and `ecppack`
packs both bitstreams (not committed). The committed seed 1 misses
`clk_sample` at 113.2 MHz and seed 3 at 124.8. `clk_hist` on seed 2
(78.9 MHz) is under the third of margin (83 MHz).

The SDF check with the clock-arrival estimate still finds one to five
`clk_sample` set-up endpoints over 8 ns on seeds 2 (8.18 ns) and 4
(9.06 ns), so `make pnr` judges them FAIL. RGMII (receive margin
0.418 ns), gate spread (0.832 ns, estimate) and safety clear (at most
11.7 ns against 100) are met on every seed; hold is met with equal clock
arrival and fails with the estimate, as in the earlier runs.

## Cause of the remaining `clk_sample` paths over 8 ns

Endpoints over 8 ns with the clock-arrival estimate, worst path in ns.

| Cause | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| frame state through `frame_valid` and the MAC's accept into the header enables | 10 (9.10) | 0 | 0 | 0 |
| calibration: the Q(k) adder and the compare with the last bin into `restart` | 1 (9.07) | 0 | 0 | 1 (9.06) |
| calibration: batch count into `table_ready` | 0 | 1 (8.18) | 0 | 0 |
| reset copy into the scheduler's published window starts | 0 | 0 | 0 | 4 (8.12) |
| sync tracker's `shot_open` or a window's queue head into a window's marker | 3 (8.28) | 0 | 0 | 0 |
| scheduler's discard into `taking` | 0 | 1 (8.11) | 0 | 0 |
| a safe-hold copy to its gate pad | 0 | 0 | 1 (8.10) | 0 |

## Fixes for the next run

- The header shifts at the MAC's accept on `is_ready && mac_idle` from the
  READY copies and the MAC's own state, which equals the accept because a
  READY copy stands for `frame_valid`.
- The calibration forms Q(k) >> 16 in one stage and the bins and `restart`
  in the next; the pass takes 549 cycles.
- The scheduler's published setting and window starts load on a registered
  `publish` (reset or commit, one cycle late), so the reset copy reaches
  only a flop.

![placement](pnr-placement-thirteenth.png)
