Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through
later. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. A cover marked
*open* has no test on the design yet, and the README lists it among the
known issues.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A larger tap code means an earlier hit, but the plan added the fine
       time. A hit 7 ns before edge k landed 16 bins after one 3 ns before
       it, mirroring every 8 ns of trace, and code-density DNL and INL cannot
       see it.
     - high
     - The fine bin counts back from the sampling edge, ``t = c B - b``.
     - model ``test_fine_time``; TDC unit test (true hit-to-sync delays across a period); top-level ``fine_direction``
   * - DR-02
     - A chain longer than the period shows most edges in two samples, so
       20 to 30 % of hits were counted twice and the code density spread over
       9.6 ns (300 ps bins, INL about 6 LSB).
     - high
     - First sighting only: an edge is dropped when the previous sample held
       one.
     - model ``test_first_sighting``; TDC unit test (every phase, including the last 1.6 ns); top-level ``edge_phases``
   * - DR-03
     - The watchdog sampled the 25 MHz reference at 24.576 MHz. The level
       holds for about 29 samples, so a 16-cycle limit tripped in normal
       operation.
     - high
     - The reference is divided by four in its own domain and the watchdog
       counts edges of the divided signal. The reference pin drives both the
       PLL and the divider.
     - control unit test ``watchdog_tb`` (10 ms of healthy reference, then a stopped reference against the bound); top-level ``watchdog_healthy``, ``watchdog_reference`` and ``reference_lost`` (the reference stopped while the PLL holds lock, outputs off within 1 us)
   * - DR-04
     - With the sync's fine bin subtracted, window bin ``w`` holds detector
       fine bin ``(s - w) mod B``, but the width factor was taken for
       ``w mod B``. With 212 and 265 ps bins this was wrong by -20 to +25 %.
     - high
     - The sync's fine bins are counted per dwell, and each window bin's
       width factor is the detector's widths correlated with that
       distribution.
     - model ``test_window`` (flat input stays flat); corrector unit test (jittering nonzero sync phase); top-level ``sync_phase`` (full set)
   * - DR-05
     - All eight correctors start together and produce 131,072 bytes in
       65.5 us against 16 KB of frame buffers.
     - medium
     - Credit-based segments; a stall freezes the read addresses and the
       running sum together. Bank busy time is link-limited.
     - corrector unit test (credits returned after 0 to 3,000 cycles); bank-ownership model; top-level ``link_hold``; the full-length rate run (``make rate``, five 2 ms dwells of eight channels at the peak rate, every frame against the model, banks free 779.4 us before the next boundary)
   * - DR-06
     - While the device is unconfigured, nothing drives the trigger, the
       gates or ``laser_en``.
     - high
     - External pull-down on ``laser_en`` and fail-safe receivers, recorded
       in the pin and bank plan.
     - pin and bank plan, board requirements; top-level four-state run (Icarus), which checks every control output for an unknown value from the first reference edge
   * - DR-07
     - A lock loss reset the command FIFO's read side but not its write
       side, so stale commands ran after relock, and a ``clk_hist`` reset
       left a partial segment holding its buffer.
     - high
     - Every dual-clock FIFO is reset as a unit, received frames are
       published only after a good FCS, partial segments are dropped with
       their credits returned, and requests carry the reset epoch.
     - clock-crossing unit test (FIFO reset from either side in mid-traffic); Ethernet unit test (publication after the FCS); control unit test (epoch); bank-ownership model; top-level ``reset_sample``, ``reset_hist``, ``reset_rx``, ``reset_reg`` and ``pll_unlock``
   * - DR-08
     - With ``L`` = 100,000 live shots and ``N`` = 99,999, an 18-bit
       reciprocal puts ``1 - N / L`` off by 3.3 times the 0.5 % allowance,
       and the plan saturated a finite bin.
     - high
     - ``lambda = ln L - ln(L - N)`` with ``L - N`` exact, a series for small
       ``N / L``, saturation only at ``N >= L``.
     - model ``test_corrector``; corrector unit test (the extremes, bit-exact)
   * - DR-09
     - A gate opening on a clock edge for exactly the window missed the last
       bins when the sync delay was not a whole number of cycles, the switch
       cut hits still in flight, and pre-roll hits made the detector dead
       without entering the running sum.
     - medium
     - The gate opens one cycle early and closes one late, pre-roll hits
       are counted per bin, and the switch follows the gate delayed by the
       round-trip latency.
     - model ``test_window`` (non-integer, jittering sync delay); scheduler unit test (gate and switch intervals with a round-trip latency)
   * - DR-10
     - 384 taps at the fastest database delay cover 7.49 ns, so part of each
       period was never sampled.
     - high
     - 512 taps, a fast-corner factor of 0.65 stated as an assumption, and a
       flag when first sightings reach the last 32 taps.
     - linearity run at both corners (chain length in the run record)
   * - DR-11
     - The boundary was committed before the engine found the idle bank
       busy, so an extended dwell mixed two windows, or a waiting engine
       overflowed its FIFO.
     - medium
     - The scheduler takes a boundary only when every engine reports its
       idle bank freed, so a busy bank lengthens the dwell in place.
     - bank-ownership model (link held past a dwell); scheduler unit test (busy bank, extended flag); top-level ``link_hold``
   * - DR-12
     - nextpnr's timing report leaves clock routing out, so a gate skew or
       RGMII budget read from it has no clock spread.
     - medium
     - Clock-net delays are taken from the SDF of the routed design.
     - ``scripts/sdf_timing.py`` on the routed design (run record "Eighth full-size place and route"): nextpnr-ecp5 writes zero for every global clock arc in its SDF, so the clock spread is estimated from the device's clock-tree layout with assumed figures, giving 0.83 ns across the nine outputs; the RGMII budget fails and is listed in the README

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - At the peak rate with a 64 ns dead time (``D`` = 256 at 32 bins per
       period), a shot that fired in bin 10 is live again in bin 266, but a
       sum over the ``D`` bins before 266 still counts it as dead. The result
       was 57 % high, and with more such shots ``N`` exceeded ``L`` without a
       flag.
     - high
     - The running sum covers the ``D - 1`` bins before the current one, and
       every bin with ``N >= L`` saturates and is flagged.
     - corrector unit test (D = 0, 1, 40, 256, 8,191); model ``test_corrector``
   * - DR-14
     - Each channel took its own dwell boundary, so one shared sync channel
       could not follow two settings or two dwells at once. A channel held
       at 32 bins by a busy bank computed window bins with the sync's
       16-bin setting and dropped every hit.
     - high
     - One common boundary for all channels and the sync, taken only when
       every bank is free. Every table holds all three settings, so a
       setting change never waits for a table.
     - scheduler unit test (staggered frees, one boundary for all channels)
   * - DR-15
     - A ``clk_sample`` reset alone restarted the shot count while the active
       bank in ``clk_hist`` kept its counts, so the next trace merged two
       dwells under one shot count.
     - high
     - A ``clk_sample`` reset makes ``clk_hist`` abandon its corrections and
       clear both banks before it reports a bank freed, and the scheduler
       starts its first dwell only after that.
     - bank-ownership model (stale freed count after a reset); scheduler unit test (``clk_hist`` reset); top-level ``reset_sample``
   * - DR-16
     - A field image that loads but cannot receive over Ethernet never falls
       back to the golden image, and the host cannot reach the flash.
     - high
     - A field image that the host does not confirm within 60 s of
       configuration erases the first sector of its own region through the
       flash update, on ``clk_cal``, and then pulses ``reconfig_n`` low for
       2 us, so that the golden image loads. The golden image is built
       without the timer.
     - control unit tests ``boot_confirm_tb`` and ``flash_update_tb``; top-level ``boot_fallback`` (no confirmation: the field region's first sector erased and ``reconfig_n`` pulsed within the stated time) and ``boot_confirm_in_time`` (confirmed: no erase, no pulse), both on a field image built with ``FIELD_IMAGE``, ``CONFIRM_SECONDS`` of 20 and ``CAL_CYCLES_PER_SECOND`` scaled so that a second lasts 1 ms; top-level ``flash_golden_refused`` for the golden region; on the golden image's own build ``golden_no_fallback`` (no timer, no erase, no pulse past the field image's due time), ``golden_boot_status``, ``golden_field_write`` and ``golden_flash_refused``
   * - DR-17
     - A retried read-to-clear executed twice: after request 17 ran and its
       reply was lost, heartbeat 18 moved the last sequence on, so the retry
       of 17 ran again. After a ``clk_reg`` reset the stored sequence was
       gone and the retry had nothing to be refused by.
     - high
     - Every request carries the epoch, the host keeps one request
       outstanding, heartbeats included, only the next sequence executes,
       the last is replayed, all others are refused, and the epoch survives
       a ``clk_reg`` reset.
     - control unit test ``reg_bus_tb`` (17 executed, heartbeat 18, retry of 17 refused; retry across a ``clk_reg`` reset refused); top-level ``requests_replay`` and ``reset_reg``

Found during design
-------------------

These faults were found by the protocol models, the reference model, the
pin checks and the unit work after the plan was fixed. Each changed the
design, and the change had the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Tap 0 of the delay line was the switch's own sum, which leads the
       first carry sum by 0.5 ns at the slow corner. Fine bin 0 got no tap on
       six of nine chains, and corrected DNL and INL reached 1 LSB.
     - high
     - The taps are the 512 carry sums after the switch.
     - linearity run at both corners
   * - DR-19
     - The switch select, a ``clk_sample`` register, reached the last taps
       through 14 ns of chain. nextpnr times that as a one-cycle path and
       cannot waive it, so every full run would fail timing.
     - high
     - The select is retimed beside the switch into ``clk_txc``, the same
       frequency 2 ns later. Every sample that a change can reach is inside
       the blanking.
     - TDC unit test (blanking); ``scripts/sdf_timing.py`` on the routed design, 0.76 to 1.43 ns against 2 ns on all nine strips of all four seeds (run record "Eighth full-size place and route")
   * - DR-20
     - A ``clk_sample`` reset cleared the packetizer's credit toggle, and the
       corrector read the change as a second credit for a buffer it held.
     - high
     - No reset flips a toggle register. Every buffer the packetizer held
       is returned exactly once.
     - bank-ownership model; Ethernet and corrector unit tests (resets in
       mid-segment)
   * - DR-21
     - Two publications of one corrector cross on separate synchronizers,
       so segment 1 could leave before segment 0.
     - medium
     - The packetizer sends each channel's buffers in the order they were
       filled.
     - bank-ownership model; Ethernet unit test
   * - DR-22
     - With the bank freed after the last segment was written, the next
       boundary rewrote the snapshot while frames of the previous dwell
       waited for the link, so their headers named the wrong dwell.
     - high
     - A corrector reports the dwell done only when the credit of its last
       segment has returned.
     - bank-ownership model; corrector unit test
   * - DR-23
     - A sync first sighted one cycle after the expected cycle, still inside
       the guard, shifts the window but not the gate, so up to ``B`` bins at
       the end of that shot's window are lost without a flag.
     - medium
     - The gate, the detector chain and its acceptance stay on ``SYNC_GUARD``
       cycles after the window instead of one, which is the union of what
       the windows of all accepted syncs need. The guard lies after
       ``SYNC_LAG`` only, because a guard before it would open every gate
       that many cycles before the pre-roll. A sync sighted before
       ``SYNC_LAG`` or past the guard is missed and counted, and the window
       bound of the configuration rule takes ``SYNC_GUARD`` instead of one.
     - model ``test_window`` (syncs one and three cycles late, the detector
       interval against every accepted sync, syncs outside the guard);
       scheduler unit test (every interval against the interface table);
       top-level ``late_sync``
   * - DR-24
     - While the device is unconfigured, an LVDS receiver's own termination
       joins the two undriven legs, so "fail-safe on an open pair" does not
       hold for the gate and trigger receivers.
     - high
     - The receivers must be fail-safe at 0 V differential across their
       termination, or the board biases each pair toward idle. Recorded in
       the pin and bank plan.
     - pin and bank plan
   * - DR-25
     - If the unconfigured ``reconfig_n`` pin pulls down weakly, it can hold
       PROGRAMN low and stop the device from configuring.
     - high
     - The board's pull-up on PROGRAMN must be stronger than that pull.
       Recorded in the pin and bank plan.
     - pin and bank plan

Shared width-factor engine
--------------------------

When the eight correctors' width-factor engines were replaced by one shared
engine and one sync copy, the change was reviewed the same way, from the
requirements and the specification only.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - The engine has its own multiplier, so the correctors take
       8 x 8 + 1 = 65 MULT18X18D against the 64 of their budget row. The
       image takes 65 of its 82.
     - medium
     - None yet. The served corrector's idle width-scaling multiplier
       could be lent to the engine through an eight-way product select.
       Listed among the known issues.
     - synthesis report; *open*
   * - DR-27
     - Each event FIFO synchronizes its own pointer, so markers of one
       commit can reach the engines a cycle apart. With channel 3 first the
       order is 3 to 7, then 0 to 2, not the 0 to 7 the plan stated, and a
       model of the cross-channel frame order would be wrong.
     - low
     - The order across channels is free and bounded by seven turns; the
       segments of one channel leave in order. Stated in the corrector
       chapter and among the outcomes where requests meet.
     - corrector array unit test (markers on different cycles); top-level
       testbench compares frames per channel
   * - DR-28
     - The sync copy is LUT RAM written in ``clk_sample`` and read with a
       ``clk_hist`` address, a crossing that no list named, so the routed
       crossing check would fail on it. The snapshot bound of 384 ns did not
       follow from the protocol.
     - low
     - The copy is a listed LUT RAM crossing in the checker and in Timing
       closure, and the bound is 15 sampling cycles (120 ns) from the last
       write to the commit.
     - ``scripts/sdf_timing.py`` list; routed crossing check
   * - DR-29
     - A copy that read word 0 in the boundary cycle would take it from the
       previous dwell's bank. With every sync in bin 0 in one dwell and in
       bin 5 in the next, a factor came out 32,768 instead of 25,206, 30 %
       wrong and unflagged.
     - low
     - The copy reads word s in cycle boundary + 1 + s, after the tracker's
       bank swap. Stated in the corrector chapter.
     - corrector array copy test, with ``sync_tracker`` counting every sync
       (consecutive dwells with different sync distributions)
   * - DR-30
     - The array has ``rst_sample`` but nothing said what a ``clk_sample``
       reset in the middle of the copy does.
     - low
     - The copy stops, writes nothing in a reset cycle, ignores a boundary
       during the reset and takes one in the first cycle after it. Stated
       in the corrector chapter, and the RTL gates the write with the reset.
     - corrector array copy test, with ``sync_tracker`` counting every sync
       (reset at boundary + 10)
   * - DR-31
     - The eighth channel's worst wait was given as 18,690 cycles instead of
       18,692, and the bank busy table left out the first segment (5.1 us).
     - low
     - Both corrected. The total, 1,224.4 us, stays under 1.23 ms.
     - Rates and budgets

Release 1.0
-----------

These faults were found while the first release was prepared, in the
routed timing checker, the flash layout, the build of the two images and
the design itself. Each was fixed in the specification first.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - The crossing check took any flop of a synchronizer's ``always_ff``
       block as a crossing's end, so a crossing into ``presenting`` of
       ``cdc_handshake``, or into the second stage of ``cdc_sync``, passed as
       designed.
     - medium
     - Only the data pin of the first register (``first``, ``delivered``),
       found by name, ends a crossing. A ``delivered`` bit named from outside
       needs a launch from ``held``, and a reset synchronizer takes a
       crossing only at an asynchronous clear.
     - ``tests/test_sdf_timing.py`` (first-stage cases); seed 4 of the
       twenty-third attempt checked again, 233 crossings within bound and
       50 waived as before
   * - DR-33
     - The requirements budget the gates' skew between channels from routed
       delays, but the checker reported the spread of the nine outputs
       (0.832 ns on seed 4) against no limit.
     - medium
     - A 2.0 ns limit, the cycle by which each gate opens early less the
       assumed detector settling (4 ns), board skew (1 ns) and round-trip
       error (1 ns), derived in Timing closure and stated at the pins in the
       interface. The checker fails a larger spread.
     - ``tests/test_sdf_timing.py`` (harness with one gate 1.3 ns late);
       seed 4, 0.832 ns
   * - DR-34
     - The flash map put the golden image at 0 and the field image at
       0x400000, with the jump data somewhere in the last sector, all of it
       assumed. ``ecpmulti``, which assembles the factory image, puts the
       primary image, the one the device reads first, at 0 and a jump record
       to the golden image in the last 256 bytes. With the assumed map every
       power-up would have loaded the golden image, and a field image
       written over the register bus would not have run at power-up.
     - high
     - The field image is at 0 and the golden image at 0x400000, and
       ``flash_update`` guards 0x000000 to 0x3FFFFF (``FIELD_FIRST``,
       ``FIELD_BITS``). Both images are packed with ``--bootaddr`` and
       without ``--compress``, and ``make flash`` assembles them with
       ``ecpmulti``. The flash size and the device's reading of the jump
       data stay assumed.
     - ``scripts/check_flash.py`` after ``make flash``, and its tests
       (golden image moved, jump record missing, field region from the
       RTL); control unit test ``flash_update_tb``; top-level
       ``flash_golden_refused``, ``boot_fallback`` and
       ``boot_confirm_in_time``
   * - DR-35
     - ``otdr_top`` defaults to the golden image (``FIELD_IMAGE`` = 0) and
       the synthesis script set no parameter, so every netlist placed,
       routed and packed before this release was the golden image, and the
       field image, the one that runs the head, had never been built.
     - high
     - The synthesis script takes ``FIELD_IMAGE`` from the flow, and
       ``make synth``, ``make pack``, ``make pnr`` and ``make release`` build
       both images, each judged by the release rule. The smoke test takes the
       field image's netlist.
     - ``make pnr`` and ``make release`` (one summary per image); ``make pack``
       in CI for both images
   * - DR-36
     - ``clk_sample`` met on the committed seed and one other only. Seed 1
       missed by 0.29 ns through the frame builder's channel select into the
       header load, and seed 3 by 0.06 ns through gate 7's output logic,
       which the placer put 110 columns from its pad, so the margin depended
       on placement.
     - medium
     - The chosen channel's snapshot and segment descriptor are registered
       while the builder waits, and each trigger and gate I/O register takes
       its data from a stage flop that the floorplan fixes beside its pad.
     - ``make pnr``, all four seeds of each image; Ethernet and scheduler unit
       tests; top-level testbench. In release 1.0 no gate or header path is
       the worst of a seed any more, but ``clk_sample`` is still missed on
       six of eight seeds (DR-40)
   * - DR-37
     - A ``safe_off`` shorter than a trigger period, such as a disarm and a
       re-arm from the host, could release the asynchronous clear of a gate
       register while its data input was high, which nothing prevented.
     - medium
     - The output stage is cleared by ``safe_off`` with its I/O register, so
       the register's data input is low at every release however short the
       fault.
     - scheduler unit test (a ``safe_off`` shorter than one cycle, over one
       edge and over three to six cycles, with a gate or the trigger high;
       fails on the previous RTL); the top-level check of every data input
       at each release; planted fault 11
   * - DR-38
     - A DAC that takes data on the falling SCLK edge sees MOSI change at its
       sampling edge, because the bus ran in SPI mode 0 only. The full-set
       case ``dac_writes_falling`` recorded 140 hold errors, and a board with
       such parts could not set its bias and threshold codes.
     - high
     - Each select has its own clock phase in ``DAC_PHASE`` (``0x2044``).
       In mode 1 MOSI changes on rising edges and is steady for 80 ns on
       either side of every falling edge. Mode 0 is unchanged. Stated in the
       control chapter and the interface.
     - top-level ``dac_writes_falling`` (both selects in mode 1); control
       unit test ``dac_spi_tb`` (both modes, mixed modes, busy writes, resets in mode 1)
   * - DR-39
     - The gate opens at a fixed cycle, before bin ``-B`` of most shots: by
       up to ``B - 1`` fine bins for an on-time sync, and by ``d B`` more for
       a sync sighted ``d`` cycles late. Hits there counted in ``OUTSIDE``
       and were left out of the dead-time sum. In the ``default_table``
       scenario 38 such hits, at bins -51 to -33 and all of on-time syncs,
       left 559 bins of its frames up to 1.3 % low.
     - high
     - The pre-roll is window bins -160 to -1, which holds every accepted
       hit before the window, and the configuration rule keeps
       ``(SYNC_GUARD + 1) B <= 160``. Each bank's pre-roll is one DP16KD,
       addressed in stage R beside the bank and forwarded like a window
       bin, so the fix costs 16 block RAMs and no LUT RAM. It has one read
       port, and the corrector seeds its sum from ``max(-160, 1 - D)``, so
       it never reads the pre-roll on both ports at once.
     - model ``test_window`` (hits where the gate opens with syncs on time,
       one and three cycles late, the earliest accepted bin of each
       setting); pipeline model ``rmw_pipeline``; hit window, histogram
       (``preroll_forwarding``, runs of one slot 0 to 4 cycles apart),
       corrector and control unit tests;
       top-level ``default_table`` and ``deep_preroll`` (syncs up to three
       cycles late and ``DEAD_BINS`` above ``B``, fails on the previous RTL
       with 14 frames and every ``OUTSIDE`` and ``HITS`` counter wrong)
   * - DR-40
     - The frame builder's snapshot register takes its select from the
       arbiter's ``choice_channel``, which synthesis decodes through the
       arbiter's mask subtractor. The select then crosses 3.5 to 4.6 ns of
       route to the snapshot registers, and four of the six seeds of release
       1.0 that missed ``clk_sample`` missed it there (115.7 to 124.35 MHz).
     - medium
     - The arbiter registers the choice a second time as a one-hot
       ``choice_select`` beside ``choice_channel``, and the builder's
       snapshot select is an AND-OR of it, so the select leaves a flop
       straight into the multiplexer. A simulation assertion holds the two
       registers equal.
     - Ethernet unit tests (38, with the assertion); out of context
       ``clk_sample`` 204.3 and 203.0 MHz against 180.9; twenty-seventh
       place and route, where no seed's worst path is in the arbiter
   * - DR-41
     - The crossing check bounds a ``reset_fanout`` clear by one period of
       the faster clock. The safe-hold copies beside the far pads are
       cleared 8.24 ns after the register that makes ``safe_off``, so two
       copies fail on field seed 3 and one on golden seed 4, the only seeds
       of release 1.0 that meet every clock.
     - low
     - A copy's data input is the output of its ``reset_sync``, which stays
       high for two edges after the request ends, so its clear may be
       released up to two periods late. The checker bounds a
       ``reset_fanout`` clear by two capture periods (Timing closure,
       Clock crossings).
     - checker tests ``test_reset_copy_cleared_within_two_periods`` (fails
       under the old bound) and ``test_reset_copy_cleared_over_two_periods_fails``
   * - DR-42
     - The receive parser decodes its 464 capture enables and the header
       sums' word strobes from the MAC's ``byte_valid`` through the byte
       index. The strobe reached capture registers spread across the die
       through a LUT, 8.05 ns of data with the clock-tree estimate on field
       seed 4 of release 1.0, and ``eth_rxc`` failed the check on three
       seeds.
     - medium
     - The parser registers every input once together with its range tests,
       so each enable and word strobe leaves a flop of its own. Frames are
       judged a cycle later, which nothing outside the unit sees.
     - Ethernet unit tests (21 receive cases); twenty-seventh place and
       route, ``eth_rxc`` 147.2 to 167.7 MHz on the seven seeds that
       finished routing and no ``eth_rxc`` setup failure with the estimate
   * - DR-43
     - The scheduler's per-channel copies of the shot flag (``fire_replica``)
       are identical flops, and Yosys merges all eight into ``fire_now``, so
       one flop still drives every gate's set term across the die (field
       seed 4 of the twenty-eighth run, 124.81 MHz). The simulation
       assertion on the copies cannot see it, because it runs on the RTL.
     - medium
     - Making the copies ``TRELLIS_FF`` instances kept them apart, but the
       placer put the body copies at the far side of the die from their
       gates, and three seeds of the first release run at 3e7f0de missed
       ``clk_sample`` at 109.5 to 118.9 MHz on that path, so the change was
       taken back. Golden seed 1 of the fourth release run (5e750e4) missed
       at 113.9 MHz on ``body_replica`` through the set term into gate 7's
       stage. The set term ``gate_set`` is now a register per gate, loaded
       from the early compare and the copies' next values, so every input
       of an output stage is a flop and the route to the pad carries no
       logic level. The one ``fire`` flop then drove all eight set
       registers (field seed 4 of the run at f989c5b, 8.103 ns with the
       clock-tree estimate), so each set register takes the flag from a
       copy of its own, ``fire_twin_replica``, loaded at the wrap as
       ``fire`` is. Yosys merged those copies as flops, so they are
       ``TRELLIS_FF`` instances in synthesis. Left to the placer, gate 5's
       set register lay 111 columns from its stage (seventh run), so the
       set and next state registers are LUT and flop instances that the
       floorplan fixes: beside the stage for the gates on the trigger's
       side of the die, and for the others at column 43, the last column
       before the middle taps. Beside every stage (eighth run) and in the
       middle for every gate (ninth run) both failed, on route into the far
       side and on the clock-tree estimate's skew into the middle; in the
       middle column for the far gates, gate 7's set term failed on the
       estimate's skew on field seeds 1 and 3 of the fourth release 1.1 run.
     - scheduler bench: its assertion checks ``gate_set`` against the
       product of the compare and the copies, and every copy against
       ``fire``, in every cycle, and fails with the shot flag left out of
       the register or ``discard`` left out of a copy; the same bench on
       the synthesis view with Yosys's ECP5 cell models, which fails with
       the set LUT's body input left out; synthesis fails unless all eight
       copies and set registers reach the netlist (seen failing on
       fdf7c64); release place and route at 1d41108, where both images meet
       the release rule
   * - DR-55
     - The scheduler's reset copy serves flops beside all nine pads, and the
       placer puts it far from the phase counter: three seeds of the second
       release run (8a353c9) missed ``clk_sample`` on 5.5 to 5.7 ns of route
       from it into the counter's clear, and another through a LUT into the
       thousand enables of the configuration set.
     - medium
     - The phase counter takes a reset copy of its own (``RESET_PHASE``,
       cb735ae); the run and freed-pointer synchronizers already had one
       (``RESET_CROSSINGS``). The configuration set loaded under
       ``rst || load_replica``. A registered reset in the load copies was
       tried and failed the scheduler bench's case of a delivery in the
       first cycle after a reset. Each load copy now takes the scheduler's
       reset from the first level of its tree (``rst_first`` of
       ``reset_fanout``, one edge ahead of ``rst``), so a flop drives the
       enables and the set loads on the same edges as before.
     - twenty-ninth place and route (every seed of both images meets every
       clock in nextpnr); scheduler bench with the reset made as at the top
       level (the case of a delivery in the first cycle after a reset);
       release place and route

Background subtraction
----------------------

The specification of dark-count background subtraction for the next release
was reviewed before any RTL, from the requirements and the specification.
Cases were worked by hand and against the bit-exact model. Every row has
been fixed in the specification, and DR-45 and DR-48 leave a stated limit
that the README lists. The bit-exact model, the corrector array, the dark
shots of the scheduler, sync tracker and hit windows, the registers and the
frames of version 2 now exist with their benches and the top-level cases
``dark_rate``, ``dark_rate_change`` and ``dark_override``. The rows below
say which covers are still open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-44
     - Every dark shot follows a lit shot, but within a dwell a lit shot
       follows a lit shot in only ``(2^k - 2) / (2^k - 1)`` of cases: none
       at k = 1, two of three at k = 2. Afterpulses of the previous shot's
       returns, and any return from beyond the period, reach every dark
       count but fewer lit bins, so with a carry-over A per bin the estimate
       is high by ``A / (2^k - 1)``, all of A at k = 1. The scheme table
       says the lit shots see the same carry-over, and the requirement is a
       background from hits with no laser return.
     - medium
     - Fixed in the specification. A lead-in shot, also unlit and counted
       nowhere, now comes before every dark shot (k >= 2, k = 1 refused), so
       the dark shot sees only what the lit shot two periods earlier
       leaves. For an exponential afterpulse tail the bias falls from A(T)
       to A(2 T), and the chapter gives the period under which it stays
       below 1 % of b (0.7 % in the assumed case at 2.144 us, 5.9 % without
       the lead-in). Costs a further 2^-k of the shots and one compare. The
       scheduler, tracker and hit windows carry the shot kind in new ports.
       The host can measure b at a long period and write ``BACKGROUND``.
     - top-level ``dark_afterpulse_2`` and ``dark_afterpulse_3``
       (afterpulses of every lit return added to the following gates at
       k = 2 and 3, ``measured`` judged against the dark rate within the
       carry-over bound, and the judgement failing when the lead-in shot
       carries afterpulses); ``sync_tracker_tb`` (missed syncs directly
       before a lead-in shot, after a dark shot and between two unlit
       shots at k = 2 and 3, syncs in unlit shots, late and stray syncs,
       checked cycle by cycle; fails with the shot kind ignored)
   * - DR-45
     - The judging rule lets a bin above 100 counts miss 0.5 % of the
       double-precision result wherever ``|d*| < 0.6 %`` of r*. With the
       model's worst bin (N = 135,272,435, L = 283,027,580, F = 21,762,
       error 2.01e-5) and a host ``BACKGROUND`` of 0.999 r*, the design's d
       is 2.0 % off d* and the rule allows 3.0 %. The external bound is
       eased for these bins, and no known issue says so.
     - medium
     - Fixed in the specification, with a known limit. The rule is now the
       specification's 0.5 % of d* in every bin above 100 counts, with no
       second term. The operand errors (3e-5 r* and 2^-23 b*) stay within
       0.5 % of d* only while ``|d*| >= 0.602 %`` of r*, so bins where b*
       is 99.40 % to 100.60 % of r* cannot be promised the target. The
       test lists them as known misses and fails on any other miss. A
       subtraction from the exact 36-bit product before rounding moves the
       limit only to 0.600 % for about 200 LUT4 equivalents, and a smaller
       limit needs about 32 more multipliers, so neither is taken. The
       README lists the limit.
     - model tests of the judging rule over the sweeps through zero, 60,000
       random bins and the case above (d 2.01 % off d*, a known miss), each
       listing every miss in ``build/model/judging/``
   * - DR-46
     - The planned check that the judging rule fails when the subtraction
       rounds to nearest or ignores a b below 2^-20 r cannot fail. Round to
       nearest errs by at most 2^-24 ``|d|`` and an ignored b by under
       9.6e-7 r, both inside the rule's 3e-5 r*. In 40,000 model bins with
       b within 1 % of r or below 2^-20 r, neither fault failed the rule.
     - medium
     - Fixed in the specification. Both faults are now planted against the
       bit-exact check of ``subtract_background`` with an exact-rational
       subtraction rounded toward zero, which any nonzero b moves by at
       least one unit, and the table names the input that catches each
       (r = 1.0 with b = 2^-26 and 2^-30). The judging rule gets faults it
       can catch, b not subtracted and b subtracted twice, and the
       estimate gets round to nearest (C = 2, n = 3).
     - ``model/tests/plant_background_faults.py`` in ``make pytest``, each
       of the six faults failing its check and the test of its input
   * - DR-47
     - A hit first sighted in cycle ``S_k + WS`` lies at window bins
       ``b_sync - b_hit``, that is -(B - 1) to B - 1. The dark interval
       therefore starts ``B - b_sync`` fine bins (1 to B, up to 8 ns) before
       window bin 0 of an on-time sync and ends as much before bin 4,095.
       The chapter says it starts no earlier than window bin 0, so its first
       cycle reaches into the settling time that ``RTT`` keeps ahead of bin
       0.
     - low
     - Fixed in the specification. The dark interval is now
       ``[S_k + WS + 1, S_k + WS + LEN + 1)``, window bins ``b_sync + 1`` to
       ``b_sync + 4,096`` of a sync in cycle S_k, so it starts 1 to B fine
       bins after window bin 0 and ends inside the gate because
       ``SYNC_GUARD >= 1``. It is defined once, in the interface note.
     - hit-window unit bench, dark hits in the first and last cycle of the
       interval and one outside at every setting; ``tdc_window_tb`` with the
       sync tracker
   * - DR-48
     - The chapter calls the subtraction unbiased, so that averaged traces
       converge on the right floor, but C is not corrected for dead time
       and falls short by up to ``(D - 1) b``. With the assumed 10 kHz at
       D = 8,191 that is 2.0 % of b at B = 32 and 8.2 % at B = 8, left on
       every background-only bin by any amount of averaging, while r of the
       same bins is corrected.
     - low
     - Fixed in the specification by stating the bias, which stays. The
       claim is gone, and the chapter gives the shortfall
       ``0 <= delta_D < (D - 1) b`` and the floor it leaves after averaging.
       An exact live-time count would need a dead-time tracker in every
       hit window (about 70 LUT4 equivalents each), and the first-order
       divisor is wrong once D - 1 nears 4,096. The host can apply the
       first-order correction. The README lists the bias.
     - *open*; top-level case with a dead-time detector at D = 8,191 over
       about 4 million dark shots, estimate below the set rate within
       delta_D
   * - DR-49
     - The header is said to give C exactly as ``measured x 4,096 x
       dark_shots`` while C is below 2^24. Because ``measured`` is rounded
       toward zero the product is below C (0.99999994 for C = 1, n = 3).
       Rounded to nearest it is wrong in 28 % of random pairs with C below
       2^24, and right for every C below 2^22.
     - low
     - Fixed in the specification. The exact product, formed in integers
       and rounded up, gives C for every C below 2^23, because it lies in
       ``(C - C 2^-23, C]``. Rounding to nearest holds only below 2^22. No
       header field is added.
     - model tests recovering C over random pairs below 2^23, and a search
       over every n giving the first failure at C = 2^23 + 2 (n = 2^23 + 1),
       and at 2^22 + 182 rounded to nearest
   * - DR-50
     - C has 32 bits and nothing bounds it. At the peak rate of one hit in
       eight cycles a B = 8 interval takes 64 dark hits a shot, so C wraps
       after 2^26 dark shots, which a ``DWELL_SHOTS`` of 2^27 at k = 1
       allows. The estimate then falls silently.
     - low
     - Fixed in the specification. C holds at 2^32 - 1, the engine writes
       an overflow bit beside the measured word, and the frames carry the
       new flag ``DARK_OVERFLOW`` (bit 8). A configuration bound alone
       would not hold, because an extension has no length limit.
     - ``hit_window_saturation`` (2^32 + 3 dark hits hold at 2^32 - 1);
       array bench with C = 2^32 - 1; Ethernet bench with the overflow bit
       on two channels; top-level ``dark_overflow`` (one channel's dark
       count preloaded to 2^32 - 21, ``DARK_OVERFLOW`` on that channel
       only)
   * - DR-51
     - The header carries ``dark_shots`` at offset 40, but the Ethernet
       unit's ports still take a 98-bit ``dwell_common_t`` (sequence,
       shots, triggers, setting) and a 61-bit ``dwell_channel_t``, and the
       background memory holds only the two backgrounds, so the field has
       no source. The port table also lacks ``background_addr`` and
       ``background_data``.
     - low
     - Fixed in the specification. ``dwell_common_t`` carries
       ``dark_shots`` (130 bits), and the Ethernet unit's port table has
       ``background_addr`` and the 33-bit ``background_data``.
     - Ethernet unit bench with every header field driven from its port
       (``tx_trace_header_next_dwell`` among them); the top-level dark-rate
       cases check ``dark_shots`` in every header
   * - DR-52
     - The background memory is LUT RAM written in ``clk_hist`` and read
       with a ``clk_sample`` address, and the new snapshot bundle
       (``snap_dark_count``, ``snap_background``,
       ``snap_background_source``, ``snap_dark_shots``) is read in
       ``clk_hist``. Timing closure lists neither, so the routed crossing
       check would fail on both, as it would have on the sync copy
       (DR-28).
     - low
     - Fixed in the specification. Timing closure lists
       ``background_memory`` as a LUT RAM read (capture period) and
       ``snapshot_background`` as a waived held register (two capture
       periods). The dark count is stable from a commit to the next, the
       rest of the bundle from a boundary to the next, and a memory word
       from its channel's engine turn to the next turn. The Ethernet
       crossing table lists the background words.
     - ``tests/test_sdf_timing.py`` (background cases: both crossings
       accepted, each one left unlisted, the snapshot over two ``clk_hist``
       periods and the memory read over one ``clk_sample`` period); routed
       crossing check *open*
   * - DR-53
     - Reset of ``clk_hist`` alone still describes ``buffer_we`` of the
       corrector, but the writes now come from the stage. With a reset two
       cycles after a segment's last read, up to four words are in the
       stage's steps and the publication is due, and nothing says whether
       they are written or the grant and rotation restart. The requirements
       ask for each domain's reset to be specified.
     - low
     - Fixed in the specification. On a ``clk_hist`` reset the stage drops
       its words and the publication that they would complete, the grant
       is withdrawn and the rotation returns to channel 0, a request in the
       first cycle after the reset is taken, and the background memory
       keeps its words, which no header of another dwell can read.
     - background-stage bench, ``reset_pass_on_b8`` and ``reset_b16``: a
       reset two cycles after a segment's last read, with four words in the
       stage and the stage passed on, credits and dwells in the first cycle
       after it and a request from every channel forced onto the stage's
       request lines there, which must be granted to channel 0. No word or
       publication of the abandoned segments may follow, ``buffer_full`` and
       ``buffer_meta`` hold through the reset, and every background word
       reads unchanged at its port until the engine writes it again. Fails
       with the rotation or the busy flag kept through the reset, the
       stage's steps not cleared, or the memory cleared
   * - DR-54
     - The 64 cycles of the background were added to the worst turn but not
       to the turn table, the eighth channel's bound or the single-dwell
       time. The eighth channel waits at most 16,644 + 8 x 64 + 8 x 256 =
       19,204 cycles (307.3 us), not 18,692 (299.1 us), and a first
       channel's dwell takes about 6,301 cycles (100.8 us) with the stage,
       not 6,233.
     - low
     - Fixed in the specification. The turn table now includes the 64
       cycles (2,144, 609 and about 364 cycles a turn), the eighth channel
       waits at most 19,204 cycles (307.3 us), the first segment leaves
       about 39 us after ``dwell_ready``, and a dwell of the first channel
       takes 6,301 cycles (100.8 us). The release 1.0 figures are kept as
       such.
     - array bench: every channel's wait from ``dwell_ready`` to its
       factors is held to the eighth channel's figure of the turn table plus
       8 x 256 cycles (19,204 at B = 32). ``longest_turn_b32`` (four width
       counts of 2^18 and C = n = 1 on every channel) waits 19,156 cycles
       and fails with the release 1.0 figure of 18,692

The review also left points that were unclear rather than wrong. The
specification now settles each of them:

* A corrector asks for the shared stage only with the credit for its
  segment and after its pre-roll reads, never during its factor wait, so
  a grant never waits and the wait stays at 1,792 cycles.
* The scheduler marks every shot with ``shot_kind`` and ``shot_reference``,
  and the sync tracker hands the kind to the hit windows as ``sync_kind``,
  so an unlit shot is not taken for a lit shot with a missed sync.
* The tenth is taken against ``corrector_array`` only, and the logic
  outside it is counted against its own units, with its figure stated.
* Normalizing C and n shifts the divider's operand registers one bit a
  cycle, which has its own line in the cost table.
* The header's ``background`` is subtracted from the bins, which excludes
  saturated bins and dwells without shots, as the bin rules say.
* ``dark_count`` is latched at the commit and the rest of the snapshot at
  the boundary, and the snapshot section says so.
* The changes to the bank-ownership model are listed in Protocol models.
  The model has not been changed or run for them.
