Corrector
---------

The corrector turns one channel's finished dwell into 4,096 binary32 rates
(mean detections per shot) corrected for dead time, pile-up and bin width.
It runs in ``clk_hist``. When the engine signals ``dwell_ready`` we take the
dwell's shots, setting and dead time from the snapshot, wait until the shared
width-factor engine has written the B width factors into our factor memory,
read the pre-roll bins that bin 0's dead time reaches to seed the running
sum, and then read the idle bank one bin per cycle, 256 bins per
frame-buffer segment. A segment starts only while we hold a credit for a
free buffer. When all 16 segments have been published and both credits have
come back, we pulse ``dwell_done``.

The eight correctors, the one width-factor engine and the one copy of the
sync snapshot form ``corrector_array`` (see Shared width-factor engine). The
RTL is in ``rtl/corrector/``. The bit-exact model is
``model/otdr_model/corrector_fixed.py`` and the double-precision reference is
``model/otdr_model/corrector_reference.py``.

Ports
~~~~~

These are the ports of one corrector. All are in ``clk_hist``. The snapshot
inputs come from ``clk_sample`` storage that does not change between the
dwell boundary and ``dwell_done``.

====================== ===== ==================================================
Port                   Dir   Meaning
====================== ===== ==================================================
``clk``, ``rst``       in    ``clk_hist`` and its reset
``dwell_ready``        in    pulse from the engine, the idle bank holds a dwell
``dwell_done``         out   pulse, the idle bank may be cleared
``read_addr_a[12:0]``  out   window bin w, signed, -160 to 4,095
``read_addr_b[12:0]``  out   bin w - D + 1, or a window bin whose data is
                             dropped (see Running sum)
``read_data_a[31:0]``  in    count, one cycle after the address
``read_data_b[31:0]``  in    count, one cycle after the address
``snap_shots[31:0]``   in    ``shots`` of the dwell
``snap_setting[1:0]``  in    ``setting`` of the dwell
``snap_dead_bins``     in    ``dead_bins`` of the channel, 13 bits
``factors_waiting``    out   high in the FACTORS phase, until ``factors_done``
``factor_we``          in    write of the factor memory, from the engine
``factor_addr[4:0]``   in    k of the factor written
``factor_data[21:0]``  in    F[k] as ``{exponent, mantissa without its
                             leading one}``
``factors_done``       in    pulse after the write of F[B - 1] and the
                             background words
``stage_request``      out   asks for the background stage, one cycle before
                             a segment start
``stage_grant``        in    one-cycle pulse, the segment starts in that cycle
``word_next``          out   a result enters the word register on the next edge
``word_valid``         out   the word register holds a result
``word_buffer``        out   frame buffer of the word, 0 without a result
``word_data[31:0]``    out   binary32 result before the subtraction, 0 without
                             a result
``word_subtract``      out   the word belongs to a dwell with shots
``buffer_full[1:0]``   out   toggles when a buffer is published
``buffer_meta[1:0]``   out   per buffer ``{segment[3:0], saturated}``, held
                             from publication to the next publication
``buffer_free[1:0]``   in    toggles from the packetizer, credit returned
====================== ===== ==================================================

The snapshot fields are sampled on the ``dwell_ready`` edge and kept inside.

Running sum
~~~~~~~~~~~

With D = ``DEAD_BINS`` (D = 0 counts as 1), the running sum of window bin w is

``S(w) = N(w - D + 1) + ... + N(w - 1)``

over existing bins only: the pre-roll bins -160 to -1 are included and
nothing before -160 exists. A hit in bin j leaves the detector dead for bins
j + 1 to j + D - 1, which is why D - 1 bins are summed. When D - 1 covers
everything before w, S(w) is the sum of all prior bins.

Port A reads w from w0 = max(-160, 1 - D) to 4,095, so the seed reads only
the pre-roll bins in S(0), and none at all for D = 1. Port B reads w - D + 1
in the same cycle. Its data is used from w = 0 on, and only for bins at or
above -160, because the engine aliases addresses below -160. Otherwise it is
replaced by zero, and port B reads the window bin w mod 4,096 instead, so
the two ports never address the pre-roll in the same cycle. The sum is
updated as ``S(w + 1) = S(w) + N(w) - N(w - D + 1)`` with that substitution,
which makes the seed the sum of bins w0 to -1, that is S(0). The difference
is formed one stage earlier, so the feedback loop is a single 45-bit adder.
Issue stops only at a segment boundary without a credit, and then the read
addresses and the sum stand still together.

Arithmetic
~~~~~~~~~~

For each bin, with L = shots - S and N its count:

* A dwell with no shots gives +0.0 in every bin and never sets
  ``SATURATED``, whatever the counts. Its frames carry ``NO_SHOTS`` from the
  snapshot instead.
* Otherwise N >= L, which includes L <= 0, gives +Inf (``0x7F800000``) and
  sets the segment's ``SATURATED`` flag. A bin with no live shot saturates
  even with no counts, because it carries no information.
* Otherwise N = 0 gives +0.0.
* Otherwise lambda = -ln(1 - x) with x = N / L, and the result is
  lambda F / 2^15 with F the width factor of w mod B.

L - N is formed exactly in integers. We split the range at x = 1/2, which is
``2N < L`` in integers, so that both halves have one reciprocal of L:

* Series half, x < 1/2. lambda = x g(x) with
  g(x) = -ln(1 - x) / x = 1 + x/2 + x^2/3 + ..., evaluated as
  x + x (g(x) - 1) so that x itself keeps its full precision. There is no
  difference of logarithms here, so no cancellation.
* Logarithm half, x >= 1/2. y = (L - N) / L = m 2^-e with 1 <= m < 2 and
  lambda = e ln 2 - ln m >= ln 2. This is the logarithm of the exact integer
  ratio, and it stays accurate up to N = L - 1 (DR-08).

Both halves take q = numerator / L with numerator N or L - N. The fixed-point
steps are:

===================== ==========================================================
Quantity              Format
===================== ==========================================================
L mantissa            1.24, truncated; reciprocal index bits 23:19, t bits 18:1
numerator mantissa    1.17, truncated
1 / m of L            a0 - t (a1 - a2 t) on 32 segments of [1, 2), 26 fraction
                      bits, rounded half up to 0.18 and clamped to
                      [2^17, 2^18 - 1]
quotient              18 x 18-bit product, normalized to 1.35
x for the table       quotient bits 34:17 times 2^(17 - k) with k = -1 - exponent
                      (zero for k > 17), shifted right by 12, with the leading
                      one 2^(23 - k) added (none for k > 23), clamped below 1/2.
                      This is x with 24 fraction bits less the quotient bits
                      below 17, under 2^-20. Index bits 22:19, t bits 18:1
g(x)                  a0 + t (a1 + a2 t) on 16 segments of [0, 1/2), 25 fraction
                      bits, g(0) rounds to at least one
ln m                  a0 + t (a1 - a2 t) on 16 segments of [1, 2), 25 fraction
                      bits; index bits 23:20, t bits 19:2 of the 1.24 mantissa
e ln 2                e x 181,705 (ln 2 in 18 bits) shifted to 25 fraction bits,
                      less e x 80, which is ln 2 to 25 fraction bits
lambda                fixed point with 25 fraction bits, rounded half up to an
                      18-bit mantissa
F                     integer, normalized to an 18-bit mantissa without loss
result                18 x 18-bit product, truncated toward zero to binary32
===================== ==========================================================

