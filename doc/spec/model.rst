Bit-exact model
---------------

The model in ``model/otdr_model/`` is plain Python 3.11 with numpy. It follows
a hit from its edge at the pin to the trace frame: tap delays, thermometer
sampling, encoder and first sighting, calibration table, sync and window bin,
histogram, dwell snapshot and the frame. The corrector arithmetic is not
repeated here. The model calls the corrector's own bit-exact functions in
``otdr_model.corrector_fixed`` and fails if that module is missing. Times
are integer femtoseconds wherever the simulation line is compared with the
RTL, so a transition that meets a sampling instant exactly is decided the
same way in both.

=============== ==============================================================
Module          Contents
=============== ==============================================================
``delays``      Trellis figures, assumed spread, skew and corner, tap-delay files
``sdf``         SDF reader and carry-chain extraction from a routed design
``frontend``    sampling, majority encoder, first sighting
``calibration`` calibration oscillator, code density, table and default table
``datapath``    configuration, shot intervals, syncs, window bins, histograms
``frames``      dead-time sums, width factors, trace frames, double precision
``scenario``    expected outputs of the top-level testbench
``linearity``   DNL and INL run on the finest setting
=============== ==============================================================

Tap delays
~~~~~~~~~~

Until a routed design exists, the nominal chain is built from the speed-8
cell delays of the Trellis database. Each figure is a min:typ:max triple in
picoseconds, and we take the third value as the slow corner, since that is
the one nextpnr times with.

======================================== ===================== ================
Arc                                      Database entry        min:typ:max, ps
======================================== ===================== ================
carry in to carry out, one cell          SCCU2C FCI to FCO     50:53:56
carry in to sum 0                        SCCU2C FCI to F0      179:253:328
carry in to sum 1                        SCCU2C FCI to F1      257:303:349
switch input to carry out                SCCU2C A1 to FCO      144:249:355
switch input to its own sum              SCCU2C A1 to F1       153:166:180
sum to flip-flop                         slice_internal        22:27:31
LVDS input buffer                        PIO LVDS PAD to PADDI 437:437:437
======================================== ===================== ================

Carry between slices and between tiles runs on fixed connections
(``FCIB_SLICE`` from ``FCOA_SLICE``, ``FCI`` from ``HFIE0000`` of the
western tile). The database gives them no delay class and nextpnr writes
zero for them, so one cell costs exactly its FCI to FCO delay.

The nominal chain follows the delay line as written in ``rtl/tdc/``. The
switch is the second half of carry cell 0, whose LUT selects the pin or the
oscillator and whose carry out starts the chain. Tap 0 is that half's own
sum, and taps ``2k - 1`` and ``2k`` are the sums F0 and F1 of cell ``k``.
The model calls this the switch layout. It also has a carry layout, in which
taps ``2k`` and ``2k + 1`` are the sums of cell ``k + 1`` and every tap is a
carry sum, to show what the first tap costs.

At the slow corner the carry taps alternate 21 and 35 ps, but tap 0 leads
tap 1 by A1 to FCO plus FCI to F0 less A1 to F1, which is 503 ps (327 ps at
the fast corner). First sightings that reach only tap 0 therefore cover two
finest bins, so fine bin 0 of the 32 gets no tap on most chains at the slow
corner. Note also that the min column is not a scaled copy of the max
column. There, carry in to F1 (257 ps) is longer than one cell plus carry in
to F0 (229 ps), so every F1 tap is later than the next cell's F0 tap, which
is a bubble in every cell.

A routed design is read from the SDF that ``nextpnr-ecp5 --sdf`` writes
(``otdr_model.sdf``). nextpnr splits each CCU2C into two ``TRELLIS_COMB``
halves, ``<cell>$CCU2_COMB0`` and ``$CCU2_COMB1``. A chain is named by a
regular expression with the groups ``slice`` (the carry cell) and ``half``,
the half of tap 0 (1 for the switch layout) and a second expression for the
cell where the input path starts, the input buffer. Arrival times are
propagated from that cell along every INTERCONNECT and IOPATH, keeping the
longest. A tap is the arrival at the F output of its half plus the
INTERCONNECT from F to the flip-flop's DI, less the INTERCONNECT into that
flip-flop's CLK. The reader stops with an error on a missing chain cell, an
entry that matches no cell or drives nothing, a tap that the entry does not
reach, a sum output that drives no flip-flop or more than one, a flip-flop
without exactly one clock arc, a loop, an unknown TIMESCALE or unbalanced
parentheses. nextpnr
writes zero for every global clock arc and no pad delay for ``TRELLIS_IO``,
so the routed clock skew still has to come from the assumption below.

