# RGMII budget on a pin-plan harness

The routed full design at b07c36f failed the RGMII budget on every seed:
TXD[0] and TXD[1] had 1.180 ns of setup to TXC against the 1.2 ns that the
PHY needs, and every receive pin had a hold margin of -0.43 to -0.46 ns with
the DELAYG at 0 steps. We cannot place the full design here, so we built a
harness that gives the same I/O geometry in seconds.

    flow/ooc/rgmii_io.sh

The script copies the PLL instance out of `rtl/otdr_top.sv`, synthesizes
`flow/ooc/rgmii_io.harness.sv` with the real `rgmii_io`, nine stand-in gate
and trigger registers and a pattern generator, and places it with
`constraints/otdr.lpf` on seeds 1 to 4 side by side, one thread each. It
then runs `scripts/sdf_timing.py` on each seed. Tools: Yosys 0.69+post
(`read_slang`), nextpnr-ecp5 0.11.1, LFE5U-85F, speed 8, CABGA381. The
first run was at commit ee4626d, and the figures after the fix are those of
the rerun at commit 01a8055.

## Cause

The routed netlist shows every transmit register as ODDRX1F in its I/O cell
(`MODE IDDRX1_ODDRX1`), and the SDF gives every pin the same 100 ps link from
the I/O register to the pad, so neither the registers nor their routes
differ. The clock arrival does. TXC at A15 (X103) hangs from the clock tap at
column 96, while TXD[0..3] and TX_CTL (X105 to X110) hang from the tap at
column 114, whose spine is 18 columns further from the centre. The clock-tree
estimate puts TXD[0] and TXD[1] 75 tiles from the centre against 55 for TXC,
so `clk_sample` arrives there about 0.65 ns after `clk_txc` reaches TXC and
eats most of the 2 ns lag.

```
| eth_txd[0] | 1.180 | 2.467 | 1.2 | FAIL |
| eth_rxd[0] | 0 | 2.121 to 2.241 | 0.976 to 1.026 | 1.790 | -0.462 | 45 | FAIL |
sdf_timing: 7 checks failed
```

These lines come from the harness with the old settings (FPHASE 0 and 0
steps), which reproduces the full-design figures to the picosecond.

## Fix

CLKOS3 of the PLL now runs with FPHASE 2, so TXC lags `clk_sample` by
2.5 ns instead of 2 ns. The receive DELAYG is set to 44 steps in
`rgmii_io`. The checker now reads the lag from the routed PLL and takes the
receive margins at the worst DELAYG step between 20 and 30 ps, since no
document we hold gives the step. The derivation is in the timing chapter,
RGMII budget.

| Figure (ns) | Before | After (01a8055), seeds 1 to 4 | Needed |
|---|---:|---:|---:|
| TX setup, worst (TXD[0], TXD[1]) | 1.180 | 1.680 | 1.2 |
| TX hold, worst (TX_CTL) | 2.311 | 1.811 | 1.2 |
| RX setup, worst (RXD[2..3], RX_CTL at 30 ps) | 1.759 | 0.439 | 0 |
| RX hold, worst (RXD[0..1] at 20 ps) | -0.462 | 0.418 | 0 |

All four seeds give the same figures, because the pins fix the I/O cells
and the clock taps. Every other check of `sdf_timing.py` passes on the
harness too. The run at ee4626d gave the same margins to the picosecond.

```
| eth_txd[0] | 1.680 | 1.967 | 1.2 | met |
| eth_tx_ctl | 1.846 | 1.811 | 1.2 | met |
| eth_rxd[0] | 44 | 2.121 to 2.241 | 1.856 to 2.346 | 0.470 | 0.418 | 45 | met |
| eth_rx_ctl | 44 | 2.090 to 2.208 | 1.856 to 2.346 | 0.439 | 0.451 | 44 | met |
sdf_timing: every check passed
```

## Not checked

* The full design has not been placed with these settings. Its RGMII pins
  and taps are the harness's, so the budget should come out the same, but
  only the next full run shows it.
* Every figure rests on the clock-tree estimate, the assumed DELAYG step
  and the RGMII version 2.0 PHY figures, and the PLL phases are taken as
  exact. The board must confirm the TXC phase and the receive window.
* The simulation PLL ignores FPHASE, so the testbenches still see TXC 2 ns
  after `clk_sample`.
* The harness's own paths are not the design's. Its `clk_sample` meets
  125 MHz after routing on every seed (156.35 to 168.78 MHz), set by the
  pattern register feeding gate registers all around the device.
