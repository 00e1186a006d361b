# Release 1.1, first run: make release at 1fcd9f9, stopped in placement

1fcd9f9 is main with the whole background subtraction, the fixes of the
fifth release 1.0 run (transmit FCS a cycle behind the byte, gate set
registers) and `fire_twin_replica` before it became an instance, so Yosys
had merged the flag copies into `fire` here as in fdf7c64. `make release`
ran in a fresh clone beside the seventh release 1.0 run. We stopped it
after 2 h 15 min, because no seed of either image had left the placer.

| Run | Result |
|---|---|
| Synthesis | field image 38,160 LUT4, 8,116 CCU2C, 57,487 FF, 170 DP16KD, 69 MULT18X18D, 777 LUT RAMs; golden image 38,021 LUT4, 57,411 FF |
| Rate run | 640 frames of version 2 compared with the model, 0 differ |
| Netlist smoke test, full set | stopped early to give the placement the cores |
| Place and route | all eight seeds still in the static placer's strict legalisation after about two hours |

Against the seventh release 1.0 run (63d4432) the field image gains 1,942
LUT4, 276 CCU2C, 2,756 flip-flops and 4 multipliers. nextpnr packs it
into 61,703 of 83,640 logic cells (73.8 %), against 58,823 (70.3 %) for
release 1.0:

    release 1.0  group COMB pre-spacer utilisation 70.33% (target 70.00%)
    release 1.1  group COMB pre-spacer utilisation 73.77% (target 70.00%)
    release 1.1  Strict legalising 63212 cells...

The static placer spreads cells to a 70 % target. With release 1.0 it
went through its iterations and legalised the last 59,525 cells at the
end. With release 1.1 it stopped spreading at iteration 575, with 9.9 % of
the logic cells still overlapping, and began to legalise all 63,212 cells
at once. That legalisation had not ended after about two hours on any
seed, while a whole release 1.0 seed takes about 70 minutes.

## HeAP placer on main at 16381e1

We then placed main at 16381e1 (with the flag copies as instances) with
`PNR_PLACER=heap make pnr`, the flow's HeAP density of 0.75, all eight
seeds side by side. Two seeds ended within 40 minutes with

    Info: Placed 14021 cells based on constraints.
    Info: Creating initial analytic placement for 63338 cells, random placement wirelen = 7939985.
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

(field seed 4 and golden seed 2). We stopped the other six, still in the
analytic placer after about 45 minutes, to run CI on a quiet machine. HeAP at this density
does not place the design either.

The cause is the fill of the logic cells and the 14,021 cells that the
floorplan fixes, not the pins. The ways out are fewer logic cells in the
new units (the corrector array is within its tenth, but the field image
grew by 1,942 LUT4 and 2,756 flip-flops in all), a looser HeAP density,
or fewer fixed cells. None has been tried.

## HeAP at its default density

`nextpnr-ecp5 --placer heap --placer-heap-beta 0.9` (nextpnr's default
density) on the field netlist of main at 8aae2e6, seeds 1 and 2, with the
floorplan of that commit: both stopped after about 35 minutes in the first
analytic iteration with "Unable to find legal placement for all cells,
design is probably at utilisation limit". HeAP places this design at
neither density.

## Fewer logic cells

We then took logic cells out of the image without touching the pins:

| Commit | Change | Logic cells (`TRELLIS_COMB`) | Fill | Block RAMs |
|---|---|---:|---:|---:|
| 1fcd9f9 | first run | 61,703 | 73.8 % | 170 |
| 2ba2796 | TDC calibration widths in block RAM | 60,213 | 72.0 % | 178 |
| 0981e8b | corrector factor memories in block RAM | 59,611 | 71.3 % | 186 |
| 2a794b0 | carry-chain map that needs no CCU2C at either end of a chain | 59,083 | 70.6 % | 186 |
| release 1.0, 63d4432 | for comparison | 58,941 | 70.5 % | 170 |

Figures from `nextpnr-ecp5 --pack-only` on each field netlist. Of the
2,641 logic cells that nextpnr added in packing at 0981e8b, 1,308 were a
CCU2C in front of each carry chain whose carry in was tied (654 chains)
and 1,328 a CCU2C behind a chain that nextpnr split (664). The map of
2a794b0 removes the first kind; the second remains (666 there).

`make pnr` at c1c26a8 (71.3 %, before the carry-chain map) went through
the static placer's spreading on all eight seeds, down to 9.8 % overlap as
release 1.0 does, and then into the strict legalisation of all 63,110
cells. Field seeds 1 and 4 ended there after about 70 minutes with "Unable
to find legal placement for all cells"; the other six were still
legalising when we stopped them for the release 1.0 run.