Both sources then get the same assumptions, each chain with its own random
draw (seed ``(1, N)`` for chain ``N``).

==================================== ======================================
Assumed                              Value
==================================== ======================================
fast corner                          0.65 times every slow-corner delay
tap-to-tap spread                    Gaussian, sigma 15 % of each tap width
clock skew per PLC tile (4 cells)    Gaussian, sigma 12 ps, plus 0.3 ps per
                                     tile along the strip
clock skew per flip-flop             Gaussian, sigma 4 ps
input buffer to the switch cell      1,200 ps
delay temperature coefficient        1,000 ppm/K
temperature drift                    1 K per calibration batch, linear
calibration oscillator               +25 ppm, drifting by +1 ppm over a
                                     batch, 50 % duty
==================================== ======================================

A flip-flop whose clock arrives late samples late, so its skew is
subtracted from its tap delay. With these figures every chain has one to
four bubbles. The drift scales every delay of a chain by the same factor at
the moment of sampling, and only the linearity run uses it, because the
simulation line has fixed delays.

The chain must cover one sampling period at the fast corner (DR-10).

=============================== =============== ==================== ==========
Corner                          Nominal length  Nine chains, assumed Last tap
=============================== =============== ==================== ==========
slow, max column                14.78 ns        14.69 to 15.02 ns    274
fast, 0.65 times max            9.61 ns         9.55 to 9.76 ns      428
0.65 times min, for comparison  8.40 ns         not run              486
=============================== =============== ==================== ==========

The last tap is the highest first-sighting tap code of a batch, so no batch
is flagged ``RANGE`` at either corner. If the fast corner were 0.65 times the
min column instead, a period would take 486 taps and ``RANGE`` would be set.

Front end
~~~~~~~~~

The input of a chain starts low and toggles at each pulse edge. At a
sampling edge ``T`` tap ``i`` holds the level at ``T - d_i``, counting a
transition at exactly that time as done. The encoder, its majority smoothing
and the first-sighting rule are those of the interface note, applied to the
chain's own sequence of samples. Only a sample with a transition in view can
hold an edge, so the model samples just those cycles and their
predecessors.

A detector chain is on its input for ``BLANK`` cycles before its first
accepted cycle. Every tap delay is below three sampling periods (the model
checks this), so an accepted sample and the one before it see the input
alone, and the model samples the pulse waveform directly. Calibration
batches and the linearity run use a lookup instead. With one transition in
view, the code depends only on how many taps have seen it, so the encoder
result is tabulated for each of the 513 positions among the sorted tap
delays. The tests check the lookup against the sampled chain.

Calibration
~~~~~~~~~~~

The calibration oscillator gives a rising and a falling edge per period at
the assumed offset and drift. A batch is the first 2^20 first sightings with
the chain on the oscillator, and the table, width counts and ``RANGE`` flag
follow the formula of the interface note for all three settings. The default
table has table id 0. A computed table gets an id from 1, which only the
model uses, because no batch completes in the testbench scenarios.

Data path
~~~~~~~~~

Each trigger is a shot. Its sync is the first sighting on the sync chain
inside the sync acceptance interval, and its fine bin comes from the sync
chain's table. A shot without one adds to ``MISSED_SYNC`` and is dropped with
its hits, which count nowhere else. Otherwise the shot counts in ``shots``
and in ``sync_count`` of its sync fine bin, and every accepted detector
sighting gets its window bin ``w`` from the interface formula. Bins 0 to
4,095 and the pre-roll bins ``-160`` to ``-1`` are counted in the histogram
of the dwell (index ``w + 160``), and every other accepted hit counts in
``OUTSIDE``. ``Config.problems`` lists a set that breaks the configuration
rule, ``(SYNC_GUARD + 1) B <= 160`` included, and a scenario with such a set
is not written.

