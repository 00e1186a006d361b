# Place and route at 55bb333: the scheduler's clears as flops of their own

55bb333 took three paths of the fifth release 1.1 run out of the
scheduler (`runs/release-1.1-fifth.md`): the dwell counters' clear
(`rst`, `restart` or `boundary_next`) and `taking`'s clear (`rst`, the
`clk_hist` reset or `commit_next`) became flops of their own, registered
from the same terms a cycle early, and the dark-shot pattern was
registered twice before the kind decode. Scheduler benches passed (42)
and the scheduler alone closed at 223.86 MHz out of context (seed 1,
against 167).

`make pnr` ran in a fresh clone beside the sixth release run. Four of the
eight seeds had routed when the result was judged, and the other four
were stopped.

| Seed | nextpnr `clk_sample` (MHz) | Worst `clk_sample` setup with the estimate (ns) | Path |
|---|---:|---:|---|
| field 1 | 125.85 | 9.111 | hit window 4, the event FIFO's synchronized read pointer into the FIFO's write enables, 6 levels |
| field 2 | 94.38 | 10.595 | `discard` through two LUTs by the scheduler into its own enable |
| golden 1 | 110.11 | 9.051 | `discard` into `extended_event`'s clear; `at_boundary` into the new clear flop's input, 3 levels, 8.287 |
| golden 3 | 129.92 | 7.560 | met (a hit window's `counted_outside` into its count's enable) |

The change made the scheduler worse. `taking`, with a clear that no other
flop shared, and `discard`, with an enable of its own, were legalised 85
to 100 columns from the scheduler (field seed 2: `discard` at X113/Y8,
`taking` at X122/Y33, the scheduler's other flops near X25/Y35). With
`taking` out of the shared process, `discard`'s enable logic was placed
by the scheduler, so `discard`'s output crossed the die and came back.
The new clear flop took the boundary decision's terms, three levels from
`at_boundary`.

At ff75b03 `taking` and `discard` also lay far from the scheduler on
most seeds (golden seed 3: X112/Y3 and X98/Y7), but on no failing path,
because their enable logic sat beside them.

## What followed

- 55bb333 is taken back (10a412f), so main's RTL is that of the sixth
  release run.
- For a later run: `discard`, `taking` and `extended_event` as flop
  instances that take their next values through LUTs, with no enable or
  clear, as `calibration_seen` is since 2c61774, so that legalisation can
  put them anywhere and the placer keeps them by their logic.
