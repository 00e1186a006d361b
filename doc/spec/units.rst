Unit boundaries
---------------

The top level ``otdr_top`` connects the units below. Each unit owns its
files under ``rtl/``. Every reset input is active high and synchronous to the
unit's clock; ``reset_sync`` makes it from the domain's asynchronous request.
Types and sizes come from ``otdr_pkg``.

Clock-crossing library
~~~~~~~~~~~~~~~~~~~~~~

These are the only modules that cross clock domains. Every other unit is in
one domain.

================== ==========================================================
Module             Behaviour
================== ==========================================================
``reset_sync``     asynchronous assertion, release after two clock edges
``cdc_sync``       two-flop synchronizer of a level or a Gray-coded value
``cdc_toggle``     pulse to toggle, synchronized, back to a pulse
``cdc_handshake``  bus held stable under a four-phase request and
                   acknowledge, one transfer at a time
``cdc_fifo``       dual-clock FIFO with Gray pointers in LUT RAM, reset as a
                   unit: a reset on either side resets both pointers and
                   both sides refuse transfers until both resets are over;
                   the write side's hold is a register, so it refuses from
                   the second cycle of ``wr_rst`` on
================== ==========================================================

``cdc_fifo #(WIDTH, DEPTH_LOG2)`` ports: ``wr_clk``, ``wr_rst``, ``wr_en``,
``wr_data``, ``wr_ready``; ``rd_clk``, ``rd_rst``, ``rd_en``, ``rd_data``,
``rd_valid``. A write with ``wr_ready`` low is lost and the writer counts it.
The write side's hold is registered, so that the reset copy that drives
``wr_rst`` reaches only flop inputs, never the LUT RAM's write enable or
``wr_ready``. A word accepted in the first cycle of ``wr_rst`` is written
with its pointer, as a word accepted a cycle earlier would be; the reader
may take it before it sees the reset, and it is lost with the rest if the
reader sees the reset first.
``rd_data`` is valid while ``rd_valid`` is high and advances on ``rd_en``.

``cdc_handshake #(WIDTH)`` ports: ``src_clk``, ``src_rst``, ``src_valid``,
``src_data``, ``src_ready``; ``dst_clk``, ``dst_rst``, ``dst_valid`` (one-cycle
pulse), ``dst_data`` (held until the next transfer).

TDC channel
~~~~~~~~~~~

``tdc_channel #(SYNC, CHAIN_X, CHAIN_Y)`` runs in ``clk_sample``. ``CHAIN_X`` and
``CHAIN_Y`` place tap 0 of the hardware delay line. In simulation the line is
``tdc_delay_line`` from ``sim/``, which reads its tap delays from a file.

=================== ===== ====================================================
Port                Dir   Meaning
=================== ===== ====================================================
``clk``, ``rst``    in    ``clk_sample`` and its reset
``pin``             in    input buffer output of the detector or sync pair
``cal_osc``         in    calibration oscillator, used as data
``on_detector``     in    switch select for this cycle, from the scheduler
``coarse[23:0]``    in    coarse counter value of this cycle
``setting[1:0]``    in    active bin setting, changes only at a commit
``boundary``        in    pulse at the start of a dwell boundary
``commit``          in    pulse at the commit of a dwell boundary
``hit_valid``       out   accepted detector (or sync) edge, first sighting
``hit_coarse``      out   cycle ``c`` of its first sighting
``hit_bin[4:0]``    out   fine bin ``b`` from the active table
``hit_tap[8:0]``    out   raw tap code, for the testbench
``snap_addr[4:0]``  in    width snapshot read address, from ``clk_hist``
``snap_width``      out   ``H_B[snap_addr]``, 21 bits, of the ending dwell's table
``table_id[7:0]``   out   identity of the active table
``table_status``    out   calibrated, range and no-calibration flags
``cal_batches``     out   completed batches
=================== ===== ====================================================

At ``boundary`` the channel copies the width counts of its active table for
the active setting into the snapshot RAM (at most 32 cycles). At ``commit`` it
activates the newest ready table, if one is ready and its computation has
finished. The snapshot RAM is written in ``clk_sample`` and read
asynchronously with an address from ``clk_hist``. It changes only between
``boundary`` and ``commit``, and never while a corrector reads it.

