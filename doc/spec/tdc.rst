TDC channel, sync tracker and hit window
========================================

Each of the nine chains is a ``tdc_channel``. Its delay line samples the
switched input on every ``clk_sample`` edge, the encoder turns each sample
into a first-sighting tap code, the acceptance logic labels it as a detector
(or sync) hit or a calibration hit, calibration hits build the code-density
histogram, and detector hits leave with a fine bin from the active table. The
sync chain feeds ``sync_tracker``, which picks the sync of every shot, and each
detector channel feeds its own ``hit_window``, which forms the window bin and
writes event words into the channel's ``cdc_fifo``. All three units run in
``clk_sample``. This note covers what the interface and the unit boundaries
leave open.

The shared constants are in ``tdc_pkg``. They repeat the values of
``otdr_pkg``, which cannot be compiled while it uses the reserved word
``sequence`` as a name.

Delay line
----------

The hardware line (``rtl/tdc/tdc_delay_line.sv``) is one carry chain of 257
CCU2C cells along a row, carry running west to east, followed by the feed-out
cell that nextpnr appends to every chain.

* Cell 0 is the calibration switch. Its first half drives a constant zero
  carry, so the strip does not depend on the carry input of its first slice.
  Its second half takes ``pin``, ``cal_osc`` and ``on_detector`` on A1, B1 and
  C1, propagates ``on_detector ? pin : cal_osc`` and generates the NAND of A1
  and B1, which puts the inverse of the switched input on the carry. The
  switch is this one LUT and nothing else lies between the input buffer and
  the chain.
* Every later half propagates. Its sum is the inverse of its carry in, so every
  tap follows the switched input with the same polarity.
* Tap 0 is the sum of cell 0's second half, and tap ``i`` (1 to 511) is half
  ``(i + 1) % 2`` of cell ``(i + 1) / 2``. The second half of cell 256 is not
  used.
* The first rank of flip-flops sits in the slices of the carry cells, and a
  second rank follows anywhere. The line's output is the second rank, which
  holds the sample of cycle ``c`` during cycle ``c + 1``.

With tap 0 of the strip at tile column ``CHAIN_X`` and row ``CHAIN_Y``, cell
``j`` is in slice ``j % 4`` of column ``CHAIN_X + j / 4``. The strip covers 64
whole tiles and slices A and B of column ``CHAIN_X + 64`` (cell 256 and the
feed-out), so it needs 65 free columns.

We place the strip from a ``tdc_slice`` attribute on each CCU2C. A BEL
attribute on the CCU2C does not work in nextpnr-ecp5 0.11, because its packer
splits the cell into two TRELLIS_COMB cells and copies the attribute to both,
which then claim one bel and stop the run. ``flow/ooc/tdc_channel.pre_place.py``
runs before placement and binds each half to ``K0`` or ``K1`` of its slice,
the flip-flop driven by each sum to ``FF0`` or ``FF1`` of the same slice, and
the feed-out to the next slice. Every cell of the chain cluster must be bound,
or the placer stops on the partly bound cluster. The full-design flow must run
the same script with ``--pre-place``. ``flow/ooc/tdc_channel.check.py`` reads
the routed netlist back and fails unless every half, every tap flip-flop and
the feed-out is at its place and each tap flip-flop is fed by its own sum.