With ``DARK_INTERVAL`` of 2 or more the lead-in and dark shots of the
interface note have no trigger and no sync, so they count neither in
``shots``, ``triggers`` nor ``MISSED_SYNC``. A detector sighting of a dark
shot in its dark interval adds to the channel's dark count, which holds at
2^32 - 1, and every other accepted sighting of an unlit shot counts in
``OUTSIDE``. The frames subtract the background that the channel's
``BACKGROUND_SOURCE`` selects, ``corrector_fixed.dark_background`` of the
dark count and dark shots or ``BACKGROUND``, through ``correct_window``, and
carry both words and ``dark_shots`` in the header of version 2.

The frames use the corrector's own model for the whole window,
``corrector_fixed.correct_window``, with the width factors from
``corrector_fixed.width_factors(H_B, sync_count, setting)``. As the corrector
defines it, the dead-time sum ``S`` of window bin ``w`` covers bins
``w - DEAD_BINS + 1`` to ``w - 1``, pre-roll included, a ``DEAD_BINS`` of 0
counts as 1, and factor ``w mod B`` applies to window bin ``w``. A segment
has ``SATURATED`` when one of its bins saturated.

The double-precision result of a bin is ``-ln(1 - N / L)`` with
``L = shots - S`` and the same ``S``, divided by the relative width
``sum_s p(s) H_B[(s - w) mod B] B / 2^20`` with ``p(s)`` the sync fine-bin
distribution of the dwell. It is ``+Inf`` whenever ``N >= L``, an empty bin
included, and ``+0.0`` in every bin of a dwell without shots, as the
interface note states. The sum and the widths are written
independently of the corrector's models, and tests check them against each
other.

The model settles these points, which the interface note leaves open:

* A window start steps by ``WIN_STEP`` after each dwell and returns to
  ``WIN_FIRST`` when the next start would pass ``WIN_LAST``, so ``WIN_LAST``
  itself is used.
* Dwell ``d`` holds shots ``d DWELL_SHOTS`` to ``(d + 1) DWELL_SHOTS - 1``,
  counted from the first trigger after ``run``, and no dwell is extended,
  unless the scenario gives the length of each dwell. A dwell longer than
  ``DWELL_SHOTS`` is then extended, its shot pattern goes on counting, and
  its frames carry ``EXTENDED``.
* ``HITS`` counts window and pre-roll hits, since both are written to the
  histogram.
* A frame carries epoch 1, ``table_id`` 0 and ``DEFAULT_TABLE`` until a batch
  completes. ``NO_CALIBRATION`` and ``DROPPED_EVENTS`` are clear.
* A ``COMMIT`` made while ``run`` is clear takes effect before the first
  trigger. The scheduler applies it by a boundary without shots, so an
  empty dwell 0 goes first, and dwell ``d`` of the scenario has the sequence
  number ``d + 1``. Dwell 0 ran under the reset values of the registers,
  which are the defaults of ``Config``, and ``stopped_dwell`` gives it, with
  zero triggers and shots.

Linearity figure
~~~~~~~~~~~~~~~~

