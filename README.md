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
the Trellis database, runs the model's and the pin checker's tests with the planted faults of the
background and frame models, the unit
testbenches and the top-level testbench, synthesizes both images (field and
golden) of the whole design, packs them for the device, proves the carry-chain
map (`flow/ecp5_alu_map.v`) equal to the RTL on a set of adders and compares with
Yosys's SAT solver and shows the proof failing on three planted faults in the
map, and plants the faults of `tests/mutations.csv` in copies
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
| `make tdc-planted` | plants each of the TDC unit's 18 faults (`tests/unit/tdc/planted.py`) in a copy of the tree, each of which its bench must catch |
| `make eth-planted` | the Ethernet unit's bench, then each of its planted faults (`tests/unit/eth/plant_bugs.py`) in a copy of the unit, each of which named tests must catch, and every test must fail on one of them |
| `make linearity` | DNL and INL of every chain from the bit-exact model |
| `make scenarios` | regenerates the model's expected outputs in `tests/cases/top/` |
| `make tb TB_SET=full TB_COVERAGE=1` | the long top-level set with line coverage, which fails below 90 % or when no coverage summary can be made |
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

Release 1.0 is 1d41108, the head of the branch `release-1.0`, which holds
no part of the background subtraction. Its `make release` from a clean
clone (`runs/release-1.0-tenth.md`) meets the release rule for both
images: field seeds 1 and 4 (committed) and golden seeds 1, 3 and 4
(committed) pass every check, and every seed of both images meets every
clock in nextpnr. Earlier runs are `runs/release-1.0.md` and
`runs/release-1.0-second.md` to `runs/release-1.0-ninth.md`.

It contains:

* the RTL, built as two images from the same sources and closed on the same
  pins: the field image (`FIELD_IMAGE` = 1), which runs the head, and the
  golden image (`FIELD_IMAGE` = 0), which the device loads when the field
  image fails and which has no boot confirmation timer;
* the pin and bank plan (`doc/pinout.rst`, `constraints/otdr.lpf`, frozen in
  `constraints/pins-release-1.0.txt`), the clock and reset plan
  (specification, Clocks and resets), the floorplan (specification, Timing
  closure, with the placement picture `runs/pnr-placement-1d41108-field.png`)
  and the interface note (`doc/interface.rst`, which on main also describes
  the background subtraction of release 1.1);
* the flow that places and routes both images (`make pnr`) and assembles
  and checks the factory flash image with Trellis's `ecpmulti`
  (`make flash`); no bitstream or flash image is committed.

Met at 1d41108: place and route of both images (above, summaries in
`runs/pnr-release-1d41108-field.md` and `runs/pnr-release-1d41108-golden.md`,
gate spread 0.832 ns against its 2.0 ns limit), the rate run (640 frames,
0 differ), the netlist smoke test on the field image (512 frames, 0 differ)
and the routed linearity of both committed seeds (DNL 0.0520 and INL 0.0491
LSB), the full top-level set with line coverage (34 passed, 2,778 of
2,896 RTL lines, 95.9 %), the four-state run and the factory flash image
from seed 4 of both images, assembled by `make flash` and passed by
`check_flash.py`. The pin plan is the one frozen at a07b0e7, which every
`make test` checks. The floorplan text of the timing chapter and the DR-43
row that describe this placement were written on main after 1d41108.

Open, each with its reason under Known issues:

* four functional faults that main has mended since (LED meanings,
  `NO_CALIBRATION` one dwell late, sensor recovery after a `clk_reg` reset,
  an arm before the calibration oscillator runs);
* the committed field seed meets `clk_sample` with 2 ps to spare under the
  clock-tree estimate, and field seeds 2 and 3 and golden seed 2 fail one
  setup path each with it (8.080 to 8.472 ns). The margin rests on an
  assumed clock-tree figure, as hold does;
* `make smoke-planted` was not run at 1d41108; its last end-to-end run is
  on the golden image's netlist of f03b80f (`runs/smoke-netlist.md`).

## Release 1.1

Release 1.1 adds dark-count background subtraction (corrector chapter,
Background subtraction; interface note). It is not yet met. Main holds
the whole RTL change, on the pins of release 1.0, which `make pinout`
compares with `constraints/pins-release-1.0.txt`, and `VERSION` reads
0x00010001.

