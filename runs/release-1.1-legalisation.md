# Release 1.1: why strict legalisation failed, and the flops taken out

The static placer of nextpnr-ecp5 0.11.1 spreads the logic cells and the
flip-flops to a 70 % density and then legalises every cell, ripping up and
re-placing until each bel is valid. Its validity rule for a logic tile
(`Arch::slices_compatible`) makes all eight flip-flops of a tile share one
clock and one set/reset signal with the same inversion and mode, and the two
flip-flops of a slice one clock enable. The legaliser gives up after eight
pops per cell ("Unable to find legal placement for all cells"). With the
flops at 69.3 % of the bels, release 1.1 ran out of tiles whose flops could
take a given clock and reset before it ran out of flops.

We counted the tiles each netlist needs under that rule: per clock and
set/reset group, the slices that its clock enables fill, rounded up to
tiles of four slices.

| Netlist | Flip-flops | Tiles for the flops (of 10,455) | Logic cells | Static placer, seed 1 |
|---|---:|---:|---:|---|
| release 1.0, 1d41108 | 54,955 | 7,193 | 58,941 (70.5 %) | legalised in about a minute |
| main, f928ccd | 57,976 | 7,592 | 59,083 (70.6 %) | failed after 35 min of legalising |
| configuration crossing without copy | 56,706 | 7,433 | 59,083 | seeds 1 and 2 still legalising after 40 min, stopped |
| the same, one corrector's datapath flops bypassed (a probe, not a design) | 55,619 | 7,297 | 59,083 | legalised |
| the same, four correctors' datapath flops bypassed (a probe) | 52,358 | | 59,083 | legalised |
| the same, two correctors' datapath flops bypassed (a probe) | 54,532 | | 59,083 | still legalising after about 25 min, stopped |
| encoder carrying one index per quad (discarded) | 54,978 | 7,217 | 60,382 (72.2 %) | seeds 1 to 4 still legalising after about 10 min, stopped |
| small synchronous resets folded into logic (discarded) | 56,674 | 7,197 | about 64,500 | not placed |
| committed: crossing without copy, encoder selecting in stage 2, widths read registered | 54,762 | 7,189 | 59,346 (71.0 %) | seeds 1, 2 and 4 legalised in about a minute; seed 3 still legalising after about 3 min, stopped |

Placement only (`--no-route`), field image, one thread per seed, on this
machine the spreading took about 20 minutes. The outcome near the limit is
random: a seed either legalises in a minute or loops until the pop limit.
The logic cells count as well as the flops, as the discarded encoder
variant shows.

## What went in

* The configuration crossing keeps no copy of the staged set
  (`cdc_handshake` with `SOURCE_HOLDS`): the register bus holds
  `config_staged` still from the offer until the request falls, which the
  handshake asserts in simulation and `reg_bus_tb` checks at every edge of a
  transfer. 1,270 flops.
* The TDC encoder selects the index within each block's highest group in
  stage 2, with each quad's own highest group driving the first two levels
  of `tdc_mux16`, instead of carrying all 256 group indices into stage 3.
  240 flops per channel, 2,160 in the image, and the same LUTs. A bounded
  SAT proof over the encoder's whole pipeline (eight cycles from zero, more
  than its five stages with free inputs every cycle) found it equal to the
  former encoder, and found a planted swap of the pick bits.
* The width snapshot registers the block RAM's read before adding. Out of
  context the block RAM's 4.1 ns clock to output had left an 8.2 ns path
  into the adder (121.95 MHz against 167); with the register the channel
  reaches 189.65 MHz (seed 1). 168 flops back.

## What did not

* Folding every synchronous reset of at most 16 flops into the logic in
  front of its flops (`dffunmap -srst-only` on the groups found before the
  flop map) reached 7,197 tiles but took 3,432 flops, whose groups were
  still split before optimisation, and added 2,949 LUT4 and 2,424 PFUMX.
* Carrying one index per quad of groups into stage 3 of the encoder saved
  1,728 flops but added 1,299 logic cells, and no seed legalised.
