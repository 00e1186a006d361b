# roanne-otdr

Production image of an eight-channel single-photon OTDR timing head on a
Lattice LFE5U-85F (speed grade 8, CABGA381). Nine 512-tap carry-chain TDCs
with online code-density calibration timestamp detector hits against the
laser sync, one scheduler gates the eight detectors and steps their range
windows, banked block-RAM histograms count the hits by read-modify-write,
eight correctors remove dead time and pile-up, and a gigabit Ethernet link
carries the corrected traces and the register bus. All RTL is
SystemVerilog, built with Yosys and nextpnr-ecp5.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, units, clocks and crossings, resets, calibration, histogram, corrector, Ethernet, control, budgets, protocol models, reference model, testbench |
| `doc/interface.rst` | ports, trigger and gate timing, tap code, event and frame formats, register requests and replies, registers, outcomes where requests meet |
| `doc/pinout.rst` | pin and bank plan, board requirements for the unconfigured device |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/` | run records: out-of-context timing per unit, place and route, linearity |

## Test

The test command, which CI runs through `.ci/run`:

    make test

It lints the RTL with Verilator and `read_slang`, checks the pin plan against
the Trellis database, runs the model's and the pin checker's tests, the unit
testbenches and the top-level testbench, synthesizes both images (field and
golden) of the whole design, packs them for the device, and plants the faults of `tests/mutations.csv` in copies
of the tree, each of which its check must catch.

The stages are independent, so `make test` runs them side by side, `JOBS`
make jobs at a time (4 by default, one per core in CI). Within the stages,
the unit benches, the top-level cases (`TB_JOBS` at a time, every case at
once in CI), the support self-test and the four-state run under Icarus also
run side by side. Each stage's output is printed whole when the stage ends,
every stage runs to its end, and a failure in any of them fails `make test`.

Targets outside CI:

| Target | Does |
|---|---|
| `make model` | runs the two Murphi protocol models (Debian's `rumur`) |
| `make linearity` | DNL and INL of every chain from the bit-exact model |
| `make scenarios` | regenerates the model's expected outputs in `tests/cases/top/` |
| `make tb TB_SET=full TB_COVERAGE=1` | the long top-level set with line coverage |
| `make pnr` | synthesis of both images, place and route of each on the committed seed and three others (eight runs side by side), hold repair, timing checks, one summary per image |
| `make rate` | eight channels at the peak rate through the whole head for five 2 ms dwells, every frame against the model |
| `make smoke` | the `default_table` case on Yosys's `synth_ecp5` netlist of the field image, every frame against the model |
| `make smoke-planted` | the same on the netlist with one LUT of the frame builder's header byte inverted, which must fail on its frames |
| `make release` | every full-size result from a clean checkout: synthesis, then the rate run, the smoke test, place and route of both images and the full top-level set with coverage side by side, then the flash image |
| `make flash` | the factory flash image in `build/flash/` from the committed seed's field and golden bitstreams, checked against both bitstreams, the jump data and the field region |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes, not their dates.

### Checks outside CI

Every check that CI ran before its stages went side by side still runs in
CI, and none has been moved out. Four runs are too long for it and run in
their own targets, which `make release` calls: the full-length rate run
(`make rate`, 11.4 ms of the whole head at the peak rate, about twelve
minutes), the netlist smoke test (`make smoke`, the default-table case on
Yosys's netlist, about 90 minutes), place and route of both images
(`make pnr`, about 75 minutes with the hold repair) and the full top-level
set with line coverage (`make tb TB_SET=full TB_COVERAGE=1`). The flash
image needs both images' bitstreams and is assembled after them.

## Release 1.0

Release 1.0 is not yet met. `make release` ran from clean clones at 506d208
(`runs/release-1.0.md`) and again at 8a353c9 (`runs/release-1.0-second.md`),
and neither image met the release rule in either run. The figures below
are those of 8a353c9, the second run.

It contains:

* the RTL, built as two images from the same sources and closed on the same
  pins: the field image (`FIELD_IMAGE` = 1), which runs the head, and the
  golden image (`FIELD_IMAGE` = 0), which the device loads when the field
  image fails and which has no boot confirmation timer;
* the pin and bank plan (`doc/pinout.rst`, `constraints/otdr.lpf`), the
  clock and reset plan (specification, Clocks and resets), the floorplan
  (specification, Timing closure, with the placement picture
  `runs/pnr-placement-8a353c9-field.png`) and the interface note
  (`doc/interface.rst`, which also describes the background subtraction of
  the next release and says which parts are not yet built);
* the flow that places and routes both images (`make pnr`) and assembles
  and checks the factory flash image with Trellis's `ecpmulti`
  (`make flash`); no bitstream or flash image is committed.

Met at 8a353c9: the rate run (640 frames, 0 differ), the netlist smoke test
on the field image (512 frames, 0 differ), every unit testbench and the
top-level ci set, the full top-level set with line coverage (32 cases,
95.9 % of RTL lines), the late-sync fix with its `deep_preroll` case
(DR-39, the pre-roll in block RAM), `dac_writes_falling`, the gate skew
against its 2.0 ns limit (0.832 ns), every clock crossing within its bound,
and the flash layout and its checker on two packed bitstreams of the run.

Open, each with its reason under Known issues:

* neither image meets the release rule: field seeds 2 to 4 and golden
  seeds 2 and 3 meet every clock in nextpnr, but each fails one or more
  SDF checks (a setup path with the clock-tree estimate, or hold failures
  the repair could not mend), and three seeds miss `clk_sample` on the
  scheduler's reset copy;
* so the factory flash image was assembled only by hand, from field seed 4
  and golden seed 3;
* after the run, the phase counter got a reset copy of its own (cb735ae).
  In the twenty-ninth run every seed of both images met every clock in
  nextpnr, and field seed 2 and golden seed 1 passed every check, but both
  committed seeds failed one setup path with the clock-tree estimate on the
  configuration set's enables (DR-55), and no release run was made at that
  commit.

## Status

Figures name the commit whose sources made them; the rows of release 1.0
name 8a353c9, its second release run. `runs/` holds the records, including every earlier
place-and-route attempt.

| Item | Result | Where, commit |
|---|---|---|
| Pin and bank plan | every port placed, checked against the Trellis database, 74 checker tests; unchanged in release 1.0 | `doc/pinout.rst`, 2a8cfa6, checked by every `make test` |
| Protocol models | bank ownership 1,307,734 states and read-modify-write pipeline 2,183,319 states, no error, four counterexamples found and fixed; the pipeline with the pre-roll in block RAM 6,996,175 states, no error | `doc/spec/models.rst`, `make model` at 4399ad1; rumur as `make model` runs it at 40b3db8 |
| Linearity, Trellis delays | met on all nine chains at both corners: worst corrected DNL 0.0515 LSB and INL 0.0484 LSB peak to peak (targets 0.1 and 0.2) | `runs/linearity-trellis.md`, 4399ad1 |
| Linearity, routed delays | met on all nine chains at both corners from the SDF of field seed 4 and golden seed 3: worst corrected DNL 0.0520 LSB and INL 0.0491 LSB peak to peak | `runs/release-1.0-second.md`, 8a353c9 |
| Corrector accuracy | worst error 2.12e-5 against double precision of the same dead-time sum, found in the background search over 13,228,004 bins (target 0.5 %; 2.01e-5 in the earlier searches over 13,000,000); the pre-roll holds every accepted hit before the window (DR-39) | specification, Corrector, Error budget; `otdr_model.background_search` at 3c14a00 |
| Unit testbenches | clock crossings 14, scheduler 14, control 108, TDC 115,259 checks, histogram 13, corrector 883,066 checks (448,094 of them the background bench), Ethernet 38; all passed; model and checker tests 515 passed, 2 expected failures | `make unit` and `make pytest` in `.ci/run` at 9378686; at the release commit 8a353c9 the corrector had 434,972 checks and no background bench |
| Top-level testbench, ci set | 30 passed, 0 failed: 28 cases, `deep_preroll` and four on the golden image's build among them, with the support self-test (20) and the four-state run under Icarus (9) | `make tb` in `.ci/run` at 9378686; the same at cb735ae |
| Top-level testbench, full set | 34 passed, 0 failed: all 32 cases, `deep_preroll`, `dac_writes_falling` and the four golden cases among them, with the support self-test (20) and the four-state run (9) | `make tb TB_SET=full TB_COVERAGE=1` in `make release`, 8a353c9 |
| Line coverage, full set | 95.9 % of RTL lines, 2,738 of 2,856 (target 90 %) | `make release`, 8a353c9 |
| Netlist smoke test | `default_table` on Yosys's `synth_ecp5` netlist of the field image: 512 frames bit for bit with the model, 18 ms simulated in 3,793 s; the planted header fault, run end to end on the golden image's netlist of f03b80f, fails on eight bad IPv4 checksums as it must | `runs/release-1.0-second.md`, 8a353c9; `runs/smoke-netlist.md`, e80e105 |
| Full-length rate run | eight channels at the peak rate in bursts for five 2 ms dwells over RGMII: 640 frames bit for bit with the model, 131,072 bytes of trace per dwell, none lost or flagged; 912.7 Mb/s while sending, banks free 780.0 us before the next boundary | `runs/release-1.0-second.md`, 8a353c9; `runs/rate-full.md` |
| Planted faults | 12 of 12 caught, two of them drawn in release 1.0 logic (the output stage and the DAC clock phase); the background model's six planted faults caught by `model/tests/plant_background_faults.py` | `tests/mutations.csv`, `.ci/run` at 9378686 |
| CI time | 1,360 s (23 min) for `.ci/run` on a clean clone with an empty HOME, every stage passed, with a place-and-route run and the end of `make release` beside it | `.ci/run` at 9378686 |
| Out of context, per unit | every unit meets its target (a third over its clock): scheduler 223.9 MHz (3e7f0de); Ethernet unit `clk_sample` 204.3 and 203.0 MHz with the one-hot snapshot select and the parser's input stage (9413630); histogram engine 132.7 to 135.5 MHz with the block RAM pre-roll (a69e348); corrector array with background subtraction 104.4 and 104.8 MHz, its running-sum loop alone 331.8 MHz (fc3d036); TDC channel 177.7 to 188.8, hit window 206.7 to 213.8, sync tracker 201.2 to 214.9, status read 215.0 to 228.0, reset tree 896.9 to 1,010.1 (167 MHz target); RGMII harness `clk_sample` 156.4 to 168.8 with every RGMII check met (01a8055) | `runs/ooc-*.md`; the corrector figure in the corrector chapter's Cost section |
| Synthesis, whole design | field image 36,113 LUT4, 7,846 CCU2C, 751 LUT RAM, 54,214 FF, 170 DP16KD, 65 MULT18X18D; golden image 36,032 LUT4, 7,818 CCU2C, 54,138 FF; the corrector 15,348 LUT4 equivalents, 12,483 FF, 65 multipliers (field) | `make release`, 8a353c9 (corrector at 180d39e, `runs/corrector-size-1.0.md`, same corrector RTL) |
| Place and route, release 1.0 (`make pnr` in `make release`) | the release rule is not met for either image. Field: seeds 2, 3 and the committed seed 4 meet every clock in nextpnr (133.62, 131.34, 135.50 MHz) but fail the SDF checks (one setup path each with the clock-tree estimate, 1 to 4 hold failures left after repair); seed 1 misses at 115.78 MHz. Golden: seeds 2 and 3 meet every clock and fail the SDF checks; seed 1 and the committed seed 4 miss at 120.99 and 124.18 MHz. Three of the four misses are the scheduler's reset copy. All eight reported, every crossing within its bound, gate spread 0.832 ns against 2.0 ns | `runs/release-1.0-second.md`, `runs/pnr-release-8a353c9-field.md`, `runs/pnr-release-8a353c9-golden.md`, 8a353c9 |
| Place and route, twenty-ninth attempt | every seed of both images meets every clock in nextpnr (`clk_sample` 128.80 to 136.80 MHz); field seed 2 and golden seed 1 pass every check; the committed seeds fail one setup path each with the clock-tree estimate (8.405 and 8.124 ns, the scheduler's reset copy into the configuration set's enables) | `runs/pnr-full-twenty-ninth.md`, cb735ae |
| Place and route, twenty-third attempt | the last run that met the release rule, on the golden image's netlist of f03b80f (every netlist before release 1.0 was the golden image's, DR-35): seeds 4 and 2 meet every check | `runs/pnr-full-twenty-third.md`; `runs/pnr-release.md`, 03418a6 |
| Factory flash image | the layout that `ecpmulti` writes, checked by `scripts/check_flash.py`: field image at 0, golden image at 0x400000, jump record at 0xFFFF00; `make flash` found no bitstream of the committed golden seed, so it was assembled and checked by hand from field seed 4 and golden seed 3 | `runs/release-1.0-second.md`, 8a353c9 |

### Known issues

Every miss, failing test and part not yet built, with its reason.

* **Release 1.0 does not meet the release rule.** In its second release
  run at 8a353c9 no seed of either image passed every check. Three seeds
  missed `clk_sample` in nextpnr on the scheduler's reset copy, which the
  placer put in the east while the phase counter sits at the west edge
  (5.5 to 5.7 ns of route into its clear), and one more on the same copy
  through a LUT into the configuration set's enables. The seeds that met
  every clock failed the SDF checks on one setup path with the clock-tree
  estimate (8.010 to 8.635 ns) or on one to four hold failures that the
  repair could not mend in congested regions (flop to `M` pin, 0.8 to 1.2 ns
  of estimated skew, mostly `window` and the configuration crossing into
  the scheduler). After the run the phase counter took a reset copy of its
  own (cb735ae), and in the twenty-ninth run every seed of both images met
  every clock in nextpnr; field seed 2 and golden seed 1 passed every
  check, and both committed seeds failed only on the reset copy into the
  configuration set's enables with the estimate (8.405 and 8.124 ns).
  Loading the configuration set from a reset one level earlier in the
  tree, and a new release run, were not done. The
  earlier causes (DR-40, DR-42) are fixed.
* **Hold rests on an assumed clock-arrival estimate and on a repair after
  routing.** nextpnr-ecp5 gives the global network no delay and repairs no
  hold. `scripts/sdf_timing.py` estimates each flop's clock arrival from the
  tiles the global wire travels, at the span-6 wire figure of the Trellis
  database (31 to 33 ps a tile), which puts 0.5 to 0.8 ns between
  neighbouring flops either side of a tap boundary; neither the database
  nor any document we found gives the real figure. `flow/hold_repair.sh`
  lengthens one routed connection per failure with 60 ps to spare at the
  assumed figure, so in the first release run the repaired field seed 3
  held up to 33.2 ps per tile on `clk_sample` and failed at the sweep's
  next step; a slower global network would bring the failures back. With
  equal clock arrival every seed of the twenty-third attempt met hold with
  at least 0.317 ns. In the second release run (8a353c9) the repair left
  one to four failures on six seeds after six passes, mostly `window` into
  `snapshot_channel` and the configuration crossing into `loaded_channel`
  of the scheduler (worst -0.355 ns), for which it found no detour in the
  congested regions.
  One same-clock path group is left out of hold: the 1,002 paths from the
  staged set into the configuration crossing's `held` register, on the
  rule that the register bus keeps the staged set still at every edge at
  which the crossing loads it (timing chapter, Hold exceptions). The rule
  is asserted in `reg_bus_tb` at every load, not proven formally; without
  the exception seed 2's worst such path is -0.428 ns and seed 4's
  -0.260 ns.

* **nextpnr's figures after the repair come from a loaded netlist.** A
  repair pass loads the routed netlist, for which nextpnr derives other
  delays for the second half of a carry cell, the LUT RAM halves and five
  I/O registers, so its `clk_reg` figure for seed 4 drops from 77.7 to
  74.2 MHz on unchanged routing. The summary judges these figures, and the
  SDF checks take the cell delays of the first pass (`scripts/sdf_merge.py`).
* **The empty-slice search misses tiles that hold only `DI` flops.** It
  finds the tiles of a clock through flops taking their data at `M`, so a
  tile whose flops of that clock all take `DI` is never offered. This
  can only lose candidates, since a tile that is offered is still checked
  against the slice rules
  (`test_tile_whose_flop_of_the_capture_clock_takes_di`, kept as an expected
  failure).
* **The repair's route search can miss a route.** It joins a shortest route
  to some wire with the shortest route from it to the sink, so a longer
  route off both shortest trees is not found; the test that shows it
  (`test_detour_route_off_both_shortest_trees`) is kept as an expected
  failure.
* **DAC modes 2 and 3 are not offered.** Each DAC select has its own clock
  phase (`DAC_PHASE`, SPI mode 0 or 1, DR-38), and `dac_writes_falling` sets
  both selects to mode 1 and passes, where it saw 140 hold errors in mode 0.
  The testbench lets only the model pair that a case picks see the selects,
  so no case records errors that it does not judge. Modes 2 and 3 would need
  the shared SCLK to change its idle level between frames.
* **A short `safe_off` inside a trigger or gate pulse lets the pulse resume
  in the same period.** The set and reset registers keep their state through
  the hold, and the period's shot flag was set before the fault, so once
  `outputs_enabled` rises the trigger comes back for the rest of its width
  (24 to 32 of 40 cycles in the scheduler unit test) and the laser sees a
  second rising edge. The control chapter allows it, the data inputs are low
  at every release, and the unit test prints the cycles; whether an
  interrupted period should stay dark is not specified yet.
* **router2 does not finish.** On the netlist of b07c36f it came within 527
  overused wires (seed 4) and then diverged on all eleven seeds tried. The
  flow uses router1.
* **Units larger than the specification's estimates**, reported and not
  padded or cut: counted by instance prefix in the netlist of b07c36f, in
  LUT4 equivalents, TDC channels 20,168 against 18,900, hit windows and
  sync tracker 4,481 (in no budget row), histogram engines 7,618 against
  7,200, register bus and status 2,731 against 1,500; total 56,370 against
  51,600. The correctors take 65 multipliers against 64 (DR-26).
* **The timing check takes two kinds of synchronizer flop without their
  register name.** A crossing must end at the data pin of a synchronizer's
  first register, recognised by its name (`first`, `delivered`). A
  `delivered` bit that Yosys named after an outside net (`u_status.clear`
  on seed 4) is taken by its launch from `held`, and the stages of the reset
  synchronizers by their source file at an asynchronous clear. A wrong flop
  of the handshake that is named from outside and fed from `held` would
  therefore still pass.
* **The pre-roll bounds `SYNC_GUARD` and takes 16 block RAMs.** The gate
  opens before bin `-B` of most shots (up to `B - 1` bins for an on-time
  sync, `d B` more for a sync `d` cycles late), so the pre-roll now holds
  window bins -160 to -1 and every accepted hit before the window enters the
  dead-time sum (DR-39). A commit with `(SYNC_GUARD + 1) B` above 160, that
  is `SYNC_GUARD` above 4, 9 or 19 at `B` = 32, 16 or 8, is refused with
  `BAD_CONFIG`. Since a69e348 each bank's 160 slots are one DP16KD of their
  own instead of LUT RAM, so a histogram engine has 18 block RAMs against
  the budget's 16. Synthesis of the field image:

  | Pre-roll | LUT4 | LUT RAM | DP16KD | Logic cells (nextpnr pack) |
  |---|---|---|---|---|
  | 32 slots, LUT RAM (8d62d53) | 36,357 | 1,263 | 154 | 61,624 (73 %) |
  | 160 slots, LUT RAM (5698f32) | 40,490 | 2,031 | 154 | 70,917 (84 %) |
  | 160 slots, block RAM (a69e348) | 36,191 | 751 | 170 | 58,938 (70 %) |

  Out of context the histogram engine closes at 132.7 to 135.5 MHz on
  three seeds (84 MHz target). The design has not been placed and routed
  with the block RAM pre-roll, so the floorplan's placement of the
  calibration block RAMs among the 38 sites left free is not yet tried.
* **Top-level gaps:** forwarding between in-flight updates of one bin is never
  exercised at the top level (the histogram unit test covers it), and the
  DR-04 case passes with little margin (chi-square 1.44 per degree of
  freedom against 1.5). The field-image cases run with the boot timer
  scaled to 1 ms seconds, so those that last beyond 20 ms see a fallback
  erase and a `reconfig_n` pulse. The golden image's build runs four cases
  of its own (`golden_*`). They take every flash address from the flash map
  in `tests/top/tb_cases.svh`, which follows the layout that `ecpmulti`
  writes (control chapter, Flash map). Two of them recognise the golden
  build only by `BOOT_STATUS`, and `golden_no_fallback` watches for 1.5 ms
  past the field build's due time, so it would miss a timer of another
  period.
* **Background subtraction is built only in the corrector array.** The corrector
  chapter (Background subtraction) and the interface note (dark shots,
  `DARK_INTERVAL`, `BACKGROUND`, `BACKGROUND_SOURCE`, frame version 2 with a
  44-byte trace header) describe the next release. The bit-exact model
  computes the estimate and the subtraction, and its tests and planted
  faults pass, with a search over 13,228,004 bins. The corrector array
  computes the estimate and subtracts b, and its unit bench passes, but the
  top level holds the array's background inputs at their reset values. The
  rest of the RTL, the model's frames and the top-level tests still send
  version 1 frames and have none of these registers. The faults of its review (design review DR-44 to
  DR-54) are fixed in the specification, and the tests that cover them in
  the RTL are still to be written.
  The design with the stage has not been placed and routed. Synthesized alone, the array leaves about 240 LUT4 equivalents of
  the tenth that the corrector may grow.
* **Background subtraction misses 0.5 % near zero (DR-45).** Where the
  background cancels nearly all of a bin's rate, the subtracted result is
  the difference of two nearly equal numbers, and the corrector's own error
  against double precision, well inside 0.5 % of the rate, exceeds 0.5 %
  of the difference. Those bins cannot be promised the target. The
  corrector chapter (Background subtraction, Judging against double
  precision) gives the arithmetic and the bins, and the model test lists
  them as known misses.
* **Background estimate biased low by dead time (DR-48).** The dark count
  is not corrected for dead time, so the measured background falls short
  by up to `(D - 1) b`, several percent with the largest `DEAD_BINS` at
  the assumed dark rate. The host can correct it to first order. Carry-over from lit shots two periods back is also in
  the estimate and is bounded in the same chapter.
* **Test weakness found while writing them:** the one-channel corrector
  bench counts a single credit return when both buffers return in the same
  cycle, which could only give a false failure.
* **`make smoke-planted` ran on the golden image's netlist.** Its one end
  to end run with the current verdict (at e80e105, netlist of f03b80f)
  failed the smoke case on eight bad IPv4 checksums and gave the verdict
  the target asks for. The smoke test now takes the field image's netlist,
  on which the planted run has not been repeated (about 2.2 hours).
* **Assumed, not confirmed:** the 90-degree phase of `clk_txc`, the fast-corner
  factor 0.65 and the spread, skew and drift of the delay model, the flash
  size (128 Mbit, which places the dual-boot jump record), the device's
  reading of the jump record and BOOTADDR as `ecpmulti` writes them (not
  tried on a board), the DELAYG step (20 to 30 ps), the DAC and sensor part
  classes, the board's pull resistor values, and the detector settling
  (4 ns), board skew and round-trip error (1 ns each) behind the 2.0 ns gate
  skew limit.
* **Bare machines:** `.ci/run` falls back to Debian's packages where the
  machine image lacks a tool, but Debian's Yosys has no `read_slang`, so
  lint and synthesis then fail rather than pass.
