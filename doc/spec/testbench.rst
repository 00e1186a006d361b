Top-level testbench
-------------------

The top-level testbench drives ``otdr_top`` only at its pins. A host model
talks to the head over RGMII through a PHY model, a stimulus driver plays
detector and sync pulses against each rising edge of ``trig_p``, and every
trace frame that leaves the head is checked. It is written from the
interface note and this specification, and it reads internal signals only
to time an access to the first cycle after a reset, or a reset against the
sensor bus. The one write into the
design is the preload of ``dark_overflow``, which deposits a count near
2^32 - 1 into a hit window's dark counter (``u_window[c].window.dark_hits``)
4 ns after the trigger of the first shot of the dwell that ``scenario.txt``
names, because 2^32 dark hits cannot be simulated.

================================= ===============================================
File (``tests/top/``)             Contents
================================= ===============================================
``tb_top.sv``, ``tb_cases.svh``   clocks, the design, the board parts, trace analysis,
                                  the cases
``tb_host.sv``                    requests and replies, ARP, trace frame checks
``tb_rgmii_phy.sv``               PHY with its own drifting receive clock, link loss,
                                  and a checker of the head's transmit side
``tb_lvds.sv``                    LVDS stimulus from a list, a pattern or a tail
``tb_net_pkg.sv``                 CRC, checksums, frame builders and checks
``tb_report_pkg.sv``              failure accounting
``tb_support.sv``                 self-test of the support code
``support_vectors.py``            frames for that self-test, built with ``zlib``
``tb_fourstate.sv``               four-state run under Icarus
``cases.txt``                     the test list, its sets and time limits
``run.sh``                        builds and runs everything, one log per test
``coverage_summary.py``           line coverage of ``rtl/`` from Verilator data
================================= ===============================================

Clocks
~~~~~~

============== ====================================================================
Clock          Model
============== ====================================================================
``clk_ref``    25 MHz, exactly 40,000 ps, stopped low on demand
``clk_cal``    24.576 MHz, +25 ppm, wandering by a sine of 10 ppm over 3 ms, held low
               from configuration or stopped on demand
``eth_rxc``    125 MHz from the PHY, +80 ppm, wandering by a sine of 20 ppm over 0.7 ms
============== ====================================================================

The simulation PLL puts every ``clk_sample`` edge on the 8 ns grid of
``clk_ref``, and the trigger register rises at the sampling edge itself, so
the time of a rising edge of ``trig_p`` is the reference of its shot. It
drops LOCK 1.5 reference periods after the last edge, unless a case sets
its ``lock_hold``, which keeps LOCK for that long after the last edge. Its
outputs stop with the reference either way and resume at their own period,
so with the hold the reference monitor trips before the lock is lost. Shot 0
is the first trigger after the write that sets ``CONTROL.run``. The receive
data changes a quarter period before each edge of ``eth_rxc``, and between
frames ``eth_rxd`` carries the in-band status of a 1000 Mb/s full-duplex
link.

Board parts
~~~~~~~~~~~

The control pins meet the models of ``tests/models/``, which the control
unit tests also use.

=================================== ========================================== =========================================
Pins                                Model                                      Settings in the testbench
=================================== ========================================== =========================================
``dac_sclk``, ``dac_mosi``,         two 12-bit eight-channel SPI DACs, data    a second pair takes data on the falling
``dac_cs_n``                        taken on the rising edge of the clock      edge, and only the pair that the case
                                                                               picks sees the selects
``sens_scl``, ``sens_sda``          I2C sensors at 0x48 and 0x49               pull-ups, address refusal, clock
                                                                               stretching and a held SDA per case
``eth_mdc``, ``eth_mdio``,          clause 22 PHY at address 0, link loss,     pull-up on ``eth_mdio``
``eth_rst_n``, ``eth_int_n``        interrupt register 0x1B
``flash_cs_n``, ``flash_mosi``,     128 Mbit SPI NOR flash with a record of    sector erase 400 us, page program
``flash_miso``, ``flash_wp_n``,     every erase and program                    60 us, writes refused while ``flash_wp_n``
``flash_hold_n``                                                               is low, pull-up on ``flash_miso``
=================================== ========================================== =========================================