The three tables are quadratics through the Chebyshev nodes of each segment,
computed in 50-digit decimal arithmetic and rounded half to even, so every
platform builds the same integers. Coefficients are a0, a1 and a2 at 26, 22
and 27 fraction bits for the reciprocal and 25, 21 and 26 for g and ln. With
t at 18 fraction bits, a2 t is shifted right by 23 and t (a1 +/- a2 t) by 14.
``scripts/gen_corrector_tables.py`` writes ``corrector_tables.sv`` from the
model, and ``--check`` fails when the committed file differs.

The eight multipliers are used as follows: two for the reciprocal, one for
the quotient, one to shift x into fixed point (a one-hot multiplicand, far
cheaper in LUTs than a barrel shifter), two for g or ln, one for x (g - 1) or
e ln 2, and one for the width scaling. Every multiplier takes registered
operands. The products a2 t of the two quadratics go into their 18-bit
adders, and the width product into the packing of the result, without a
register of their own, so the datapath has 16 pipeline stages. A bin
reaches its frame buffer 21 cycles after its read address is issued.

Error budget
~~~~~~~~~~~~

Relative to the double-precision result -log1p(-N/L) F / 2^15 with the same F,
the worst contributions are:

============================== ======================================
Step                           Worst relative error
============================== ======================================
L mantissa                     2^-24
numerator mantissa             2^-17 (7.6e-6)
reciprocal table               2.1e-6
reciprocal rounding            2^-18 (3.8e-6)
x for the table (series half)  1.2e-6
g table (series half)          2.7e-6
ln table (logarithm half)      3.8e-6 (2.6e-6 absolute, lambda >= ln 2)
ln 2 constant                  below 1e-7
lambda rounding                2^-18 (3.8e-6)
binary32 truncation            2^-23
============================== ======================================

The largest error found is 2.01e-5, at N = 135,272,435, L = 283,027,580 and
F = 21,762, in searches over 13,000,000 random bins and the dense sweeps of
the model tests. That is 249 times inside the specification's 0.5 %. At the named extremes we
found 1.2e-6 (L = 100,000, N = 99,999), 1.2e-8 (L = 2^32 - 1, N = 101) and
2.1e-6 (L = 2^32 - 1, N = L - 1). The model tests hold the design to 3e-5 over
N from 101 to L - 1 and L from 101 to 2^32 - 1.

We ran the same search again with a background subtracted from every bin,
at commit 3c14a00. ``otdr_model.background_search`` draws 13,000,000
random bins as the model test's random sample does, adds the dense sweeps
at F = 2^15 and the worst bin above with b* from 0.5 r* to 1.001 r*, and
judges each by the rule of Background subtraction (Judging against double
precision). In 10 % of the bins b* is zero, in 60 % it is up to 0.95 r*,
in 10 % it is 1.05 r* to 3 r*, and in the remaining 20 % it lies within
2 % of r*, so that d* runs through zero there. Half of the backgrounds are
host values and about half come through the estimate from a dark count of at
least 1,024. The run takes 200 s to 270 s in three processes and is not
part of CI:

``PYTHONPATH=model python3 -m otdr_model.background_search --jobs 3``

====================================================== ==================
Result                                                 Value
====================================================== ==================
bins judged                                            13,228,004
bins where the inequality does not hold                798,027
worst error where 0.5 % is promised                    2.69e-3 of d*
known-limit misses                                     62,029
worst known-limit miss                                 71 times d*
largest error against the first-order bound            0.71 of the bound
failures                                               0
====================================================== ==================

The worst promised bin has ``|d*|`` at 0.63 % of r*, just above the limit
(N = 562,937,527, L = 1,365,116,524, F = 11,819). The worst known-limit
miss has d* = -1.4e-7 against r* = 6.46, where the error of r alone is
larger than d*. Every known-limit miss stays within the first-order bound.

The worst error of r itself in this run is 2.12e-5, at N = 33,560,051,
L = 67,120,234 and F = 32,768, the same bin that comes closest to the
first-order bound. It is above the 2.01e-5 of the earlier searches and
still inside the 3e-5 that the model tests hold.

Background subtraction
~~~~~~~~~~~~~~~~~~~~~~

The next release subtracts the detector's dark-count background from the
corrected bins. The scheduler holds the laser trigger off in two shots of
every 2^k (``DARK_INTERVAL`` = k), a lead-in shot followed by a dark shot,
and opens the gates as usual. Each hit window counts the hits of the dark
shot that fall in a stretch of the gate as long as the window, and keeps
every hit of both unlit shots out of the histogram. When the width-factor
engine serves a channel, it turns that count into a background rate b in
the corrector's output unit, or takes the host's value from ``BACKGROUND``
when ``BACKGROUND_SOURCE`` selects it. One background stage in
``corrector_array``, shared by the eight correctors, then subtracts b from
each finite result of a dwell with shots on its way to the frame buffer.
Every frame header carries the b that was subtracted, the measured
estimate and the dwell's dark shots. With the reset values
(``DARK_INTERVAL`` 0, ``BACKGROUND`` +0.0, ``BACKGROUND_SOURCE`` 0) the bins
are bit for bit those of release 1.0, and only the header has grown.

The registers, the shot pattern, the dark interval and the header are in
the interface note.

Dark shots
^^^^^^^^^^

In a lead-in or dark shot:

* ``trig_p`` stays low, and the gates, switch selects, ``shot_start`` and
  ``sync_close`` follow their usual timing with ``S_k = T_k + SYNC_LAG``;
* the sync tracker accepts no sync, and the shot counts neither in
  ``shots`` nor in ``MISSED_SYNC``;
* a hit of the dark shot that is first sighted in the dark interval adds
  one to the channel's dark count C;
* every other hit counts in ``OUTSIDE``, and nothing of the shot enters
  the event FIFO.

The scheduler gives the kind of every shot in ``shot_kind`` and its S_k in
``shot_reference``, both valid with ``shot_start`` (Control, Dwells). The
sync tracker hands them on with its decision as ``sync_kind`` and
``sync_coarse`` (TDC channel, Sync tracker). An unlit shot and a lit shot
whose sync was missed both have ``sync_found`` low, and only ``sync_kind``
tells them apart.

A first sighting in cycle c places the hit in ``(c - 1, c]`` sampling
periods, so the dark interval is LEN cycles of 8 ns, or LEN B = 4,096
nominal bins, whatever the calibration table says. For a sync in cycle
S_k, a hit first sighted in cycle ``S_k + WS + j`` lies at window bin
``j B - b_hit + b_sync``. The interval takes j from 1 to LEN, which is
window bins ``b_sync + 1`` to ``b_sync + 4,096``. It therefore starts 1 to B
fine bins after the start of window bin 0, clear of the settling time that
``RTT`` keeps ahead of bin 0, and ends as far after bin 4,095, still inside
the gate because ``SYNC_GUARD`` is at least 1. The detector sees the same
gate timing as it does for the window bins.

The scheduler counts the dark shots n of the dwell, and C is latched with
the marker at the commit, when no hit of the dwell is in flight. Both go
into the dwell snapshot, so the estimate for a dwell is made from that
dwell alone and is complete before its corrector starts.

C counts up to 2^32 - 1 and then holds. At the peak rate of one hit in
eight cycles a B = 8 interval takes 64 hits a shot, so a dwell of 2^26
dark shots can reach that, and an extension has no length limit. The
engine marks a count of 2^32 - 1 with an overflow bit beside the measured
word, and the frames of the dwell carry ``DARK_OVERFLOW``. Their
``measured`` is then a lower bound.

