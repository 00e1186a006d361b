# Eleventh full-size place and route: the tenth run's four causes removed

Netlist of 8a277bd (`make pnr`, the committed flow: Yosys 0.69+post,
nextpnr-ecp5 0.11.1, static placer, router1, one thread per seed, the
project LPF and `flow/floorplan.py`), four seeds side by side. Synthesis
took about 5 minutes and each seed about 35 minutes, with the top-level
testbench and the netlist smoke build sharing the machine.

| | Tenth run (f898e6d) | This run (8a277bd) |
|---|---:|---:|
| LUT4 | 36,383 | 36,437 |
| CCU2C | 7,629 | 7,625 |
| TRELLIS_FF | 53,315 | 53,404 |
| TRELLIS_DPR16X4 | 1,263 | 1,263 |
| DP16KD, MULT18X18D | 154, 65 | 154, 65 |
| LUT fill after packing | 74 % | 74 % |

## What changed since the tenth run

Each change removes one cause of the tenth run's table of `clk_sample`
endpoints over 8 ns.

- Reset copies into logic: the event FIFO's write hold is a register, so
  the reset copy reaches only flop inputs, never the LUT RAM write enable
  or `wr_ready` (the FIFO now refuses from the second cycle of its reset,
  which the Units chapter states); the hit queue's LUT RAM write enable
  takes no reset; a refused event reaches the scheduler from a register
  beside its window.
- TDC calibration scan: the scan's read select is a register equal to
  `state == SCAN && step != TAPS` (a simulation check holds it to that), so
  the block RAM address takes one LUT from flops; the tap tests of the scan
  are registered a stage early.
- Header builder: the 592 header flops take their load select and shift
  enable from eight copies of the frame state, one per part of 74 flops,
  instead of one decode of the state.
- Safety hold: each of the nine output registers and the scheduler's shot
  flag has its own copy of the hold, from a two-level registered tree that
  `safe_off` sets at once; every copy releases on the same edge.

## Result

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_sample` | 125.00 | 124.1 | **133.6** | 124.3 | 102.8 |
| `clk_hist` | 62.50 | 86.5 | 90.2 | 97.2 | 92.4 |
| `eth_rxc` | 125.00 | 155.1 | 122.9 | 151.4 | 135.4 |
| `clk_reg` | 50.00 | 76.5 | 79.4 | 90.2 | 70.9 |
| `clk_cal` | 24.58 | 142.2 | 139.5 | 142.6 | 138.3 |
| `clk_ref` | 25.00 | 869.6 | 869.6 | 869.6 | 869.6 |

nextpnr met `clk_sample` for the first time, on seed 2 (133.6 MHz), which
then missed `eth_rxc` (122.9 MHz); seeds 1 and 3 missed `clk_sample` by
less than 0.1 ns. Every seed exits 1, so no bitstream was packed.
`clk_hist` is above the third of margin (83 MHz) on every seed.

The SDF checks pass the RGMII budgets (transmit set-up 1.680 ns and hold
1.811 ns at worst against 1.2; receive at 44 DELAYG steps with 0.418 ns of
margin over the assumed step range), the gate and trigger spread
(0.832 ns, estimate) and the safety clear (worst 10.9 ns at a pad against
100 ns) on every seed. With the assumed clock-arrival estimate added,
`clk_sample` set-up is 8.68, 8.71, 9.37 and 10.94 ns, and hold fails on
every clock by up to 0.45 ns between neighbouring flops; with equal
arrival, hold is met on every clock.

## Cause of this run's `clk_sample` misses

Endpoints over 8 ns with the clock-arrival estimate, by start and end unit,
with the worst path in ns.

| Cause | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| header load copies: the arbiter's choice (frame toggles, `take`) and the reset copy into each copy's next value | 3 (8.68) | 10 (8.71) | 0 | 7 (8.45) |
| scheduler: boundary and discard decisions into the 32-bit dwell counters | 6 (8.05) | 0 | 64 (9.37) | 0 |
| TDC calibration: state and scan count into the batch-count and range-bit enables | 0 | 0 | 10 (8.12) | 45 (10.94) |
| sync chain's bin valid into the sync tracker's capture enable | 0 | 0 | 0 | 18 (8.35) |
| sync tracker's `shot_open` into the far windows | 3 (8.49) | 0 | 0 | 7 (8.41) |
| scheduler's gate register to the gate pad | 1 (8.00) | 0 | 0 | 1 (8.24) |

On `eth_rxc` (seed 2, 8.14 ns) the receive parser's frame checks fanned out
as the select and enable of the 225-bit command word.

## Fixes for the next run

- Header copies: the header loads in WAIT as well as in LOAD, since nothing
  reads it before READY, so the load copy follows WAIT or LOAD and its next
  value needs neither `take` nor the reset.
- Scheduler: the dwell counters are cleared from registers (the end of a
  discard a cycle after the boundary point that decides it).
- Calibration: the batch count steps a cycle after the table is ready, from
  a register; the range bit takes stage 3 with the count's zero test
  registered.
- Receive parser: the command word is formed every cycle without an enable,
  its layout chosen by `arp_ok` alone.

Not addressed: the sync-chain and `shot_open` broadcasts, which need a
cycle of latency in the sync decision, and the gate register's route to
its pad.

![placement](pnr-placement-eleventh.png)