The flash clock has no pin, because it leaves through ``USRMCLK``.
``tb_top.sv`` binds a small module into the simulation model of
``USRMCLK``, which hands the cell's ``USRMCLKI`` input to the flash model
while ``USRMCLKTS`` is low.

The RGMII PHY model and the management model are one part, so the RGMII
side has the management model's link. While the link is down it sends the
in-band status of a lost link, holds the frames queued toward the head, and
drops every frame from the head that is on the wire. The host waits for the
link before its first open. The head answers only once a link poll has seen
the link, so every time limit of ``cases.txt`` includes 15 ms of start-up.

Each DAC select runs in SPI mode 0 or 1, as set in ``DAC_PHASE``. Every case
uses the pair of models that takes data on the rising edge, except the cases
run with ``+dac_edge=falling``, which use the pair that takes it on the
falling edge. The pair that is not used sees both selects held high, so it
takes no frame and records no error. The selects are handed to the used pair
once both pins are high after the reset. ``dac_writes`` leaves both selects
in mode 0 and judges the rising-edge pair. ``dac_writes_falling`` sets both
to mode 1 before its first write and judges the falling-edge pair.

A confirmation time of 60 s cannot be simulated, so ``tb_top`` sets
``CONFIRM_SECONDS`` = 20 and ``CYCLES_PER_SECOND`` = 24,576. A "second" then
lasts 1 ms and the fallback of a field image is due 20 ms after
configuration. The bench is built twice with these figures:

* The field build (``FIELD_IMAGE`` = 1) runs every case that does not name
  an image. The cases that last beyond 20 ms see a fallback erase and a
  ``reconfig_n`` pulse, which changes nothing else.
* The golden build (``FIELD_IMAGE`` = 0, the default of ``otdr_top``) runs
  the cases whose plusargs hold ``+image=golden``. A timer left in this
  build by mistake would fire at the same 20 ms.

``run.sh`` passes ``-GFIELD_IMAGE=0`` to the second Verilator build, and
``tb_top`` hands its ``FIELD_IMAGE`` parameter to ``otdr_top``. Both builds
start together, each on every core, and a build that no selected case needs
is left out. On three cores one build alone took 82 s, and the two side by
side 142 s.

The flash map that the golden cases use (golden image, field region, jump
data, sector and page size) is set once, in the ``FLASH MAP`` localparams
of ``tb_cases.svh``. The field-image cases still name their addresses
directly.

Stimulus
~~~~~~~~

Three sources feed ``det_p`` and ``sync_p``:

* a scenario folder of the model (``tests/cases/top/<name>/``), played shot
  by shot from ``stimulus.txt``, followed by the tail sync of
  ``scenario.txt`` on every later trigger;
* a pattern by shot parity, which the property cases below use;
* explicit per-shot lists that a case builds itself.

Every case passes ``+tap_delays`` with a scenario folder. The cases without
a scenario of their own use the chains of ``default_table``.

Lead-in and dark shots have no trigger, so a scenario is played on the grid
of periods that starts at the first trigger after ``CONTROL.run``, with shot
k at ``TRIG_PERIOD`` k cycles after shot 0. The other sources follow each
rising edge of ``trig_p``. When ``scenario.txt`` gives ``run_after_frames``,
the requests from ``CONTROL.arm`` on wait until that many frames of dwell 0
have arrived.

Checks
~~~~~~

The PHY model checks every frame that the head sends: a preamble of seven
0x55 and the start delimiter, a good FCS, 64 to 1,522 bytes, a gap of at
least 12 cycles and no ``TX_ER``. The host then checks the Ethernet, IPv4
and UDP headers of the interface note (DF set, TTL 64, header checksum, UDP
checksum zero, no padding other than zeros).

* A reply must echo the opcode with 0x80 set, the sequence and the address,
  and end in three zero bytes. The host keeps one request outstanding, and
  a request that needs a second try is a failure unless the case drops
  frames on purpose.
* A trace frame of a scenario case is keyed by sequence, channel and
  segment and compared bit for bit with ``frames.txt``, the epoch field
  against the epochs the head has had. A missing, extra or different frame
  is a failure, and a difference names its first byte and field.