The linearity figure follows the reference papers. The code density of a
batch gives each bin's width, and the DNL of bin ``m`` is its width over the
mean width minus one. The INL of bin ``m`` is the sum of the DNL of bins 0 to
``m`` ("Gray-Code TDC with Improved Linearity and Scalability for LiDAR
applications", section IV.B, equations (3) and (4)). The width correction
factor is ``WCF[m] = (DNL[m] + 1)^-1`` from the calibration batch
("128-channel high-linearity resolution-adjustable time-to-digital
converters for LiDAR applications: software predictions and hardware
implementations", section II.C, equations (3) and (4)). Both figures are
quoted peak to peak.

For each chain and corner on the finest setting (B = 32), a first batch of
2^20 hits builds the table. A second, independent set of 2^21 hits, from a
new oscillator phase and an offset 2 ppm (sigma) away, starts where the
first batch ended while the temperature keeps drifting. Its counts per bin,
multiplied by the first batch's WCF, give the corrected DNL and INL. The same
counts without the WCF give the uncorrected figures, which show the bin
boundaries alone, because the width correction cannot move a boundary. The
targets are the specification's, a corrected DNL of at most 0.1 LSB and INL
of at most 0.2 LSB on every chain. A run with fewer than 2^20 independent hits
prints its figures but judges nothing, and a judged run that misses exits
with status 1.

``PYTHONPATH=model python3 -m otdr_model.linearity`` runs all nine chains at
both corners from the Trellis figures in about half a minute, and
``--layout carry`` runs the carry layout.
``--fixed-factors`` takes the WCF from ``corrector_fixed`` instead of double
precision. For the routed design, ``--sdf FILE --chain-pattern REGEX
--entry-pattern REGEX`` reads the chains from the SDF, where ``{chain}`` in a
pattern stands for the chain number (braces of the expression itself are
doubled) and ``--first-half`` gives the half of tap 0. The assumptions can be varied with ``--width-sigma``,
``--tile-skew-ps``, ``--drift-ppm-per-k`` and ``--drift-k-per-batch``.

Testbench scenarios
~~~~~~~~~~~~~~~~~~~

``PYTHONPATH=model python3 -m otdr_model.scenario --out tests/cases/top``
writes one folder per scenario. The files are generated and must not be
edited. A test fails when the committed files differ from a fresh run, so
they have to be regenerated whenever the model or the corrector changes.

The clock ``clk_sample`` has a period of exactly 8,000 ps and its rising
edges fall on ``clk_ref`` rising edges. Shot 0 is the first trigger after
``run``, and every stimulus time is an offset from the ``clk_sample`` rising
edge at which ``trig_p`` of that shot rises. The testbench passes
``+tap_delays=<scenario folder>``. After the last shot it keeps driving one
sync pulse of ``tail_sync_width_ps`` at ``tail_sync_ps`` on every trigger and
no detector pulse, so that the counters stop changing. It compares every
frame whose sequence is at most ``dwells`` bit for bit, dwell 0 of the
commit included, and ignores later ones.
When all ``frames`` frames have arrived, it reads each counter once, because
they clear on read. The calibration oscillator may run at any phase, since a
scenario holds far fewer than 2^20 calibration hits.

In every file a line that starts with ``#`` is a comment, and fields are
separated by one space.

==================== ============================================================
File                 Lines
==================== ============================================================
``scenario.txt``     ``<key> <value>``: name, generator, corner, setting, bins,
                     trig_period, dwell_shots, dwells, shots, dark_interval,
                     epoch, frames, tail_sync_ps, tail_sync_width_ps,
                     clk_cal_period_fs, and where a scenario needs them
                     lengths, run_after_frames, preload_sequence,
                     preload_channel and preload_count (below)
``regs.txt``         ``<op> <address> <data> <mask> <name>``, the requests in
                     order, with address, data and mask as 8 hexadecimal digits
``stimulus.txt``     ``<shot> <input> <rise_ps> <width_ps>`` in decimal, input 0
                     to 7 for ``det_p``, 8 for ``sync_p``
``chain<N>.memh``    512 tap delays in femtoseconds, 8 hexadecimal digits
``frames.txt``       ``<sequence> <channel> <segment> <payload>``, the UDP payload
                     of 1,068 bytes as 2,136 hexadecimal digits
``counters.txt``     ``<name> <address> <value>``, address in hexadecimal and
                     value in decimal
``hits.txt``         ``<shot> <chain> <cycle> <tap> <fine> <window> <kind>``, every
                     first sighting inside an acceptance interval, for debugging
==================== ============================================================

A ``regs.txt`` line is one of three operations.

========= ==================================================================
Operation Meaning
========= ==================================================================
``open``  request with opcode 4 (open), address and data zero
``write`` request with opcode 2 (write) of ``data`` to ``address``
``poll``  read ``address`` until ``data & mask`` equals the data field
========= ==================================================================

Each request takes the next sequence number after the open's, with the epoch
that the open returned. The poll waits for ``STATUS.commit pending`` to clear
before ``CONTROL.arm`` and then ``CONTROL.run`` are set.

In ``hits.txt`` the cycle is counted from the shot's trigger cycle, and the
kind is ``sync``, ``sync_ignored`` (a later sync of the same shot),
``sync_unlit`` (a sync pulse in a lead-in or dark shot), ``hit``, ``preroll``,
``dark`` or ``outside``. The window is 0 for syncs. For a hit of an unlit
shot it is the bin that a sync of fine bin 0 in cycle ``S_k`` would give.
A shot's trigger cycle is ``TRIG_PERIOD`` cycles after the one before, lit
or not, and the testbench plays a scenario on that grid.

The scenario ``default_table`` runs three dwells of 300 triggers at a
``TRIG_PERIOD`` of 750 cycles on the finest setting with every channel on
the default table. A dwell lasts 1.8 ms, longer than the bank busy time, so
no dwell is extended, and the run takes about 6.6 ms of simulated time
including the last frames. The delays are the fast-corner Trellis chains
of the switch layout with seed 11.

=============================== ===============================================
Feature                         Where
=============================== ===============================================
sync delay and jitter           59,300 ps (7.41 cycles), Gaussian jitter of
                                250 ps clipped at 700 ps, fine bins 11 to 17
missing syncs                   2 % of the shots at random, and shots 17, 150
                                and 151
sync outside its interval       shot 420 early, shot 421 late
second sync in one shot         shot 77
sync one cycle late             shot 500, inside the guard
window steps and wraps          every channel, own first, last and step
pre-roll hits                   channel 0, every tenth shot
bins 0 and 4,095                channel 0, every 25th shot
connector reflection            channel 2, six hits 64 ns apart from bin 1,500
                                on every shot, ``DEAD_BINS`` 0
dead time over the whole window channel 3, ``DEAD_BINS`` 8,191, at most one hit
                                per shot
``N = L - 1``                   channel 6, bin 1,000 on every shot but shot 123
                                of each dwell
saturating bin                  channel 7, bin 3,000 on every shot, and the
                                bins in its dead-time shadow
random hits                     every channel, 1.2 per shot on average, at least
                                64 ns apart, 1.5 to 5 ns wide, some outside the
                                acceptance interval
=============================== ===============================================

The scenario ``late_sync`` (DR-23) runs two dwells of 300 triggers at the
same period with ``SYNC_GUARD`` 4. Its syncs are first sighted on time, one
cycle late and three cycles late, by shot number modulo 4 (0, 1, 1, 3). Every
channel aims one hit of each shot at the last 40 window bins and one at the
pre-roll and the first 32 bins, except in one shot of six for each, so that
random hits (0.8 per shot) also reach the cycles next to both ends of the
gate. 1,569 of its hits are first sighted after the cycle at which a gate
ending one cycle after the window would close. Every 50th shot has its sync
one cycle before ``SYNC_LAG`` and every 50th from shot 25 one cycle past the
guard, and both are missed. Shot 61 has a second sync. Channel 4 has its
window start at the largest ``WIN_LAST`` that the configuration rule allows
(482 cycles), and the channels have ``RTT`` from 0 to 20 and ``DEAD_BINS``
from 0 to 256.

The scenario ``deep_preroll`` (DR-39) runs two dwells of 300 triggers at the
same period with ``SYNC_GUARD`` 4. Its syncs are first sighted 0, 1, 2 and 3
cycles late, by shot number modulo 4. In one shot of three each channel has
a hit in the gate's first cycle, spread over the 32 bins of that cycle, so
the hits of late syncs reach bin -146. In another shot of three it has a hit
in window bins 0 to 15. Channels 0 to 3 and 5 to 7 have ``DEAD_BINS`` of 64,
100, 161, 256, 162, 1,000 and 130, so the dead-time sums of their first
window bins take in those early hits, and channel 4 has 32 as a control.
Hits past bin 4,095 in the guard cycles are the only ones counted in
``OUTSIDE``. Every 100th shot from shot 50 has its sync past the guard, and
shot 61 has a second sync. The scenario's check fails unless every hit of
the gate's first cycle is a pre-roll hit, each lateness has hits before bin
-32, and each channel with ``DEAD_BINS`` above 32 has a counted window bin
whose dead-time sum reaches one of them.

The scenarios ``dark_rate``, ``dark_rate_change`` and ``dark_override`` run
three dwells of 300 shots at the same period with the measured background
on every channel. Each channel has its own dark rate, 0.5 to 2 hits per
microsecond, from a Poisson process with a non-paralyzable dead time of
64 ns across the whole gate and three cycles either side, in lit and unlit
shots alike. The mean dark count of a dwell is therefore
``n LEN 8 ns r / (1 + r 64 ns)`` at rate r. Counted over the lit shots, each
channel has a reflection in three shots of four and a return in five of six,
so both bins pass 100 counts. Every eighth pair of unlit shots has a sync
pulse, which must be ignored, and shot 41 has a second sync. The scenarios
differ as follows.

==================== =============================================================
Scenario             Settings
==================== =============================================================
``dark_rate``        B = 32, ``DARK_INTERVAL`` 2, so 150 lit, 75 lead-in and 75
                     dark shots a dwell
``dark_rate_change`` B = 16, ``DARK_INTERVAL`` 3, so 226 lit and 37 dark shots a
                     dwell (300 is not a multiple of 8), and the dark rates of
                     the three dwells are 1, 3 and 0.25 times those of
                     ``dark_rate``
``dark_override``    the stimulus of ``dark_rate``, with ``BACKGROUND_SOURCE`` 0
                     on channels 0 to 5 and 7, whose ``BACKGROUND`` is 2.5e-4,
                     1e-3, 6e-3, 0.02, 0.5, 3.0 and +0.0, and the measured
                     background on channel 6
==================== =============================================================

Their check fails unless every dwell has the triggers and dark shots of the
pattern, every dark count lies within four standard deviations of its mean,
in each dwell and over the run, the dark count of every channel changes
where the rate does, and the hits include dark, pre-roll and ignored syncs
and hits of unlit shots counted in ``OUTSIDE``.

Four more scenarios use the same stimulus.

``dark_afterpulse_2`` and ``dark_afterpulse_3`` (DR-44) run three dwells of
500 shots at a ``TRIG_PERIOD`` of 400 cycles (3.2 us) with ``DARK_INTERVAL``
2 and 3, dark rates of 0.02 to 0.06 hits per microsecond, and a detector
that afterpulses. Every reflection and return of a lit shot is followed by
a Poisson number of afterpulses with mean P = 0.6, each delayed by an
exponential time with tau = 1.5 us and placed in whichever shot it falls,
lit or not, at least 64 ns from any other pulse of that shot. A return at
``t_p`` leaves ``A(t) = P (delta / tau) exp(-t / tau)`` per nominal bin
(corrector chapter, Carry-over from lit shots), so a dark interval
``[t1, t2)`` expects ``P (exp(-(t1 - t_p) / tau) - exp(-(t2 - t_p) / tau))``
afterpulses from it. Summed over the returns of every earlier lit shot this
is the carry-over bound A of the run. The check recovers each dwell's dark
count from ``measured`` and ``dark_shots`` and requires the count of every
channel over the run, and the sum over the channels, to lie within
``[mu - 4 sqrt(mu), mu + A + 4 sqrt(mu + A)]``, with mu the mean of the set
rate. It also requires that a lead-in shot emitting the afterpulses of the
lit shot before it would put the sum's mean four standard deviations above
that limit. The model test runs exactly that stimulus and the check must
fail.

===================== ========= ============ =============== ===============
Scenario              Dark hits Rate mean mu Lead-in bound A Without lead-in
===================== ========= ============ =============== ===============
``dark_afterpulse_2`` 131       103.4        37.1            330.3
``dark_afterpulse_3`` 72        51.3         18.8            165.3
===================== ========= ============ =============== ===============

``dark_extended`` runs dwells of 150 shots at 406 cycles with
``DARK_INTERVAL`` 3, and ``scenario.txt`` gives their lengths (150, 381 and
381 shots) and ``run_after_frames`` 128. The testbench then sets
``CONTROL.arm`` and ``CONTROL.run`` only once the 128 frames of dwell 0 are
in, so dwell 1 ends on time, while dwells 2 and 3 run on until the bank of
the dwell before is free. The lengths are those that the head gives. With
a period of 400 cycles its banks were free 1,235.9 us after the boundary,
and 406 cycles put that about half a period ahead of a boundary point. Its
check requires the triggers, dark shots and ``EXTENDED`` of each dwell's
length, dark counts within four standard deviations, and dark hits of every
channel in the extension. ``EXTENDED_DWELLS`` in ``counters.txt`` counts the
extended dwells and the dwell after the last one, which is extended before
the testbench reads the counters.

``dark_overflow`` has the hits of ``dark_rate``, and ``scenario.txt`` names a
preload: the testbench deposits ``preload_count`` (2^32 - 21) into the
dark counter of channel ``preload_channel`` (5) 4 ns after the trigger of
the first shot of dwell ``preload_sequence`` (2). That shot is lit, so no
dark hit is lost. The model starts that dwell's count at the same value.
The first 20 of its 35 dark hits take the count to 2^32 - 1, where it holds
through the other 15, and the next dwell counts from zero. Only that
channel's frames of that dwell carry ``DARK_OVERFLOW``.

Tests
~~~~~

``python3 -m pytest -q model/tests`` runs the model's tests in about 20 s.
The SDF tests route a toy chain of 16 carry cells behind a switch cell, built
like the delay line, with the installed Yosys and nextpnr
(``model/tests/toy_chain/``) into ``build/model/toy/``, and fail if either
tool is missing.

======================== =======================================================
File                     Checks
======================== =======================================================
``test_encoder``         hand-made codes with bubbles, both ends of the chain
``test_first_sighting``  every phase of a period and every picosecond of the
                         last 1.6 ns before an edge is counted once, and the code
                         density spans one period (DR-02), lookup against the
                         sampled chain
``test_fine_time``       window bin against the true hit-to-sync delay over two
                         periods with calibrated tables (DR-01)
``test_delays``          both layouts against the database figures, corners,
                         tap-delay files and their errors
``test_table``           bins and width counts of a hand-checked histogram,
                         ``RANGE``, table word, default table
``test_window``          bins -32, -1, 0, 1, 4,094 and 4,095 are gated with a
                         jittering, non-integer sync delay (DR-09), and bins
                         -32, -1, 0, 4,064, 4,094 and 4,095 with syncs one and
                         three cycles late (DR-23), the detector interval is
                         exactly the union of the cycles that the windows of
                         all accepted syncs need, syncs before ``SYNC_LAG`` and
                         past the guard are missed, hits in the gate's first
                         cycle are pre-roll hits in the dead-time sum with
                         syncs on time, one and three cycles late, and the
                         earliest accepted bin is ``-(G + 1) B + 1`` at the
                         largest ``SYNC_GUARD`` of each setting (DR-39),
                         flat input stays flat after the width correction in
                         double precision and in ``corrector_fixed`` (DR-04)
``test_sdf``             routed toy chain against the database figures and the
                         nominal chain, a hand-checked file with two paths and
                         clock arcs, broken and malformed files
``test_frames``          header bytes, ``SATURATED``, dead-time sums, corrector
                         interface, fixed point within 0.5 % of double precision,
                         a dwell without shots (zero bins, ``NO_SHOTS``, both
                         backgrounds), the used and measured background and
                         ``MEASURED_BG``, ``DARK_OVERFLOW`` at 2^32 - 1, a zero
                         background giving the bins of ``correct_bin``
``test_dark_shots``      shot pattern at k = 2, 3 and 15, the configuration rule of
                         ``DARK_INTERVAL``, ``BACKGROUND`` and ``BACKGROUND_SOURCE``,
                         dark hits in the first and last cycle of the dark
                         interval and one either side, hits of a lead-in shot,
                         syncs in unlit shots, the saturating dark count, the
                         pattern restarting with each dwell
``test_scenario``        committed files are current, frame headers, dwell 0 of
                         the stopped commit, special bins, counters, fixed
                         against double precision, late syncs fill the end of
                         the window, the release 1.0 frames of the first three
                         scenarios rebuilt from version 2 (digests of the
                         version 1 files), ``measured`` from the dark hits of
                         ``hits.txt``, the judging rule above 100 counts, each
                         dwell's own rate, the host value of ``dark_override``
                         against ``dark_rate``, the carry-over judgement of
                         the afterpulse scenarios and its failure when the
                         lead-in shot carries afterpulses, ``dark_shots`` and
                         ``measured`` of extended dwells over their whole
                         length, ``DARK_OVERFLOW`` on the preloaded channel
                         only
``test_linearity``       hand-made DNL and INL, the smoke run prints its figures,
                         a judged run passes, a run with 40 K of drift misses
======================== =======================================================

``python3 model/tests/plant_frame_faults.py`` plants 21 faults of the frames,
the dark shots and the dark scenarios in copies of the model, one at a time,
and fails unless each makes its check fail. Among them are the dark
interval one cycle early, a lead-in shot taken as a dark shot, the pattern
counted over the run instead of the dwell, the measured background used
whatever the source, ``dark_shots`` left out of the header, and 2^-24
subtracted from the bins of a zero background. A dark count carried into
the next dwell is caught by the scenario's own check, and with that check
taken out by ``test_scenario``. All 21 are caught.
