Interface
=========

The timing head is seen by the host through one gigabit Ethernet port. Trace
frames and register replies leave it as UDP datagrams, and register requests
arrive as UDP datagrams. The board sees the LVDS detector, sync, gate and
trigger pairs, the RGMII PHY and a few low-speed control pins. This note fixes
everything observable at those ports and registers, and the internal event
formats that the testbench and the model share. Pins and banks are in the pin
and bank plan, clocks and crossings in the specification.

All multi-byte fields on the wire are big-endian. Times are in sampling
cycles of 8 ns (``clk_sample``) unless a fine-bin unit is named. ``B`` is the
number of fine bins per sampling period (32, 16 or 8).

This note describes release 1.1, which adds dark-count background
subtraction. Its RTL is built and simulated, and it has not yet been placed
and routed or released. The image of release 1.0 has no dark or
lead-in shots, no ``DARK_INTERVAL``, ``BACKGROUND`` or
``BACKGROUND_SOURCE`` register, none of the snapshot fields ``dark_shots``,
``dark_count``, ``background`` and ``background_source``, and no flags 7
and 8, and it sends trace frames of version 1, whose header is given below
beside version 2.

Top-level ports
---------------

===================== ===== ========== ==========================================
Port                  Dir   Standard   Function
===================== ===== ========== ==========================================
``det_p[7:0]``        in    LVDS       detector hits, rising edge is the hit
``sync_p``            in    LVDS       laser sync, rising edge is the sync
``gate_p[7:0]``       out   LVDS       detector gates, high while gated on
``trig_p``            out   LVDS       laser trigger, high for ``TRIG_WIDTH``
``clk_ref``           in    LVCMOS25   25 MHz reference, PLL input and watchdog
``clk_cal``           in    LVCMOS33   24.576 MHz calibration oscillator
``eth_rxc``           in    LVCMOS25   RGMII receive clock from the PHY
``eth_rxd[3:0]``      in    LVCMOS25   RGMII receive data
``eth_rx_ctl``        in    LVCMOS25   RGMII receive control
``eth_txc``           out   LVCMOS25   RGMII transmit clock, 112.5 degrees
``eth_txd[3:0]``      out   LVCMOS25   RGMII transmit data
``eth_tx_ctl``        out   LVCMOS25   RGMII transmit control
``eth_mdc``           out   LVCMOS25   PHY management clock
``eth_mdio``          inout LVCMOS25   PHY management data
``eth_rst_n``         out   LVCMOS25   PHY reset, active low
``eth_int_n``         in    LVCMOS25   PHY interrupt, active low
``dac_sclk``          out   LVCMOS33   DAC SPI clock
``dac_mosi``          out   LVCMOS33   DAC SPI data
``dac_cs_n[1:0]``     out   LVCMOS33   DAC selects (0 bias, 1 threshold)
``sens_scl``          inout LVCMOS33   temperature sensor I2C clock
``sens_sda``          inout LVCMOS33   temperature sensor I2C data
``laser_en``          out   LVCMOS33   laser enable, high to enable
``reconfig_n``        out   LVCMOS33   to PROGRAMN, low pulse reloads the device
``interlock_n``       in    LVCMOS33   external interlock, low stops the laser
``led[3:0]``          out   LVCMOS33   status LEDs
``flash_cs_n``        out   LVCMOS33   configuration flash select
``flash_mosi``        out   LVCMOS33   configuration flash data out
``flash_miso``        in    LVCMOS33   configuration flash data in
``flash_wp_n``        out   LVCMOS33   configuration flash write protect
``flash_hold_n``      out   LVCMOS33   configuration flash hold
===================== ===== ========== ==========================================

The flash clock leaves through ``USRMCLK`` and has no port. LVDS ports are
declared as the true side of the pair.

Every output that can move the laser or a detector (``trig_p``,
``gate_p[7:0]``, ``laser_en``) is held low from configuration until the host
arms the head, and is cleared asynchronously by a safety fault.

The LEDs show the first four bits of ``STATUS``. Each output is high while
its condition holds.

============ ==================================================================
LED          High while
============ ==================================================================
``led[0]``   the PLL is locked
``led[1]``   a fault is latched, or the calibration oscillator has stopped
``led[2]``   the watchdog is armed
``led[3]``   the current period has a shot
============ ==================================================================

