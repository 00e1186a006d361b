Ethernet unit
-------------

``eth_top`` connects the head to the host over one RGMII PHY. Its transmit
side runs in ``clk_sample`` and sends trace frames, register replies and ARP
replies. Its receive side runs in ``clk_rx``, the PHY's receive clock, and
turns register requests and ARP requests into command words for the
register bus. The eight frame buffers sit between the correctors in
``clk_hist`` and the transmitter. Every crossing goes through the
``cdc_*`` modules, except the frame buffer contents and their segment
descriptors, which are held stable under a synchronized toggle (listed
under Crossings below).

============== ============ ================================================
Module         Clock        Contents
============== ============ ================================================
``rgmii_io``   pads         ODDRX1F for TXD, TX_CTL and TXC, DELAYG and
                            IDDRX1F for RXD and RX_CTL
``mac_rx``     clk_rx       preamble and SFD, FCS check, frame length
``rx_parser``  clk_rx       address filter, ARP and UDP checks, command word
``mac_tx``     clk_sample   preamble, padding, FCS, inter-frame gap
``tx_arbiter`` clk_sample   choice of the next frame
``tx_frame``   clk_sample   headers, IPv4 checksum, payload from the buffers
``packetizer`` clk_hist,    eight ``frame_buffer`` block RAMs and their
               clk_sample   credits
``crc32``      \-           CRC-32, one byte per cycle
============== ============ ================================================

Ports
~~~~~

The snapshot ports are flat vectors with exactly the bit layout of the
packed ``dwell_common_t`` and ``dwell_channel_t``, so the top level connects
the structures directly. ``buffer_meta`` of one buffer is
``{segment[3:0], saturated}``.

======================== ===== ========== ===============================================
Port                     Dir   Clock      Meaning
======================== ===== ========== ===============================================
``clk_sample``           in    \-         125 MHz, transmit and packetizer read side
``rst_sample``           in    clk_sample reset
``clk_txc``              in    \-         125 MHz, 2.5 ns after ``clk_sample``, forwarded as TXC only
``clk_hist``             in    \-         62.5 MHz, frame buffer write side
``rst_hist``             in    clk_hist   reset
``clk_reg``              in    \-         50 MHz, register bus side
``rst_reg``              in    clk_reg    reset
``clk_rx``               out   \-         RXC after its input buffer, global clock
``rst_rx``               in    clk_rx     reset, made by the top level from ``clk_rx``
``eth_txc``              out   pad        RGMII transmit clock
``eth_txd[3:0]``         out   pad        RGMII transmit data
``eth_tx_ctl``           out   pad        RGMII transmit control
``eth_rxc``              in    pad        RGMII receive clock, on a PCLK pin
``eth_rxd[3:0]``         in    pad        RGMII receive data
``eth_rx_ctl``           in    pad        RGMII receive control
``buffer_we[c]``         in    clk_hist   frame buffer write of corrector ``c``
``buffer_addr[c][8:0]``  in    clk_hist   ``{buffer, bin[7:0]}``
``buffer_data[c][31:0]`` in    clk_hist   binary32 bin value
``buffer_full[c][1:0]``  in    clk_hist   toggles, buffer published
``buffer_meta[c][1:0]``  in    clk_hist   ``{segment, saturated}`` per buffer, held
                                          while published
``buffer_free[c][1:0]``  out   clk_hist   toggles, buffer returned
``snapshot_common``      in    clk_sample ``dwell_common_t``, 130 bits with
                                          ``dark_shots``
``snapshot_channel[c]``  in    clk_sample ``dwell_channel_t``, 61 bits
``background_addr[3:0]`` out   clk_sample ``{measured, channel}`` of the background
                                          memory in ``corrector_array``
``background_data``      in    clk_sample the addressed word, 33 bits, read
                                          asynchronously, bit 32 the overflow bit