* In a scenario case every trigger must fall on the grid, every lit shot
  must have one and no lead-in or dark shot any, and every gate must open
  once in every shot. Each header must carry the triggers and dark shots
  that ``DARK_INTERVAL`` gives a dwell of its length, ``DWELL_SHOTS`` or the
  length in ``scenario.txt``, with ``EXTENDED`` set exactly when that is
  above ``DWELL_SHOTS``. A dwell after the scenario with ``EXTENDED`` must
  fit some longer length, and one without it ``DWELL_SHOTS``. Only the
  preloaded channel of the preloaded dwell may carry ``DARK_OVERFLOW``.
  Each header must also carry the background
  that the channel's registers in ``regs.txt`` select: ``measured`` with
  ``MEASURED_BG`` when ``BACKGROUND_SOURCE`` is set, ``BACKGROUND`` without
  it otherwise. Dwell 0 carries zero backgrounds and dark shots. Every bin of
  a dwell after the scenario must be ``-background``, or ``+0.0`` when the
  background is zero, and its ``measured`` must be zero.
* The header fields from offset 32 on must be equal in the 16 segments of
  a dwell's channel, like the shots, triggers and window start.
* In the property cases, ``DEAD_BINS`` is 0 and every table is the default
  one, so a bin value v is ``-ln(1 - N / L)`` and the count is recovered as
  ``N = L (1 - exp(-v))``. It must match to rounding below 100 counts and
  within 0.6 % above, the corrector's 0.5 % and a margin.
* A dwell with no shots, such as the one that a commit while the head is
  stopped makes, must have every bin at ``+0.0``, ``SATURATED`` clear and
  ``NO_SHOTS`` set, and every other dwell must have ``NO_SHOTS`` clear. A
  dwell with no triggers is not counted as a complete dwell.
* After a reset of ``clk_sample`` the sequence restarts. The host starts a
  new generation of trace keys at the first frame whose sequence is lower
  than the highest one seen, so that dwell numbers can repeat.
* In every case, the data input of each of the nine I/O registers that
  ``safe_off`` clears must be low when the clear releases and at every
  ``clk_sample`` edge until ``outputs_enabled`` rises. The watchdog cases
  must see each register released twice.
* A fault case measures at the pins the time from the fault to the moment
  that ``trig_p`` and every gate are low, and to the fall of ``laser_en``.
  It runs at B = 8 and starts the fault 200 ns after a gate opens, so the
  gate, open for 514 cycles (4.1 us), can close in time only through
  ``safe_off``. The bound is 1 us for a lost reference or lock and for the
  interlock, and 1.5 us for a stopped oscillator (Watchdog).
* The control cases judge each board-part model by its own timing and
  frame checks from the end of start-up on, and every case notes the
  models' counts at its end.
* The interface does not give ``last`` after a ``clk_reg`` reset, so the
  request in the first cycle after such a reset is an open, and the request
  under test follows it on the wire one frame later (0.7 us).
* A case that needs a reset or a stopped clock at a given point checks that
  it came there, and fails otherwise. ``sensor_recovery_byte`` checks that
  the reset fell while sensor 0 drove its acknowledge of the read address,
  and the oscillator cases that ``clk_cal`` ran, or stood still, where they
  need it.

The pattern traffic has a sync at 59.3 ns in every shot and, per channel,
four hits chosen by the parity of the shot. A dwell of L shots then holds
eight bins of L / 2 counts (rounded either way) in each channel whatever
the shot numbering, so a dwell merged with another, cut short or counted
twice shows at once. Each bin must also lie within 8 bins of the true delay.
The window steps by 24 cycles through three positions, so every step is
seen.

Running
~~~~~~~

``make tb`` runs the self-test of the support code, builds the field and
golden benches with Verilator on ``rtl/files.f`` with the files of
``sim/files.f`` replacing those of the same name, runs the ``ci`` set of
``cases.txt`` and ends with the four-state run under Icarus. It prints one
line per test and ``N passed, M failed``, and fails on any failure.

* ``make tb TB_SET=full`` runs the longer set, ``make tb TB_CASES="reset_rx
  fourstate"`` names tests. A name that is not listed is a failure.