The sixth release 1.1 run (ff75b03, `runs/release-1.1-sixth.md`)
legalised and routed all eight seeds and met `clk_hist` on every one, but
it does not meet the release rule. In the golden image the committed
seed 4 passes every check, while seeds 1 and 2 miss `clk_sample` in
nextpnr (120.13 and 120.58 MHz, on the Ethernet transmit side) and seed
3 misses it under the clock-tree estimate (8.129 ns, inside a hit
window). In the field image no seed passes: seeds 2 to 4 meet
`clk_sample` under the estimate, but the hold repair leaves failures on
each of them (on the committed seed 4, three `clk_sample` paths from the
scheduler's windows into its snapshot, worst -0.428 ns, and two in a
corrector), and seed 1 misses `clk_sample` under the estimate (8.076 ns,
a hit window's event FIFO into its counts). Between the fourth and the
sixth runs the hit window's fill level became a thermometer code with its
range flags in a stage of their own (e9d9f17), the transmit header
register took copies of the MAC's states (4e02bf6), the set registers of
gates 4 to 7 moved to column 43 (7b89481) and `calibration_seen` became
a flop with no enable or clear of its own (2c61774), the top failure of
the fifth run (7b89481, `runs/release-1.1-fifth.md`, whose build folder
was lost when its machine stopped). A scheduler change placed and routed
beside the sixth run made two of four seeds fail in nextpnr and was
taken back (`runs/pnr-scheduler-clears-55bb333.md`).

Two changes since the second run (8616e11) brought it there. In that run
every routed seed missed `clk_hist` (35.3 to 46.5 MHz against 62.5) on
the grant of the corrector array's shared background stage, where a
request, the rotating choice and the grant crossed the die twice in one
cycle. The corrector now registers its request, set from the
second-last read before a boundary so that an owner keeps the stage
without a gap, and the array keeps its rotation as a mask (1dfd76d).
In the third run (09c2ccc, `runs/release-1.1-third.md`) every seed met
`clk_hist` (67.5 to 96.7 MHz), and every seed missed `clk_sample`, on
four seeds in nextpnr and on the other four under the estimate. Those four
failed on the scheduler's dwell counters, whose enables came straight
from the shot start across the die. The counters now count from
registered enables, and the shot flag's copies take `discard` from a copy
of their own (babc09d). In the third and fourth runs every seed left
strict legalisation in about a minute.

Earlier runs stopped in the static placer's strict legalisation
(`runs/release-1.1-first.md`). Under nextpnr's rule that the eight
flip-flops of a logic tile share one clock and one set/reset signal, the
design ran out of tiles before it ran out of flops
(`runs/release-1.1-legalisation.md`). The configuration crossing without
its copy of the staged set and a TDC encoder that no longer carries every
group's index into its third stage take 3,430 flops out, and a register
on the calibration widths' block RAM read, which the channel needs to
meet its clock, puts 168 back, so the flops need about as many tiles as
in release 1.0. In the second run three of eight seeds were still
legalising after about 50 minutes.

Met on main: the bit-exact model with the estimate and the subtraction
(search over 13,228,004 bins, worst promised error 2.69e-3 of d*); the
corrector array's unit benches (957,509 checks, 489,743 of them in the
background bench, with the `clk_hist` reset in the shared stage, an owner
alone at the stage going on without a gap and the turn bound of 19,204
cycles, 09c2ccc) and its out-of-context figure (104.4 and 104.8 MHz
against 84, the running-sum loop 331.8 MHz, fc3d036; 105.55 MHz with the
registered stage request, 1dfd76d, seed 1); the corrector array within a tenth of its
release 1.0 size in the field image (+1,361 of 1,534 LUT4 equivalents,
+430 of 1,248 flops, +4 of 6 multipliers, 712662f; +1,300, +455 and +4
with the factor memories in eight block RAMs, 0981e8b,
`runs/corrector-size-1.0.md`);
the unit benches of the dark shots, the registers and the version 2
header; the top-level cases `dark_rate`, `dark_rate_change` and
`dark_override` (836febe), and `dark_afterpulse_2`, `dark_afterpulse_3`
(carry-over judged against its bound), `dark_extended` and `dark_overflow`
(3a084b8), bit for bit with the model; the model tests of the
judging rule, the planted faults of the verification table and the
recovery of C; the crossing checker's cases for the background memory
and snapshot; the bank-ownership
model with the shared stage (03e4419); planted-fault row 13 in the
subtraction. At ff75b03 (`runs/release-1.1-sixth.md`): the rate run
(640 frames of version 2, 0 differ), the netlist smoke test (512 frames,
0 differ), the full top-level set (46 passed, 0 failed, line coverage
96.8 %), the routed linearity of golden seed 4, and every clock crossing
of every seed ok or waived (257 and 32). At babc09d
(`runs/release-1.1-fourth.md`) the same, with the routed linearity of
seed 4 of each image, every crossing of every seed and the switch-select
retiming met on all nine chains with skew and set-up.