The LEDs are registers in ``clk_reg``, so they keep their last state while
``clk_reg`` does not run. ``STATUS[2]`` is the watchdog's own state, which a
stopped calibration oscillator freezes. ``FAULT[4]`` then shows that the
outputs are held off.

Laser, sync and gate timing
---------------------------

The coarse counter ``coarse`` counts ``clk_sample`` cycles. Shot ``k`` starts at
cycle ``T_k``, when ``trig_p`` rises, and ``T_(k+1) = T_k + TRIG_PERIOD``. The
earliest expected sync cycle is ``S_k = T_k + SYNC_LAG``, and the sync may be
first sighted up to ``SYNC_GUARD - 1`` cycles later. For channel ``c`` with
window start ``WS_c`` (cycles after the sync), round-trip latency ``RTT_c``,
window length ``LEN`` (128, 256 or 512 cycles for B = 32, 16, 8), guard
``G = SYNC_GUARD`` and blanking ``BLANK = 4`` cycles:

=========================== ====================================================
Signal                      Active for cycles
=========================== ====================================================
``trig_p``                  ``[T_k, T_k + TRIG_WIDTH)``
``gate_p[c]``               ``[S_k + WS_c - 1 - RTT_c, S_k + WS_c + LEN + G - RTT_c)``
chain ``c`` on detector     ``[S_k + WS_c - 1 - BLANK, S_k + WS_c + LEN + G)``
detector hit accepted       first sighting at ``[S_k + WS_c - 1, S_k + WS_c + LEN + G)``
sync chain on sync input    ``[S_k - BLANK, S_k + G)``
sync accepted               first sighting at ``[S_k, S_k + G)``
calibration hit accepted    first sighting at cycle ``c`` with the chain on the
                            oscillator for every cycle of ``[c - BLANK, c]``
=========================== ====================================================

A cycle number here is the value of ``coarse`` at the sampling edge that
starts the cycle, so the sampling edge of cycle ``c`` is the edge at which the
``trig_p`` output register would rise if ``c`` were a shot start. The first
accepted sync of a shot is its sync. A shot with no accepted sync is dropped
with all its hits and counted in ``MISSED_SYNC``. A sync pulse that arrives
near a sampling edge is first sighted in either of two cycles from shot to
shot, so ``SYNC_LAG`` must name the earlier one and ``SYNC_GUARD`` must be at
least 2.

The detector intervals end ``G`` cycles after the window, so that every bin of
a shot with an accepted sync lies inside its gate. With the window formula
below and fine bins from 0 to ``B - 1``, window bin ``-B`` needs a first
sighting no earlier than ``c_sync + WS_c - 1`` and bin 4,095 one no later than
``c_sync + WS_c + LEN``. For a sync sighted at ``c_sync = S_k + d`` the shot
therefore needs the cycles ``[S_k + d + WS_c - 1, S_k + d + WS_c + LEN + 1)``,
and over ``d`` from 0 to ``G - 1`` this is the detector interval of the
table.

The gate does not follow the sync, so it opens before bin ``-B`` of most
shots. For an on-time sync the hits of cycle ``S_k + WS_c - 1`` with
``b_hit > b_sync`` fall in bins ``-2B + 1`` to ``-B - 1``, and a sync sighted
``d`` cycles late adds ``d B`` bins to that span. A hit there leaves the
detector dead for the first window bins, so every accepted hit before the
window is counted per bin. The earliest one has ``d = G - 1``,
``b_sync = 0``, a first sighting at ``S_k + WS_c - 1`` and ``b_hit = B - 1``,
which gives ``w = -(G + 1) B + 1``. The pre-roll is therefore the 160 bins
``-160`` to ``-1``, and the configuration rule keeps ``(G + 1) B <= 160``,
which allows ``G`` up to 4, 9 and 19 at ``B`` = 32, 16 and 8. The guard lies
after ``S_k`` only, because a guard before it would widen the span for every
shot.

The host chooses ``RTT_c`` so that the gate reaches the detector ahead of
window bin 0 by at least the detector's settling time plus every delay that
its round-trip figure leaves out. The head's part of those delays is the
skew of its nine outputs at the pins, which is at most 2.0 ns between any
two of them (specification, Timing closure, Gate and trigger skew).

