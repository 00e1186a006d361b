# Sixteenth full-size place and route: table_ready as an instance

Netlist of f059d71 (`make pnr`, the committed flow as in the fifteenth
run), four seeds side by side.

## What changed since the fifteenth run

The calibration's `table_ready` is a TRELLIS_FF instance with its enable
tied high and its set/reset tied low, the clears moved into its data. In
the fifteenth run the inferred flop had its own set/reset and enable nets,
and legalisation placed it 63 to 116 tiles from all of its logic on seeds 1
and 4.

## Result

Fmax in MHz from nextpnr, read from the output of `make pnr`:

| Clock | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `clk_sample` | 125.00 | 124.4 | **130.4** | 116.1 | 120.2 |
| `clk_hist` | 62.50 | 99.6 | 85.1 | 88.4 | 78.0 |
| `eth_rxc` | 125.00 | 156.1 | 154.3 | 139.1 | 163.1 |
| `clk_reg` | 50.00 | 62.8 | 69.8 | 80.7 | 82.1 |
| `clk_cal` | 24.58 | 140.3 | 117.7 | 86.5 | 98.8 |
| `clk_ref` | 25.00 | 869.6 | 869.6 | 869.6 | 851.8 |

| Run, netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| fifteenth, 04f3009 | 91.3 | 127.9 | 125.0 | 94.2 |
| sixteenth, f059d71 | 124.4 | 130.4 | 116.1 | 120.2 |

No `table_ready` path is the worst path of any seed. Seed 2 met every clock
and its bitstream was packed. On seeds 1 and 4 the worst `clk_sample` path
is the frame builder's payload read enable, taken through an 11-bit compare
of the byte index on the carry chain:

    routing  3.50  5.65 Net u_eth.builder.read_addr_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D (28,9) -> (92,20)
    setup    0.00  8.04 Source u_eth.builder.read_addr_TRELLIS_FF_Q_1.CE

(seed 1, 8.04 ns; seed 4 8.32 ns). The same path had been 8.55 ns with the
clock-arrival estimate on seed 3 of the fifteenth run. The worst path of
seed 3 was not read.

## What failed in the flow

The outputs of this run were lost before its timing checks. The fix for the
read enable (e6772bb) was committed while seed 3 was still routing, and the
timing stage of `make pnr`, which depends on the seeds' status and through
it on the netlist, synthesized the new sources and started all four seeds
again, deleting the routed outputs of this run. The run was stopped. So
there is no SDF check, hold sweep or placement picture for this run. The
timing stage now takes the netlist as placed (`make -o`, f572223), and the
next run is made from its own clone of the repository.

## Fix for the next run

The frame builder keeps `header_sent` as a flag set as the index reaches
`HEADER_BYTES - 1`, asserted equal to the compare in simulation (e6772bb).
