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
``factors_done``       in    pulse with the write of F[B - 1]
``buffer_we``          out   frame-buffer write
``buffer_addr[8:0]``   out   ``{buffer, bin[7:0]}``
``buffer_data[31:0]``  out   binary32 result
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
factor memory (32 words of 22 bits in LUT RAM), running sum, datapath and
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

A turn is the engine's time for one channel plus the cycles that hand it
to the next. From ``dwell_ready`` of all eight channels at once, the n-th
channel served has its factors after about n turns:

====== ============================= ===============================
B      One turn                      Eighth channel
====== ============================= ===============================
32     2,080 cycles, 33.3 us         16,644 cycles, 266.3 us
16     545 cycles, 8.7 us            about 4,365 cycles, 69.8 us
8      about 300 cycles, 4.8 us      2,397 cycles, 38.4 us
====== ============================= ===============================

Width counts at or above 2^18 add at most 256 cycles to a turn, so the
eighth channel waits at most 16,644 + 8 x 256 = 18,692 cycles (299.1 us).

The engine stays ahead of the link. A channel's trace is 16 frames, which
take 16 x 8.976 = 143.6 us of link time (Rates and budgets, Link). The first
channel served publishes its first segment about 38 us after
``dwell_ready`` (33.3 us of factors, 256 read cycles and the latency). From
then on one corrector fills a buffer in 256 cycles (4.1 us), faster than the
link sends a frame, so a single channel keeps the link busy. The n-th
channel is ready n turns after ``dwell_ready``, while the link needs
143.6 us for each channel before it, so the link never waits for a factor as
long as one turn is shorter than one channel's link time. The worst turn is
2,336 cycles (37.4 us) against 143.6 us, a margin of 3.8. The link is busy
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

With credits always available a dwell takes the wait for its factors plus
4,096 - w0 read cycles and about 24 cycles of latency, at most 6,361 cycles
(101.8 us) at B = 32 for the first channel served.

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
  cycle after it;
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