Carry-over from lit shots
^^^^^^^^^^^^^^^^^^^^^^^^^

Afterpulses of strong returns, and returns from fiber beyond the range of
one period, reach the next shot. Let A be that carry-over per nominal bin
one period after a lit shot. A dark shot that followed a lit shot directly
would count all of A as background, while a lit bin sees it only when its
shot follows a lit shot, which is ``(2^k - 2) / (2^k - 1)`` of the lit shots
with one unlit shot in 2^k. The estimate would be high by ``A / (2^k - 1)``
against the floor of the lit bins (all of A at k = 1), and by A against the
dark counts that we mean to remove.

The lead-in shot keeps the lit shots away from the dark shot. The dark
shot sees only what the lit shot two periods earlier leaves. For an
afterpulse tail that decays as ``exp(-t / tau)`` with a total afterpulse
probability P, a return of R detections per shot leaves
``A(t) = R P (delta / tau) exp(-t / tau)`` per nominal bin of width delta
at a delay t, so the bias of the estimate falls from ``A(T)`` to
``A(2 T)``, with T = ``TRIG_PERIOD``. It stays below 1 % of b while

``2 T >= tau ln(100 R P delta / (tau b))``

With assumed figures (R = 0.1, P = 5 %, tau = 1 us) at B = 32, the shortest
period of 2.144 us and the assumed b below, A(T) would be 5.9 % of b and
A(2 T) is 0.7 %. At the reset period of 100 us both are negligible. The
lit trace keeps its own carry-over, which belongs to the light and not to
the background. Light that returns more than two periods late reaches the
dark shot as well, but it also puts ghosts into the lit trace, so the host
must keep the whole fiber within the range of one period in any case.

The lead-in shot costs a further 2^-k of the shots and one compare in the
scheduler's decode, and it needs k of at least 2. A host that runs at a
period shorter than the bound can measure b in dwells with a long period
and write it to ``BACKGROUND``. Dark counts per nominal bin do not depend
on the period while the carry-over does, so a ``measured`` that changes
with the period shows carry-over.

Choice of scheme
^^^^^^^^^^^^^^^^

We compared dark shots with a background segment of window bins beyond the
fiber end. The window steps along the fiber, so such bins exist only in the
dwells whose window reaches the end. For the others the segment needs a
second gate per shot, placed after the last return.

========================== ============================== ================================
Aspect                     Dark shots, two in 2^k unlit   Segment beyond the fiber end
========================== ============================== ================================
block RAM                  none                           none if counted, 8 more per
                                                          histogram bank if binned
logic outside the array    shot decode and marking, one   second gate interval per channel
                           saturating 32-bit counter per  (offset register, compares and
                           channel, about 550 LUT4        configuration rule), the same
                           equivalents                    counters, about 750
shots                      2^(1-k) of them give no        none, but every period must
                           trace, trace noise up by       also hold the second gate
                           ``1 / sqrt(1 - 2^(1-k))``      and its settling time
dead time in the estimate  below ``(D - 1) b``, see       the same, plus the shadow of
                           Estimate                       the end reflection
afterpulsing               what the lit shot two periods  the tail of the end reflection
                           earlier leaves, see Carry-over and of the whole trace, an
                           from lit shots                 upward bias
gate settling              same gate edge and offset as   a second gate edge with its own
                           the window bins                transient
estimate ready             at the commit, before the      the same for a second gate, only
                           corrector starts               after a pre-pass over the bank
                                                          for window bins
========================== ============================== ================================

We chose the dark shots. They measure the detector with the same gate and no
light in every dwell, whatever the window position, and need counters only.
Their cost is a fraction of the shots, which the host sets, while a
segment after the fiber end reads the afterpulses of the end reflection as
background and over-subtracts it from the whole trace.

Estimate
^^^^^^^^

The corrector's result is the mean detections per shot in a bin of nominal
width (8 ns / B), since the width factor removes the bin's own width. Dark
counts are uniform in time, so a bin of relative width W collects W times
the background and its factor returns it to b. The background in the output
unit is therefore one number for all 4,096 bins:

``b = C / (4,096 n)``

rounded toward zero to binary32, and +0.0 when C or n is zero. F[k] does not
enter it, and neither does the calibration table, because the dark interval
is counted in whole cycles.

The engine computes b after F[B - 1] with its divider. It loads C and n into
the divider's operand registers and shifts each left by one bit a cycle
until its leading one is at the top, both at once, at most 31 cycles. It
then takes 25 quotient bits in 25 cycles, forms the exponent from the two
shift counts, and writes the measured b with its overflow bit and the b to
be used (measured, or ``BACKGROUND`` of the dwell) into the background
memory, 16 words of 33 bits in LUT RAM. That is at most 64 cycles with the
select of C and the two writes. The engine then pulses ``factors_done``,
which until now came with the write of F[B - 1]. No 32-bit normalizer is
built, because the shift by one is a multiplexer on each operand register.

The count is not corrected for dead time. A dark bin is dead when the
detector fired in the D - 1 bins before it, inside the interval or in the
gate ahead of it, so the mean of C falls short of ``4,096 n b`` by a
fraction delta_D with ``0 <= delta_D < (D - 1) b``, D = ``DEAD_BINS``.
Pile-up within one bin is part of the same bound, because a bin counts at
most one detection. At the assumed rate below the bound is 6.4e-4 at the
reset D of 256 and B = 32, and with the largest D of 8,191 it is 2.0 % at
B = 32 and 8.2 % at B = 8.

This is a bias and not noise. Averaged over dwells the estimate converges
on ``(1 - delta_D) b``, so a background-only bin, whose r is corrected for
dead time, keeps a floor of up to ``delta_D b`` after the subtraction. An
exact correction needs the live time of the interval in every dark shot,
which depends on hits ahead of the interval that only the hit window sees.
A dead-time tracker in every hit window (a 13-bit down counter, a compare
with the interval end and a 32-bit live-time sum) would take about 70 LUT4
equivalents a channel. The first-order form ``C / (4,096 n - (D - 1) C)``
is wrong at the edges of the interval by a fraction that is not small once
D - 1 approaches 4,096. We therefore leave the bias in the hardware and
state it. A host that knows its detector's dead time can divide
``measured`` by ``1 - (D - 1) measured``, which removes it to first order
while D - 1 is well below 4,096 and the gate opens at least D - 1 bins
ahead of the interval.

Statistical error
^^^^^^^^^^^^^^^^^

C is Poisson with mean ``mu = 4,096 n b``, so

``sigma_b = sqrt(b / (4,096 n))`` and ``sigma_b / b = 1 / sqrt(mu)``.

This error is common to every bin of the dwell, an offset of the whole
trace rather than bin-to-bin noise. A bin with no signal has its own noise
``sqrt(b / L)`` over its L lit shots, and with ``L = (2^k - 2) n`` the ratio
is ``sqrt((2^k - 2) / 4,096)``, independent of rate and dwell: 2.2 % at
k = 2 and 5.8 % at k = 4.

We assume a dark-count rate of 10 kHz during the gate (1e-5 per ns), a
typical figure for a gated InGaAs detector that the board does not fix. At
B = 32 that is ``b = 2.5e-6``. The shortest dwell that is not extended is the
bank busy time, about 1.24 ms (Rates and budgets). At the reset
``TRIG_PERIOD`` of 100 us it holds 13 shots, and at the shortest period that
a B = 32 window allows with the reset ``SYNC_LAG`` and ``SYNC_GUARD``, 268
cycles (2.144 us), it holds 578.