``command_valid``        out   clk_reg    a command word is at the FIFO output
``command_data[224:0]``  out   clk_reg    command word
``command_read``         in    clk_reg    take the word
``reply_write``          in    clk_reg    write a reply word, lost if ``reply_ready`` is low
``reply_data[256:0]``    in    clk_reg    reply word
``reply_ready``          out   clk_reg    the reply FIFO takes a word
``head_mac[47:0]``       in    clk_reg    ``HEAD_MAC_HI``, ``HEAD_MAC_LO``
``head_ip[31:0]``        in    clk_reg    ``HEAD_IP``
``trace_port[15:0]``     in    clk_reg    ``TRACE_PORT``
``host_mac[47:0]``       in    clk_reg    source MAC of the last executed request
``host_ip[31:0]``        in    clk_reg    source IP of the last executed request
``host_port[15:0]``      in    clk_reg    source port of the last executed request
``epoch[15:0]``          in    clk_reg    register epoch
``rx_counts_valid``      out   clk_reg    pulse, the two counts below are new
``rx_dropped_add[15:0]`` out   clk_reg    frames dropped since the last pulse
``rx_bad_fcs_add[15:0]`` out   clk_reg    frames with a bad FCS since the last pulse
``tx_counts_valid``      out   clk_reg    pulse, the count below is new
``tx_frames_add[15:0]``  out   clk_reg    trace frames sent since the last pulse
======================== ===== ========== ===============================================

The counts leave as increments. Each transfer carries what was counted
since the one before, and the counter is cleared in the same cycle, so the
register bus adds every increment to ``RX_DROPPED``, ``RX_BAD_FCS`` and
``FRAMES_SENT`` and clears the first two when they are read. Nothing is
counted twice and a reset of ``clk_reg`` loses no increment that was already
in flight.

Command and reply words
~~~~~~~~~~~~~~~~~~~~~~~

=========== ================= =====================================================
Bits        Command field     Meaning
=========== ================= =====================================================
[224]       kind              0 register request, 1 ARP request for the head
[223:176]   source MAC        Ethernet source, or the ARP sender hardware address
[175:144]   source IP         IPv4 source, or the ARP sender protocol address
[143:128]   source port       UDP source port, zero for ARP
[127:0]     request           the 16 request bytes, byte 0 in [127:120], zero for ARP
=========== ================= =====================================================

=========== ================= =====================================================
Bits        Reply field       Meaning
=========== ================= =====================================================
[256]       kind              0 UDP reply, 1 ARP reply
[255:208]   destination MAC
[207:176]   destination IP
[175:160]   destination port  ignored for ARP
[159:0]     reply             the 20 reply bytes, byte 0 in [159:152], ignored for ARP
=========== ================= =====================================================

Receive
~~~~~~~

``mac_rx`` takes one byte per ``clk_rx`` cycle from the IDDRX1F pair (low
nibble on the rising edge, high nibble on the falling edge, RX_DV on the
rising edge of RX_CTL and RX_DV xor RX_ER on the falling edge). Any number of
0x55 bytes followed by 0xD5 starts a frame. Another byte value in the
preamble, or RX_ER anywhere in the frame, marks the frame as an error. The
FCS is checked on the running CRC, whose register must end at 0xDEBB20E3
after the last FCS byte. Between frames RX_DV low with RX_ER high (carrier
extension, false carrier) is ignored.

``rx_parser`` keeps the first 58 bytes and two ones' complement sums and
decides one cycle after the frame has ended. A command is written into the
command FIFO only then, so a frame with a bad FCS never reaches the register
bus. A frame is accepted when all of these hold:

* 64 to 1,518 bytes including the FCS, no RX_ER, a clean preamble, a good FCS;
* destination MAC equal to the head's or broadcast;
* either an ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4,
  operation 1) whose target protocol address is the head's IP,
* or IPv4 with version 4 and header length 5 (no options), total length 44,
  no fragment (MF clear, offset zero), protocol 17, destination the head's
  IP, a correct header checksum, UDP destination port 5000, UDP length 24,
  and a UDP checksum that is zero or correct.

Every other frame counts once: a frame of legal length, without RX_ER and
with a bad FCS counts in ``RX_BAD_FCS``, every other rejected frame,
including an accepted one that finds the command FIFO full, counts in
``RX_DROPPED``. Padding after the IPv4 datagram is allowed.

Transmit
~~~~~~~~

Three kinds of frame leave the head. All IPv4 headers have no options,
identification zero, DF set, TTL 64 and the header checksum filled. UDP
checksums are zero.

=============== ======= ========================== ================================
Frame           Bytes   Source port, destination   Payload
=============== ======= ========================== ================================
trace           1,110   ``TRACE_PORT`` to the host  44-byte trace header, 256 bins
UDP reply       62      5000 to the reply's port   20 reply bytes
ARP reply       42, 60  \-                         ARP operation 2, padded to 60
=============== ======= ========================== ================================

The byte counts exclude the FCS. A trace frame goes to the MAC, IP and
source port of the last executed request, so the host receives its traces on
the socket that sent its requests and tells them apart by the source port.