With ``DARK_INTERVAL`` = k of 2 or more, shot ``n`` of a dwell (counted
from 0 over every shot, and on through an extension) is a lead-in shot when
``n mod 2^k = 2^k - 2`` and a dark shot when ``n mod 2^k = 2^k - 1``. In
these unlit shots ``trig_p`` stays low and no sync is accepted, while every
gate and chain follows the table with ``S_k = T_k + SYNC_LAG``. A detector hit of a
dark shot first sighted in a cycle of the dark interval
``[S_k + WS_c + 1, S_k + WS_c + LEN + 1)`` is a dark hit of channel ``c``.
It counts in the dwell's dark count of that channel and nowhere else. Every
other hit of a lead-in or dark shot counts in ``OUTSIDE``. A dark shot is
counted in ``dark_shots`` only, and a lead-in shot nowhere, so neither
counts in ``shots``, ``triggers`` or ``MISSED_SYNC``. The lead-in shot keeps
the carry-over of the lit shots out of the dark count (specification,
Corrector, Background subtraction).

The configuration is valid only if every interval of a shot lies inside
``[T_k, T_k + TRIG_PERIOD - 128)`` and ``(SYNC_GUARD + 1) B <= 160``. The last
128 cycles of every period are kept free for the pipeline to drain and for
the dwell boundary, which starts at ``T_k + TRIG_PERIOD - 64`` and commits at
``T_k + TRIG_PERIOD - 16``. A commit of an invalid configuration is refused
with status ``BAD_CONFIG``.

Tap code and fine time
----------------------

Each chain has 512 taps. The sampled thermometer code ``t[0..511]`` (tap 0
nearest the input) is smoothed by a three-input majority,
``s[i] = maj(t[i-1], t[i], t[i+1])`` with ``t[-1] = t[0]`` and
``t[512] = t[511]``. A rising edge is present if ``s[i] = 1`` and
``s[i+1] = 0`` for some ``i`` in 0 to 510, and its tap code is the largest such
``i``. An edge is reported at cycle ``c`` only if the sample of cycle ``c - 1``
held no rising edge (first sighting). A larger tap code means an earlier
hit.

The calibration table maps the tap code to a fine bin ``b`` counted back from
the sampling edge, so a hit first sighted at cycle ``c`` has the time
``t = c * B - b`` fine bins. A hit's window bin is

``w = t_hit - t_sync - WS_c * B = (c_hit - c_sync - WS_c) * B - b_hit + b_sync``

Window bins 0 to 4,095 are counted in the histogram, bins ``-160`` to ``-1``
are pre-roll and counted per bin for the dead-time sum, and every other hit
is dropped and counted in ``OUTSIDE``. Under the configuration rule no
accepted hit lies before bin ``-160``, so ``OUTSIDE`` counts only hits after
bin 4,095.

Calibration table
-----------------

The code-density histogram ``h[0..511]`` collects the tap codes of accepted
calibration hits until it holds exactly 2^20. With ``C(k)`` the sum of
``h[j]`` for ``j < k`` and ``Q(k) = 2 C(k) + h[k]``, tap ``k`` is assigned to

``bin_B(k) = min(B - 1, Q(k) >> (21 - log2 B))``

for all three settings at once, and the width count of bin ``m`` is
``H_B[m]``, the sum of ``h[k]`` over taps with ``bin_B(k) = m``. One table
entry is 12 bits, ``{bin_8[2:0], bin_16[3:0], bin_32[4:0]}``. The batch is
flagged ``RANGE`` when any ``h[k]`` with ``k >= 480`` is nonzero.

Until the first batch completes, a channel uses the default table,
``bin_B(k) = min(B - 1, (k * B) / 384)`` with ``H_B[m] = 2^20 / B``, and frames
carry the ``DEFAULT_TABLE`` flag.

Events toward the histogram
---------------------------

Each detector channel writes 20-bit words into its own dual-clock FIFO toward
``clk_hist``.

========= =============== ==================================================
Bits      Field           Meaning
========= =============== ==================================================
[19:18]   kind            0 hit, 1 pre-roll hit, 2 dwell marker, 3 never sent
[11:0]    bin             kind 0: window bin 0 to 4,095
[7:0]     index           kind 1: ``w + 160``, 0 to 159
[15:0]    sequence        kind 2: low 16 bits of the ending dwell's sequence
[16]      extended        kind 2: the ending dwell was extended
========= =============== ==================================================

Unused bits are zero. The marker ends a dwell, and every hit written before it
belongs to that dwell.

Dwell snapshot
--------------