The sensor unit clears a busy bus up to twice per read (3c2a4ca), since
`reset_reg_i2c` failed with a single clear in the second run's full set.
The sweep bench of `make unit-ctrl` cuts the first read after power-up
with a `clk_reg` reset at 3,205 points across the whole read, for five
readings and a sensor that holds SDA for three more clocks, and every
point passes (17a76ed). The single clear fails 102 of the points, the
recovery before it 266 of 2,935, and a recovery that tries a STOP after
every clock failed 15 of 576 points of an earlier
sweep, among them reads whose first byte is 0x00 from a sensor that
follows the I2C-bus specification.

Open, each with its reason under Known issues: `clk_sample` in nextpnr
and under the clock-tree estimate, and hold after the repair, on every
seed but the committed golden seed, so no release flash image (`make
flash` assembles and checks one from the failing field seed), and the
top-level case of the dead-time bias (DR-48).

## Status

Figures name the commit whose sources made them; the rows of release 1.0
name 1d41108, the release commit, or the earlier commit that made them, and
rows taken on main name their commit there. `runs/` holds the records, including every earlier
place-and-route attempt.

| Item | Result | Where, commit |
|---|---|---|
| Pin and bank plan | every port placed, checked against the Trellis database; every `LOCATE` and `IOBUF` line and every `ports.csv` row equal to release 1.0 (`scripts/check_pin_freeze.py`, shown failing on `clk_cal` moved from B11 to B12), 81 checker tests | `doc/pinout.rst`, 2a8cfa6, frozen at a07b0e7, checked by every `make test` |
| Protocol models | bank ownership with the shared background stage, the two-step snapshot and the tagged background words 2,994,875 states, no error, in 137 to 218 s, ten planted faults caught by `model/murphi/plant_faults.py`; read-modify-write pipeline 6,996,175 states, no error | `doc/spec/models.rst`, `make model` and `make model-faults` at 03e4419 |
| Linearity, Trellis delays | met on all nine chains at both corners: worst corrected DNL 0.0515 LSB and INL 0.0484 LSB peak to peak (targets 0.1 and 0.2) | `runs/linearity-trellis.md`, 4399ad1 |
| Linearity, routed delays | release 1.1: met on all nine chains at both corners from the SDF of golden seed 4 after its hold repair: worst corrected DNL 0.0531 LSB and INL 0.0491 LSB peak to peak, ff75b03; from seed 4 of each image 0.0520 and 0.0491, babc09d. Release 1.0: met on all nine chains at both corners from the SDF of seed 4 of each image: worst corrected DNL 0.0520 LSB and INL 0.0491 LSB peak to peak | `runs/release-1.1-sixth.md`, ff75b03; `runs/release-1.1-fourth.md`, babc09d; `runs/release-1.0-tenth.md`, 1d41108 |
| Corrector accuracy | worst error 2.12e-5 against double precision of the same dead-time sum, found in the background search over 13,228,004 bins (target 0.5 %; 2.01e-5 in the earlier searches over 13,000,000); the pre-roll holds every accepted hit before the window (DR-39) | specification, Corrector, Error budget; `otdr_model.background_search` at 3c14a00 |
| Unit testbenches | clock crossings 14, scheduler 42 (the RTL bench and the same bench on the synthesis view with the ECP5 cell models), control 115, the sensor recovery sweep (3,205 points) and the four-state power-up bench (3), TDC 165,121 checks (with the sync tracker bench, 48,878), histogram 13, corrector 957,509 checks, Ethernet 41; all passed; model and checker tests with the background model's six and the frame model's 21 planted faults caught; the carry-chain map proved equal to the RTL and its three planted faults caught | `.ci/run` on main at 95c5f2e; at the release commit 1d41108 the scheduler has 28 cases, TDC 115,259 checks |
| Top-level testbench, ci set | 41 passed, 0 failed: 39 cases, the dark-shot cases, four on the golden image's build and `led_status`, `arm_before_clk_cal`, `no_calibration_dwell` and `sensor_recovery_byte` among them, with the support self-test (20) and the four-state run under Icarus (9) | `.ci/run` on main at 95c5f2e |
| Top-level testbench, full set | release 1.1: 46 passed, 0 failed: 43 cases with the support self-test (20), the four-state run (9) and the coverage step, ff75b03 and babc09d; release 1.0: 34 passed, 0 failed: all 32 cases, `deep_preroll`, `dac_writes_falling` and the four golden cases among them, with the support self-test (20) and the four-state run (9) | `make tb TB_SET=full TB_COVERAGE=1` in `make release`, ff75b03, babc09d and 1d41108 |
| Line coverage, full set | release 1.1: 96.8 %, 3,107 of 3,209 RTL lines, checked against 90 % by the coverage step (ff75b03; 3,077 of 3,179 at babc09d); release 1.0: 95.9 %, 2,778 of 2,896 (target 90 %) | `make release`, ff75b03, babc09d and 1d41108 |
| Netlist smoke test | release 1.1: `default_table` on the field image's netlist of ff75b03, 512 frames bit for bit with the model, 20 ms simulated in 8,879 s on a shared machine (`runs/release-1.1-sixth.md`); the same at babc09d. Release 1.0: `default_table` on Yosys's `synth_ecp5` netlist of the field image: 512 frames bit for bit with the model, 18 ms simulated in 4,015 s; the planted header fault, run end to end on the golden image's netlist of f03b80f, fails on eight bad IPv4 checksums as it must | `runs/release-1.0-tenth.md`, 1d41108; `runs/smoke-netlist.md`, e80e105 |
| Full-length rate run | release 1.1: 640 frames of version 2 bit for bit with the model at ff75b03, babc09d and 09c2ccc (`runs/release-1.1-sixth.md`, `runs/release-1.1-fourth.md`, `runs/release-1.1-third.md`). Release 1.0: eight channels at the peak rate in bursts for five 2 ms dwells over RGMII: 640 frames bit for bit with the model, 131,072 bytes of trace per dwell, none lost or flagged; banks free 780.0 us before the next boundary | `runs/release-1.0-tenth.md`, 1d41108; `runs/rate-full.md` |
| Planted faults | 13 rows, one of them drawn in the background stage of the corrector array (row 13, caught); the background model's six faults (in `make pytest`), the frame model's 21 (stage `frame-faults` of `make test`); outside CI, the TDC unit's 18 (2c61774) and the Ethernet unit's 55 (94838ca) caught by their scripts | `tests/mutations.csv`; `model/tests/plant_background_faults.py`, `model/tests/plant_frame_faults.py`, `tests/unit/tdc/planted.py`, `tests/unit/eth/plant_bugs.py` |
| CI time | 1,854 s for `.ci/run` on a clean clone of main at 95c5f2e with an empty HOME, every stage passed, beside the end of the sixth release 1.1 run; 2,417 s at d3e9ead beside the routing of sixteen seeds; 2,358 s at ff75b03; 1,260 s quiet at 55751e8 | `.ci/run` at 95c5f2e, d3e9ead, ff75b03 and 55751e8 |
| Out of context, per unit | every unit meets its target (a third over its clock): scheduler 223.9 MHz (3e7f0de), 219.97 MHz with the registered count enables (babc09d, seed 1); Ethernet unit `clk_sample` 204.3 and 203.0 MHz with the one-hot snapshot select and the parser's input stage (9413630); histogram engine 132.7 to 135.5 MHz with the block RAM pre-roll (a69e348); corrector array with background subtraction 104.4 and 104.8 MHz, its running-sum loop alone 331.8 MHz (fc3d036), and 102.46 MHz with its factor memories in block RAM (0981e8b, seed 1), 105.55 MHz with the registered stage request (1dfd76d, seed 1); TDC channel 177.7 to 188.8 (189.65 on seed 1 with the widths in block RAM, their read registered and the encoder's stage-2 selection, 8616e11), hit window 206.7 to 213.8, sync tracker 201.2 to 214.9, status read 215.0 to 228.0, reset tree 896.9 to 1,010.1 (167 MHz target); RGMII harness `clk_sample` 156.4 to 168.8 with every RGMII check met (01a8055) | `runs/ooc-*.md`; the corrector figure in the corrector chapter's Cost section |
| Synthesis, whole design, release 1.1 | field image 38,062 LUT4, 8,531 CCU2C, 55,261 FF, 186 DP16KD, 69 MULT18X18D; golden image 37,963 LUT4, 8,505 CCU2C, 55,185 FF | `make release`, ff75b03 |
| Synthesis, whole design, release 1.0 | field image 36,202 LUT4, 7,844 CCU2C, 54,955 FF, 170 DP16KD, 65 MULT18X18D; golden image 36,206 LUT4, 7,820 CCU2C, 54,879 FF; the corrector 15,348 LUT4 equivalents, 12,483 FF, 65 multipliers (field) | `make release`, 1d41108 (corrector at 180d39e, `runs/corrector-size-1.0.md`, same corrector RTL) |
| Place and route, release 1.0 (`make pnr` in `make release`) | the release rule is met for both images. Field image: seeds 1 and 4 (committed) pass every check, all four meet every clock in nextpnr (`clk_sample` 125.8 to 136.0 MHz), seeds 2 and 3 fail one setup path each with the clock-tree estimate (8.098 and 8.472 ns). Golden image: seeds 1, 3 and 4 (committed) pass every check, seed 2 fails setup (8.080 ns) and hold (-0.208 ns) with the estimate. All eight reported, gate spread 0.832 ns against 2.0 ns | `runs/release-1.0-tenth.md`, `runs/pnr-release-1d41108-field.md`, `runs/pnr-release-1d41108-golden.md`, 1d41108 |
| Place and route, release 1.0, fourth to ninth runs | the fourth (5e750e4) met the rule for the field image only; the seventh to ninth each missed it on both images, the ninth with every seed meeting every clock in nextpnr (field 139 to 143 MHz) and failing the estimate by 13 to 515 ps | `runs/release-1.0-fourth.md` to `runs/release-1.0-ninth.md` |
| Place and route, release 1.1, sixth run | all eight seeds legalised and routed, `clk_hist` met on every one; the release rule is not met: only the committed golden seed 4 passes every check; golden 1 and 2 miss `clk_sample` in nextpnr (120.13 and 120.58 MHz), golden 3 and field 1 miss it under the clock-tree estimate (8.129 and 8.076 ns), field 2 to 4 meet setup and keep hold failures after six repair passes (committed field seed 4: -0.428 ns); every crossing of every seed ok or waived (257 and 32) | `runs/release-1.1-sixth.md`, `runs/pnr-release-ff75b03-field.md`, `runs/pnr-release-ff75b03-golden.md`, ff75b03 |
| Place and route, release 1.1, fifth run and 55bb333 | fifth run (7b89481): no field seed and only the committed golden seed met `clk_sample` setup under the estimate, `calibration_seen` the top failure on four seeds; its build folder was lost. 55bb333 (scheduler clears), four seeds routed: two missed `clk_sample` in nextpnr (94.38 and 110.11 MHz), taken back | `runs/release-1.1-fifth.md`, `runs/pnr-scheduler-clears-55bb333.md` |
| Place and route, release 1.1, fourth run | all eight seeds legalised and routed, `clk_hist` met on every one (77.0 to 90.9 MHz); the release rule is not met: the committed field seed 4 passes every check, field seeds 1 to 3 miss `clk_sample` under the clock-tree estimate (8.069 to 8.653 ns); no golden seed passes, the committed golden seed 4 misses `clk_sample` under the estimate (8.338 ns), golden 3 misses `eth_rxc` in nextpnr | `runs/release-1.1-fourth.md`, `runs/pnr-release-babc09d-field.md`, `runs/pnr-release-babc09d-golden.md`, babc09d |
| Place and route, release 1.1, third run | all eight seeds legalised and routed, `clk_hist` met on every one (67.5 to 96.7 MHz) with the registered stage request; `clk_sample` missed on every seed, on four in nextpnr, on the others under the estimate on the dwell counters' enables | `runs/release-1.1-third.md`, `runs/pnr-release-09c2ccc-field.md`, `runs/pnr-release-09c2ccc-golden.md`, 09c2ccc |
| Place and route, release 1.1, second run | five of eight seeds legalised and routed (field 2 and 4, golden 1, 3 and 4), three stopped in strict legalisation after about 50 minutes; every routed seed misses `clk_hist` (35.3 to 46.5 MHz against 62.5) on the corrector array's stage grant; `clk_sample` 122.7 to 140.0 MHz; hold not repaired, no bitstream; every crossing ok or waived (257 and 32), switch-select retiming 1.037 to 1.101 ns against 2.5 | `runs/release-1.1-second.md`, `runs/pnr-release-8616e11-field.md`, `runs/pnr-release-8616e11-golden.md`, 8616e11 |
| Place and route, release 1.1, first run and attempts | not placed: at 73.8 % logic-cell fill (1fcd9f9) the static placer did not end its strict legalisation and HeAP found no legal placement at density 0.75 or 0.9; at 71.3 % (c1c26a8) and 70.6 % (2a521c5) the static placer got through spreading but failed strict legalisation on two of eight and one of two seeds, the rest stopped | `runs/release-1.1-first.md` |
| Place and route, twenty-ninth attempt | every seed of both images meets every clock in nextpnr (`clk_sample` 128.80 to 136.80 MHz); field seed 2 and golden seed 1 pass every check; the committed seeds fail one setup path each with the clock-tree estimate (8.405 and 8.124 ns, the scheduler's reset copy into the configuration set's enables) | `runs/pnr-full-twenty-ninth.md`, cb735ae |
| Place and route, twenty-third attempt | the last run that met the release rule, on the golden image's netlist of f03b80f (every netlist before release 1.0 was the golden image's, DR-35): seeds 4 and 2 meet every check | `runs/pnr-full-twenty-third.md`; `runs/pnr-release.md`, 03418a6 |
| Factory flash image | release 1.1: `make flash` assembled and checked the image from seed 4 of both images at ff75b03, but the field seed fails the release rule, so it is not a release image (at babc09d the golden seed failed). Release 1.0: the layout that `ecpmulti` writes, checked by `scripts/check_flash.py`: field image at 0, golden image at 0x400000, jump record at 0xFFFF00 to 0xFFFF27; `make flash` assembled it from seed 4 of both images and it passed the check | `runs/release-1.1-sixth.md`, ff75b03; `runs/release-1.1-fourth.md`, babc09d; `runs/release-1.0-tenth.md`, 1d41108 |