The trace header is built from the dwell snapshot of its channel, the
segment descriptor, the epoch and the channel's two background words, which
the builder reads from the corrector array's background memory while it
waits (Corrector, Background subtraction). Its flags are the snapshot flags with
``SATURATED`` set when the segment's saturated bit is, and ``DARK_OVERFLOW``
when bit 32 of the measured word is. The snapshot stays
unchanged until every corrector has finished its dwell, and a corrector
finishes only after the credit of its last segment has come back, so the
snapshot cannot change under a frame. Its fields are still copied when the
frame is chosen, together with the addresses, ports, epoch and reply word.
The snapshot and segment descriptor of the arbiter's choice are registered
in every cycle that the builder waits, so the header load a cycle later reads
them from flops. Without that stage the channel select into the header load
was the slowest ``clk_sample`` path of two place-and-route seeds.

The background memory has one read port. While the builder waits it reads
the used word ``{0, channel}`` and the measured word ``{1, channel}`` of the
arbiter's choice in alternate cycles, each into a register of its own, so
the header load reads both from flops as well. A trace frame is taken only
when the read of the cycle before named the same channel, because otherwise
one register would still hold a word of the previous choice. A choice that
has just moved to another channel therefore waits one cycle. This happens
at every take from an idle link, where the choice arrives together with its
channel, and when a publication moves the choice in the last cycle before a
take, which makes that gap 13 byte times. A reply is never held back.

``tx_frame`` loads the whole 86-byte header of the chosen kind into one
shift register when the frame is loaded, byte 0 first, and shifts it by one
byte for every byte that the MAC takes. Each header bit therefore sees only
its load value and the bit eight places behind it. Its load select and
shift enable reach 688 flops, so each eighth of the register takes them
from its own copies of the frame state and of the MAC's idle and data
states, each copy registered from the next value of what it copies and held
to it by a simulation assertion. The register is also the
frame's copy of the addresses, ports, epoch, snapshot and reply word. The
IPv4 checksum is not known at the load, so bytes 24 and 25 are loaded as
zero and the checksum is merged in as they leave. It is summed from its own
copy of the two addresses, one 16-bit word per cycle with each carry added
back in the next cycle, and is final six cycles after the load. Byte 24
leaves at least 33 cycles after the load, so the sum always comes first.
Bins are read from the frame buffer one word ahead. The block RAM word is
registered at the RAM and again after the channel mux, so a read returns in
exactly the four cycles that a word lasts on the wire and no stage can be
added there without a deeper prefetch.

``mac_tx`` sends seven 0x55 bytes, 0xD5, the frame, zero padding up to 60
bytes, the FCS and at least 12 idle byte times. It never waits inside a
frame, so a frame is chosen only when all of its content exists. A trace
frame is chosen only for a published buffer, and a reply only when its
whole word is at the output of the reply FIFO. The choice is made three
cycles before the gap ends, so back-to-back frames are 12 byte times
apart, or 13 when the choice has moved to another channel in the cycle
before.

The arbiter picks, in this order:

#. a reply waiting in the reply FIFO;
#. a published buffer of the next channel in turn, starting after the
   channel of the last trace frame;
#. within a channel, the buffer that was published first (buffer 0 when
   both arrived in the same cycle).

Its choice is two registers behind the buffer state, which is harmless
because frames are at least 84 cycles apart, and it is checked against the
live state when it is taken. No trace frame is chosen while the
``clk_hist`` reset is seen in ``clk_sample``, which is the only time that
waiting buffers are dropped, so a drop never meets a choice.

Frame buffers and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Each corrector has one block RAM holding its two buffers of 256 words, a
DP16KD instance in its 512 x 36 pseudo dual-port mode. The
write port is in ``clk_hist`` and is gated off while ``rst_hist`` is high. The
read port is in ``clk_sample``, and its word comes from the RAM's own output
register (``REGMODE_A`` and ``REGMODE_B`` set to OUTREG), which keeps the read
at two cycles and cuts the clock to output from 4.26 ns to under 0.75 ns.

Credits travel as toggles in both directions. Inside ``eth_top`` two
registers per buffer, never reset, carry them across the clock boundary
(``publish_toggle`` toward ``clk_sample`` and ``done_toggle`` back), so a
reset on either side can never make a false edge. A buffer is waiting in
``clk_sample`` while the synchronized ``publish_toggle`` differs from
``done_toggle``. In ``clk_hist`` the unit mirrors the corrector's own credits
in ``held``:

* a change of ``buffer_full[c][i]`` while ``held`` is set publishes the
  buffer: ``held`` clears, ``publish_toggle`` flips and ``buffer_meta`` is
  copied into a register that stays stable until the buffer comes back;
* a change without the credit is a protocol error and is ignored;
* when ``held`` is clear and the buffer is back (``done_toggle`` seen equal to
  ``publish_toggle``), ``buffer_free[c][i]`` toggles and ``held`` sets.

``held`` is cleared by ``rst_hist``, so the corrector must treat every change
of ``buffer_free[i]`` as the return of buffer ``i`` and take the level during
its reset as its reference. It starts with no credit after a reset and gets
both buffers back from the first cycle after the reset, unless one is on
the wire, which comes back after its frame. ``buffer_free`` toggles about four
``clk_hist`` cycles after the last FCS byte has left ``mac_tx``.

Resets
~~~~~~

No port takes a transfer while the logic behind it is in reset: the
command and reply FIFOs refuse both sides until both of their resets are
over, the frame buffer write port is gated by ``rst_hist``, ``buffer_full``
changes are ignored while ``rst_hist`` is high, a publication that reaches
``clk_sample`` during ``rst_sample`` is returned unsent, and the receiver
ignores the pads while ``rst_rx`` is high.

``rst_rx`` alone
  The frame being received is dropped without being counted, and if RX_DV
  is high in the last cycle of the reset the receiver waits for it to drop,
  so the tail of that frame is never taken for a new one. A frame whose
  RX_DV rises after the reset is received normally. Counts not yet handed to
  ``clk_reg`` are lost. The command FIFO is reset as a unit, so commands that
  the register bus has not read are discarded and ``command_valid`` stays low
  until both sides are out of reset. The receiver keeps the last head MAC
  and IP through the reset.

``rst_rx`` from a link loss
  A low ``link_up`` requests the same reset as ``RESET[2]`` and holds it
  until a poll finds the link up again. Traffic resumes when the link
  returns. The first frame whose RX_DV rises after the reset is received
  normally, and the host's retry of a request lost with the link is
  executed, or answered from the stored reply if it had already been
  executed. The PHY may stop RXC while the link is down, which does not
  matter, because the reset is asserted at once and released by RXC
  edges. The transmit side is not reset, so frames sent meanwhile are lost
  in the PHY.

``rst_sample`` alone
  ``mac_tx`` stops at once. TX_CTL is low from the second ``clk_sample`` edge
  of the reset, so the PHY sends a truncated frame that the host drops for
  its FCS. The reply FIFO is reset as a unit and replies not yet sent are
  lost. Every buffer that the transmit side holds, published or on the wire,
  is returned once with a ``buffer_free`` toggle and never sent. Buffers that
  the corrector holds are not touched, since they are already its credits.
  The round robin restarts at channel 0 and a frame count not yet handed to
  ``clk_reg`` is lost. The configuration copy is kept.

``rst_hist`` alone
  A frame already on the wire is finished and its buffer returned after it.
  Every other published buffer is dropped. ``held`` clears, and from the first
  cycle after the reset ``buffer_free`` toggles once for every buffer that
  the transmit side does not hold, and once more for the buffer on the wire
  when its frame has left.

``rst_reg`` alone
  The command and reply FIFOs are reset as a unit, so unread commands and
  unsent replies are lost and ``reply_ready`` is low for a few cycles after
  the reset. The configuration handshakes pause and the data path keeps the
  last copy. A trace frame on the wire is not affected. Frames that arrive
  while ``clk_reg`` is in reset are lost and not counted in ``RX_DROPPED``.

Crossings
~~~~~~~~~

======================= ========== ========== =======================================
What crosses            From       To         How
======================= ========== ========== =======================================
command words           clk_rx     clk_reg    ``cdc_fifo``, 225 bits, 4 entries
reply words             clk_reg    clk_sample ``cdc_fifo``, 257 bits, 4 entries
head MAC and IP         clk_reg    clk_rx     ``cdc_handshake``, 80 bits, continuous
addresses, ports, epoch clk_reg    clk_sample ``cdc_handshake``, 208 bits, continuous
receive counts          clk_rx     clk_reg    ``cdc_handshake``, 32 bits
trace frame count       clk_sample clk_reg    ``cdc_handshake``, 16 bits
``publish_toggle``      clk_hist   clk_sample ``cdc_sync``, 16 bits
``done_toggle``         clk_sample clk_hist   ``cdc_sync``, 16 bits
``rst_hist``            clk_hist   clk_sample ``cdc_sync``, 1 bit
frame buffer words      clk_hist   clk_sample block RAM, stable under the toggles
``meta_hold``           clk_hist   clk_sample registers, stable under the toggles
background words        clk_hist   clk_sample LUT RAM in ``corrector_array``, stable
                                              from the channel's engine turn to its
                                              next turn