At a dwell boundary the data path copies the description of the ending dwell
into a snapshot that stays unchanged until the next boundary. The one
exception is ``dark_count``, which the hit windows latch at the commit, 48
cycles after the boundary, once the last hit of the dwell has been released.
It stays unchanged until the next commit. A corrector reads the snapshot
only after the dwell marker, which is written at that commit, and the next
boundary cannot be taken before every corrector has finished with it, so the
correctors read it across the clock boundary without a handshake.

===================== ======= ==================================================
Field                 Bits    Meaning
===================== ======= ==================================================
``sequence_number``   32      dwell sequence number, from 0 after a reset
``shots``             32      shots with an accepted sync
``triggers``          32      laser triggers issued
``window_start``      24      ``WS_c`` in cycles, per channel
``setting``           2       0 for B = 32, 1 for 16, 2 for 8
``dead_bins``         13      ``DEAD_BINS_c``, per channel
``table_id``          8       identity of the channel's table, per channel
``flags``             16      frame flags, per channel
``width[m]``          21      ``H_B[m]`` of the channel's table, ``m < B``
``sync_count[s]``     32      shots whose sync had fine bin ``s``, ``s < B``
``dark_shots``        32      dark shots of the dwell
``dark_count``        32      dark hits of the channel, per channel, latched at
                              the commit
``background``        32      ``BACKGROUND`` of the channel, per channel
``background_source`` 1       ``BACKGROUND_SOURCE[0]`` of the channel, per
                              channel
===================== ======= ==================================================

Trace frames
------------

A trace frame carries one segment of 256 corrected bins of one channel. A
dwell gives 16 segments per channel, 128 frames in all. The frame is an
Ethernet II frame with an IPv4 header (no options, DF set, TTL 64, header
checksum filled) and a UDP header with checksum zero, from the head's address
and ``TRACE_PORT`` to the host that sent the last executed register request.

====== ===== ================ =================================================
Offset Size  Field            Meaning
====== ===== ================ =================================================
0      4     magic            ``0x4F544454`` ("OTDT")
4      1     version          2
5      1     channel          0 to 7
6      1     setting          0, 1 or 2
7      1     segment          0 to 15
8      4     sequence         dwell sequence number
12     4     window_start     ``WS_c`` in cycles
16     4     shots            shots of the dwell
20     2     flags            see below
22     1     table_id         identity of the table used
23     1     reserved         zero
24     2     dead_bins        ``DEAD_BINS_c``
26     2     epoch            register epoch
28     4     triggers         laser triggers of the dwell
32     4     background       binary32 background subtracted from the bins
36     4     measured         binary32 background measured in the dwell,
                              ``dark_count / (4,096 dark_shots)`` rounded
                              toward zero, +0.0 without dark hits
40     4     dark_shots       dark shots of the dwell
44     1024  bins             256 IEEE 754 binary32 values, bin
                              ``segment * 256 + i`` at offset ``44 + 4 i``
====== ===== ================ =================================================

A bin value is the mean detections per shot in that window bin after
dead-time, pile-up and width correction, less the background of the dwell,
and it can be negative. Both backgrounds are in the same unit, mean
detections per shot in a bin of nominal width. ``background`` is
``measured`` when the channel's ``BACKGROUND_SOURCE`` selected it for the
dwell, and the channel's ``BACKGROUND`` otherwise. A saturated bin
(``N >= L``) stays ``+Inf`` (``0x7F800000``) without a subtraction and sets
``SATURATED``. An empty bin is ``-background``, which is ``+0.0`` when the
background is zero. The
subtraction and its rounding are given in the specification (Corrector,
Background subtraction). Frames of version 1 (release 1.0) end their header
at offset 32 and subtract nothing.

A dwell without shots (``shots`` is zero) sends its 128 frames like any
other, with every bin ``+0.0``, ``SATURATED`` clear and ``NO_SHOTS`` set. Its
header still carries both backgrounds, although nothing was subtracted. A
``COMMIT`` made while the head is stopped closes such a dwell, with
``triggers`` zero, and so does a dwell in which every sync was missed.

==== ================= =======================================================
Bit  Flag              Set when
==== ================= =======================================================
0    EXTENDED          the dwell was extended because a bank was busy
1    DEFAULT_TABLE     the channel had no calibrated table
2    RANGE             the table's batch reached the last 32 taps
3    SATURATED         some bin of this segment saturated
4    NO_CALIBRATION    no calibration hit was accepted in the dwell
5    DROPPED_EVENTS    the event FIFO refused a hit during the dwell
6    NO_SHOTS          the dwell had no shot with an accepted sync
7    MEASURED_BG       ``background`` is the measured one
8    DARK_OVERFLOW     the dark count reached 2^32 - 1, ``measured`` is a lower
                       bound