================ == ====== ===== ========= ========== ========== =============
Period           k  n      Lit   mu        sigma_b    sigma_b/b  100-count bin
================ == ====== ===== ========= ========== ========== =============
100 us           2  3      7     0.031     1.4e-5     5.7        \-
100 us           3  1      11    0.010     2.5e-5     9.9        \-
2.144 us         2  144    290   1.47      2.1e-6     0.82       6.0e-6
2.144 us         4  36     506   0.37      4.1e-6     1.65       2.1e-5
================ == ====== ===== ========= ========== ========== =============

The last column is sigma_b over the rate of a bin of 100 counts in the
dwell's lit shots (about 100 / L). A dwell of 13 shots cannot hold a bin of
100 counts, because a bin gains at most one count per shot. At the
specification's 2 ms dwell and 100 us period (20 shots, k = 2, n = 5)
sigma_b is 1.1e-5, 4.4 times b.

So at the assumed rate one dwell measures its own background only to within
several times its value when the period is long, and to about 0.8 to 1.7
times its value at the shortest period. In absolute terms the error stays
small against a signal bin and below a few percent of the noise of a
background-only bin. The statistical error averages out over dwells, while
the dead-time and carry-over biases above do not. A host that wants a
quieter offset can average the header's ``measured`` over many dwells,
weighted by ``dark_shots``, and write the result to ``BACKGROUND``.

The host can recover C from the header. Because ``measured`` is rounded
toward zero, its relative error is below 2^-23 and the exact product
``measured x 4,096 x dark_shots`` lies in ``(C - C 2^-23, C]``. Rounded up, it
gives C exactly while C is below 2^23 (the model tests find the first
failure at 2^23 + 2). We form the product in integers (the 24-bit mantissa
times ``dark_shots``, then shifted), which is exact at any C. Rounded to
nearest instead, the product is exact only while C is below 2^22.

Host value
^^^^^^^^^^

``BACKGROUND`` of a channel is a binary32 background in the output unit,
and ``BACKGROUND_SOURCE[0]`` selects the measured estimate (1) or that value
(0). Both are staged and take effect for the dwell that starts at the next
boundary, like ``DEAD_BINS``. The snapshot keeps them for the ending dwell,
so a change never reaches the correction of a dwell that ran under the old
value. The configuration rules that concern them are in the interface note
(Channel registers). A dwell cut short by a stop can still end with no dark
shot, and it then subtracts +0.0 and says so with ``dark_shots`` zero.

Subtraction
^^^^^^^^^^^

For each bin with corrected result r and background b of the dwell, the
frame buffer receives:

* +0.0 in every bin of a dwell without shots, as before;
* +Inf for a saturated bin;
* r unchanged when b is +0.0;
* -b (b with its sign bit set) when r is +0.0;
* otherwise the IEEE 754 difference r - b of the two positive normal
  numbers, rounded toward zero, with +0.0 for an exact zero.

Rounding toward zero matches the truncation of the width product. The
difference is never subnormal, because r is at least 2^-37 (one count in
2^32 shots with the smallest factor, 1,024), so a nonzero difference is at
least 2^-61. Note that any b above zero changes a nonzero r by at least one
unit in the last place, because the exact difference lies below r.

A binary32 subtractor takes about 580 LUT4 equivalents in a first synthesis
of the stage alone (align, subtract, normalize), several times what a
corrector may grow, so the correctors share one stage. It sits between the
correctors' word registers and the frame buffers and takes one word per
cycle. Each corrector clears its word register while it has no result, and
the stage takes the OR of the eight.

A corrector may start a segment only while it holds both a credit and the
stage. It asks for the stage at a segment boundary, and only once it holds
the credit for that segment, so a grant never waits on a credit. It does
not ask during its factor wait or its pre-roll reads. Those reads give no
word, so the corrector reads the pre-roll first and then stands at the
boundary of segment 0 with its read addresses and sum, as it does at any
boundary without a credit. The stage is granted in rotation among the
correctors that ask, for one segment, and passes on so that the next owner
issues its first read in the cycle after the last read of the one before.
Every corrector has the same latency, so the next owner's first word
follows the last word of the one before without a gap or an overlap.

``stage_request`` is a register, because the correctors sit by their
histogram engines across the die, and a request, the choice of the next
owner and the grant in a single cycle cross the die twice. The corrector
sets it from its second-last read before a segment boundary (its pre-roll
reads included), so it is high in the last read, or from the cycle that a
credit comes back while it stands at a boundary, so it rises a cycle later.
The array chooses among the registered requests and registers the grant, so
each crossing has a cycle of its own. A pre-roll of one bin (D = 2), a
corrector without a pre-roll (D = 1) and a credit that comes back in the
last read of a segment ask a cycle late, and a corrector that is alone at
the stage then starts that segment a cycle after the boundary. The grant is
a one-cycle pulse, the corrector starts its segment in that cycle, and the
head of the rotation moves to the channel after the one granted. A
``clk_hist`` reset drops the words in the stage and returns the head to
channel 0.

The stage has four registered steps (merge, align, subtract, normalize and
pack), so a bin reaches its frame buffer 25 cycles after its read address
instead of 21. A corrector publishes a buffer four cycles later than before,
on the edge that writes its last bin through the stage. The stage reads
the owner's b from the background memory. The running sum, the read
addresses and the datapath are unchanged, and the feedback loop is not
touched.

An owner holds the stage for exactly 256 cycles, so a corrector that asks
is granted after at most seven other segments, 1,792 cycles (28.7 us).
Holding the stage through the pre-roll reads would raise that to
``7 x (256 + 32)`` = 2,016 cycles, and a grant that could wait on a credit
would leave it without a bound. The stage passes a segment in 256 cycles,
4.1 us, while the link needs 9.07 us for a frame, so the link-limited bank
busy time does not change.

Negative results
^^^^^^^^^^^^^^^^

We keep the sign. In a bin with little or no signal, r scatters around b,
and about half of such bins go below zero. Clamping them would raise the
mean of every background-dominated bin by about 0.4 of its noise and set a
flag in nearly every segment, which would stop the host from averaging
dwells. A signed result adds no bias of its own to averages and needs no
flag. A host that takes logarithms must already handle the
+0.0 of empty bins.

Judging against double precision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reference is ``d* = r* - b*``, with r* the double-precision rate of the
same F and b* either ``C / (4,096 n)`` in double precision or the host's
value. The design's result is ``d = RZ(r - b)``. The target is the
specification's and stays as it is: every bin above 100 counts within
0.5 % of d*. A saturated bin must be +Inf in both.

With ``|r - r*| <= e_r r*``, ``|b - b*| <= 2^-23 b*`` (the rounding of the
estimate, zero for a host value) and a subtraction rounding of at most
``2^-23 |r - b|``, to first order

``|d - d*| <= e_r r* + 2^-23 b* + 2^-23 |d*|``

The model tests hold e_r to 3e-5 (Error budget). The first two terms do not
shrink with d*, so where the background cancels most of the rate, d is the
difference of two nearly equal numbers and the error of r, small against
r*, is large against d*. The bound stays within 0.5 % of d* only while

``|d*| >= (3e-5 r* + 2^-23 b*) / (0.005 - 2^-23)``