Inputs that no LUT function reads are left undriven (``1'bx``), so the router
spends no constant net on them. The carry input of cell 0 is undriven for the
same reason and because a driven one makes nextpnr insert a feed-in cell.

The routed out-of-context design gives these figures from the speed-8 timing
data (minimum, typical, maximum).

============================== ================= =====================================
Arc                            Delay (ps)        Note
============================== ================= =====================================
FCI to FCO, one slice          50, 53, 56        two taps, same in every slice
FCO to FCI between slices      0                 including tile boundaries
FCI to sum                     179 to 328        first or second half
sum to tap flip-flop           24 to 118         inside the slice
============================== ================= =====================================

The 256 slices after the switch span 12.8 ns at the minimum and 14.3 ns at the
maximum figure, which is 286 to 320 taps per 8 ns period. With the fast corner
assumed at 0.65 of the maximum, 512 taps span 9.3 ns, 440 taps per period,
so one period fits in the chain with 72 taps to spare.

Note that the select path is not a timed path in practice. In the full design
``on_detector`` comes from a ``clk_sample`` flip-flop in the scheduler, and
nextpnr times that flip-flop through the switch and the whole chain to the tap
flip-flops, up to about 14 ns against 8 ns. The samples it could corrupt are
always blanked, and nextpnr cannot waive the path. In the out-of-context run
``on_detector`` is a port and the path is not timed.

Simulation line
---------------

``sim/tdc_delay_line.sv`` has the same name, parameters and ports. It reads
``<dir>/chain<CHAIN>.memh`` from the plusarg ``+tap_delays=<dir>`` and stops
with a fatal error if the plusarg, the file or any of its 512 values is
missing. Its time unit is 1 fs, so a design that uses it must be built with a
default time scale for the other modules (``--timescale 1ps/1fs`` in
Verilator).

The line keeps every change of ``on_detector ? pin : cal_osc`` with its time.
One femtosecond after each clock edge at time T it sets tap ``i`` to the level
at ``T - d_i``, counting a change at exactly that time, so changes made at the
edge itself are already recorded. That value is the first rank, which moves to
the output at the next edge. Before the first change the input is taken as low.

Because ``tdc_channel`` instantiates the line, it carries the parameter
``CHAIN`` (0 to 8), which only names the file. The unit boundaries do not list
it.

Encoder and acceptance
----------------------

The label of a sample, its coarse value and the history of ``on_detector`` are
registered at the same edge as the second rank, so the sample of cycle ``c``
travels with ``c`` and with the switch selects of cycles ``c - 4`` to ``c``.

========= ==============================================================
Stage     Work
========= ==============================================================
line      second rank, sample of cycle ``c`` in cycle ``c + 1``
1         majority, edges ``s[i] & ~s[i+1]``, any edge per group of 4 taps
2         highest group of each block of 16 groups (64 taps), and the
          upper three edges of that group (``tdc_mux16``)
3         highest block
4         tap code ``{block, group, highest of the upper edges}``
5         first sighting, an edge in this sample and none in the last
lookup    three cycles, table block RAM and bin selection
========= ==============================================================

A hit first sighted in cycle ``c`` leaves ``tdc_channel`` in cycle ``c + 9``
(``tdc_pkg::HIT_LATENCY``), and a calibration hit reaches the histogram in
cycle ``c + 6``. A detector hit needs ``on_detector`` high in every cycle of
``[c - 4, c]`` and a calibration hit needs it low in all of them. The
first-sighting test uses the sample of cycle ``c - 1`` even when that sample
was taken in reset.

``tdc_mux16`` builds the sixteen-input selections from eight LUTs, four PFUMX
and three L6MUX21 under ``ifdef SYNTHESIS``, which ``read_slang`` defines, and
is a plain expression otherwise. Its LUTs and PFUMX select within each quad of
groups by that quad's own highest group, which is ready a level before the
block's pick, so stage 2 needs no register of the 256 group indices. Synthesis maps a sixteen-input multiplexer to
about twenty LUTs, so the hand-built form saves about 140 LUTs per channel.
The full-design read needs the primitive declarations of
``flow/ooc/tdc_channel.cells.sv``.

Calibration
-----------

``tdc_calibration`` owns the histogram block RAM (512 x 21 bit), the table
block RAM (two halves of 512 entries of 12 bits), the widths block RAM (two
halves of 32 entries of 21 bits) and the snapshot in LUT RAM. The widths are
written a cycle after the write is formed, from registers, and read a cycle
after their address. Nothing reads an entry within a cycle of its write.

* After a reset the histogram is cleared in 512 cycles (INIT). Calibration
  hits arriving then are skipped.
* A batch counts exactly 2^20 accepted calibration hits by read-modify-write.
  The read data is registered, so a read and the write of the hit two cycles
  earlier can meet on one tap. First sightings are at least two cycles apart,
  so that write is the only one that can meet a read, and its value is
  forwarded.
* The hit that completes the batch starts the pass. For 32 cycles the idle
  widths are cleared, then the scan reads ``h[k]`` for every tap, forms
  ``C(k)`` and ``Q(k) = 2 C(k) + h[k]``, writes the entry
  ``{bin_8, bin_16, bin_32}`` into the idle half, updates the width of the
  tap's bin and clears ``h[k]``. The pass takes the 549 cycles after the cycle
  of that hit, and calibration hits arriving in them are skipped and counted
  in ``cal_skipped``. The table is ready in the next cycle, and
  ``cal_batches`` increments one cycle after that, from a register, so that
  the end of the pass does not also drive the count's enables.
* Only ``H_32`` is stored per half. Because ``bin_16(k) = bin_32(k) >> 1`` and
  ``bin_8(k) = bin_32(k) >> 2`` for every ``Q(k)``, ``H_16`` and ``H_8`` are
  sums of neighbouring ``H_32``, which the snapshot forms.
* ``RANGE`` is set when any ``h[k]`` with ``k >= 480`` is nonzero.
* At a ``commit`` with a table ready, the ready half becomes active,
  ``table_id`` increments and the range flag follows the table. A table that
  becomes ready in the cycle of a commit waits for the next one. A new batch
  that completes before the commit overwrites the ready table, which is then
  not ready until its own pass ends.
* Until the first activation after a reset the default table is used. Its bins
  come from a 128-entry ROM of ``min(31, k / 12)`` shifted for the setting, and
  INIT writes the default widths ``2^15`` into the active half, so the default
  ``H_B`` is ``2^20 / B``.

Lookup and snapshot
-------------------

A detector or sync hit reads the active half in the cycle it leaves the
encoder, and the bin is selected by ``setting`` two cycles later. A table or
setting that changes at a commit applies to every hit that leaves the encoder
after the commit. With a valid configuration no hit is in flight then.

The channel registers ``setting``, ``boundary`` and ``commit`` at its input,
beside its strip, and acts on each one cycle after the scheduler gives it.
From that cycle on, the snapshot reads one active ``H_32`` per cycle,
registers it twice (the block RAM's read and a fabric register) and writes
``H_B[m]`` at the end of each group of ``32 / B``. Its last entry is written
34 cycles after the boundary, and entries from ``B`` upward keep older
values. The snapshot is LUT RAM read with ``snap_addr`` from ``clk_hist``,
which the unit boundaries allow because it does not change from a boundary's
35th cycle to the next boundary. A corrector reads it only
after the dwell's marker has left the window, at least 48 cycles after the
boundary. The sync chain
(``SYNC = 1``) keeps no width snapshot, since no corrector reads its widths,
and its ``snap_width`` is zero.

``table_status`` is ``{no calibration, range, calibrated}``. The
no-calibration flag is set at a boundary when no calibration hit was accepted
since the boundary before.

TDC channel ports
-----------------

The ports are those of the unit boundaries, with one output added.

====================== ===== =================================================
Port                   Dir   Meaning
====================== ===== =================================================
``cal_skipped[31:0]``  out   accepted calibration hits not counted, because
                             the histogram was being cleared or a pass ran
====================== ===== =================================================

Sync tracker
------------

``sync_tracker`` delays ``shot_start`` and ``sync_close`` by
``HIT_LATENCY``, so its shot window opens when the first sync hit of the shot
could arrive and closes after the last one that can be accepted. The first
sync hit while the window is open is the shot's sync, and later ones are
ignored. The fine-bin counters are two LUT RAM banks of 32 x 32 bit that swap
at every ``boundary``. The bank that counted the ending dwell becomes the
snapshot, and the other is cleared in the next 32 cycles, during which an
increment waits. An increment reads the bank, adds one and writes it back in
three registered cycles, without forwarding. That is safe because two syncs
are at least ``TRIG_PERIOD`` (over 128 cycles) apart, and because a sync is
decided by ``S_k + SYNC_GUARD + HIT_LATENCY``, at most
``T_k + TRIG_PERIOD - 119``, while a boundary falls at
``T_k + TRIG_PERIOD - 64``. ``shot_open`` is a register, computed a cycle
early. Assertions in the RTL stop a simulation in which a sync or a boundary
meets an increment in flight.

====================== ===== =================================================
Port                   Dir   Meaning
====================== ===== =================================================
``clk``, ``rst``       in    ``clk_sample`` and its reset
``hit_valid``          in    sync channel hit
``hit_coarse[23:0]``   in    its first-sighting cycle
``hit_bin[4:0]``       in    its fine bin
``shot_start``         in    pulse in cycle ``T_k``
``shot_kind[1:0]``     in    kind of the shot, with ``shot_start``
``shot_reference``     in    ``S_k`` of the shot, 24 bits, with ``shot_start``
``sync_close``         in    pulse in cycle ``S_k + SYNC_GUARD``
``boundary``           in    pulse at the start of a dwell boundary
``shot_open``          out   the current shot's sync is not decided yet
``sync_done``          out   pulse, the shot's sync is decided
``sync_found``         out   the decided shot had a sync, held
``sync_coarse[23:0]``  out   its first-sighting cycle, held
``sync_bin[4:0]``      out   its fine bin, held
``sync_kind[1:0]``     out   ``shot_kind`` of the decided shot, held
``dwell_shots[31:0]``  out   shots with a sync in the dwell that ended at the
                             last boundary
``missed[31:0]``       out   lit shots without a sync since reset, wrapping
``snap_addr[4:0]``     in    fine bin, from the corrector array's copy
                             sequence in ``clk_sample``
``snap_count[31:0]``   out   ``sync_count[snap_addr]`` of the ending dwell
====================== ===== =================================================

A sync decided in the cycle of a boundary counts in the new dwell. A
``shot_start`` that arrives while a shot is still open counts that shot as
missed. The tracker holds ``shot_kind`` and ``shot_reference`` from
``shot_start`` and takes them into the shot at the delayed ``shot_start``,
which delays them as well because shots are more than 128 cycles apart.
The flag that admits a sync is taken a cycle early, as ``shot_open`` is. In
a lead-in or dark shot it accepts no sync, counts the
shot neither as a shot nor as missed, and decides it at its delayed
``sync_close`` with ``sync_found`` low, ``sync_kind`` of the shot and
``sync_coarse`` = ``S_k``. A lit shot with a missed sync has ``sync_kind``
0, so the hit windows never take it for a dark shot.

Hit window
----------

``hit_window`` registers ``setting``, ``window_start``, ``commit`` and the
marker fields at its input, beside its own logic, and acts on them one cycle
after the scheduler. A set changes only at a commit, 16 cycles before a
period ends, when no hit is in flight. The hits and the sync tracker's
outputs are registered at the input in the same way, because one tracker
feeds all eight windows across the die. The window then acts exactly as it
would on the unregistered inputs, one cycle later. Its counts take each
increment a cycle after the registered event, from a register.

``hit_window`` puts every hit of its channel into a queue of 16 and releases
one per cycle while ``shot_open`` is low. A released hit of a dark shot
(``sync_kind`` 3) adds to the dark count when it was first sighted in the
dark interval of the interface note, measured from ``sync_coarse``, and
counts as outside otherwise. A hit of a lead-in shot (``sync_kind`` 2)
counts as outside. Neither is ever written to the FIFO. The dark test
takes the coarse difference ``d = c_hit - c_sync - WS`` of the window bin
and accepts ``1 <= d <= LEN``, from the bits of ``d`` alone. The dark count
holds at 2^32 - 1. It is latched for the snapshot and restarts once every
dark hit released up to the registered ``commit`` has been counted, five
cycles after it, so a dark hit released with the commit counts in the
ending dwell and one released after it in the next. In operation no hit is
released near a commit. A released hit of a lit shot with a sync
goes into a four-stage pipeline, and one of a lit shot without a sync is dropped
and counted. A hit that finds the queue full is counted as an overflow.

The queue's fill level is kept as a thermometer code beside its pointers,
so that empty and full are flops and the release takes no pointer compare;
a simulation assertion holds the code to the pointers. The pipeline forms
the differences in stage 1, the window bin and the bits of ``d`` that the
dark test needs in stage 2, the range flags of the bin and the dark
decision in stage 3, and the event word with its kind flags in stage 4, so
that no stage takes more than a compare and a select. With the range tests
and the word in one stage, and the dark test on ``d`` in one, both were 5 to
7 logic levels and missed ``clk_sample`` under the clock-tree estimate on
three of eight seeds of the fourth release 1.1 run.

The window bin is
``w = ((c_hit - c_sync - WS) mod 2^24, read as signed) * B - b_hit + b_sync``
in 32 bits. The coarse difference is exact while it is below 2^23 in size,
which any valid configuration keeps. Bins 0 to 4,095 are written as kind 0,
``-160`` to ``-1`` as kind 1 with index ``w + 160``, and everything else is
counted as outside. The window test uses the high bits of ``w`` alone, and
the pre-roll test adds bits 7 to 5 (``w[7:0] >= 96``). The index is
``w[7:0] + 160`` modulo 256.

At ``commit`` the marker with ``marker_sequence`` and ``marker_extended`` is
queued behind any hit released in the same cycle, so every hit released before
the commit is written before it.

====================== ===== =================================================
Port                   Dir   Meaning
====================== ===== =================================================
``clk``, ``rst``       in    ``clk_sample`` and its reset
``hit_valid``          in    detector channel hit
``hit_coarse[23:0]``   in    its first-sighting cycle
``hit_bin[4:0]``       in    its fine bin
``shot_open``          in    from ``sync_tracker``
``sync_found``         in    from ``sync_tracker``
``sync_coarse[23:0]``  in    from ``sync_tracker``
``sync_bin[4:0]``      in    from ``sync_tracker``
``sync_kind[1:0]``     in    from ``sync_tracker``
``setting[1:0]``       in    active bin setting
``window_start[23:0]`` in    ``WS_c`` of the active configuration
``commit``             in    pulse at the commit of a dwell boundary
``marker_sequence``    in    low 16 bits of the ending dwell's sequence
``marker_extended``    in    the ending dwell was extended
``wr_en``              out   write to the channel's ``cdc_fifo``
``wr_data[19:0]``      out   event word
``wr_ready``           in    the FIFO takes the write
``hits[31:0]``         out   kind 0 words taken by the FIFO
``prerolls[31:0]``     out   kind 1 words taken by the FIFO
``outside[31:0]``      out   hits outside the window and the pre-roll, and
                             unlit hits outside the dark interval
``dropped[31:0]``      out   kind 0 and 1 words refused by the FIFO
``overflows[15:0]``    out   hits lost to a full queue
``unsynced[15:0]``     out   hits of lit shots without a sync
``markers_lost[15:0]`` out   markers refused by the FIFO
``dark_count[31:0]``   out   dark hits of the dwell that ended at the last
                             commit, saturating, held
``dwell_dropped``      out   a word was refused in the dwell that ended at the
                             last marker, held
====================== ===== =================================================

All counters wrap, and the register bus forms its read-to-clear values from
differences.

Resets
------

A reset of ``clk_sample`` clears every valid bit of the encoder and lookup
pipelines, so a hit is reported only if ``rst`` is low from its sampling cycle
until it leaves. It restarts calibration with INIT, returns to the default
table with ``table_id`` 0 and clears all counters. ``sync_tracker`` closes any
open shot and clears its counting bank. ``hit_window`` empties its queue and
drops a pending marker. No output of the three units asserts a transfer while
``rst`` is high.

Resources and timing
--------------------

The out-of-context run (``flow/ooc/tdc_channel.sh``) places the strip at
column 2, row 26, and times ``clk`` at the 167 MHz target. The run record
``runs/ooc-tdc_channel.md`` keeps the figures.

======================= ====== ===== ===== =====
Part                    LUT    FF    EBR   MULT
======================= ====== ===== ===== =====
delay line              514    1024  0     0
encoder                 1088   1150  0     0
calibration and lookup  820    406   2     0
tdc_channel, routed     2463   2684  2     0
sync_tracker            455    154   0     0
hit_window              460    330   0     0
======================= ====== ===== ===== =====

The part figures are from synthesis with hierarchy kept, counting two LUTs
per CCU2C and four per LUT RAM cell, as nextpnr does. The channel needs no
multiplier. It is about 17 % above the estimate of 2,100 LUTs, mostly in the
exact 511-input priority search (about 1,090 LUTs) and the LUT RAM of widths
and snapshot (144 LUTs and their read multiplexers). The widths have since
moved to block RAM, which the table above does not yet show. The encoder and the
calibration pass are the candidates for a further reduction.

Verification
------------

The unit tests run with ``tests/unit/tdc/run.sh`` and the planted faults with
``tests/unit/tdc/planted.py``. The synthetic tap delays are made by
``tests/cases/tdc/make_delays.py``.

==================== =========================================================
Testbench            Checks
==================== =========================================================
``tdc_line_tb``      every sample of the simulation line against the
                     convention, with changes exactly at ``T - d_i`` and
                     switch moves
``tdc_channel_tb``   every hit against a reference of the tap code, the first
                     sighting and the acceptance, with bins from the expected
                     table. A sweep of 500 phases across one period, the last
                     1.6 ns included, gives one hit each, and with the default
                     table on the uniform chain each is checked against true
                     time within a bin. Full batches of 2^20 hits give the
                     histogram, the table entries, the widths and ``RANGE`` of
                     the interface formula, and on the uniform chain the code
                     density fills taps 0 to 383 and no other. The table
                     changes only at a commit, snapshots match the active
                     table and setting, and blanking holds after every switch.
                     Runs on uniform, bubbly and fast chains, and with an
                     oscillator that makes every hit meet the last write
``tdc_window_tb``    a detector and the sync chain through both units: every
                     event's window bin against the true hit-to-sync delay
                     within a bin, over delays stepped across one period,
                     pre-roll, outside, missing and second syncs, refusals,
                     markers and the sync snapshot
``hit_window_tb``    queue overflow, marker order, refusals and the window
                     edges at ``B`` of 32 and 8 (bins 0, 4,095 and 4,096,
                     and -1, -B, -B - 1, -160 and -161 of the pre-roll)
``sync_tracker_tb``  ``shot_open``, ``sync_done`` and ``missed`` in every
                     cycle and each decision's outputs, over lit, lead-in and
                     dark shots at k = 2 and 3 and a free sequence of kinds.
                     Missed syncs beside unlit shots, syncs in unlit shots
                     and in a window's first cycle, late, second and stray
                     syncs, shots left open by the next ``shot_start``, and
                     the sync snapshot and ``dwell_shots`` of every dwell
==================== =========================================================

Open points
-----------

* The switch select path through the chain is reported by nextpnr in the full
  design, as described under the delay line. It needs either a timing
  exception that nextpnr honours or a decision to read the full-design report
  without that path.
* The tests do not reset ``clk_sample`` in mid-traffic. The reset behaviour
  above is by design and not yet covered.