### Known issues

Every miss, failing test and part not yet built, with its reason.

* **Release 1.0 has four faults that main has mended and no release
  carries yet.** At 1d41108 `led[1]` lights while the watchdog is armed and
  `led[2]` while a fault is latched, the reverse of the interface note;
  `NO_CALIBRATION` is carried by the frames of the dwell after the one that
  had no calibration hit; after a `clk_reg` reset that cuts a sensor while
  it sends a byte, the sensor reads fail with the bus stuck for about
  200 ms; and an arm request made before the calibration oscillator first
  runs arms the watchdog once the oscillator starts (the oscillator monitor
  still holds the outputs off until the next arm). The top-level cases
  `led_status`, `no_calibration_dwell`, `sensor_recovery_byte` and
  `arm_before_clk_cal` test them on main.
* **Release 1.0 meets `clk_sample` with little margin under the
  clock-tree estimate.** At 1d41108 both images meet the release rule, but
  the committed field seed has 2 ps to spare on `clk_sample` with the
  estimate, and three of the eight seeds fail one setup path each with it
  (field seeds 2 and 3 at 8.098 and 8.472 ns, golden seed 2 at 8.080 ns with
  five holds down to -0.208 ns). Two of the three are set terms of gates 4
  to 7, whose set registers the floorplan holds in the middle column of the
  die, where the estimate gives the clock 1.4 to 1.6 ns before it reaches
  the scheduler at the edge. Every seed meets every clock in nextpnr, which
  models no clock skew. Earlier runs showed how close to 125 MHz the design
  sits: a change of a few flops moved failures across the die
  (`runs/release-1.0-fourth.md` to `runs/release-1.0-ninth.md`).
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
  Two same-clock path groups are left out of hold (timing chapter, Hold
  exceptions): the paths from the configuration crossing's `delivered`
  register into the scheduler's loaded set, and those from the loaded set
  into the snapshot. Each rests on a rule that a testbench asserts at every
  edge (the crossing never delivers at a load, asserted in `otdr_top` for
  every top-level case; the set never loads at a boundary, asserted in
  `gate_scheduler`), and neither is proven formally. The crossing reads the
  staged set in place, without the copy whose 1,002 hold paths were the
  third group in release 1.0, on the rule that the register bus holds the
  set still while the request is up, which `cdc_handshake` asserts in
  simulation and `reg_bus_tb` checks at every edge of a transfer. On field
  seed 4 of the fourth release run the worst paths of the three groups
  without the exceptions were -0.146, -0.346 and 0.433 ns. Hold failures
  that the repair could not mend in histogram engine and corrector
  registers in `clk_hist` came in the third run, not in the fourth, and
  again in the sixth (field seeds 2 to 4, -0.006 to -0.071 ns), with
  nothing in the design changed for them.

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
  51,600. The correctors take 65 multipliers against 64 (DR-26). Release
  1.1 synthesizes to 186 DP16KD against the requirements' 154 block RAMs,
  with the calibration widths and the correctors' factor memories in block
  RAM, and its correctors take 69 multipliers against 64, the extra ones
  for the background subtraction (`make release` at babc09d).