which is 0.602 % of r* where b* is close to r*. In bins whose ``|d*|`` is below
that, the background lies between 99.40 % and 100.60 % of the rate, and the
design cannot promise the 0.5 %. This is a known limit of the release and
not part of the rule. The model's worst bin of the error budget
(error 2.01e-5) with ``b* = 0.999 r*`` has d 2.0 % off d*.

We looked at a wider subtraction. Before its final rounding the result is
the exact 36-bit product of the 18-bit mantissas of lambda and F, so the
stage could subtract b from that product exactly. That removes only the
binary32 truncation of r (2^-23, 1.2e-7 r*) from e_r and moves the limit
from 0.602 % to 0.600 % of r*, for 12 more bits in the eight word registers,
the merge and the three arithmetic steps of the stage, about 200 LUT4
equivalents and 150 flip-flops, more than the margin below. The error
that matters is made earlier, in the numerator mantissa (2^-17), the
reciprocal and the rounding of lambda to 18 bits. Holding 0.5 % down to
``|d*|`` = 0.1 % of r* needs e_r below 5e-6, about three more bits on each of
those steps, which an 18 x 18 multiplier does not give. Cascading them
would take about four more multipliers per corrector, 32 in the array,
against the six that the tenth allows. No precision ahead of the
subtraction holds a relative bound as d* goes to zero, so we keep the
design and list the limit.

The model test judges every bin above 100 counts by
``|d - d*| <= 0.005 |d*|`` and reports each bin that misses it with r*, b*,
d and d*. It fails on a miss whose ``|d*|`` meets the inequality above, and
on any miss whose error exceeds the first-order bound with e_r = 3e-5. The
other misses are cases of the known limit. The test lists them with their
count and worst relative error, and the known issues of the README carry
the limit.

Cost
^^^^

The requirement limits the growth of the corrector, so the tenth is taken
against ``corrector_array``, which holds all of the corrector's logic and
all of the background arithmetic (the estimate, its selects, the memory
and the subtraction). The logic outside the array does work of the units
where it sits, the shot pattern in the scheduler, the counting of hits in
time in the hit windows, the registers and the header, and it is counted
against those units and the device, not against the tenth. Nothing was
moved out of the array to stay within it.

The tenth is taken from the release 1.0 netlist of the array, counted by
instance prefix in the field image: 15,348 LUT4 equivalents, 12,483
flip-flops and 65 multipliers. The array may therefore grow by 1,534 LUT4
equivalents, 1,248 flip-flops and 6 multipliers. Before the RTL was written
the estimate was:

=============================================== ======== ====== ====== ====
Part                                            LUT4 eq. FF     MULT   EBR
=============================================== ======== ====== ====== ====
background stage, binary32 difference           600      140    0      0
merge of the eight word streams, bin counter    100      50     0      0
stage grant rotation                            40       12     0      0
background memory, 16 x 33, two read ports      108      0      0      0
engine, selects of C and ``BACKGROUND``         256      0      0      0
engine, C and n normalized one bit a cycle      45       12     0      0
engine, division, overflow test and writes      115      71     0      0
eight correctors, stage request and publication 100      100    0      0
total                                           1,364    385    0      0
a tenth of the array                            1,534    1,248  6      \-
=============================================== ======== ====== ====== ====

The correctors' part covers the request, which waits for the credit and the
end of the pre-roll reads, the publication four cycles later and the word
register cleared while idle. The normalization uses shift multiplexers on
the divider's two operand registers and two 5-bit shift counters in place
of two 32-bit leading-zero normalizers like those of the corrector
(Resources and timing).

The RTL shifts the stage's operands through four spare multipliers, and
the synthesized array is:

=============================================== ======== ====== ====== =======
Netlist                                         LUT4 eq. FF     MULT   LUT RAM
=============================================== ======== ====== ====== =======
release 1.0, field image                        15,348   12,483 65     112
field image, background inputs at reset values  16,212   12,910 69     120
array alone, before the background stage        14,233   12,483 65     112
array alone, with the background stage          15,529   12,913 69     129
=============================================== ======== ====== ====== =======

LUT RAM counts ``TRELLIS_DPR16X4`` cells, which are not folded into the
LUT4 equivalents. In the field image the array grows by 864 LUT4
equivalents, 427 flip-flops and 4 multipliers, within the tenth. The top
level still holds the background inputs at their reset values, so synthesis
removes the measured words and the frame builder's read port there. The
array synthesized alone with every port live (``synth_ecp5`` of
``corrector_array``, as in its out-of-context flow) grows by 1,296 LUT4
equivalents, 430 flip-flops, 4 multipliers and 17 LUT RAM cells, which
leaves about 240 LUT4 equivalents of the tenth. The two syntheses map the
same RTL differently, so only the differences within each pair are
compared. Truncating the stage's operands is not a fallback, because it
would widen the known limit of the judging section.

Outside the array the change adds the shot decode with the lead-in shot,
``shot_kind`` and ``shot_reference`` in the scheduler and the sync tracker,
a dark test and a saturating 32-bit counter in each hit window, the
snapshot fields, the staged registers and their checks, and 12 header bytes
with ``dark_shots`` in the frame builder. That is about 700 LUT4
equivalents and 1,700 flip-flops, most of the flip-flops in the staged set,
its crossing and the snapshot. With the array's part the whole change is
about 2,060 LUT4 equivalents. No block RAM is used anywhere, which matters
with 170 of 208 taken.

Port changes
^^^^^^^^^^^^

* ``factors_done`` comes with the write of the background words, after
  F[B - 1].
* ``corrector_array`` takes per channel ``snap_dark_count[c][31:0]``,
  ``snap_background[c][31:0]`` and ``snap_background_source[c]``, and
  ``snap_dark_shots[31:0]`` in common. They are a separate bundle from
  ``dwell_channel_t``, so the frame builder's eight-way snapshot select does
  not grow. ``snap_dark_count`` is stable from the commit of its dwell to
  the next commit and the rest from the boundary to the next boundary
  (interface note, Dwell snapshot). The engine reads them only in its turn
  for the channel, after the marker written at that commit.
* ``corrector_array`` gives the frame builder ``background_addr[3:0]`` (in,
  ``clk_sample``, ``{measured, channel}``) and ``background_data[32:0]``
  (out, read asynchronously, bit 32 the overflow bit of the measured word
  and 0 in the used word).
  A word is written in the channel's turn of the engine, at least 280
  cycles before the channel's first publication, and is stable until that
  channel's next turn, which follows its ``dwell_done``, so the read is a
  listed crossing like the sync copy (Timing closure, Clock crossings).
* ``buffer_we``, ``buffer_addr`` and ``buffer_data`` of every channel come
  from the stage. The corrector gives up its own frame-buffer write ports
  for the stage and word ports of its port table.

Model interface
^^^^^^^^^^^^^^^

``corrector_fixed`` gains ``dark_background(dark_count, dark_shots)``, which
gives the binary32 bits of b, and ``subtract_background(bits,
background_bits)``, and ``correct_window`` takes the background bits.
``corrector_reference`` gains the same two functions in double precision,
the exact-rational subtraction rounded toward zero, and the judging rule
above with its list of known-limit bins.

``correct_window`` takes ``background_bits`` as its last argument, +0.0 by
default, and subtracts it from every bin of a dwell with shots.
``corrector_reference`` adds these:

============================= ==================================================
Function                      Arguments and result
============================= ==================================================
``dark_background``           ``(dark_count, dark_shots)`` gives b* as a float
``subtract_background``       ``(rate, background)`` gives d* as a float, +Inf
                              for a saturated r*
``dark_background_exact``     ``(dark_count, dark_shots)`` gives the bits of
                              the exact rational rounded toward zero
``subtract_background_exact`` ``(bits, background_bits)`` gives the bits of the
                              exact rational rounded toward zero
``judge_bin``                 ``(count, bits, rate, background)`` gives
                              ``pass``, ``known limit``, ``fail`` or
                              ``unjudged`` (100 counts or fewer)
``Judgement``                 takes bins through ``add`` with the arguments of
                              ``judge_bin`` and lists every known-limit miss
                              and failure with r*, b*, d and d*
============================= ==================================================

Verification
^^^^^^^^^^^^

Model tests:

* ``dark_background`` bit for bit against exact rationals rounded toward
  zero, for C and n at 0, 1, 2^24 +/- 1 and 2^32 - 1, and random pairs;
* ``subtract_background`` bit for bit against exact rationals rounded toward
  zero, for every special case of the list above, r = b, r one unit either
  side of b, exponent differences 0 to 40, results that cross a binade,
  and random pairs;
* the judging rule over dense sweeps of N and L with b set so that d* runs
  through zero, with the case of the model's worst bin and
  ``b* = 0.999 r*`` among its inputs;
* the recovery of C from the header words, rounded up in integers, over
  random pairs with C below 2^23, and its failure at the first C above
  where it does not hold.

Each model check is run once with a fault planted in a copy of the model,
and must fail on it:

================================== ============================= ==========================
Planted fault                      Check that must fail          Input that catches it
================================== ============================= ==========================
subtraction rounded to nearest     ``subtract_background``       r = 1.0, b = 2^-26
b ignored below 2^-20 r            ``subtract_background``       r = 1.0, b = 2^-30
+0.0 given for r = +0.0            ``subtract_background``       r = +0.0, b = 1.0
estimate rounded to nearest        ``dark_background``           C = 2, n = 3
background not subtracted          judging rule                  any bin with b* above
                                                                 0.5 % of its d*
background subtracted twice        judging rule                  the same
================================== ============================= ==========================

The first two faults stay within the judging rule's error bound (round to
nearest errs by at most ``2^-24 |d|`` and an ignored b by under 9.6e-7 r), so
only the bit-exact check can catch them. Under rounding toward zero they
are caught by every input with a nonzero discarded part.

Unit benches of the corrector array, every word bit for bit against the
model:

* a flat background only, measured and from ``BACKGROUND``, at B = 32, 16
  and 8;
* a background with a reflection, whose dead-time shadow makes r fall below
  b behind it;
* an estimate from few hits (C = 1 with n = 1, C = 0, and n = 0 in a dwell
  cut short), and C = 2^32 - 1 with its overflow bit;
* the host value, different on each channel, with the measured source on
  others, and +0.0 giving the release 1.0 words;
* results driven below zero, from a large ``BACKGROUND``, empty bins and
  r within a few units of b;
* all eight correctors asking for the stage in one cycle, a request in the
  cycle that the stage passes on, a corrector at the head of the rotation
  without a credit, which must not be granted, a corrector in its
  pre-roll reads, which must not hold the stage, publication only after
  the last word through the stage, a corrector alone at the stage with its
  credit going on to its next segment in the cycle after its last read, and
  a wait of no more than 1,792 cycles for any grant, judged at the ports
  with six cycles for the request, grant and credit registers;
* a ``clk_hist`` reset two cycles after a segment's last read, with words
  in the stage and the publication due, and requests and credits in the
  first cycle after it;
* the engine's background write and ``factors_done`` within 64 cycles of
  F[B - 1], with C = 1 and n = 1 for the longest normalization.

Unit benches outside the array:

* the hit window with dark hits in the first and last cycle of the dark
  interval and one cycle either side of it, at every sync fine bin, hits of
  a lead-in shot, and a dark count driven through 2^32 - 1;
* the sync tracker with a sync pulse in a lead-in and in a dark shot, and a
  lit shot with a missed sync beside them;
* the Ethernet unit with every header field driven from its port,
  ``dark_shots`` and the overflow bit among them.

Top-level cases:

* a known dark rate on every channel, hits placed by a Poisson process
  across whole gates with ``DARK_INTERVAL`` 2: no trigger in the lead-in
  and dark shots while the gates open, ``shots``, ``triggers``,
  ``dark_shots`` and ``MISSED_SYNC`` as the schedule gives them,
  ``measured`` of every header against the hits in the dark intervals,
  every frame against the model, and the estimate against the set rate
  within four standard deviations over the run;
* afterpulses of each lit shot's reflection added to the following gates
  at k = 2 and 3, with ``measured`` judged against the dark rate within the
  carry-over bound;
* a dead-time detector at D = 8,191 over about 4 million dark shots, where
  the estimate must fall below the set rate within the bound delta_D;
* the dark rate changed between dwells, so that each dwell's estimate must
  follow its own hits;
* a sync pulse in a dark shot, which is ignored;
* an extended dwell, whose dark shots go on in step;
* commits of ``DARK_INTERVAL``, ``BACKGROUND`` and ``BACKGROUND_SOURCE``
  that apply at the next boundary, and each ``BAD_CONFIG`` rule.

Open points
^^^^^^^^^^^

* At the reset trigger period one dwell cannot measure its own background
  usefully (sigma_b about six times b). The host value exists for that
  case, and the host must form it.
* Only the mean background over the gate is subtracted. A gate-edge
  transient near window bin 0 keeps its shape, and afterpulses that follow
  strong returns in a lit shot stay in the trace, as they should.
* Some lasers give a different first pulse after a missed trigger. We assume
  the head's laser does not, and nothing checks it. The lead-in shot makes
  two missed triggers in a row.
* The stage changes when a corrector may start a segment and when it
  publishes, and the snapshot now has a field latched at the commit. The
  bank-ownership model must be changed and run again before the RTL
  (Protocol models, Background subtraction).
* The margin against the tenth is about 240 LUT4 equivalents in a
  synthesis of the array alone, and must be measured again in the field
  image once the background inputs are driven.
* Frame version 2 is not readable by a release 1.0 host.

Width factors
~~~~~~~~~~~~~

For k = 0 to B - 1, with P the sync fine-bin counts and H the width counts,

``F[k] = round(2^(35 - log2 B) sum_s P[s] / sum_s P[s] H[(s - k) mod B])``

which is 2^15 divided by the relative width of every window bin with
w mod B = k. It is computed exactly in integers. The quotient is rounded half
up, and it saturates at 2^18 - 1 when the relative width is below 1/8 or the
weighted sum is zero. With sum P = 0 every factor is 2^15. With all of P in
one bin s0 the factor is 2^15 / (DNL + 1) of detector bin (s0 - k) mod B, the
width-correction factor of the mixed-binning paper ("128-channel
high-linearity resolution-adjustable time-to-digital converters for LiDAR
applications: software predictions and hardware implementations", section
II.C, equation (4), M = 15).

A factor quantized to an integer is within 0.5 / F of the real factor, which
is 3.1e-5 for relative widths up to 2. The smallest possible factor is 1,024
(all calibration hits in one bin), where it is 4.9e-4. Saturation needs a
merged bin narrower than an eighth of nominal, and since a bin spans at least
its nominal width less one tap, that takes a single tap wider than 7/8 of a
bin (220 ps at B = 32). Such a bin is then corrected less than the reference
corrects it.