==== ================= =======================================================

Register requests and replies
-----------------------------

The host sends a request to UDP port ``CONTROL_PORT`` (5000). The head
answers each request with a reply to the request's source address and port.

====== ===== ============ ====================================================
Offset Size  Field        Meaning
====== ===== ============ ====================================================
0      2     magic        ``0x4F54``
2      1     version      1
3      1     opcode       1 read, 2 write, 3 heartbeat, 4 open
4      2     epoch        the head's epoch as the host knows it
6      2     sequence     request sequence number
8      4     address      byte address of a 32-bit register
12     4     data         write data, zero otherwise
====== ===== ============ ====================================================

The reply is 20 bytes: the request's 16 bytes with opcode ``| 0x80``, the
epoch replaced by the head's epoch and the data replaced by the read data,
followed by a status byte and three zero bytes. The data is zero for a
write, a heartbeat and a refused request, except where the status table
names the data.

====== ============== =========================================================
Status Name           Meaning
====== ============== =========================================================
0      OK             executed
2      BAD_EPOCH      epoch differs, not executed; data is the head's epoch
3      BAD_SEQUENCE   not the next or the last sequence, not executed; data
                      is the last executed sequence
4      BAD_ADDRESS    no register at the address, not executed
5      BUSY           a commit is still pending, not executed
6      BAD_OPCODE     unknown opcode, not executed
7      BAD_CONFIG     the committed configuration is invalid, not applied
====== ============== =========================================================

The replay rule keeps every request to at most one execution. The head holds
its epoch, the last executed sequence number ``last`` and the reply to it.

* An open (opcode 4) is executed whatever its epoch and sequence. It sets
  ``last`` to its sequence and returns the epoch in the data field. It changes
  nothing else, so a repeated open is harmless.
* Any other request whose epoch differs from the head's is refused with
  ``BAD_EPOCH``.
* A request with sequence ``last + 1`` (modulo 2^16) is executed, and its reply
  is stored.
* A request with sequence ``last`` gets the stored reply again, byte for byte,
  and is not executed.
* Every other sequence is refused with ``BAD_SEQUENCE``.

The host keeps one request outstanding, heartbeats included. Every executed
request counts as a heartbeat. The epoch is 1 after configuration and
increments at every reset of ``clk_reg``. It is held in a register that only
configuration initializes, so a retry sent before a ``clk_reg`` reset is
refused after it. The host address that trace frames go to is held the same
way, so traces keep reaching the host across a ``clk_reg`` reset.

A write that sets ``RESET[3]`` is answered, and ``clk_reg`` is reset 82 us
after the reply. The head takes no request from that reply until the
reset. Such a request gets no reply, and its retry after the reset gets
``BAD_EPOCH``. A ``RESET`` write that also sets ``RESET[0]`` loses its reply
with the reply FIFO, even with ``RESET[3]`` set.

ARP requests for the head's IPv4 address are answered. Other frames,
frames with a bad FCS and runt frames are dropped and counted.

Registers
---------

Registers are 32 bits at byte addresses. ``RW`` registers are written by
the host, ``RO`` are read only, ``RC`` clear on read, and ``W1P`` bits pulse
when written with one. ``W1P`` registers read as 0. Every request is
answered in ``clk_reg``, and the flash and boot registers are reached from
there through a handshake into ``clk_cal``. Data-path registers are
staged: a write changes the staged copy, and ``COMMIT`` hands the whole
staged set to ``clk_sample``, where it takes effect at the next dwell
boundary.

Global registers
~~~~~~~~~~~~~~~~

======= ================== ==== =========== ====================================
Address Name               Acc  Reset       Fields
======= ================== ==== =========== ====================================
0x0000  ID                 RO   0x4F544452  "OTDR"
0x0004  VERSION            RO   0x00010001  major, minor
0x0008  EPOCH              RO   1           register epoch
0x000C  CONTROL            RW   0           [0] arm, [1] run, [5:4] setting
0x0010  RESET              W1P  0           [0] clk_sample, [1] clk_hist,
                                            [2] clk_rx, [3] clk_reg