* ``TB_JOBS`` runs that many simulations at once (4 by default).
* ``TB_COVERAGE=1`` builds with ``--coverage-line``, merges the data of
  this run's cases with ``verilator_coverage`` and prints the line coverage
  of ``rtl/`` per file. The coverage counts as one more test, which passes
  at 90 % of the lines or more. A case without data, data without a line
  point of ``rtl/``, or a merge or summary that stops fails it.
* Logs are ``build/top/<test>.log``, and the build logs are
  ``build/top/build.log`` and ``build/top/build_golden.log``. The plusarg
  ``+verbose`` prints every trace header, and ``+dump=<file>`` writes every
  trace in the format of ``frames.txt``.

A missing scenario, tool or file, a build error and a time-out are
failures.

``tests/test_top_coverage.py``, part of ``make pytest``, runs ``run.sh``
with a stand-in for Verilator whose benches write coverage data made by the
test. The coverage step passes at 95 % and fails at 85 % and 89.9 %, on
data without a line of ``rtl/``, on a case without data while an earlier
run's file lies beside it, on a summary that stops, and on a run with no
case. Without ``TB_COVERAGE`` the run has no coverage step.

Test plan
~~~~~~~~~

==================== ================================================================ ====================
Test                 What is checked                                                  Status
==================== ================================================================ ====================
support              builders against ``zlib``, every corrupted header byte caught,   passes
                     PHY loopback, bad FCS, runt, ``TX_ER``, preamble, short gap,
                     receive clock offset
default_table        the model's scenario: 512 frames bit for bit, the stopped        passes
                     commit's dwell 0 and three dwells with window steps, then
                     every counter of ``counters.txt``
late_sync            DR-23: the model's ``late_sync`` scenario, syncs on time, one    passes
                     and three cycles late and outside the guard; 384 frames bit
                     for bit, then every counter
deep_preroll         DR-39: the model's ``deep_preroll`` scenario, syncs 0 to 3       passes
                     cycles late, hits in the gate's first cycle down to bin -146
                     and in window bins 0 to 15 of other shots, ``DEAD_BINS`` from
                     64 to 1,000 and 32 on one channel; 384 frames bit for bit,
                     then every counter
dark_rate            the model's ``dark_rate`` scenario, ``DARK_INTERVAL`` 2, dark    passes on 1654e77
                     hits at a known rate on every channel in every shot, the         merged with bacca37
                     measured background subtracted; 512 frames bit for bit, the
                     shot pattern at the pins, the headers against the registers,
                     then every counter
dark_rate_change     the model's ``dark_rate_change`` scenario, B = 16,               passes on 1654e77
                     ``DARK_INTERVAL`` 3 with 300 shots a dwell, the dark rate        merged with bacca37
                     changed between dwells; as ``dark_rate``
dark_override        the model's ``dark_override`` scenario, the hits of              passes on 1654e77
                     ``dark_rate`` with ``BACKGROUND`` subtracted on six channels,    merged with bacca37
                     +0.0 on one and the measured background on one; as
                     ``dark_rate``
dark_afterpulse_2    DR-44: the model's ``dark_afterpulse_2`` scenario, afterpulses   passes
                     of every lit return in the following shots, ``DARK_INTERVAL``
                     2 at a period of 3.2 us; as ``dark_rate``, and the model's
                     check judges ``measured`` against the carry-over bound
dark_afterpulse_3    DR-44: the same with ``DARK_INTERVAL`` 3                         passes
dark_extended        the model's ``dark_extended`` scenario, dwells of 150 shots      passes
                     extended to 381 by the frames of the dwell before, with
                     ``DARK_INTERVAL`` 3; as ``dark_rate``, with ``dark_shots``
                     and ``measured`` over the whole length and ``EXTENDED``
dark_overflow        DR-50: the hits of ``dark_rate`` with channel 5's dark count     passes
                     preloaded to 2^32 - 21 in dwell 2; as ``dark_rate``, with
                     ``DARK_OVERFLOW`` on that channel and dwell only
fine_direction       DR-01: hits 528 ns after the sync plus steps of 250 ps across    passes
                     one period (32 steps, 4 per channel); window bins must follow
                     true time, slope 0.8 to 1.25 bins per step and at most 12 bins
                     of spread, each hit in one bin of L / 2 counts
edge_phases          DR-02: three hits per shot in the last 3.6 ns before a           passes
                     sampling edge and one anywhere; every hit counted once in the
                     traces, ``OUTSIDE`` and ``DROPPED`` zero