The engine has its own multiplier, and the dot products use it in
16 x 18-bit pieces: two passes per term, and two more for the few width
counts at or above 2^18. The division is non-restoring, 20 to 22 steps, and
it runs on factor k while the dot product of k + 1 accumulates. Measured
from ``dwell_ready`` of a channel that finds the engine idle, the factors
are ready after 2,080 cycles (33.3 us) at B = 32, 545 at B = 16 and about
300 at B = 8. Width counts at or above 2^18 add two cycles each, at most 256
cycles when the counts sum to 2^20.

Shared width-factor engine
~~~~~~~~~~~~~~~~~~~~~~~~~~

A corrector needs its factors once per dwell, and every channel has the same
dwell boundary, so one ``corrector_factors`` engine in ``corrector_array``
computes them for all eight channels in turn. Each corrector keeps its own
factor memory (32 words of 22 bits in block RAM), running sum, datapath and
credits, and waits in its FACTORS phase until the engine reports its channel
done.

The engine serves one channel at a time:

* A corrector raises ``factors_waiting`` two cycles after ``dwell_ready``,
  when it enters FACTORS, and drops it on ``factors_done``.
* While the engine is idle and at least one corrector waits, the array
  takes the first waiting channel at or after the head of the rotation,
  latches the dwell's setting, and starts the engine on the next cycle.
* The engine reads that channel's width snapshot through an eight-way
  select of ``width_count`` and the sync snapshot from the array's copy. The
  select is set one cycle before the first address, and every address is
  held for at least two cycles before its data is taken into a ``clk_hist``
  register, so the path through the asynchronous read is an ordinary
  ``clk_hist`` path in the full design.
* The factors go out on one write port (channel, address, data and write
  enable). Only the corrector of the channel being served sees
  ``factor_we``, and ``factors_done`` comes with the write of F[B - 1].
* The head of the rotation then moves to the channel after the one served.

A waiting channel is therefore served after at most seven others, whatever
they do. The order among channels is free and only bounded. Each event FIFO
synchronizes its own write pointer, so the markers of one commit can reach
the engines one ``clk_hist`` cycle apart, and the first channel to wait is
served first (channel 3 one cycle ahead of channel 0 gives the order 3 to 7,
then 0 to 2). When all eight start waiting in the same cycle they are
served from the head of the rotation on. A channel whose ``dwell_ready``
comes late is served when its turn in the rotation comes, or at once if
nobody waits.
Every width and sync snapshot stays unchanged from the boundary until every
corrector has pulsed ``dwell_done``, so the factors do not depend on when a
channel is served.

The sync snapshot has one copy, 32 words of LUT RAM. It reads word s of the
tracker's snapshot in cycle boundary + 1 + s, after the tracker has swapped
its banks on the boundary edge, so every word is of the dwell that ended.
The last word is written by boundary + 33, before the commit at
boundary + 48, and no corrector waits for factors before the marker that
follows the commit. The copy is written in ``clk_sample`` and read with a
``clk_hist`` address, so it is a listed crossing (Timing closure).

A turn is the engine's time for one channel, with the background write of
the next release (at most 64 cycles, Background subtraction), plus the
cycles that hand it to the next. From ``dwell_ready`` of all eight channels
at once, the n-th channel served has its factors after about n turns:

====== ============================= ===============================
B      One turn                      Eighth channel
====== ============================= ===============================
32     2,144 cycles, 34.3 us         17,156 cycles, 274.5 us
16     609 cycles, 9.7 us            about 4,877 cycles, 78.0 us
8      about 364 cycles, 5.8 us      2,909 cycles, 46.5 us
====== ============================= ===============================

Width counts at or above 2^18 add at most 256 cycles to a turn, so the
eighth channel waits at most 17,156 + 8 x 256 = 19,204 cycles (307.3 us).
Release 1.0 has no background write, so each of its turns is 64 cycles
shorter and its eighth channel is ready 512 cycles earlier.

The engine stays ahead of the link. A channel's trace is 16 frames, which
take 16 x 9.072 = 145.2 us of link time (Rates and budgets, Link). The first
channel served publishes its first segment about 39 us after
``dwell_ready`` (34.3 us of factors and background, B + 256 read cycles and
the latency). From
then on one corrector fills a buffer in 256 cycles (4.1 us), faster than the
link sends a frame, so a single channel keeps the link busy. The n-th
channel is ready n turns after ``dwell_ready``, while the link needs
145.2 us for each channel before it, so the link never waits for a factor as
long as one turn is shorter than one channel's link time. The worst turn is
2,400 cycles (38.4 us) with the background of the next release, against
145.2 us, a margin of 3.8. The link is busy
from the first frame of a dwell to the 128th without a gap, and the bank
busy time of Rates and budgets holds.

Frames of different channels leave in a different order than if all eight
had their factors at once: the channels served first send several segments
before the later ones join the rotation of the transmitter. The content of
every frame is the same. The order of frames across channels is free, and
the segments of one channel leave in order (Interface, Where requests
meet).

``corrector_array`` has the ports of the corrector above as arrays over
``CHANNELS``, except the factor ports, which stay inside, and ``snap_shots``
and ``snap_setting``, which are common to all channels. It adds these:

=============================== ===== =========================================
Port                            Dir   Meaning
=============================== ===== =========================================
``clk_sample``, ``rst_sample``  in    clock and reset of the sync copy
``boundary``                    in    ``clk_sample`` pulse, starts the copy
``sync_snapshot_addr[4:0]``     out   tracker snapshot address, ``clk_sample``
``sync_snapshot_count[31:0]``   in    tracker snapshot word
``snap_dead_bins[c]``           in    ``dead_bins`` of channel c
``width_addr[c][4:0]``          out   width snapshot address, the same for
                                      every channel
``width_count[c][20:0]``        in    ``H_B[width_addr]`` of channel c, read
                                      asynchronously
=============================== ===== =========================================

Frame buffers and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is a free buffer. Segment s (bins 256 s to 256 s + 255) starts only
while a credit is held, in buffer 0 if it is free and otherwise in buffer 1,
and it consumes that credit. The buffer is published on the same edge that
writes its last bin: ``buffer_meta[i]`` changes and ``buffer_full[i]``
toggles together. A toggle of ``buffer_free[i]`` returns the credit, except
while buffer i is being written, when it is ignored, because only the
publication that follows can hand that buffer back. Repeated returns of a
free buffer are harmless. ``dwell_done`` is a one-cycle pulse once 16
segments have been published and both credits are held.

With credits always available a dwell takes the wait for its factors and
background plus 4,096 - w0 read cycles and about 28 cycles of latency
through the background stage, at most 6,428 cycles (102.8 us) at B = 32 for
the first channel served. Release 1.0, without the background write and the
stage, takes at most 6,361 cycles.

Reset of clk_hist alone
~~~~~~~~~~~~~~~~~~~~~~~

* The dwell in progress is abandoned. A partial segment is never published,
  and ``dwell_done`` is not pulsed for it.
* ``buffer_we`` and ``dwell_done`` are low in every cycle in which ``rst`` is
  high, including the first.
* ``buffer_full`` and ``buffer_meta`` keep their values through the reset.
  They start from zero at configuration only, so a reset can never look like
  a publication.
