Scheduler, register bus and safety
----------------------------------

The control side has three parts. ``gate_scheduler`` in ``clk_sample`` times
the laser, the gates and the dwells. ``reg_bus`` in ``clk_reg`` answers the
host and holds the registers. ``watchdog`` in ``clk_cal`` and
``oscillator_monitor`` in ``clk_reg`` turn the laser off on a fault. The
board's DACs, sensors, PHY management and flash are reached through
``ctrl_peripherals``, and the units are described at the end.

Scheduler
~~~~~~~~~

The scheduler produces every signal of the interface's timing table. Its
phase counter runs three cycles ahead of the outputs. One cycle compares the
phase with the offsets of the shot, the next sets or clears a register, and
the third is the output register, so every output changes exactly at the
cycle that the table names. The trigger and the eight gates leave through
OFS1P3DX registers in the I/O cells, cleared asynchronously by ``safe_off``.
A placed test design shows all nine in IOLOGIC sites beside their LVDS pads
(``flow/ooc/gate_scheduler.sh``). The switch selects, ``shot_start``,
``sync_close``, ``boundary`` and ``commit`` leave fabric registers aligned
with ``coarse``.

A period has a shot only if ``CONTROL.run`` is set, the outputs are enabled
and no dwell is being discarded, all three sampled three cycles before the
period starts. Periods run on without shots, so a stopped head keeps its
period grid.

* ``shot_start`` is high in cycle ``T_k``, ``sync_close`` in cycle
  ``S_k + SYNC_GUARD``.
* The window offsets of the eight channels are refreshed one channel per
  cycle. A commit changes them 15 cycles before the next period starts, and
  all eight follow within 12 cycles. Nothing may start in the last 64
  cycles of a period, so an offset of a newly applied set can never open a
  gate there.

Dwells
~~~~~~

A dwell is ``DWELL_SHOTS`` shots, lit and unlit. With ``DARK_INTERVAL`` of 2
or more the scheduler holds the trigger off in the lead-in and dark shots of
the interface note and marks every shot to the sync tracker with two
outputs, which are valid in the cycle of ``shot_start``:

======================== ===== ===============================================
Port                     Dir   Meaning
======================== ===== ===============================================
``shot_kind[1:0]``       out   0 lit, 2 lead-in, 3 dark
``shot_reference[23:0]`` out   ``S_k`` of the shot
======================== ===== ===============================================

The kind of the next shot is decoded from the dwell's shot count and the
active ``DARK_INTERVAL`` in registers, a period ahead of its trigger
compare. A set applied at a commit therefore sets the pattern from the first
shot of the next dwell. The scheduler counts a decided shot with
``sync_found`` low in ``MISSED_SYNC`` only when the last ``shot_kind`` was
lit.

At ``T_k + TRIG_PERIOD - 64`` of the period with the last shot, the scheduler takes the boundary only if
every engine's freed count equals the scheduler's boundary count plus one.
Otherwise the dwell is extended, counted once in ``EXTENDED_DWELLS``, and
the check repeats at the same point of every following period, with shots
going on in the same window and bank. When the boundary is taken:

* the common snapshot (sequence, shots with an accepted sync, triggers,
  dark shots, setting) and each channel's snapshot (window start,
  ``DEAD_BINS``, table id, flags, ``BACKGROUND`` and its source) are latched
  and held until the next boundary, and each channel's dark count is
  latched at the commit;
* at ``T_k + TRIG_PERIOD - 16`` ``commit`` is pulsed, a committed set that
  has arrived is applied and restarts every window at its ``WIN_FIRST``,
  or else every window steps by ``WIN_STEP`` and wraps past ``WIN_LAST``
  back to ``WIN_FIRST``, and the dwell counters restart.

A stopped scheduler (no shot in the period) with a committed set waiting
also takes a boundary at that point, under the same bank check, so a set
applies without shots. Such a dwell may be partial or empty, and its
snapshot says so by its trigger count. A dwell held there by a busy bank is
extended and counted like any other. A dwell with a shot count of zero,
because it had no trigger or because every sync was missed, carries
``NO_SHOTS``, and the correctors write ``+0.0`` into all its bins.
We send its frames rather than skip it, so that the host sees every
sequence number and a gap always means lost frames, and so that a dwell
always ends with its 16 segments per channel, which is what frees its bank.
The scheduler's own flags per channel are:

=============== ======================================================
Flag            Source
=============== ======================================================
EXTENDED        the dwell was extended
DEFAULT_TABLE   ``table_status`` of the channel shows no calibrated table
RANGE           ``table_status`` range bit
NO_CALIBRATION  ``table_status`` no-calibration bit as the boundary that ends
                the dwell sets it
DROPPED_EVENTS  a write into the channel's event FIFO was refused in the
                dwell (write enable with ``wr_ready`` low)
NO_SHOTS        the dwell's shot count is zero
MEASURED_BG     ``BACKGROUND_SOURCE[0]`` of the channel for the dwell
=============== ======================================================

SATURATED is added per segment by the packetizer, and DARK_OVERFLOW by the
frame builder from bit 32 of the channel's measured background word.
``setting`` and the window starts given to the TDC channels and hit windows change on the edge
that ends the commit cycle.

A reset of ``clk_hist`` reaches the scheduler through a synchronizer. The
scheduler then discards the dwell in progress without a boundary or marker,
sets its boundary count to zero, stops shots, and holds the write sides of
the event FIFOs in reset so that no hit of the lost dwell reaches a bank.
It leaves this state at the boundary point of a period that had no shot,
once every engine shows freed = 1. The next dwell keeps the lost dwell's
sequence number. The scheduler's own reset enters the same state, which is
why a software reset of ``clk_sample`` also resets ``clk_hist``.

Configuration rule
~~~~~~~~~~~~~~~~~~

A committed set is valid only if every interval of a shot lies inside
``[T_k, T_k + TRIG_PERIOD - 128)`` and the pre-roll holds every accepted hit
before the window. With ``L`` = ``SYNC_LAG``, ``G`` =
``SYNC_GUARD``, ``LEN`` the window length of the setting and ``BLANK`` = 4,
that is:

* ``TRIG_PERIOD`` above 128, setting 0 to 2, ``DWELL_SHOTS`` at least 1;
* ``1 <= TRIG_WIDTH <= TRIG_PERIOD - 128``;
* ``G >= 1``, ``L >= BLANK`` and ``L + G <= TRIG_PERIOD - 128``;
* ``(G + 1) B <= 160``;
* per channel ``WIN_FIRST <= WIN_LAST``, ``WIN_STEP >= 1``,
  ``L + WIN_FIRST >= BLANK + 1``, ``L + WIN_FIRST >= RTT + 1`` and
  ``L + WIN_LAST + LEN + G <= TRIG_PERIOD - 128``;
* per channel ``BACKGROUND`` +0.0 or a positive normal binary32, and with
  ``BACKGROUND_SOURCE[0]`` set, ``DARK_INTERVAL >= 2`` and
  ``2^DARK_INTERVAL <= DWELL_SHOTS``;