* **The timing check takes two kinds of synchronizer flop without their
  register name.** A crossing must end at the data pin of a synchronizer's
  first register, recognised by its name (`first`, `delivered`). A
  `delivered` bit that Yosys named after an outside net (`u_status.clear`
  on seed 4) is taken when every launch into it is `held` of one handshake
  instance, and the stages of the reset synchronizers by their source file
  at an asynchronous clear. A wrong flop of the handshake that is named
  from outside and fed only from `held` would therefore still pass. The
  configuration crossing has no `held`, so a `delivered` bit of it named
  from outside would fail the check. Held-register captures are waived
  even where the capture sits past the first register of a synchronizer.
  The switch-select bound (2.5 ns lag) takes both global clocks to reach
  the centre of the die at the same time, as the same-clock estimate does,
  and the case of equal arrival is not judged.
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
* **Release 1.1 (background subtraction) does not meet the release rule
  and is not released.** Main holds the whole change: the dark and
  lead-in shots in the scheduler, sync tracker and hit windows, the
  registers `DARK_INTERVAL`, `BACKGROUND` and `BACKGROUND_SOURCE` with their
  `BAD_CONFIG` rules, frames of version 2 with the 44-byte header, the
  corrector array's estimate and subtraction, the model's frames and the
  top-level cases, each bit for bit with the model. In the sixth release
  1.1 run (ff75b03) every seed met `clk_hist`, and only the committed
  golden seed passes every check, where the rule asks for the committed
  seed and one more of each image. Golden seeds 1 and 2 miss `clk_sample`
  in nextpnr on the Ethernet transmit side (the frame builder's payload
  clear and send decision), golden seed 3 and field seed 1 miss it under
  the clock-tree estimate inside a hit window (8.129 and 8.076 ns), and the
  hold repair leaves failures on field seeds 2 to 4, which meet setup,
  that six passes did not mend: on the committed field seed,
  three `clk_sample` paths from the scheduler's windows into its snapshot
  (worst -0.428 ns) and two in corrector 6. Every run has moved the
  failing paths to other units, and the estimate's part in them (up to
  2.0 ns of skew) rests on a clock-tree figure that nothing confirms (see
  the hold item above). Single flops with an enable or clear that no
  neighbour shares are legalised far from their logic (the scheduler's
  `discard` and `taking` up to 100 columns away), which a change of the
  scheduler's clears made worse (`runs/pnr-scheduler-clears-55bb333.md`).
  In the second and earlier runs seeds also stopped in strict
  legalisation (`runs/release-1.1-legalisation.md`); since the third run
  every seed has legalised.
  Neither image is therefore known to close on the frozen pins.
  Not covered at the top level: the dead-time bias at
  `DEAD_BINS` 8,191 over about four million dark shots (DR-48) and each
  `BAD_CONFIG` rule of the new registers (covered in the register bus
  bench). The cases `dark_afterpulse_2` and `dark_afterpulse_3` (DR-44),
  `dark_extended` and `dark_overflow` have limits of their own. The
  afterpulse cases exaggerate the detector (P = 0.6, tau = 1.5 us at a
  3.2 us period) so that a missing lead-in shows, and judge the dark
  counts only to four standard deviations over 72 and 131 hits.
  `dark_extended` takes its dwell lengths from the head itself, with about
  1.6 us of margin either way on the time its banks are freed, so a change
  of the bank busy time beyond that changes them and fails the case.
  `dark_overflow` reaches 2^32 - 1 only from a count that the testbench
  deposits into the hit window's counter. With one read port on the background memory the
  frame builder takes a trace frame only when the previous cycle read the
  same channel's words, so back-to-back frames can be 13 byte times apart
  instead of 12 (Ethernet chapter).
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
* **Test weaknesses found while writing them:** the one-channel corrector
  bench counts a single credit return when both buffers return in the same
  cycle, which could only give a false failure. The background bench's
  `clk_hist` reset case (DR-53) forces the stage request in the first
  cycle after the reset, since no corrector can ask for the stage then.
  The carry-over judgement of `dark_afterpulse_2` and `dark_afterpulse_3`
  integrates the afterpulse tail over the dark interval, which the
  corrector chapter gives at one delay only. The crossing checker knows
  the background snapshot by its register name; should Yosys name those
  flops after a top-level net, the routed check fails rather than passes.
  The background bench measures waits for the stage of up to 1,795
  cycles at its ports (1,794 before the request was registered), which
  its six cycles of slack for the request, grant and credit registers
  accept against the 1,792 of the corrector chapter, so it does not show
  whether the design keeps the exact bound. The sensor recovery sweep
  judges the readings 3 ms after the reset, while the second read cycle's
  read of sensor 1 is still running.
  The planted faults of the TDC and Ethernet units run outside CI
  (`make tdc-planted`, `make eth-planted`): at 2c61774 all 18 of the TDC
  unit's are caught, and at 94838ca all 55 of the Ethernet unit's, with every test of
  the Ethernet bench failed by at least one (about 42 minutes). The
  Ethernet bench ignores a transmitted frame shorter than 9 bytes without
  an error, so a one-byte TX_EN pulse would pass unseen, and it skips the
  -100 ppm switch of receive case 10 when `ETH_TESTS` leaves that case out.