0x0014  STATUS             RO   \-          [0] PLL lock, [1] fault latched
                                            or calibration oscillator
                                            stopped, [2] armed, [3] the
                                            current period has a shot, [4]
                                            commit pending, [5] config error
0x0018  FAULT              RO   0           [0] lock lost, [1] reference lost,
                                            [2] heartbeat lapsed,
                                            [3] interlock, [4] oscillator
                                            stopped
0x001C  HEARTBEAT_MS       RW   100         heartbeat timeout, 1 to 65,535 ms
0x0020  TRIG_PERIOD        RW   12,500      cycles, staged
0x0024  TRIG_WIDTH         RW   4           cycles, staged
0x0028  SYNC_LAG           RW   8           earliest sync cycle, staged
0x002C  SYNC_GUARD         RW   4           sync cycles accepted, staged
0x0030  DWELL_SHOTS        RW   10,000      shots per dwell, lit and unlit, staged
0x0034  COMMIT             W1P  0           [0] hand the staged set over
0x0038  DARK_INTERVAL      RW   0           [3:0] k, two shots in 2^k are unlit,
                                            0 for none, staged
0x0040  DWELL_SEQUENCE     RO   0           sequence number of the last
                                            completed dwell, 0 before the first
0x0044  MISSED_SYNC        RC   0           lit shots without a sync
0x0048  EXTENDED_DWELLS    RC   0           dwells extended for a busy bank
0x004C  FRAMES_SENT        RO   0           trace frames sent
0x0050  RX_DROPPED         RC   0           frames dropped on receive
0x0054  RX_BAD_FCS         RC   0           frames with a bad FCS
0x0060  HEAD_MAC_HI        RW   0x0000024F  head MAC bits 47:32
0x0064  HEAD_MAC_LO        RW   0x54440001  head MAC bits 31:0
0x0068  HEAD_IP            RW   0xC0A80A02  192.168.10.2
0x006C  TRACE_PORT         RW   5001        UDP port for traces
======= ================== ==== =========== ====================================

``CONTROL.setting`` is staged like the timing registers. A write to
``CONTROL.arm`` takes effect at once: setting it re-arms the outputs if no
fault cause remains, and clearing it disarms them.

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 7) has a block at ``0x1000 + 0x100 c``. The sync chain has
the block at ``0x1800`` with only the status and calibration registers.

====== ================= ==== ======= ===========================================
Offset Name              Acc  Reset   Fields
====== ================= ==== ======= ===========================================
0x00   WIN_FIRST         RW   0       first window start, cycles, staged
0x04   WIN_LAST          RW   0       last window start, cycles, staged
0x08   WIN_STEP          RW   128     window step, cycles, staged
0x0C   RTT               RW   0       round-trip latency, cycles, staged
0x10   DEAD_BINS         RW   256     dead time in whole fine bins, staged
0x14   TABLE_STATUS      RO   0       [7:0] table id, [8] calibrated,
                                      [9] range, [10] no calibration hit in
                                      the last completed dwell
0x18   CAL_BATCHES       RO   0       completed calibration batches
0x1C   OUTSIDE           RC   0       hits outside the window and pre-roll,
                                      or outside a dark shot's interval
0x20   HITS              RC   0       hits written to the histogram
0x24   DROPPED           RC   0       hits refused by a full event FIFO
0x28   BACKGROUND        RW   0       binary32 background, mean detections per
                                      shot in a bin of nominal width, staged
0x2C   BACKGROUND_SOURCE RW   0       [0] 1 subtracts the measured background,
                                      0 subtracts ``BACKGROUND``, staged
====== ================= ==== ======= ===========================================

A committed set is also refused with ``BAD_CONFIG`` when a channel's
``BACKGROUND`` is not +0.0 or a positive normal binary32 (sign clear,
biased exponent 1 to 254), when ``DARK_INTERVAL`` is 1, or when a channel
selects the measured background while ``DARK_INTERVAL`` is 0 or
``2^DARK_INTERVAL`` exceeds ``DWELL_SHOTS``.
The sync chain's block has neither register.

Control registers
~~~~~~~~~~~~~~~~~

The detector DACs, the temperature sensors, PHY management and the
configuration flash have a block of their own at ``0x2000``, one unit per
``0x100``. A request to a unit is answered within 40 ``clk_reg`` cycles and
never waits for a transfer on the unit's pins. A write that meets a transfer
in progress gets ``BUSY`` and changes nothing. An address inside the block
that names no register gets ``BAD_ADDRESS``.