* ``DARK_INTERVAL`` not 1, because at k = 1 every shot would be unlit.

The sync chain turns to the sync input at ``S_k - BLANK`` and the detector
chain at ``S_k + WS - 1 - BLANK``, which give the lower bounds on ``L``, and
the gate opens at ``S_k + WS - 1 - RTT``. The detector chain and its
acceptance end last, at ``S_k + WS + LEN + G``, which gives the bound on
``WIN_LAST``. The bound on ``G`` keeps the earliest accepted hit of a shot,
at window bin ``-(G + 1) B + 1``, inside the 160 pre-roll bins. With the
reset values (``L`` = 8, ``G`` = 4, ``TRIG_PERIOD`` = 12,500) and B = 32 it
is ``WIN_LAST <= 12,500 - 128 - 8 - 128 - 4 = 12,232``.
The last bound uses ``WIN_LAST`` itself, even if the steps never reach it.
The register bus checks the staged set one channel per cycle, restarting on
every write, and a COMMIT waits for a full pass, which takes 10 cycles. The
check goes on while the COMMIT waits.

Register bus
~~~~~~~~~~~~

Requests come from the Ethernet unit's command FIFO as 225-bit words
``{kind, MAC, IP, port, 16 request bytes}`` and replies go to its reply
FIFO as 257-bit words ``{kind, MAC, IP, port, 20 reply bytes}``, the first
byte in the highest bits. Kind 1 is an ARP request for the head's address,
answered with a kind 1 word to the sender and no other effect. A request
with a wrong magic or version gets no reply.

The replay rule is that of the interface, in this order: open, epoch,
``last``, ``last + 1``, anything else. Every request with sequence
``last + 1`` takes the sequence, whatever its status (OK, BAD_ADDRESS,
BUSY, BAD_OPCODE or BAD_CONFIG): its reply is stored, it counts as a
heartbeat, and its source becomes the host address of trace frames. An
open does the same. A replay, BAD_EPOCH and BAD_SEQUENCE change nothing.
A reply that finds the reply FIFO full or in reset is lost, and the host's
retry gets the stored copy.

``EPOCH`` starts at 1 from configuration and increments on the first cycle
of every ``clk_reg`` reset. It is never reset, and the reset at power-up
does not count, because the register that detects the reset starts set.

Register decisions that the interface leaves open:

* Timing registers hold 24 bits, ``DWELL_SHOTS`` 32, ``DEAD_BINS`` 13,
  ``HEARTBEAT_MS`` 16, ``DARK_INTERVAL`` 4, ``BACKGROUND`` 32 and
  ``BACKGROUND_SOURCE`` 1. Higher bits are dropped on write and read as zero,
  and an ``HEARTBEAT_MS`` of 0 is stored as 1.
* A write to a read-only or clear-on-read register, a missing register or
  an unaligned address gets BAD_ADDRESS.
* COMMIT gets BUSY while the scheduler holds an unapplied set or the
  handshake is still busy, and ``STATUS[4]`` shows the same.
  ``STATUS[5]`` is the result of the last COMMIT that was checked.
* Writing ``CONTROL`` with arm set sends an arm request to the watchdog;
  writing it with arm clear disarms through the level of ``CONTROL.arm``.
* ``HITS`` counts the hits written to the histogram, pre-roll hits
  included.

The global fields of the staged set are registers. Its channel fields sit in
LUT RAM, one word per channel, which serves register reads and the check
without a wide multiplexer. No reset clears LUT RAM, so the eight words are
rewritten with their reset values in the eight cycles after a ``clk_reg``
reset, and a request to the channel block waits for that sweep. An accepted
COMMIT copies the set into a register one channel per cycle and then offers
it to the handshake, which takes it whole. The offer rises with the last
copy, and a COMMIT is refused until the handshake is ready again, so the
register never changes at an edge at which the handshake takes it. The timing checks rely on this
for a hold exception (timing chapter, Hold exceptions), and ``reg_bus_tb``
asserts it at every such edge.

Registers of ``clk_sample`` are read on demand. The register bus sends a
question ``{clear, index}`` together with the index decoded one-hot, 136 bits
in all, through a handshake and waits for the 32-bit answer through another.
``status_sample`` gates every source with its bit of the one-hot index and
ORs the results. Its select lines are then registers of the handshake, which
takes about a third fewer LUTs than decoding the index there. It samples the
source on the edge that delivers the question and clears it as of that same
edge, so an event on that edge counts in the next read. The answer and the
base update are summed from the sampled registers and taken one edge later.
The hit window's counts run freely, and a clear there moves a base to the
count of the reading edge. The receive and transmit counts of the Ethernet
unit arrive in ``clk_reg`` as increments and are added there, with the same
rule for ``RX_DROPPED`` and ``RX_BAD_FCS``.

=========== =================================================
Index       Register
=========== =================================================
0           ``DWELL_SEQUENCE``
1           ``MISSED_SYNC``, clears on read
2           ``EXTENDED_DWELLS``, clears on read
32 + 2 n    ``TABLE_STATUS`` of chain n (8 is the sync chain)
33 + 2 n    ``CAL_BATCHES`` of chain n
64 + 4 c    ``OUTSIDE`` of channel c, clears on read
65 + 4 c    ``HITS`` of channel c, clears on read
66 + 4 c    ``DROPPED`` of channel c, clears on read
=========== =================================================

``RESET`` pulses the resets of ``clk_sample``, ``clk_hist`` and ``clk_rx``
at once. ``RESET[3]`` resets ``clk_reg`` 4,096 cycles after its reply.

Watchdog
~~~~~~~~

The watchdog runs on ``clk_cal``, which does not depend on the PLL. It
holds the outputs off (``safe_off`` set) from configuration. An arm request
arms it only if no cause is present, and clears the latched faults. While
armed, any cause disarms it at once and is latched in ``FAULT`` until the
next successful arm. A cause that appears while disarmed is not latched.
It only makes an arm request fail. A heartbeat never clears a fault.
Clearing ``CONTROL.arm`` disarms without a fault.

=============== ================================================================
Cause           Condition
=============== ================================================================
lock lost       PLL LOCK low, through two synchronizer stages
reference lost  no edge of the reference divided by four for 16 ``clk_cal`` cycles
heartbeat       ``HEARTBEAT_MS`` x 24,576 ``clk_cal`` cycles since the last executed
                request or arm request
interlock       ``interlock_n`` low
=============== ================================================================

The reference is divided by four in its own domain (``ref_monitor``),
because the 25 MHz level holds for about 29 samples of the 24.576 MHz
clock. The divided level holds for 80 ns, two samples, so every edge is
seen. ``safe_off`` is the OR of the watchdog's register and that of
``oscillator_monitor``. It clears the trigger and gate registers
asynchronously, and ``LASER_EN`` is its inverse.

The bounds from a fault to ``safe_off``, before the routed clear path:

=============== ====================================================== =========
Fault           Worst case                                             Bound
=============== ====================================================== =========
lock lost       sampling phase, 2 synchronizer cycles and 1 to latch,
                4 x 40.69 ns                                           0.163 us
reference lost  80 ns back to the last divided edge, then 2 + 16 + 1 +
                1 cycles                                               0.894 us
heartbeat       ``HEARTBEAT_MS`` ms, then 3 cycles                     timeout + 0.13 us
oscillator      64 ``clk_reg`` cycles, a half period of the divided
stopped         toggle and the synchronizer                            1.5 us
=============== ====================================================== =========

The unit test measured 0.114 us for lock loss, 0.802 us for reference loss
over 12 random stops, 5.000049 ms for a 5 ms heartbeat timeout, and
1.353 us for a stopped oscillator.

A lock or reference fault must turn every laser and gate output off within
1 us. Reference loss is the slower of the two at 0.894 us to ``safe_off``,
which leaves 1 - 0.894 = 0.106 us for the clear path. We bound that path at
100 ns and keep the remaining 6 ns as margin. The bound runs from the clock
edge of either ``safe_off`` register through the OR to the pad of the
trigger, of every gate and of ``LASER_EN``, and it is read from the routed
design by the timing checker. The clock crossings and the timing closure
use this figure. A stopped oscillator takes 1.5 us and is outside the 1 us
bound.

The release of ``safe_off`` is asynchronous to the I/O registers, so it is
safe only while their data inputs are low. Each I/O register takes its data
from a stage flop placed beside its pad, which holds the next value of the
output's set and reset register gated by ``outputs_enabled``. That is the
release synchronized into ``clk_sample`` through two flops and then copied
through a registered tree of two more levels, one copy for each stage and one
for the shot flag, every copy set at once by ``safe_off`` and released on
the same edge. The stage is cleared by ``safe_off`` together with its I/O
register, so every data input is low while ``safe_off`` is set, at its
release however short the fault, and at every edge until ``outputs_enabled``
rises. After that the scheduler raises a trigger or gate only in a period
whose shot flag was set at the period start. The top-level testbench checks
every input at each release and until ``outputs_enabled`` rises.

``clk_reg`` watches ``clk_cal`` through a toggle at ``clk_cal`` / 8. If it
sees no edge for 64 cycles it sets ``FAULT[4]`` and its own ``safe_off``,
so a stopped oscillator cannot freeze an armed watchdog unseen. An arm
request clears it once the toggle runs again.

Control units
~~~~~~~~~~~~~

The register bus hands every request to the block at ``0x2000`` to
``ctrl_peripherals``, which decodes ``address[11:8]`` and passes a one-cycle
access to one unit. Each unit has the same register port:

================ ===== ==================================================
Signal           Dir   Meaning
================ ===== ==================================================
``access``       in    one-cycle request
``write``        in    write, else read
``word[5:0]``    in    ``address[7:2]`` within the unit's block
``write_data``   in    write data
``done``         out   one-cycle answer, at most 16 of the unit's cycles
                       after ``access`` on ``clk_reg``, 10 on ``clk_cal``
``read_data``    out   read data, valid with ``done``
``outcome[1:0]`` out   0 OK, 1 BAD_ADDRESS, 2 BUSY, valid with ``done``
================ ===== ==================================================

``access`` is never raised again before ``done``. The DAC, sensor and MDIO
units run on ``clk_reg``. The flash unit and the boot confirmation run on
``clk_cal``, which needs no PLL, so an image whose PLL never locks still
falls back to the golden image. Their accesses cross in one
``cdc_handshake`` each way.

=================== ========= ====================================================
Unit                Clock     Pins
=================== ========= ====================================================
``dac_spi``         clk_reg   ``dac_sclk``, ``dac_mosi``, ``dac_cs_n[1:0]``
``sensor_i2c``      clk_reg   ``sens_scl``, ``sens_sda`` as open drain: each is
                              driven low or released, and read back
``mdio``            clk_reg   ``eth_mdc``, ``eth_mdio`` (driven or released, read
                              back), ``eth_rst_n``, ``eth_int_n``, and
                              ``link_up`` to the reset of ``clk_rx``
``flash_update``    clk_cal   ``flash_cs_n``, ``flash_mosi``, ``flash_miso``,
                              ``flash_wp_n``, ``flash_hold_n``, and the flash
                              clock through ``USRMCLK``
``boot_confirm``    clk_cal   ``reconfig_n``, and an erase request to
                              ``flash_update``
=================== ========= ====================================================

The register bus raises ``periph_access`` only for an executed request,
one with sequence ``last + 1`` and the head's epoch, so a replay or a
refused request never reaches a unit. It holds ``periph_write``,
``periph_address[11:2]`` and ``periph_write_data`` until ``periph_done``,
and takes ``periph_read_data`` in the cycle after it. Outcome 1 becomes
BAD_ADDRESS and outcome 2 BUSY, and only a read with outcome 0 carries
data in its reply. ``ctrl_peripherals`` decodes the address as follows:

======== ===================== ======== ======================================
Unit     Addresses             Clock    Answered by
======== ===================== ======== ======================================
0        0x2000 to 0x20FF      clk_reg  ``dac_spi``
1        0x2100 to 0x21FF      clk_reg  ``sensor_i2c``
2        0x2200 to 0x22FF      clk_reg  ``mdio``
3        0x2300 to 0x23FF      clk_cal  ``flash_update``, register port
4        0x2400 to 0x24FF      clk_cal  ``flash_update``, buffer port
5        0x2500, 0x2504        clk_cal  ``boot_confirm``
5        0x2508, read          clk_reg  ``ctrl_peripherals``, ``HIST_ERRORS``
others                                  ``ctrl_peripherals``, BAD_ADDRESS
======== ===================== ======== ======================================

The units of one clock share the write, word and data lines, and each has
its own access. Every output of ``ctrl_peripherals`` is a register or a
held register of the register bus. The histogram engines' protocol errors
reach ``HIST_ERRORS`` through one ``cdc_sync`` per bit. Each bit is sticky
until a ``clk_hist`` reset, so it changes at most once between resets, and
no reading depends on two bits changing together. A flag can therefore only
show up a cycle late, never wrong.

An access to unit 3, 4 or 5 crosses to ``clk_cal`` in one ``cdc_handshake``
of 44 bits (tag, unit, write, word, data), is registered there as the
unit's access, and the answer returns in a second handshake of 36 bits
(tag, read data, outcome). Both handshakes start on the edge of their
event, without a register in between, because every cycle of the crossing
is taken from the unit's time. For a unit that answers ``n`` of its cycles
after the access, the answer is raised after at most:

================================================= ==========================
Step                                              Bound
================================================= ==========================
request handshake starts                          1 ``clk_reg`` cycle, 20 ns
request sampled, synchronized and presented       3 ``clk_cal`` cycles
access register to the unit                       1 ``clk_cal`` cycle
unit                                              ``n`` ``clk_cal`` cycles
answer handshake starts                           1 ``clk_cal`` cycle
answer sampled, synchronized and presented        3 ``clk_reg`` cycles
``periph_done`` register                          1 ``clk_reg`` cycle
total                                             100 ns + (5 + n) x 40.69 ns
================================================= ==========================

The register bus adds four cycles from taking the request to writing the
reply. The interface allows 40 ``clk_reg`` cycles (800 ns) for that, which
leaves 720 ns, and that is met for ``n = 10`` (710 ns), which is why the
units on ``clk_cal`` must answer within 10 of their cycles. At 16 the bound
would be 954 ns, 52 cycles from request to reply. The unit test measured
35 cycles for ``n = 10`` and 47 for ``n = 16``. A
``clk_reg`` unit at its limit answers after 18 cycles, 22 from request to
reply.

A ``clk_reg`` reset does not reach ``clk_cal``. An access that was already
handed to the request handshake is still carried out there, and its answer
is delivered in ``clk_reg`` after the reset. Every crossed access therefore
carries a two-bit tag that no reset clears, and an answer is taken only
with the tag of the access that waits. The ``clk_cal`` side runs one access
at a time. A request that arrives while an older one is in the unit
replaces any request still waiting to start, and the older answer is
dropped. At most two stale answers can be in flight, one in the handshake
and one held on the ``clk_cal`` side, so two bits suffice. The first access
after a reset waits until the handshake has finished the old transfer. With
units at 16 cycles it took up to 77 ``clk_reg`` cycles in the unit test.
The bound is the old access up to its answer in ``clk_cal``, then the new
access's issue, unit time and return, 81 cycles in all.

An access that is not answered within 128 ``clk_reg`` cycles (2.56 us) gets
BUSY, which is well above the 81 cycles and is only reached when
``clk_cal`` has stopped or a unit breaks its limit. A request that the
handshake had already taken is carried out once ``clk_cal`` runs again, so
that BUSY does not promise that nothing happened. A later request that the
handshake has not taken by the limit is dropped and never carried out.

DAC unit
~~~~~~~~

``dac_spi`` writes the bias and threshold codes into the two DACs over one
SPI bus, and keeps for every DAC channel the code that the DAC holds. Like
the sensor and PHY management units it answers every access on the next
edge, so ``done`` follows ``access`` by one cycle.

=================== ===== ====================================================
Port                Dir   Meaning
=================== ===== ====================================================
``dac_sclk``        out   SPI clock, low at rest
``dac_mosi``        out   SPI data, low at rest
``dac_cs_n[1:0]``   out   selects, high at rest (0 bias DAC, 1 threshold DAC)
=================== ===== ====================================================

A write to ``DAC_BIASc`` (word ``c``) or ``DAC_THRESHOLDc`` (word ``8 + c``)
that finds the unit idle is answered OK and sends one frame to DAC 0 or DAC
1: a zero, ``c`` in three bits and ``write_data[11:0]``, most significant bit
first. Higher write data bits are dropped. The bus runs at ``clk_reg`` / 8,
6.25 MHz, with SCLK low at rest (CPOL 0). The clock phase is set per select
in ``DAC_PHASE`` (word 17), and a frame takes the bit of its DAC:

* Mode 0 (CPHA 0). The DAC samples MOSI on rising SCLK edges, and the unit
  changes MOSI as the select falls and on falling edges.
* Mode 1 (CPHA 1). The unit changes MOSI on rising SCLK edges and as the
  select rises, and the DAC samples MOSI on falling edges.

In both modes MOSI is steady for half a period (80 ns) on either side of
every sampling edge. SCLK and the select run on the same edges in both
modes. The parameter ``SCLK_HALF`` (4) is the half period in ``clk_reg``
cycles. Counting from the edge that accepts the write as edge 0, with
``H = SCLK_HALF``, ``k`` = 0 to 15, and frame bits numbered 15 (the
leading zero) down to 0:

=========== ========= ============================== ==============================
Edge        H = 4     Mode 0                         Mode 1
=========== ========= ============================== ==============================
0           0         select low, MOSI shows bit 15, select low, MOSI stays low,
                      ``DAC_STATUS[0]`` set          ``DAC_STATUS[0]`` set
(2k + 1) H  4 + 8k    SCLK rises, the DAC samples    SCLK rises, MOSI shows bit
                      bit 15 - k                     15 - k
(2k + 2) H  8 + 8k    SCLK falls, MOSI shows bit     SCLK falls, the DAC samples
                      14 - k, low for k = 15         bit 15 - k
33 H        132       select high, the code is       select high, MOSI low, the
                      stored                         code is stored
35 H        140       ``DAC_STATUS[0]`` clears       ``DAC_STATUS[0]`` clears
=========== ========= ============================== ==============================

Mode 1 therefore samples H later than mode 0 at the first bit and H closer
to the rising select at the last. The interface lists the resulting
intervals at the pins.

A code or phase write gets BUSY exactly when a read in its place would show
``DAC_STATUS[0]`` set, and it changes nothing, the frame in flight included.

=============================== ============ =================================
Access                          Outcome      Effect
=============================== ============ =================================
read, words 0 to 15             OK           the code that the DAC channel
                                             holds, bits 31:12 zero
read, word 16                   OK           ``DAC_STATUS``
read, word 17                   OK           ``DAC_PHASE``, bits 31:2 zero
write, words 0 to 15, idle      OK           the frame starts
write, words 0 to 15, busy      BUSY         none
write, word 16                  BAD_ADDRESS  none
write, word 17, idle            OK           ``DAC_PHASE`` takes
                                             ``write_data[1:0]``
write, word 17, busy            BUSY         none
any other word                  BAD_ADDRESS  none
=============================== ============ =================================

Read data is zero except for a successful read.

A code register reads the code that its DAC holds, except after a reload
of the image or a reset in the 16th clock of a mode 1 frame, both described
below. The new code is stored at edge 33 H, when the DAC takes the frame, so a read during
the frame still returns the previous code. The 16 codes sit in LUT RAM,
which no reset clears. They are zero from configuration, which matches the
DACs only if the DACs also power up at code zero. A reload of the FPGA
image with the board powered leaves the DACs at their codes while the
registers read zero until they are written again.

``DAC_PHASE`` holds bit 0 for DAC 0 and bit 1 for DAC 1, and higher write
data bits are dropped. It is zero from configuration and has no reset, like
the codes. A ``clk_reg`` reset keeps the phases, to avoid sending the first
code write after it to a mode 1 part in mode 0. A phase write sends nothing on the pins and leaves ``DAC_STATUS[1]`` as it was.
Modes 2 and 3 are not offered, because both DACs share SCLK and its rest
level would have to change between frames to parts of different polarity.

A ``clk_reg`` reset idles the pins from its first edge: SCLK and MOSI low,
both selects high. The select then rises on the frame in flight, and the
outcome depends on the first edge at which the reset is seen.