* Credits are cleared, and ``buffer_free`` toggles while ``rst`` is high are
  ignored. The packetizer must return both credits after the reset has ended.
  A return in the first cycle after the reset is taken.
* The next ``dwell_ready`` is taken from the first cycle after the reset.
* The engine abandons the channel it serves, and ``factor_we`` and
  ``factors_done`` are low in every cycle in which ``rst`` is high, so no
  factor memory is written in a reset cycle. The head of the rotation
  returns to channel 0.
* With background subtraction, the words in the stage's four steps are
  dropped, and a publication that they would have completed is not made,
  like any partial segment. A reset two cycles after a segment's last read
  therefore loses that segment with the rest of the dwell. The grant is
  withdrawn, the stage's rotation returns to channel 0, and a request in
  the first cycle after the reset is taken.
* The background memory is not reset and is never written in a reset
  cycle. Its words are rewritten in each channel's next turn of the engine.
  A frame on the wire at the reset loaded its header before it, and every
  other published buffer is dropped (Ethernet unit, Resets), so no header
  reads a word of another dwell.

Reset of clk_sample
~~~~~~~~~~~~~~~~~~~

A reset of ``clk_sample`` always comes with one of ``clk_hist`` (RESET[0] and
loss of lock reset both), but the two end at different times. In the array
it acts on the sync copy only:

* The copy sequence stops, and no word is written in a cycle in which
  ``rst_sample`` is high.
* A ``boundary`` in a reset cycle is ignored. A ``boundary`` in the first
  cycle after the reset starts a new copy.
* A partly written copy is never read, because no marker follows before a
  new boundary, which rewrites all 32 words.

Model interface
~~~~~~~~~~~~~~~

``corrector_fixed`` is pure Python and bit-exact with the RTL.

=================== ============================================================
Function            Arguments and result
=================== ============================================================
``correct_bin``     ``(count, shots, prior_sum, width_factor)`` gives
                    ``(binary32 bits as int, saturated)``. count and shots are
                    32-bit, prior_sum is below 2^45, width_factor is 1 to
                    2^18 - 1.
``width_factors``   ``(width_counts, sync_counts, setting)`` gives the list of B
                    ints F[k].
``prior_sums``      ``(window_counts, preroll_counts, dead_bins)`` gives S(w)
                    for every window bin, with the pre-roll as bins -160 to
                    -1 (any length P as bins -P to -1).
``correct_window``  ``(window_counts, preroll_counts, shots, dead_bins,
                    factors)`` gives the bits and the saturated flag of every
                    window bin.
``bins_per_period`` ``(setting)`` gives 32, 16 or 8.
``bits_to_float``   ``(bits)`` gives the Python float of a binary32 word.
=================== ============================================================

``corrector_reference`` gives ``correct_bin(count, shots, prior_sum,
relative_width)`` and ``relative_widths(width_counts, sync_counts, setting)``
in double precision.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Yosys (``synth_ecp5``, no placement) gives these counts:

============================= ====== ====== ========== ======== ==========
Block                         LUT4   CCU2C  TRELLIS_FF DPR16X4  MULT18X18D
============================= ====== ====== ========== ======== ==========
``corrector``                 1,056  283    1,489      12       8
``corrector_factors``         387    103    539        0        1
``corrector_array``, 8 ch.    9,022  2,370  12,467     112      65
============================= ====== ====== ========== ======== ==========

The array is 14,434 LUT4 equivalents (a carry cell as two, a LUT RAM as
six), 1,804 per channel. With an engine in every corrector and a sync copy
with its read multiplexer per channel, the same synthesis gave 25,877, most
of the difference being the eight 32-bit read multiplexers of the copies.

Out of context with nextpnr-ecp5 at 84 MHz, the corrector with its own
engine took 2,510 LUT cells (``TRELLIS_COMB``, which counts LUT4s, carry
halves and slice multiplexers), 2,931 flip-flops, 12 LUT-RAM cells and
8 MULT18X18D, and closed at 150 to 159 MHz on four seeds. The array has not
been placed out of context yet. In that corrector each 32-bit normalizer
(L and the numerator) took about 290 cells, the coefficient tables about
400 and the engine about 660, most of it the 58-bit accumulator with its
shifted addend and the 60-bit divider. Shrinking the tables to 32 and
16 segments, truncating the numerator and the result, normalizing in stages
instead of counting leading zeros, and forming x in fixed point with a
multiplier took it down from about 3,050.

Verification
~~~~~~~~~~~~

``tests/unit/corrector/run.sh`` checks the committed tables against the
model, lints the RTL, runs a four-state Icarus check that no control output
of an eight-channel array is unknown after reset, and runs four Verilator
testbenches against vectors and dwells that ``make_cases.py``,
``make_array_cases.py`` and ``make_copy_cases.py`` write from the model:

* the datapath alone, bit for bit, on the named extremes, the regime
  boundary, powers of two, zero, saturation, L <= 0 and no shots, and random
  bins over every F;
* whole dwells through an array of one channel (one corrector, the engine
  and the sync copy) with credits returned after 0 to 3,000 cycles: flat input
  through a jittering, nonzero sync phase at B = 32, 16 and 8, which must stay
  flat within 1e-3 (DR-04); D = 0, 1, 40 with pre-roll, 128, 256, 2,000 and
  8,191 (beyond the window); counts in all 160 pre-roll bins with D = 2,
  100, 161, 162 and 300 (DR-39); the extremes; the DR-08 case; saturation
  through the running sum; no sync counts; a dwell with no shots but counts
  in its bank; random dwells; and a reset of ``clk_hist`` in the middle of
  a segment, with the credits and the next dwell offered in the first cycle
  after it;
* groups of eight dwells through the eight-channel array, sharing setting,
  shots and sync counts as behind one boundary: all eight waiting at once at
  B = 32; at B = 16 one channel arriving while another is served, which must
  wait for its turn in the rotation, and one arriving with the engine idle;
  at B = 8 a reset raised so that a factor write of the fourth channel
  served falls in its first cycle, with all eight offered again in the first
  cycle after it; and at B = 32 the longest turn (``longest_turn_b32``), four
  width counts of 2^18 with C = n = 1 on every channel, where the eighth
  channel's factors must be written within 19,204 cycles of ``dwell_ready``;
* the sync copy of the eight-channel array, fed by ``sync_tracker``, which
  counts the syncs of every dwell from shots of 130 cycles played at its
  ports: consecutive dwells with every sync in bin 0 and then in bin 5, a
  ``clk_sample`` reset at boundary + 10 of a copy with boundaries during and
  in the first cycle after it, and markers on different ``clk_hist`` cycles.
  Each copy word is checked against the snapshot word of its cycle, and the
  dwells after each copy through their frames.

The testbench checks every frame-buffer word, the meta of every
publication, that no write or publication happens without a credit, that
nothing is written during reset, that ``dwell_done`` comes after the last
credit, that no read address falls below -160 and that the two ports never
address the pre-roll in the same cycle. Bins below -160 read as a poison
value, so a running sum that took one would fail.

The array testbench checks the same for every channel, and also the order in
which the channels are served against the rotation, that no channel waits
longer than eight turns, and that a factor memory is written only while its
corrector waits, one at a time and never in a reset cycle. Its width
snapshots read as stale data in the cycle after their address changes, so a
factor taken before its address has been held for two cycles fails the
frames.

``model/tests/test_corrector.py`` compares the model with the reference as
given in the error budget and checks the width factors against real relative
widths.