======================= ========== ========== =======================================

The buffer words are written before the corrector toggles ``buffer_full``,
and ``meta_hold`` is loaded on the same edge as ``publish_toggle``. Both are
read only after the synchronized toggle has changed, at least two
``clk_sample`` edges later, and they do not change again until the buffer
has come back through ``done_toggle``. The bound to check in the routed
design is a path delay from these registers and the block RAM write port
below two ``clk_sample`` periods (16 ns).

Decisions
~~~~~~~~~

* The configuration handshakes run all the time. A change of a register
  reaches the data path within a few ``clk_reg`` cycles, the header of a
  frame is taken whole at its start, and the destination keeps the last
  copy through its own reset. Before the first copy the head addresses are
  the interface's reset values, the host address is zero and the epoch 1.
* Frames with IPv4 options or fragments are dropped, and so are UDP requests
  whose payload is not exactly 16 bytes.
* The receive data pass a DELAYG of 44 steps, the setting of the RGMII
  budget (Timing closure, RGMII budget), which ``rgmii_io`` holds. The
  parameter ``RX_DELAY`` of ``eth_top`` adds a signed number of steps to it
  for a board that needs a trim, and is 0 by default.

Verification
~~~~~~~~~~~~

The testbench is run by ``tests/unit/eth/run.sh``, which ends with the line
``N passed, M failed`` and exits non-zero on any failure. An argument points
it at a copy of the unit instead of ``rtl/eth``, and ``ETH_TESTS`` set to a
comma-separated list runs only those tests. The testbench (Verilator,
registers without a reset value start random) drives the pads with a PHY
model whose receive clock runs 100 ppm fast and later 100 ppm slow against
125 MHz, receives the transmit pads on both edges of TXC, and plays the
correctors and the register bus. Expected frames, command words and counts
are computed by a separate Python script with ``zlib.crc32`` and its own
checksum routine, never from the RTL. Every transmitted frame is compared
byte for byte including the FCS, its position in the sending order is
predicted from the arbitration rules, and every ``buffer_free`` toggle is
checked against the state of its buffer. Every wait has a time limit, so a
broken unit fails the test at hand and the later tests still run.

================================================ ==============================================
Test                                             Checks
================================================ ==============================================
``credits_after_power_up``                       both credits of every corrector after reset
``rx_*`` (22 cases)                              accepted requests and ARP, each rejection rule,
                                                 both kinds of fragment, short and bad preamble,
                                                 RX_ER, runt at 63 bytes, oversize at 1,600
                                                 bytes, each frame's own counter increments
``rx_counters``                                  dropped and bad-FCS increments add up
``tx_udp_reply``, ``tx_arp_reply_padded``        reply frames, ARP padding to 60 bytes
``tx_traces_round_robin_with_reply_priority``    16 buffers in one cycle, two replies during
                                                 the second frame, order and contents
``tx_older_buffer_first``                        the buffer published first leaves first, in
                                                 both orders
``tx_frame_never_before_complete``               a segment stalled for 20 us with the link idle
``reset_sample_mid_frame``                       truncated frame, buffers returned, lost reply,
                                                 publication and reply in the first cycle after
``reset_hist_mid_frame``                         frame finished, 15 credits in the first cycle
                                                 after, the last after the frame, reuse at once
``reset_rx_*`` (3 tests)                         unread command discarded, frame cut and not
                                                 counted, frame starting in the first cycle
                                                 after the reset
``reset_reg_*`` (3 tests)                        unread command discarded, reply FIFO refusing in
                                                 the first cycle then taking the reply, trace
                                                 frame unaffected
``frames_sent_counter``                          a reply and a trace frame, only the trace counted
``no_error_outside_tests``                       no error before, between or after the tests
================================================ ==============================================

Registers without a reset start from values drawn with a fixed seed
(``ETH_SEED``, 1 by default), so a run can be repeated.

``tests/unit/eth/plant_bugs.py`` runs the testbench on copies of the unit,
each with one planted bug and only the tests named for it, and fails unless
every bug makes those tests fail and every test fails under at least one
bug.