sync_phase           DR-04: calibrated tables, a sync jittering over 2 ns, flat       passes (full set),
                     input; chi-square of the 32 phase classes of the corrected       358 for 248
                     trace below 1.5 per degree of freedom                            degrees
link_hold            DR-05, DR-11: dwells of 64 us against 1.15 ms of frames, so      passes
                     every dwell extends; four consecutive complete dwells, data
                     exact, ``EXTENDED`` set, ``EXTENDED_DWELLS`` at least as many
reflection_burst     eight hits 64 ns apart on every other shot in every channel;     passes
                     eight bins 256 apart with equal counts of L / 2, ``DROPPED``
                     zero
reset_sample         DR-07: RESET[0] twice in mid-traffic, hits in the first cycle    passes
                     after release; sequence restarts, data exact, only the
                     ``clk_sample`` and ``clk_hist`` resets pulse
reset_hist           RESET[1] twice; the next dwell follows with data exact           passes
reset_rx             RESET[2] twice, a request starting in the first ``eth_rxc``      passes
                     cycle after release is executed once; no dwell lost
reset_reg            RESET[3] twice; a request with the old epoch gets BAD_EPOCH      passes
                     with the new one, the epoch steps by one; no dwell lost
pll_unlock           ``clk_ref`` stopped for 5 us twice; the data path and register   passes
                     resets, epoch, restart from sequence 0
bad_frames           bad FCS, runt of 62 bytes, frame for another MAC, ARP for        passes
                     another address, ``RX_ER``: none answered, each counted once
                     in ``RX_BAD_FCS`` or ``RX_DROPPED``; ARP for the head answered
requests_replay      repeated request replayed byte for byte and not executed,        passes
                     lost request resent, read-to-clear retried after a heartbeat
                     refused with BAD_SEQUENCE, sequence ahead, wrong epoch, unknown
                     opcode, missing register, second COMMIT busy, repeated open
watchdog_healthy     reference healthy for 2 ms (10 ms in the full set) with          passes
                     heartbeats: ``laser_en`` never drops, ``FAULT`` zero
watchdog_reference   ``clk_ref`` stopped: ``laser_en``, ``trig_p`` and ``gate_p``     passes
                     low within 1 us and held; fault latched; a heartbeat does not
                     clear it, arming does; data inputs low at both releases
watchdog_heartbeat   ``HEARTBEAT_MS`` of 2: outputs still on 1 ms after the last      passes
                     request and off within 2 ms and 1 us; ``FAULT[2]``; re-arm;
                     data inputs low at both releases
boot_confirm_in_time DR-16: a field image written (first field sector erased, two     passes: confirmed at
                     pages programmed from the buffer, verified and read back, a      2.531 ms, three flash
                     verify against a changed buffer word must differ) and            operations,
                     confirmed before the fallback is due: the seconds freeze, no     ``reconfig_n`` high
                     erase follows, ``reconfig_n`` stays high past the due time,      throughout
                     golden image and free area unchanged
boot_fallback        DR-16: the image left unconfirmed: the seconds count down, the   passes: erase 4.973 us
                     one fallback erase is of sector 0x000000 within 60 us of the     after the due time,
                     due time, a confirmation and a flash command during it get       ``reconfig_n`` low
                     BUSY, ``reconfig_n`` falls within 10 us of the erase's end and   1.727 us after the
                     stays low 1.95 to 2.12 us, once; the rest of the flash           erase's end, for
                     unchanged                                                        2.034 us
flash_golden_refused erase and program at 0x400000, inside and at the end of the      passes
                     golden image, at 0x800000, in the free area, in the last
                     sector and at the last byte, and commands with no or two bits:
                     BAD_ADDRESS, no flash select, no ``flash_wp_n`` rise; a golden
                     read and a field erase and program still work; golden image,
                     free area and jump data unchanged
golden_no_fallback   golden build, left unconfirmed until 1.5 ms after the field      passes: 21 reads to
                     build's due time: ``BOOT_STATUS`` reads 0 every millisecond, no  21.3 ms
                     flash select, no ``flash_wp_n`` rise and ``reconfig_n`` high
                     throughout; a confirmation after the due time gets OK; flash
                     unchanged