* **Found while testing and left as they are:** `DWELL_SEQUENCE` reads 0
  both before the first dwell and after dwell 0 completes, since the
  sequence starts at 0, so a host cannot tell the two apart from that
  register alone. Verilator 5.046 reads a function call in any but the
  first position of a fixed-size array's `'{...}` initializer or assignment
  as 0 (queues are not affected); `tests/unit/hist/tb_hist_engine.sv` has
  such an assignment (`slots = '{..., 1 + below(...)}`), whose last slot is
  then always 1, which has not been checked. `sensor_recovery_byte` judges
  the stop after at most nine clocks, where the bus clear gives exactly
  nine. `tests/top/run.sh` prints `wait: pid ... is not a child of this
  shell` for cases that had already ended (the results come from their exit
  files), and builds the bench with `-j 0`, so `TB_JOBS` does not limit the
  build.
  The snapshot takes `NO_CALIBRATION` at the commit, 48 cycles after the
  boundary, and nothing asserts that no frame reads the snapshot before its
  dwell's commit; that rests on the bank protocol. A control access that
  the `clk_cal` handshake took before a stopped oscillator made it time out
  with `BUSY` still runs once the clock starts, flash writes included, as
  the control chapter states.
* **`make smoke-planted` ran on the golden image's netlist.** Its one end
  to end run with the current verdict (at e80e105, netlist of f03b80f)
  failed the smoke case on eight bad IPv4 checksums and gave the verdict
  the target asks for. The smoke test now takes the field image's netlist,
  on which the planted run has not been repeated (about 2.2 hours).
* **Assumed, not confirmed:** the 2.5 ns (112.5-degree) phase of `clk_txc`,
  the fast-corner factor 0.65 and the spread, skew and drift of the delay
  model, the flash size (128 Mbit, which places the dual-boot jump record),
  the device's reading of the jump record and BOOTADDR as `ecpmulti` writes them (not
  tried on a board), the DELAYG step (20 to 30 ps), the DAC and sensor part
  classes, the board's pull resistor values, and the detector settling
  (4 ns), board skew and round-trip error (1 ns each) behind the 2.0 ns gate
  skew limit.
* **Bare machines:** `.ci/run` falls back to Debian's packages where the
  machine image lacks a tool, but Debian's Yosys has no `read_slang`, so
  lint and synthesis then fail rather than pass.