Sync tracker and hit window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sync_tracker`` takes the sync chain's hits, ``shot_start`` and
``sync_close`` from the scheduler, and publishes for every shot the sync's
``sync_found``, ``sync_coarse`` and ``sync_bin`` and the shot's
``sync_kind`` with ``sync_done``. It counts
shots with a sync, missed syncs, and the sync fine bins of the dwell in 32
counters, and copies them to its snapshot RAM (read from ``clk_hist`` like
the width snapshot) at ``boundary``.

``hit_window`` (one per detector channel) holds its channel's hits until the
shot's sync is known, forms the window bin, and writes event words into the
channel's ``cdc_fifo``. It writes the dwell marker at ``commit``, after the
last hit of the dwell. It counts hits, pre-roll hits, outside hits and hits
refused by the FIFO.

Scheduler
~~~~~~~~~

``gate_scheduler`` runs in ``clk_sample``. It owns ``coarse``, the laser
trigger, the eight gates, the nine switch selects, ``shot_start``,
``sync_close``, the dwell count, the dwell boundary (``boundary`` and
``commit``), the window steps and the common part of the snapshot. It takes
a boundary only when every engine's ``freed`` count equals its own boundary
count plus one. The gate and trigger registers sit in the I/O cells and are
cleared asynchronously by ``safe_off``.

Histogram engine
~~~~~~~~~~~~~~~~

``hist_engine`` runs in ``clk_hist``.

====================== ===== =================================================
Port                   Dir   Meaning
====================== ===== =================================================
``clk``, ``rst``       in    ``clk_hist`` and its reset
``event_valid``        in    FIFO read side has a word
``event_data[19:0]``   in    event word
``event_ready``        out   word taken this cycle
``freed_gray[1:0]``    out   Gray count of banks freed, to the scheduler
``dwell_ready``        out   pulse, the idle bank holds a finished dwell
``dwell_sequence``     out   marker's sequence and extended flag
``read_addr_a[12:0]``  in    window bin, signed, -32 to 4,095
``read_addr_b[12:0]``  in    second read port, same format
``read_data_a[31:0]``  out   count, one cycle after the address
``read_data_b[31:0]``  out   count, one cycle after the address
``dwell_done``         in    pulse from the corrector, idle bank may be cleared
====================== ===== =================================================

Corrector
~~~~~~~~~

``corrector_array`` holds the eight correctors, one width-factor engine
that they share and one copy of the sync snapshot. The copy is written in
``clk_sample`` and read asynchronously, like the width snapshot, and
everything else runs in ``clk_hist``. A ``corrector`` takes its dwell's
snapshot, waits until the engine has written its width factors, and then
corrects one bin per cycle into its two frame buffers, one 256-bin segment
per buffer, each segment started only with a credit. It pulses
``dwell_done`` after the credit of its last segment has returned, because
the frame header is built from the snapshot and the snapshot must not change
before the frame has left.

====================== ===== =================================================
Port                   Dir   Meaning
====================== ===== =================================================
``buffer_we``          out   frame-buffer write, port A of its block RAM
``buffer_addr[8:0]``   out   ``{buffer, bin[7:0]}``
``buffer_data[31:0]``  out   binary32 result
``buffer_full[1:0]``   out   toggles, buffer published
``buffer_meta[1:0]``   out   segment index and saturated flag per buffer,
                             held while published
``buffer_free[1:0]``   in    toggles from the packetizer, credit returned
====================== ===== =================================================

With background subtraction the array also takes the dark counts, dark
shots and host backgrounds of the snapshot, and gives the Ethernet unit an
asynchronous read port of its background memory (Corrector, Background
subtraction, Port changes).

Ethernet unit
~~~~~~~~~~~~~

``eth_top`` holds the RGMII I/O cells, MAC transmit in ``clk_sample``, MAC
receive in ``clk_rx``, the trace packetizer with the eight frame-buffer block
RAMs (port A in ``clk_hist`` for the correctors, port B in ``clk_sample``),
the command FIFO to ``clk_reg`` and the reply FIFO from it. A command word is
``{kind, source MAC, source IP, source port, 16 request bytes}`` with kind 0
for a register request and 1 for an ARP request for the head's address; a
reply word is ``{kind, destination MAC, destination IP, destination port, 20
reply bytes}``. Between frames the transmitter sends a waiting reply first,
then trace frames in turn over the channels.

Register bus and watchdog
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_bus`` runs in ``clk_reg``. It applies the replay rule, holds the
registers, hands the staged set to ``clk_sample`` through ``cdc_handshake``
and reads status through snapshots. ``watchdog`` runs in ``clk_cal``. It
drives ``safe_off``, which clears the trigger and gate registers
asynchronously and holds ``laser_en`` low.