* Up to edge 31 H in mode 0, or 32 H in mode 1, the frame is cut. The code
  is not stored and ``DAC_STATUS[1]`` is set. It stays set through further
  resets and clears when the next code write is accepted.
* Later than that, the frame is complete and the DAC takes it. The code is
  stored and ``DAC_STATUS[1]`` is left as it was.

In mode 0 a reset at edge 31 H leaves the DAC with 15 rising edges, and
it ignores the short frame. A reset later in the high half of the 16th clock raises
the select on the same edge as SCLK falls, which the DAC class is assumed
to accept. In mode 1 a reset in the high half of the 16th clock (after
edge 31 H, up to 32 H) makes the 16th falling edge coincide with the rising
select, so a mode 1 part may take the frame or ignore it. The unit counts
that frame as cut, and the host must write the code again.

The reset can shorten the SCLK pulse in progress. ``DAC_STATUS[0]`` reads
zero after the reset.

Sensor unit
~~~~~~~~~~~

``sensor_i2c`` reads both temperature sensors at regular intervals and
keeps the last reading of each. The top level turns its pin signals into
the open-drain ``sens_scl`` and ``sens_sda``.

=================== ===== ====================================================
Port                Dir   Meaning
=================== ===== ====================================================
``scl_low``         out   pull ``sens_scl`` low when 1, release when 0
``scl_in``          in    ``sens_scl`` as read back, asynchronous
``sda_low``         out   pull ``sens_sda`` low when 1, release when 0
``sda_in``          in    ``sens_sda`` as read back, asynchronous
=================== ===== ====================================================

=================== ============= =============================================
Parameter           Default       Meaning
=================== ============= =============================================
``STEP``            25 (500 ns)   ``clk_reg`` cycles per bus step
``PERIOD``          5,000,000     cycles from the start of one read cycle to
                    (100 ms)      the next
``STRETCH_LIMIT``   1,250,000     cycles that SCL may stay low after the unit
                    (25 ms)       releases it
=================== ============= =============================================

A read cycle reads sensor 0 (address ``0x48``) and then sensor 1
(``0x49``). The first cycle starts on the first edge after a reset, and each
later one exactly ``PERIOD`` cycles after the start of the one before, or as
soon as that one ends if it is still running. A read without a recovery
pulls SDA low for its START two edges after it begins. One read of sensor
``s`` is:

#. START
#. ``0x90 + 2 s`` (address and write), acknowledged by the sensor
#. ``0x00``, the pointer of the temperature register, acknowledged
#. repeated START
#. ``0x91 + 2 s`` (address and read), acknowledged
#. the first byte from the sensor, acknowledged by the unit
#. the second byte, not acknowledged
#. STOP

The reading is ``{first byte, second byte}``. The unit reads both lines
back through a two-flop synchronizer. Every bus time is a whole number of
steps:

============================== ======= ========= ================================
Time                           Steps   Default   Measured
============================== ======= ========= ================================
SCL low                        11      5.5 us    from pulling SCL low to
                                                 releasing it
SDA change                     2       1.0 us    after pulling SCL low
SCL high, STOP setup           11      5.5 us    from SCL reading high to
                                                 pulling it low or releasing SDA
START hold                     10      5.0 us    from pulling SDA low to pulling
                                                 SCL low
repeated START setup           12      6.0 us    from SCL reading high to pulling
                                                 SDA low
bus free                       13      6.5 us    from releasing SDA at a STOP to
                                                 the next action
============================== ======= ========= ================================

"Reading high" means the synchronizer output, two to three cycles after the
pin. The unit samples SDA (acknowledge and data bits) in the last cycle of
the high time. Because the high time starts only once SCL reads high, a
sensor that holds SCL low stretches the clock, and a slow rise lengthens the
period. The SCL frequency is about 90 kHz with ideal edges and lower
otherwise.
The timing budget derives each time against the standard-mode limits.

Every wait for SCL to read high is limited to ``STRETCH_LIMIT`` cycles. A
read ends in one of these ways:

=================================== ===========================================
End                                 Result
=================================== ===========================================
both bytes received and STOP sent   ``TEMPERATUREs`` takes the reading with
                                    bit 16 set
no acknowledge at step 2, 3 or 5    STOP, the read fails
SCL still low at the limit          both lines released, the read fails, the
                                    bus is stuck
the bus still busy after a recovery the read fails, the bus is stuck
=================================== ===========================================

A failed read sets ``SENSOR_STATUS[s]``, adds one to ``SENSOR_ERRORS``,
clears ``TEMPERATUREs[16]`` and leaves ``TEMPERATUREs[15:0]`` at the last
good reading. ``SENSOR_ERRORS`` holds 16 bits and stops at 65,535. A stuck
bus sets ``SENSOR_STATUS[2]`` and makes the next read start with a
recovery. The other sensor of a cycle is still tried.

Before its START a read checks that both lines read high. It recovers the
bus first if they do not, if it is the first read after a reset, or if the
read before it found the bus stuck. A recovery is the bus clear of the
I2C-bus specification and user manual (section 3.1.16):

#. The unit releases both lines and waits for SCL to read high.
#. With SDA released, it gives nine clocks of 11 steps low and 11 steps
   high, so a sensor that was sending reaches its acknowledge slot and reads
   a not-acknowledge.
#. It sends a STOP. It pulls SDA low two steps into an 11-step low time,
   releases SCL, releases SDA after the high time and waits the bus-free
   time.
#. The line check runs again. Lines that are still not both high get a
   second recovery, and after that they make the read fail with the bus
   stuck.

The second recovery frees a sensor that took a held-down SDA for its
acknowledge in the first and went on sending. A read recovers at most
twice, so a bus that a slave keeps busy costs at most two recoveries per
read. A recovery that gives up on SCL counts the same way as any other
stuck bus.

=============================== ============ =================================
Access                          Outcome      Effect
=============================== ============ =================================
read, word 0 or 1               OK           ``TEMPERATURE0`` or ``1``
read, word 2                    OK           ``SENSOR_STATUS``, then cleared
read, word 3                    OK           ``SENSOR_ERRORS``, then cleared
any write                       BAD_ADDRESS  none
read, any other word            BAD_ADDRESS  none
=============================== ============ =================================

The edge that answers a read of ``SENSOR_STATUS`` or ``SENSOR_ERRORS``
clears it, and an event on that same edge counts in the next read.

A ``clk_reg`` reset releases both lines from its first edge and stops the
transfer wherever it is. Every register returns to zero. A sensor left in
the middle of a byte may hold SDA low, which the recovery of the first read
after the reset clears.

PHY management unit
~~~~~~~~~~~~~~~~~~~

``mdio`` runs the clause 22 management interface of the PHY. It carries out
the host's transfers, polls the link, holds the PHY in reset, and gives the
link state to the reset of ``clk_rx``. The top level turns ``mdio_out`` and
``mdio_drive`` into the tri-state ``eth_mdio``.