======= ================== ==== =========== =========================================
Address Name               Acc  Reset       Fields
======= ================== ==== =========== =========================================
0x2000  DAC_BIAS0..7       RW   0           [11:0] bias code of detector 0 to 7,
        (+4 c)                              written to DAC 0 channel c; reads the
                                            code the DAC holds, kept through a
                                            ``clk_reg`` reset
0x2020  DAC_THRESHOLD0..7  RW   0           [11:0] threshold code of detector 0 to 7,
        (+4 c)                              written to DAC 1 channel c, read and
                                            kept as the bias codes
0x2040  DAC_STATUS         RO   0           [0] busy, [1] a transfer was cut by a
                                            ``clk_reg`` reset, cleared by the next code
                                            write
0x2044  DAC_PHASE          RW   0           [0] clock phase of DAC 0, [1] of DAC 1,
                                            0 for SPI mode 0 and 1 for mode 1; kept
                                            through a ``clk_reg`` reset
0x2100  TEMPERATURE0       RO   0           [15:0] last reading of sensor 0, [16] valid
0x2104  TEMPERATURE1       RO   0           [15:0] last reading of sensor 1, [16] valid
0x2108  SENSOR_STATUS      RC   0           [0] sensor 0 failed, [1] sensor 1 failed,
                                            [2] bus stuck, each since the last read
0x210C  SENSOR_ERRORS      RC   0           failed sensor reads
0x2200  MDIO_ACCESS        RW   0           [15:0] write data, [20:16] register,
                                            [25:21] PHY address, [26] write; a write
                                            starts the transfer
0x2204  MDIO_RESULT        RO   0           [15:0] read data, [16] busy, [17] link up,
                                            [18] PHY interrupt, [19] PHY in reset,
                                            [20] link lost since the last read
0x2208  PHY_CONTROL        RW   0           [0] W1P reset the PHY for 10 ms, [12:8] PHY
                                            address polled for the link
0x2300  FLASH_ADDRESS      RW   0           [23:0] byte address of the next command
0x2304  FLASH_COMMAND      W1P  0           [0] erase the 64 KB sector, [1] program
                                            the page from the buffer, [2] read the
                                            page into the buffer, [3] verify the page
                                            against the buffer; one bit per write
0x2308  FLASH_STATUS       RO   0           [0] busy, [1] last command done,
                                            [2] last verify found a difference,
                                            [3] flash stayed busy past its limit
0x2400  FLASH_BUFFER       RW   0           256-byte page buffer, words 0 to 63,
        (+4 w)                              the page's first byte in bits 31:24
0x2500  BOOT_STATUS        RO   \-          [0] field image, [1] confirmed,
                                            [2] fallback started, [31:16] seconds
                                            left to confirm
0x2504  BOOT_CONFIRM       W1P  0           [0] confirm this field image
0x2508  HIST_ERRORS        RO   0           [3 c + 2 : 3 c] protocol errors of the
                                            histogram engine of channel c
======= ================== ==== =========== =========================================

The three ``HIST_ERRORS`` bits of channel ``c`` are, from bit ``3 c`` up: a
dwell marker that found the idle bank busy, an event word of kind 3, and a
corrector's done for a bank it did not own. Each stays set until a reset of
``clk_hist``.

The board parts are described by their class, and their figures are
assumed where the board does not fix them:

* Two 12-bit eight-channel SPI DACs share ``dac_sclk`` and ``dac_mosi``.
  Each write is one 16-bit frame, most significant bit first: a zero, the
  channel in three bits, and the 12-bit code. The DAC takes the frame on the
  rising edge of its select and ignores a frame of fewer than 16 clocks. A
  part may take data on rising SCLK edges (SPI mode 0) or on falling edges
  (SPI mode 1), and ``DAC_PHASE`` must match it before the first code write.
* Two I2C temperature sensors at 7-bit addresses ``0x48`` and ``0x49``, each
  with a 16-bit temperature register at pointer 0. Both are read every
  100 ms at 100 kHz, and a sensor may stretch the clock.
* A gigabit PHY with clause 22 management. Its link bit (register 1,
  bit 2) latches low on a link loss until it is read.
* A 128 Mbit SPI NOR flash with 64 KB sectors and 256-byte pages, three
  address bytes, and the usual write enable (``0x06``), sector erase
  (``0xD8``), page program (``0x02``), read (``0x03``) and status read
  (``0x05``) commands.

