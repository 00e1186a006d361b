# Full-length rate run

Eight channels ran at a 2 ms dwell for five dwells with every channel at the
peak detection rate in bursts, and every corrected window left the head
without loss. All 640 trace frames matched the bit-exact model, each dwell
carried its 131,072 bytes of trace, no frame was flagged, and the connector
reflection bin held exactly 3 L / 4 counts on every channel in every dwell.
The link is the only limit on the trace path. The frames of a dwell leave
back to back within 1,188 us of its boundary, and the banks are free
1,220.5 us after it, 779.5 us before the next boundary.

## Rerun at d4e6228

`make rate` was run again on the RTL of d4e6228, after the control units
replaced their stubs and after the timing changes of the eleventh and
twelfth place-and-route attempts (registered FIFO write hold, refused
events registered, header state copies, dwell counters cleared from
registers). `tests/top/rate.sh` had to take the board-part models that the
top-level testbench now instantiates; without them `tb_rate` did not build.
The run took 315 s of wall time for 11.65 ms of simulated time. A second
rerun on the RTL of 3dddf66 (the timing changes of the thirteenth attempt)
gave every figure of the table below to the nanosecond, in 281 s. A third
rerun on the RTL of 65520f4 (table_ready as an instance, the frame
builder's header flag, the discard broadcast and the corrector's bin flags)
again gave every figure of the table to the nanosecond: 640 frames compared
with 0 differing, 866 frames and 859,732 bytes on the wire, in 273 s.

| Item | First run (805fbcf) | Rerun (d4e6228) |
|---|---|---|
| Frames against the model | 640 compared, 0 differ | 640 compared, 0 differ |
| Reflection bin | 375 counts in all 40 channel dwells, within 0.0004 | the same |
| Frames of a dwell | 38.8 to 1,187.7 us after its boundary | 38.9 to 1,187.7 us |
| Link, while sending and over the dwell | 912.7 and 524.3 Mb/s of bins | the same |
| Banks freed | 1,220.5 us after the boundary, 779.5 us before the next | 1,220.6 us, 779.4 us before the next |
| Event FIFOs, frame buffers, reply and command FIFOs, high water | 1 of 32; 2 of 2 a channel, 16 of 16 in all; 1 of 4 each | the same |