=================== ===== ====================================================
Port                Dir   Meaning
=================== ===== ====================================================
``eth_mdc``         out   management clock, low at rest
``mdio_out``        out   MDIO value while driven
``mdio_drive``      out   drive ``eth_mdio`` when 1, release when 0
``mdio_in``         in    ``eth_mdio`` as read back, asynchronous
``eth_rst_n``       out   PHY reset, active low
``eth_int_n``       in    PHY interrupt, active low, asynchronous
``link_up``         out   the link is up, to the reset of ``clk_rx``
=================== ===== ====================================================

=================== ============= =============================================
Parameter           Default       Meaning
=================== ============= =============================================
``MDC_HALF``        12            ``clk_reg`` cycles per half MDC period,
                                  2.08 MHz
``RESET_HOLD``      500,000       cycles of PHY reset after configuration
                    (10 ms)
``POLL_PERIOD``     50,000        cycles between link polls
                    (1 ms)
=================== ============= =============================================

A transfer is one clause 22 frame followed by one idle MDC period, 65
periods of 24 cycles (31.2 us) in all. The frame is 32 ones, the start bits
``01``, the operation (``01`` write, ``10`` read), the PHY address, the
register, the turnaround and 16 data bits, most significant bit first.
Each period begins with MDC falling, which is when the unit changes MDIO,
and MDC rises halfway. Counting periods from 0, the unit drives MDIO in
periods 0 to 63 of a write and 0 to 45 of a read, and releases it
otherwise. In a read it samples the synchronized line at the rising MDC
edges of periods 47 (the second turnaround bit) to 63 (data bit 0). The
sample is the pin as it was two cycles (40 ns) before the ``clk_reg`` edge
that raises MDC. MDC stays low in the idle period.

A write to ``MDIO_ACCESS`` that finds the engine idle is answered OK and
starts a host transfer with the PHY address, register and data of its
fields, as a write if bit 26 is set and otherwise as a read. At the end of a
host read, ``MDIO_RESULT[15:0]`` takes the data. A read that no PHY answers
returns ``0xFFFF`` from the pull-up. A host write or a poll leaves
``MDIO_RESULT[15:0]`` as it was.

The unit polls register 1 of the PHY at ``PHY_CONTROL[12:8]``. A poll
starts ``POLL_PERIOD`` cycles after the previous one started, and the first
``POLL_PERIOD`` cycles after ``eth_rst_n`` rises or on the ``POLL_PERIOD``-th
edge after a ``clk_reg`` reset. No poll runs while the PHY is in reset. A
poll that falls due while a transfer runs or a register write arrives
waits until the engine is free, and a host write in that cycle goes first.
The engine is busy from the edge that starts a transfer until the edge that
ends it, which is what ``MDIO_RESULT[16]`` shows. Read data, ``link_up`` and
``MDIO_RESULT[16]`` all change on that last edge.

``link_up`` takes data bit 2 at the end of a read of register 1 at the
polled address in which the PHY drove the second turnaround bit low. A read
that the PHY does not answer (the second turnaround bit high) leaves
``link_up`` as it was: after a ``clk_reg`` reset cuts a frame, the PHY can
miss the next one, and a ``clk_rx`` reset for that would lose the host's
requests. A lost link is therefore seen only from a PHY that answers. A
host read of that register updates it in the same way as a poll, because
the read also clears the PHY's latched link bit. ``link_up`` is cleared on
the same edge as ``eth_rst_n`` falls and stays low while the PHY is in
reset. Because the PHY holds a loss until register 1 is read, even a short
loss takes ``link_up`` low for at least one poll period. Every falling edge
of ``link_up`` sets ``MDIO_RESULT[20]``.

``eth_rst_n`` is low from configuration and rises on ``clk_reg`` edge
``RESET_HOLD + 1``, counting the first edge as 1. A write of
``PHY_CONTROL`` with bit 0 set restarts the timer, so ``eth_rst_n`` goes low
on the edge after the one that accepts the write and rises ``RESET_HOLD + 1``
edges after that. The bit is a pulse and reads as zero: with the PHY in reset the
link is down and no request could reach the head to clear a held bit, and no
request can give the PHY a reset shorter than the one after configuration.
``MDIO_RESULT[19]`` is ``eth_rst_n`` inverted. ``MDIO_RESULT[18]`` is
``eth_int_n`` inverted through a two-flop synchronizer, and the unit takes
no other action on it.

=============================== ============ =================================
Access                          Outcome      Effect
=============================== ============ =================================
read, word 0                    OK           ``MDIO_ACCESS`` as last accepted,
                                             bits 26:0
write, word 0, engine idle      OK           host transfer starts
read, word 1                    OK           ``MDIO_RESULT``, then bit 20
                                             cleared
read, word 2                    OK           ``PHY_CONTROL``
write, word 2, engine idle      OK           ``PHY_CONTROL[12:8]`` takes the
                                             write data, bit 0 resets the PHY
write, word 0 or 2, busy        BUSY         none
write, word 1                   BAD_ADDRESS  none
any other word                  BAD_ADDRESS  none
=============================== ============ =================================

A write to word 0 or 2 gets BUSY exactly when a read in its place would
show ``MDIO_RESULT[16]`` set. The edge that answers a read of ``MDIO_RESULT``
clears bit 20, and a loss on that same edge counts in the next read.

A ``clk_reg`` reset cuts the transfer in flight. From its first edge MDC is
low and MDIO released, and the MDC pulse in progress can be shortened. The
PHY discards a cut frame, and the preamble of the next one resynchronizes
it. ``MDIO_ACCESS``, ``PHY_CONTROL``, ``MDIO_RESULT[15:0]`` and bit 20
return to zero, and the poll timer restarts. The reset timer and
``link_up`` run from configuration and are never reset, so a ``clk_reg``
reset neither resets the PHY by itself nor takes the receive side down. A
PHY reset already under way runs to its end.

Note these consequences of the register map for the board and the host:

* After configuration and after every ``clk_reg`` reset the polled address
  is 0, and register requests reach the head only while ``link_up`` is
  set. The PHY must therefore answer at address 0.
* A PHY reset takes the link down for ``RESET_HOLD`` and the PHY's own
  start-up, so the reply to the write that asks for it is the last request
  answered before the link returns.
* A cut read of register 1 may already have cleared the PHY's latched link
  bit, so a link loss during a ``clk_reg`` reset can go unrecorded.
* ``eth_rst_n`` has no pull in the LPF, so the board must pull it low to
  hold the PHY in reset while the device is unconfigured.

Flash and dual boot
~~~~~~~~~~~~~~~~~~~

The board's configuration flash is assumed to be 128 Mbit (16 MB). It holds
two images in the ECP5 dual-boot arrangement, laid out as Trellis's
``ecpmulti`` writes it, and ``make flash`` assembles the factory image with
that tool. The device reads its primary image at address 0, so the field
image sits there and the golden image above it. Each bitstream is placed
after 256 bytes of 0xFF, and the jump record fills the last 256 bytes of the
flash.

