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
testbenches and the top-level testbench, synthesizes the whole design, packs
it for the device, and plants the faults of `tests/mutations.csv` in copies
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
| `make pnr` | synthesis, place and route on the committed seed and three others, hold repair, timing checks, summary |
| `make rate` | eight channels at the peak rate through the whole head for five 2 ms dwells, every frame against the model |
| `make smoke` | the `default_table` case on Yosys's `synth_ecp5` netlist, every frame against the model |
| `make smoke-planted` | the same on the netlist with one LUT of the frame builder's header byte inverted, which must fail on its frames |
| `make release` | every full-size result from a clean checkout |
| `make flash` | the factory flash image in `build/flash/` from the committed seed's field and golden bitstreams, checked against both bitstreams, the jump data and the field region |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes, not their dates.

### Checks outside CI

Every check that CI ran before its stages went side by side still runs in
CI, and none has been moved out. Three runs are too long for it and run in
their own targets, which `make release` calls: the full-length rate run
(`make rate`, 11.4 ms of the whole head at the peak rate, about twelve
minutes), the netlist smoke test (`make smoke`, the default-table case on
Yosys's netlist, about 83 minutes) and place and
route (`make pnr`, about 65 minutes with the hold repair). The top-level cases of the full set
that are not in the ci set (`tests/top/cases.txt`) run with
`make tb TB_SET=full`.

## Status

Figures name the commit whose sources made them. `runs/` holds the records,
including every earlier place-and-route attempt.

| Item | Result | Where, commit |
|---|---|---|
| Pin and bank plan | every port placed, checked against the Trellis database, 74 checker tests | `doc/pinout.rst`, 2a8cfa6, checked by every `make test` |
| Protocol models | bank ownership 1,307,734 states and read-modify-write pipeline 2,183,319 states, no error, four counterexamples found and fixed | `doc/spec/models.rst`, `make model` at 4399ad1 |
| Linearity, Trellis delays | met on all nine chains at both corners: worst corrected DNL 0.0515 LSB and INL 0.0484 LSB peak to peak (targets 0.1 and 0.2) | `runs/linearity-trellis.md`, 4399ad1 |
| Linearity, routed delays | met on all nine chains at both corners from the repaired SDF of seeds 4 and 2 of the twenty-third attempt: worst corrected DNL 0.0520 LSB and INL 0.0491 LSB peak to peak (seed 2, fast corner) | `runs/pnr-full-twenty-third.md`, netlist of f03b80f, repair of fd6ddef |
| Corrector accuracy | worst error 2.01e-5 against double precision in searches over 13,000,000 bins (target 0.5 %); the model tests hold every case below 3e-5 | specification, Corrector, Error budget; `make pytest` at 9b6d541 |
| Unit testbenches | clock crossings 14, scheduler 12, control 97, TDC 115,257 checks, histogram 12, corrector 414,738 checks, Ethernet 38; all passed | `make unit` in `.ci/run`, f29f0d8 |
| Top-level testbench, ci set | 25 passed, 0 failed, with the support self-test (20) and the four-state run under Icarus (9) | `make tb` in `.ci/run`, f29f0d8 |
| Top-level testbench, full set | 26 of 27 cases passed with the support self-test (20) and the four-state run (9); `dac_writes_falling` failed (known issues) | `make tb TB_SET=full TB_COVERAGE=1`, 04f3009 |
| Netlist smoke test | `default_table` on Yosys's `synth_ecp5` netlist with Yosys's ECP5 models: 512 frames bit for bit with the model, 18 ms simulated in 5,318 s on a shared machine, and again in 3,756 s (after a 1,613 s build) by `make release` at 03418a6; with one header LUT inverted the case fails on IPv4 checksum errors | `runs/smoke-netlist.md`, `make smoke` and `make smoke-planted`, netlist of f03b80f; `make release` at 03418a6 |
| Full-length rate run | eight channels at the peak rate in bursts for five 2 ms dwells over RGMII: 640 frames bit for bit with the model, 131,072 bytes of trace per dwell, none lost or flagged, the reflection bin at 375 of 375 counts exactly; 524.3 Mb/s of bins a dwell, 912.7 Mb/s while sending, banks free 779.4 us before the next boundary | `runs/rate-full.md`, `make rate` at d4e6228, 3dddf66 and 65520f4, and the same figures in `make release` at 03418a6 |
| Line coverage, full set | 95.7 % of RTL lines, 2,678 of 2,798 (target 90 %), control units included | `make tb TB_SET=full TB_COVERAGE=1`, 04f3009 |
| Planted faults | 10 of 10 caught, four of them in the control units | `tests/mutations.csv`, `make test` at c1e5deb |
| CI time | 818 s (13.6 min) for `.ci/run` on a clean clone with an empty HOME, every stage passed, with `make release` running beside it | `.ci/run` at 03418a6 |
| Out of context, per unit | every unit meets its target (a third over its clock) on every seed run: TDC channel 177.7 to 188.8 MHz, hit window 206.7 to 213.8, sync tracker 201.2 to 214.9, status read 215.0 to 228.0, reset tree 896.9 to 1,010.1, scheduler 207.1 (167 MHz target); histogram engine 143.4 to 148.3, corrector array 101.4 to 107.1 (84 MHz target); Ethernet unit 170.8 to 202.7 on every clock (167); RGMII harness `clk_sample` 156.4 to 168.8 with every RGMII check met | `runs/ooc-*.md`, 01a8055 |
| Synthesis, whole design | 36,357 LUT4, 7,630 CCU2C, 1,263 LUT RAM, 53,802 FF, 154 DP16KD, 65 MULT18X18D | `make synth`, f03b80f |
| Place and route, twenty-third attempt (`make pnr`) | the release rule is met: committed seed 4 and seed 2 meet every check. Both meet every clock in nextpnr (`clk_sample` 140.6 and 130.5 MHz against 125), are packed, and in the SDF check with the clock-arrival estimate meet hold on every clock (worst slack 0.003 and 0.000 ns; 166 failures mended in two repair passes and 198 in three), set-up, every crossing, the RGMII budgets, gate spread (0.832 ns) and the safety clear. Seeds 1 and 3 miss `clk_sample` in nextpnr (120.6 and 124.2 MHz), all four reported. `make release` from a clean checkout at 03418a6 (rate run, smoke test, synthesis and place and route) gave the same summary; earlier attempts are in `runs/` | `runs/pnr-full-twenty-third.md`, netlist of f03b80f, repair of fd6ddef; `runs/pnr-release.md`, 03418a6 |

### Known issues

Every miss, failing test and part not yet built, with its reason.

* **Seeds 1 and 3 miss `clk_sample` in nextpnr.** In the twenty-third
  attempt they reach 120.6 and 124.2 MHz against 125, short by 0.29 and
  0.06 ns (the frame builder's channel select into the header load, and
  gate 7's output logic placed 110 columns from its pad), so `clk_sample`
  spreads from 120.6 to 140.6 MHz over the four seeds and the margin
  depends on placement. The release rule needs only the committed seed and
  one other, which seed 2 gives, but it took a third form of the hold
  repair (branch points, tried last) to mend seed 2's last failure.
* **Hold rests on an assumed clock-arrival estimate and on a repair after
  routing.** nextpnr-ecp5 gives the global network no delay and repairs no
  hold. `scripts/sdf_timing.py` estimates each flop's clock arrival from the
  tiles the global wire travels, at the span-6 wire figure of the Trellis
  database (31 to 33 ps a tile), which puts 0.5 to 0.8 ns between
  neighbouring flops either side of a tap boundary; neither the database
  nor any document we found gives the real figure. `flow/hold_repair.sh`
  lengthens one routed connection per failure with 60 ps to spare at the
  assumed figure, so the repaired seed 4 holds up to 33.3 ps per tile on
  `clk_sample` and fails at the sweep's next step (34 ps); a slower global
  network would bring the failures back. With equal clock arrival every seed meets hold with at
  least 0.317 ns.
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
* **Falling-edge DAC models record errors in mode 0.** Each DAC select now
  has its own clock phase (`DAC_PHASE`, SPI mode 0 or 1, DR-38), and
  `dac_writes_falling` sets both selects to mode 1 before its writes and
  passes, where it saw 140 hold errors in mode 0. The other cases leave the
  bus in mode 0, so the falling-edge models that share the pins still record
  hold errors there, which those cases do not judge. Modes 2 and 3 are not
  offered, because the two selects share SCLK and its idle level.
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
* **The pre-roll bounds `SYNC_GUARD` and costs LUT RAM.** The gate opens
  before bin `-B` of most shots (up to `B - 1` bins for an on-time sync,
  `d B` more for a sync `d` cycles late), so the pre-roll now holds window
  bins -160 to -1 and every accepted hit before the window enters the
  dead-time sum (DR-39). A commit with `(SYNC_GUARD + 1) B` above 160, that
  is `SYNC_GUARD` above 4, 9 or 19 at `B` = 32, 16 or 8, is refused with
  `BAD_CONFIG`. Each bank's 160 slots are LUT RAM behind a 160-word read
  multiplexer. Synthesis of the whole design at f58a17b gives 40,033 LUT4
  and 2,031 LUT RAM cells against 36,357 and 1,263 with the 32-slot
  pre-roll (8d62d53), and nextpnr packs 70,140 logic cells (83 %) against
  61,624 (73 %). The design has not been placed and routed at that fill
  yet.
* **Top-level gaps:** forwarding between in-flight updates of one bin is never
  exercised at the top level (the histogram unit test covers it), and the
  DR-04 case passes with little margin (chi-square 1.44 per degree of
  freedom against 1.5). Every top-level case runs as a field image whose
  boot timer is scaled to 1 ms seconds, so the cases that last beyond 20 ms
  see a fallback erase and a `reconfig_n` pulse; no top-level case runs the
  golden image's build.
* **Test weakness found while writing them:** the one-channel corrector
  bench counts a single credit return when both buffers return in the same
  cycle, which could only give a false failure.
* **`make smoke-planted` has run once, with an older verdict.** The
  planted netlist failed the smoke case as it must, but the target's
  verdict at 569f857 counted only differing or missing frames and so
  reported another reason; the verdict now also takes the testbench's
  frame errors and was checked on that run's output, not run again end to
  end (about 3.4 hours on a shared machine).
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