golden_boot_status   golden build: ``BOOT_STATUS`` reads 0 at start-up, after the     passes
                     confirmations and 3 ms later; ``BOOT_CONFIRM`` writes of 1, 0
                     and all ones get OK and it reads 0; a ``BOOT_STATUS`` write and
                     words 3 and 63 get BAD_ADDRESS; no flash select, no pulse
golden_field_write   golden build: the field sectors at 0x000000 and 0x010000         passes: written by
                     erased, three pages programmed from the buffer, verified and     3.778 ms
                     read back, a verify against another page must differ; the
                     flash model records exactly the two erases and three programs,
                     each with ``flash_wp_n`` high; the rest of the flash unchanged
golden_flash_refused golden build: erase and program in the golden image, in the      passes: 17 commands
                     jump data and next to the field region, addresses from the       refused
                     ``FLASH MAP``: BAD_ADDRESS, no flash select, ``FLASH_STATUS`` 0;
                     a golden and a jump data page still read back; flash unchanged
dac_writes           a code to every channel of both DACs, each taken once and read   passes
                     back; a threshold and a bias write one and two frames into a
                     transfer must get BUSY and change neither register nor DAC;
                     DAC models that take data on the rising edge
dac_writes_falling   the same with DAC models that take data on the falling edge,     passes
                     both selects in mode 1
sensor_reads         three 100 ms cycles: both sensors read, sensor 0 stretching      passes: first readings
                     each acknowledge by 20 us; a new temperature and sensor 1        at 0.601 and 1.138 ms,
                     refusing its address (``SENSOR_STATUS`` 2 and                    4 stretched clocks,
                     ``SENSOR_ERRORS`` 1, both clear on read), readings 100 ms apart  readings 99.919 ms
                     within 0.5 ms; sensor 1 read again (full set)                    apart
mdio_access          writes and reads of PHY registers, an absent PHY reads FFFF,     passes: ``clk_rx``
                     an access during a transfer gets BUSY; the link lost 3 us into   reset 324 us after the
                     a trace frame: ``clk_rx`` reset, held while the link is down     loss and released
                     and released after it returns, ``eth_int_n`` low, requests       500 us after the
                     answered again with ``MDIO_RESULT`` showing the loss and the     return; 93 trace
                     interrupt, a complete dwell afterwards                           frames lost
reference_lost       with gates open at B = 8: the reference stopped while the PLL    passes: outputs low
                     holds lock (``FAULT[1]``, epoch unchanged), the reference        after 0.746, 0.165,
                     stopped with the lock lost first (``FAULT[0]``), the             1.317 and 0.120 us
                     oscillator stopped (``FAULT[4]``), the interlock opened
                     (``FAULT[3]``, arming refused while open); re-armed after each
reset_reg_flash      ``RESET[3]`` 83 us into a page program; an open in the first     passes: answered
                     cycle after the reset and a flash command right behind it,       3.2 us after the reset,
                     which gets BUSY while ``FLASH_STATUS`` shows busy; the program   program ended 488 us
                     ends as without the reset, ``FLASH_ADDRESS`` kept                after it
reset_reg_i2c        ``RESET[3]`` inside a sensor read, then sensor 0 holds SDA for   passes: bus freed
                     three clocks; an open in the first cycle after the reset,        by the second clear,
                     ``TEMPERATURE0`` reads 0; SCL released; the next read frees the  21 rises of SCL
                     bus with one or two clears of nine clocks and a stop before its
                     start, and reads the sensor (full set)
led_status           ``led[3:0]`` against ``STATUS[3:0]`` and the state that the host passes
                     made: unarmed (1), armed (5), the interlock opened after the arm
                     and closed again (3), armed and running (D); ``led[1]`` while
                     the oscillator is stopped and once it runs again
arm_before_clk_cal   ``clk_cal`` held low from configuration, and ``CONTROL`` = 1     passes
                     refused (``FAULT[4]``, not armed); the oscillator starts 7 us
                     later and no arm request follows: ``STATUS[2]`` must read 0 10
                     and 50 us after the start and ``laser_en`` stay low; the next
                     request arms with ``FAULT`` 0