============= ================================= ==================
Address       Contents                          Written by
============= ================================= ==================
0x000000      field image, 4 MB                 ``flash_update``
0x400000      golden image, 4 MB                the factory only
0x800000      free                              nobody
0xFF0000      last sector, jump record from     the factory only
              0xFFFF00
============= ================================= ==================

Both images are uncompressed, 2,321,785 bytes each with the 170 block RAMs
of the netlist at 8a353c9 (2,284,697 with 154 at 506d208), so each fits its
4 MiB region with room to spare.

The jump data is in two places:

* The jump record sends the device to the golden image when the primary
  image fails to load. It takes 58 bytes from 0xFFFF00, and the rest of the
  flash is left erased.
* Every image has multi-boot enabled (control register 0, bit 20) and
  carries the address of the image that PROGRAMN loads next (BOOTADDR,
  address bits 23:16, in the configuration frames of the EFB tile). The
  field image points at the golden image and the golden image back at 0.

====== ===== ==========================================================
Offset Bytes Jump record contents
====== ===== ==========================================================
0      16    0xFF
16     4     preamble, 0xFFFFBDB3
20     4     0xFF
24     8     0x22, three zero bytes and zero for control register 0
32     8     0x7E (jump), three zero bytes, the SPI read opcode 0x03
             and the 24-bit address of the golden image
40     18    0xFF
====== ===== ==========================================================

``ecpmulti`` does not copy the bitstreams. It decodes each one and packs it
again, uncompressed, with multi-boot on and its own BOOTADDR, and it drops
an SPI mode command. Control register 0 (configuration clock and background
mode) and the USERCODE are kept. When the flow sets ``PNR_IMAGE``,
``flow/pnr.sh`` therefore packs the field image with ``--bootaddr`` at the
golden image's address (``FLASH_GOLDEN`` in the Makefile) and the golden
image with ``--bootaddr 0``, and uses neither ``--compress`` nor
``--spimode``. Each bitstream file is then byte-identical to its copy in the
flash, which ``scripts/check_flash.py`` checks after every ``make flash``,
together with the jump data and the field region.

``ecpmulti`` writes the jump record only when it is given ``--golden``, and
it aborts on an internal error (``std::out_of_range``) unless one more image
follows the golden one. ``flow/flash.sh`` therefore runs it twice. The first
run places the two images with their BOOTADDR, and the second carries a
spare copy of the field image 4 MB above the golden one, from which only the
jump record is kept.

The tool settles the order of the images, the pad ahead of each bitstream,
the place and format of the jump record for a given flash size, and the
``ecppack`` options. ``--flashsize`` takes any whole number of Mbit and puts
the jump record 256 bytes below the end. Because the jump record and
BOOTADDR carry three-byte addresses, and BOOTADDR only bits 23:16, every
image must start on a 64 KB boundary below 16 MB, and this layout needs a
flash of 128 Mbit or less. Two things stay assumed:

* The flash size, which fixes where the jump record lies. Another size
  changes ``FLASH_MBIT`` in the Makefile and moves the jump record with it.
* That the device reads the jump record and BOOTADDR as ``ecpmulti`` writes
  them. We took both from the tool, not from the "ECP5 and ECP5-5G
  sysCONFIG Usage Guide", and neither has been tried on a board.

The protection does not depend on either, because ``flash_update`` erases
and programs nothing outside the field region.

The rules as built are:

* ``flash_update`` refuses every erase or program command whose range
  leaves the field region, ``0x000000`` to ``0x3FFFFF``, with BAD_ADDRESS,
  and nothing reaches the pins. Reads and verifies may name any address.
  ``flash_wp_n`` is high only from the acceptance to the end of a
  field-region erase or program. The region is set by ``FIELD_FIRST`` and
  ``FIELD_BITS`` in ``flash_update.sv``, and the flash check reads it from
  there.
* A field image that fails to load (bad CRC or no valid image) makes the
  device follow the jump record and load the golden image.
* A field image that the host does not confirm within 60 s of configuration
  erases the first sector of the field region, which makes it invalid, and
  then pulses ``reconfig_n`` (PROGRAMN) low for 2.03 us. The device then
  loads the image at the field image's BOOTADDR, the golden image, and at
  the next power-up the invalid field image sends it there through the jump
  record. The golden image is built with ``FIELD_IMAGE`` = 0, which leaves
  the timer out.

The fallback erase waits for a host command that is running. An unconfirmed
image therefore reloads 60 s after configuration plus the rest of that
command and the erase. With the part figures assumed under "Flash SPI budget"
the erase takes at most 2 s. The poll limits bound the worst case at
60 + 8 + 8 s, where a host erase and the fallback erase each exhaust both
of their polls.

Flash update
~~~~~~~~~~~~

``flash_update`` runs on ``clk_cal``. Its two register ports have the
common form of the control units, one for the block at ``0x2300`` and one
for the page buffer at ``0x2400``. The buffer is 64 words of LUT RAM.

================================= ===== ==============================================
Port                              Dir   Meaning
================================= ===== ==============================================
``access`` to ``outcome``               register port of ``FLASH_ADDRESS``,
                                        ``FLASH_COMMAND`` and ``FLASH_STATUS``
``buffer_access`` to                    register port of ``FLASH_BUFFER``, with the
``buffer_outcome``                      same signals under a ``buffer_`` prefix
``erase_request``                 in    fallback erase, a level from ``boot_confirm``
``erase_done``                    out   set as the fallback erase ends, cleared when
                                        ``erase_request`` falls
``flash_sclk``                    out   SCLK, to ``USRMCLKI`` of the ``USRMCLK`` in the
                                        top level (``USRMCLKTS`` low)
``flash_cs_n``, ``flash_mosi``,         flash pins, ``flash_hold_n`` tied high
``flash_miso``, ``flash_wp_n``,
``flash_hold_n``
================================= ===== ==============================================

The parameters ``ERASE_LIMIT`` and ``PROGRAM_LIMIT`` are the poll limits in
cycles, 98,304,000 (4 s) and 245,760 (10 ms) by default, twice the assumed
worst sector erase and page program.

Registers and answers
^^^^^^^^^^^^^^^^^^^^^

``done`` follows ``access`` by one cycle on the register port. A buffer read
that meets the engine's own read of the buffer is answered one cycle later,
so the buffer port answers in one or two cycles. ``read_data`` is zero
unless a read is answered OK. A write is judged on its word and value
first and on busy second, so a command outside the field region gets
BAD_ADDRESS even while another command runs.

====== =============== =========================== ===================================
Word   Register        Read                        Write
====== =============== =========================== ===================================
0      FLASH_ADDRESS   ``[23:0]``, 0 after reset   bits 23:0 stored, BUSY while busy
1      FLASH_COMMAND   0                           exactly one of bits 3:0 must be set,
                                                   else BAD_ADDRESS. An erase or program
                                                   with ``FLASH_ADDRESS[23:22]`` other
                                                   than 00 gets BAD_ADDRESS. Otherwise
                                                   BUSY while busy, or OK and the
                                                   command starts