The flash commands act only on the field region, ``0x000000`` to
``0x3FFFFF``, which holds the primary image of dual boot. An erase or
program command whose range touches any address from ``0x400000`` up is
refused with ``BAD_ADDRESS`` and sends nothing to the flash. That covers the
golden image (``0x400000`` to ``0x7FFFFF``), the free area and the last
sector with the dual-boot jump record at ``0xFFFF00``. Reads and verifies
may name any address. ``flash_wp_n`` is low except while a field-region
erase or program runs.

DAC bus timing
~~~~~~~~~~~~~~

SCLK is low at rest and runs at ``clk_reg`` / 8 (6.25 MHz), high and low for
four ``clk_reg`` cycles each. MOSI is low outside frames, and at most one
select is low at a time. Each select has its own clock phase in
``DAC_PHASE``, and the two modes differ only in the SCLK edge on which MOSI
changes:

* In mode 0 the DAC takes MOSI on rising SCLK edges. The head drives the
  first bit as the select falls, every later bit on a falling edge, and
  MOSI low on the falling edge after the last bit.
* In mode 1 the DAC takes MOSI on falling SCLK edges. The head drives every
  bit on a rising edge and MOSI low as the select rises.

Times are in ``clk_reg`` cycles of 20 ns at the output registers. The skew
between the three pins after routing is not included.

=========================================== ====== ======
Interval                                    Mode 0 Mode 1
=========================================== ====== ======
MOSI set-up before a sampling edge          4      4
MOSI hold after a sampling edge             4      4
select falling to the first SCLK rise       4      4
select falling to the first sampling edge   4      8
last sampling edge to select rising         8      4
last SCLK fall to select rising             4      4
select low                                  132    132
select high between frames, at least        9      9
=========================================== ====== ======

CPOL is fixed at 0. Modes 2 and 3 are not offered, because both DACs share
SCLK and its rest level would have to change between frames to parts of
different polarity.

Where requests meet
-------------------

================================== ===========================================
Case                               Outcome
================================== ===========================================
two hits in one bin, any spacing   both counted; the histogram forwards
                                   between in-flight updates
hit and dwell marker               a hit written before the marker counts in
                                   the ending dwell, after it in the next
register write at a boundary       the staged set applies at the first
                                   boundary after ``COMMIT`` crosses; a data-path
                                   write to the staged set is always allowed,
                                   a second ``COMMIT`` while one is pending
                                   gets ``BUSY``
table swap against setting change  every table holds all three settings, so
                                   the new table and the new setting apply at
                                   the same boundary and never mix
table ready during a boundary      a table whose computation is still running
                                   at a boundary waits for the next one
sync pulse in an unlit shot        ignored and counted nowhere
repeated request                   replayed from the stored reply, never
                                   executed twice
retry across a ``clk_reg`` reset   refused with ``BAD_EPOCH``
heartbeat against a fault          a heartbeat never clears a fault; only
                                   ``CONTROL.arm`` set with no cause left does
flash command to the golden region refused with ``BAD_ADDRESS``, the flash
                                   unchanged
control write during its transfer  refused with ``BUSY``, the register and the
                                   transfer unchanged
``DAC_PHASE`` write during a DAC   refused with ``BUSY`` and the phases
transfer                           unchanged, whichever DAC the frame goes to
``clk_reg`` reset during a flash   the command runs to its end, since the flash
command                            unit runs on ``clk_cal``; a request in the
                                   first cycle after the reset is answered
                                   and gets ``BUSY`` while the command runs
``clk_reg`` reset during a DAC     the frame is cut, the DAC ignores it and
transfer                           ``DAC_STATUS[1]`` is set until the next code
                                   write
``clk_reg`` reset during a sensor  the transfer stops; the next read first
read                               frees the bus with nine clocks, then a
                                   stop, and once more if the bus is still
                                   busy
confirmation against the fallback  a confirmation after the fallback has
                                   started is refused with ``BUSY``
flash or boot request while the    refused with ``BUSY`` after 128 ``clk_reg``
calibration oscillator is stopped  cycles; a request that had already been
                                   handed to ``clk_cal`` is still carried out
                                   once the oscillator runs again, and a later
                                   request that the handshake has not taken by
                                   the limit is dropped and never carried out
trace frames of several channels   the order across channels is free; the
                                   segments of one channel leave in order,
                                   and every frame carries its sequence,
                                   channel and segment
================================== ===========================================