no_calibration_dwell head stopped, ``TRIG_PERIOD`` 500, five dwells closed by         passes
                     ``COMMIT``; the oscillator runs for 5 us of dwell 1, stands
                     still through dwells 2 and 3 and runs again in dwell 4;
                     ``TABLE_STATUS[10]`` read right after each boundary must show
                     whether the ending dwell had a calibration hit, and its 128
                     frames must carry that bit as ``NO_CALIBRATION`` and the table
                     id
sensor_recovery_byte both sensors at 0x5400; a first ``RESET[3]`` with the bus idle   passes
                     gives the delay from the write to the reset, and a second is
                     placed so that the reset lands while sensor 0 acknowledges its
                     read address (checked), after which the sensor sends 0x54 into
                     the recovery; a stop after at most nine clocks, and 3 ms after
                     the reset both readings valid with ``SENSOR_STATUS`` and
                     ``SENSOR_ERRORS`` 0
fourstate            Icarus, 60 us after configuration: no unknown on ``trig_p``,     passes, 9 checks
                     ``gate_p``, ``laser_en``, ``reconfig_n``, ``eth_tx_ctl``,
                     ``eth_txc``, ``dac_cs_n``, ``flash_cs_n``; the laser and gate
                     outputs low
==================== ================================================================ ====================

The statuses are those of the last run of each set.

Four-state run
~~~~~~~~~~~~~~

``tb_fourstate.sv`` builds the same design files under Icarus 13 and leaves
the head unarmed with every input quiet. From the first rising edge of
``clk_ref`` it samples the control outputs every nanosecond for 60 us, and
any ``x`` or ``z`` is a failure, including one inside a reset. The build and
the run take about three minutes, and both sets include it.

Icarus 13 rejects a few constructs that Verilator and ``read_slang`` take,
so the RTL avoids them:

* a variable select of a struct member, on either side of an assignment
  (the member is copied to a local variable or a net first);
* a variable index into the outer dimension of a packed array of two or
  more dimensions when a further select follows (the element is copied to
  a local variable, or the loop becomes a generate loop);
* a member of a struct parameter (the fields that are reset one at a time
  have parameters of their own in ``sched_pkg``);
* an assignment of a whole unpacked array;
* a conditional operator whose results are enum values (an ``if`` is used).

Icarus warns that it cannot make some ``always_comb`` processes sensitive
to single bits of an array. It makes them sensitive to the whole array
instead, which costs speed only.

``tx_en`` of ``mac_tx`` starts low from configuration, as every flip-flop of
the device does. The TX_CTL register samples it at the first ``clk_sample``
edge of the power-up reset, the same edge at which the synchronous reset
clears it, so without that value ``eth_tx_ctl`` reads ``x`` for one cycle
(740 to 748 ns in this run).

Line coverage over the full set, counting every line of ``rtl/`` that lies
in a line or branch point of Verilator, is 96.2 % (1,876 of 1,951 lines)
at commit df63aa8. The lowest files are ``mac_rx.sv`` (74 %),
``oscillator_monitor.sv`` (83 %), ``rx_parser.sv`` and ``tdc_encoder.sv``
(92 %). The 13 lines of ``otdr_top.sv`` are its two constant functions of
the strip positions, which run only at elaboration and so count as never
reached. Packages and ``hist_bank.sv`` carry no points.

What is not covered at the top level:

* Forwarding between in-flight updates of one bin. Hits at the peak rate
  reach an engine 32 ``clk_hist`` cycles apart, so the repeated-bin case
  never puts two updates of one bin in the pipeline at once.
* The DR-04 case runs only in the full set, because a calibrated table
  needs 2^20 oscillator hits (43 ms of simulated time) per chain. Its
  chi-square of 1.44 per degree of freedom sits close to the limit of 1.5,
  so the corrected trace is not flat to the statistics of 9,600 hits per
  channel. With the DR-04 fault planted in the width factors it reads 2.03,
  so the case separates the two, but with little margin.
* ``sensor_reads`` and ``reset_reg_i2c`` need 100 ms cycles and run only in
  the full set.
* A request in the very first cycle after a ``clk_reg`` reset is an open,
  because the interface does not give ``last`` after the reset, so the
  flash and sensor requests of those cases arrive one frame later.
* The DACs' clock edge, which the interface does not name.