2      FLASH_STATUS    see below                   BAD_ADDRESS
3-63   none            BAD_ADDRESS                 BAD_ADDRESS
====== =============== =========================== ===================================

An erase acts on the 64 KB sector ``FLASH_ADDRESS[23:16]``, the other
commands on the 256-byte page ``FLASH_ADDRESS[23:8]``, and the address bits
below are sent as zero. A command therefore stays inside the field region
exactly when ``FLASH_ADDRESS[23:22]`` is 00.

=========== ==========================================================
Status bit  Meaning
=========== ==========================================================
0 busy      high from the edge that accepts a command to its end, for
            the 64 cycles after a reset while the buffer is cleared,
            and while ``erase_request`` is high
1 done      cleared when a command starts, set when it ends
2 differs   cleared when a verify starts, set at its end if any bit of
            the page differed from the buffer, left alone by the other
            commands
3 limit     cleared when a command starts, set when a poll gives up
31:4        zero
=========== ==========================================================

Buffer word ``w`` holds page bytes ``4w`` to ``4w + 3``, the first in bits
31:24. A buffer write while busy gets BUSY. In the 64 cycles after a reset
every buffer access gets BUSY, and the buffer is written with zeros. A
buffer read is answered OK at any other time, also during a command, and
returns the word as it is at that moment.

Commands
^^^^^^^^

Every command starts by polling the status register until the flash is idle,
because a reset may have cut an earlier erase or program. This first poll
uses ``ERASE_LIMIT``.

=========== ====================================================================
Command     Frames after the first poll
=========== ====================================================================
erase       WREN (``0x06``), ``0xD8`` with the sector address, poll with
            ``ERASE_LIMIT``
program     WREN, ``0x02`` with the page address and the 256 buffer bytes, poll
            with ``PROGRAM_LIMIT``
read        ``0x03`` with the page address, 256 bytes into the buffer
verify      ``0x03`` with the page address, 256 bytes compared with the buffer
=========== ====================================================================

A poll is a series of status frames (``0x05`` and one byte). It ends with
the first status byte whose bit 0 (WIP) is clear. If the limit has run out,
counted from the start of the poll, when a status byte still shows WIP, the
poll gives up, the command ends without its remaining frames, and
``FLASH_STATUS[3]`` is set. Such a command ends at most 45 cycles after the
limit has run out. A verify sends the buffer on MOSI during the data bytes,
which the flash ignores during a read, and compares each bit as it arrives.

Frames are SPI mode 0 at ``clk_cal`` / 2 (12.288 MHz), most significant bit
first. Counted in ``clk_cal`` edges from the edge where ``flash_cs_n`` falls,
a frame of N bits is:

========================================================= ==============
Event                                                     Edge
========================================================= ==============
``flash_cs_n`` falls, MOSI shows bit 0                    0
``flash_sclk`` rises for bit k                            2k + 1
``flash_sclk`` falls, MISO is taken as bit k, MOSI shows  2k + 2
bit k + 1
``flash_cs_n`` rises                                      2N + 1
========================================================= ==============

N is 16 for a status frame, 8 for WREN, 32 for an erase and 2,080 for a
program or read. MOSI is low and ``flash_sclk`` is low outside frames.
Between the frames of one command ``flash_cs_n`` stays high for 6 cycles.
``flash_cs_n`` first falls 5 edges after the edge that takes the command's
access, which is also the edge that raises ``done``. The command ends, with
busy clearing and ``flash_wp_n`` falling, 5 edges after ``flash_cs_n`` last
rises. ``flash_wp_n`` rises on the edge that takes an erase or program. A read or verify of an idle flash takes 4,210
cycles (171 us).

``erase_request`` is taken on the first edge with no command running and the
buffer clear finished. The fallback erase then runs like a host erase of the
sector at ``0x000000``, with the same status bits, and sets ``erase_done``
as it ends, whether or not a poll gave up. A reset stops any frame at once (``flash_cs_n`` high,
``flash_wp_n`` low), clears the status, and sets ``FLASH_ADDRESS`` back to 0.

Boot confirmation
~~~~~~~~~~~~~~~~~

``boot_confirm`` runs on ``clk_cal`` and has the common register port for
the block at ``0x2500``. Word 2 of that block, ``HIST_ERRORS`` at
``0x2508``, is served by ``ctrl_peripherals`` itself and never reaches the
unit.

===================== ============ ================================================
Parameter             Default      Meaning
===================== ============ ================================================
``FIELD_IMAGE``       1            1 for a field image, 0 for the golden image,
                                   which is built without the timer
``CONFIRM_SECONDS``   60           time to confirm, 1 to 65,535 s
``CYCLES_PER_SECOND`` 24,576,000   ``clk_cal`` cycles per second
``RECONFIG_CYCLES``   50           length of the ``reconfig_n`` pulse, 2.03 us
===================== ============ ================================================

================= ===== ===============================================================
Port              Dir   Meaning
================= ===== ===============================================================
``erase_request`` out   high from the end of the confirmation time until a reset
``erase_done``    in    from ``flash_update``
``reconfig_n``    out   to PROGRAMN. High from configuration and during reset, low
                        only for the pulse
================= ===== ===============================================================

A field image waits for the confirmation. A confirmation ends the wait for
good. If none comes, ``erase_request`` rises on edge
``CONFIRM_SECONDS x CYCLES_PER_SECOND`` after the reset, counting the first
edge with ``rst`` low as edge 1, and the fallback has started.
``reconfig_n`` falls one edge after ``erase_done`` rises and stays low for
``RECONFIG_CYCLES`` cycles. The device normally reloads then. If it does
not, the unit holds ``erase_request`` high and ``reconfig_n`` high until a
reset, which starts the wait again.

====== ============= ========================== ==========================================
Word   Register      Read                       Write
====== ============= ========================== ==========================================
0      BOOT_STATUS   ``[0]`` ``FIELD_IMAGE``,   BAD_ADDRESS
                     ``[1]`` confirmed,
                     ``[2]`` fallback started,
                     ``[31:16]`` seconds left
1      BOOT_CONFIRM  0                          bit 0 set confirms a waiting field image
                                                (OK), is OK without effect once confirmed
                                                and on the golden image, and gets BUSY
                                                once the fallback has started. Bit 0
                                                clear is OK without effect
2-63   none          BAD_ADDRESS                BAD_ADDRESS
====== ============= ========================== ==========================================

The seconds left start at ``CONFIRM_SECONDS`` after a reset and count down
once every ``CYCLES_PER_SECOND`` cycles. A confirmation freezes them, and
they read 0 once the fallback has started. A confirmation taken on the edge
that ends the last second still wins. On the golden image ``BOOT_STATUS``
reads 0. ``done`` follows ``access`` by one cycle.