The record below is that of the first run. Its finding on the empty dwell
of a commit while stopped no longer holds: such a dwell now carries
`NO_SHOTS` and `+0.0` in every bin (control chapter, the scheduler's flags).

## Run

    make rate

at commit 805fbcf (the rate testbench as of ddf05b3, the RTL as of
3ebe5df), Verilator 5.046, Python 3 with the model of `model/otdr_model/`.
The build took 372 s and the run 335 s of wall time (262 s of CPU) for
11.45 ms of simulated time, with other jobs loading the machine to about 30.

`tests/top/rate_scenario.py` writes the scenario with the model and checks
it before the run: every hit lands in its window, and the reflection bin
holds 3 L / 4 counts in the model's own histogram. `tests/top/rate.sh` builds
`tb_rate`, which instantiates the top-level testbench, so the head is driven
at its pins, through the LVDS stimulus and the host and PHY models over
RGMII.

| Setting | Value |
|---|---|
| `TRIG_PERIOD`, `DWELL_SHOTS` | 500 cycles (4 us), 500 shots, so a 2 ms dwell |
| Setting, window | 0 (32 bins a cycle), 4,096 bins, `WIN_FIRST` = `WIN_LAST` = 16 + 2 c |
| `DEAD_BINS`, tables | 0, default tables (no calibration batch ends within 11 ms) |
| Sync | every shot, 59.3 ns after the trigger |
| Hits a shot and channel | a burst of 16 hits 64 ns apart across the window, one every eight sampling periods |
| Reflection | the first hit of the burst, fixed in time, on three shots of four |
| Rest of the burst | shifted as a whole by (13 s mod 32) x 250 ps in shot s, so no other bin saturates |
| Dwells | 5 with hits (317,500 pulses, 315,000 window hits), then dwells with the sync alone |

## Checks

* Every trace frame of the five dwells is compared bit for bit with the
  model's `frames.txt`, and a missing or extra frame is a failure.
* The testbench counts the frames and bin bytes of each dwell (128 and
  131,072), and every frame must have the dwell's 500 shots and 500 triggers
  and none of `EXTENDED`, `SATURATED` and `DROPPED_EVENTS`.
* In each channel and dwell exactly one bin may exceed L / 2 counts, within
  8 bins of the aimed delay, and its count recovered as L (1 - exp(-v)) must
  lie within 0.5 of 3 L / 4 = 375. The testbench knows that count from the
  stimulus alone, since 500 is a multiple of four.
* `MISSED_SYNC`, `EXTENDED_DWELLS`, and per channel `HITS`, `OUTSIDE` and
  `DROPPED` are read at the end against the model.
* Monitors in the testbench read the event FIFO pointers, the packetizer's
  pending buffers, the reply and command FIFO pointers, the boundary pulse,
  the banks' freed counters and the transmit pins by hierarchical reference.
  Nothing in `rtl/` was changed.

## Result

| Item | Figure |
|---|---|
| Frames against the model | 640 compared, 0 differ |
| Trace per dwell | 128 frames and 131,072 bytes in each of the five dwells |
| Loss flags | none, `DEFAULT_TABLE` on every frame as expected |
| Reflection bin | 375 counts in all 40 channel dwells, recovered within 0.0004 |
| Counters | as the model: 39,375 hits a channel, no miss, no drop, no extended dwell |
| Dwell period | 2,000.000 us between boundaries |
| Frames of a dwell | 38.8 us to 1,187.7 us after its boundary |
| Link, while sending | 912.7 Mb/s of bins, the full line rate for 1,122-byte slots |
| Link, over the dwell | 524.3 Mb/s of bins, the link busy 57.4 % |
| Banks freed | 1,220.5 us after the boundary (budget 1,224.4 us), 779.5 us before the next |
| Event FIFOs, high water | 1 of 32 entries on every channel |
| Frame buffers waiting, high water | 2 of 2 on every channel, 16 of 16 in all, in every dwell |
| Reply FIFO, command FIFO, high water | 1 of 4 each |

Every dwell gave the same figures to the nanosecond.

```
NOTE  11407.829 us: 640 frames compared with the model, 0 differ
NOTE  11407.829 us: RATE reflection bins 40, worst deviation from 3 L / 4 of 0.0004 counts
NOTE  11448.597 us: RATE event FIFO high water 1 1 1 1 1 1 1 1 of 32
NOTE  11448.597 us: RATE reply FIFO high water 1 of 4, command FIFO 1 of 4
NOTE  11448.597 us: RATE dwell 3 ended at 6208.276 us, next boundary 2000.000 us later; frames 38.846 to 1187.678 us after the end, 912.7 Mb/s of bins while sending; banks freed 1220.528 us after the end; at most 16 of 16 frame buffers waiting
NOTE  11448.597 us: RATE mean dwell 2000.000 us, 524.3 Mb/s of bins over the dwell; last frame at most 1187.678 us and banks freed at most 1220.528 us after a boundary, 779.472 us before the next at least
- Verilator: $finish at 11ms; walltime 334.938 s; speed 43.761 us/s
```

The correctors fill both buffers of every channel soon after a boundary and
then wait for the link, which sends the 128 frames back to back. The first
frame leaves 38.8 us after the boundary, within the budget's turn of the
marker, the first width factors and the first segment. The banks are freed
3.9 us earlier than the budget's sum, which counts the worst turn. The event
FIFOs never hold more than the one word in flight, because the engines take
one event every 16 ns against one hit every 64 ns.

## Findings

* No loss. Nothing in this run calls for a change.
* The event FIFOs of `otdr_top.sv` have 32 entries (`DEPTH_LOG2` of 5),
  while the Rates and budgets chapter, Event FIFO depth, gives 16. Either
  is far above the high water of this run.
* The empty dwell 0 of a commit while stopped (a known issue) is there: 128
  frames of `+Inf` flagged `SATURATED` before the first dwell, which the
  checks leave out.

## Not checked

* Calibrated tables. No batch completes in 11 ms, so every frame is
  corrected with the default table and `DEAD_BINS` of 0.
* A stepping window, sync jitter and missing syncs. The window stays fixed
  and the sync is on time in every shot, so that the reflection stays in one
  bin.
* Forwarding between updates of one bin. The reflection bin is hit once a
  shot, 4 us apart.
* The depth of the reply FIFO. The host keeps one request outstanding, so
  its high water of 1 says nothing about a host that sends several.
* The figures of the monitors rest on internal names of `otdr_top`
  (`u_window[c].events`, `u_eth.pending`, `u_eth.reply_fifo`,
  `u_eth.command_fifo`, `boundary`, `freed_gray`). A rename breaks the build
  of `tb_rate`, which then fails rather than passing.

## Failures seen on purpose

The checks of `tb_rate` were seen to fail once each on planted inputs (one
dwell, outside the committed files):

| Planted | Failure reported |
|---|---|
| one reflection pulse of channel 3 removed from the stimulus | frame differs from the model at bin word 129; reflection bin 129 holds 374.000 counts, expected 375 |
| `DEFAULT_TABLE` counted as a loss flag | flags 0002 on every frame |
| `dwell_shots` of 499 in `scenario.txt` | 500 shots and 500 triggers, expected 499, on every frame |
| `dwells` of 2 in `scenario.txt` | dwell 2: 0 frames and 0 bytes of trace; 0 reflection bins on every channel |
