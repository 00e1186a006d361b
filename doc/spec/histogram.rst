Histogram engine
----------------

Each channel has one ``hist_engine`` in ``clk_hist``. It holds two banks of
4,096 window-bin counts of 32 bits. One bank is active and counts the event
words of the dwell in progress, the other is idle and belongs to the
corrector until it has been read and cleared. Every bank is eight DP16KD in
4K x 4 mode, so the engine uses 16 block RAMs, and nibble ``k`` of a count
(bits ``4k + 3`` to ``4k``) sits in block RAM ``k`` of its bank. The pre-roll
bins, window bins ``-160`` to ``-1``, are kept per bank in one more DP16KD in
512 x 36 mode, of which 160 words are used, so an engine has 18 block RAMs.

The active bank is updated by read-modify-write at one event per
``clk_hist`` cycle. The engine never stalls the event FIFO, except in reset
and in the clear that follows it.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

A word taken from the FIFO is registered and then passes four stages.

* R presents the window bin to port A of the active bank and the pre-roll
  slot to the read port of its pre-roll. A dwell marker is decoded here and
  swaps the active bank.
* D receives the count from the bank or from the pre-roll (no output
  register, one cycle of latency) and registers it in the fabric.
* C chooses the operand and forms count + 1.
* W writes the new count through port B of the bank that was active in R.
  Two registers keep the values that W wrote in the two cycles before, the
  last and the prior write.

A word taken in cycle ``t`` goes through the stages as below.

=========================== =========================================
Cycle                       Step
=========================== =========================================
``t``                       word taken from the FIFO
``t + 1``                   R, bin and slot addresses presented
``t + 2``                   D, count registered
``t + 3``                   C, operand selected and incremented
``t + 4``                   W, count written at the end of the cycle
=========================== =========================================

The count is registered in the fabric and not in the DP16KD output
register, because the same read ports also serve the corrector, which
expects its data one cycle after the address.

A read of the word that the write port writes at the same edge returns an
undefined value. The word that reaches C was read at the edge at which the
prior write was made, so C takes its operand by the first match in this
list, for window bins and pre-roll slots alike:

#. W holds the same bank, kind and bin: W's value.
#. the last write has the same bank, kind and bin: its value.
#. the prior write has the same bank, kind and bin: its value.
#. otherwise the registered block RAM word.

Two events in one bin meet as below, and every case counts both. The
cycles between them may be idle or carry other words.

====================== ================================================
Cycles between them    Operand of the second event
====================== ================================================
0                      W
1                      last write
2                      prior write
3 or more              block RAM
====================== ================================================

The match flags are computed a stage early, from the keys in D, C, W and
the last write, and registered, so the operand mux in C is steered straight
from flip-flops. The event in C matches W if it matched C one cycle
earlier, the last write if it matched W, and the prior write if it matched
the last write. Out of context the critical path runs from the block RAM
output through the bank and pre-roll select into the register of D. The
operand mux and the 32-bit incrementer of C start and end at flip-flops.

A marker occupies stage R for one cycle and writes nothing. Events already
in D, C and W finish on the old bank, and every forwarding compare includes
the bank bit, so an event of the new dwell never takes a value from the old
one. A hit taken before the marker counts in the ending dwell, and a hit
taken after it in the next dwell.

Bank ownership
~~~~~~~~~~~~~~

The idle bank goes through four states.

============ ========================================= =====================
State        Meaning                                   Left on
============ ========================================= =====================
free         cleared, waiting for a marker             marker in R (swap)
drain        the marker is in D or C, W writes the     two cycles later
             last events of the old dwell
owned        read by the corrector                     ``dwell_done``
clearing     both ports write zeros                    2,048 cycles later
============ ========================================= =====================

The counts below are in ``clk_hist`` cycles and are what the testbench
checks.

* A marker taken from the FIFO in cycle ``t`` is in R in cycle ``t + 1``,
  and the banks swap at the end of that cycle. ``dwell_sequence`` and
  ``dwell_events`` change with the swap and hold until the next one.
  ``dwell_ready`` is high for the single cycle ``t + 4``, and from that
  cycle the idle bank's ports serve the corrector. The last event of the
  old dwell was written at the end of ``t + 3``.
* ``dwell_done`` high in cycle ``c`` starts the clear in cycle ``c + 1``.
  Port A writes the even and port B the odd bins, 4,096 bins in 2,048 cycles
  (32.8 us), and the pre-roll slots are cleared in the first 160 of them.
  ``freed_gray`` steps, and the bank is free, in cycle ``c + 2049``.
* ``freed_gray`` is a two-bit Gray count of freed banks driven from a
  register, so only one bit changes at a step.

The clear uses the idle bank only, so the active bank goes on counting at
full rate. The idle bank can be read while it is free, and then returns
zero everywhere. We use that in the testbench to check the clear.

Corrector read ports
~~~~~~~~~~~~~~~~~~~~

Both read ports address the idle bank with a signed window bin. An address
presented in cycle ``t`` returns its count in cycle ``t + 1``. A window
bin's value and a pre-roll count both come from a block RAM output latch
through two levels of muxing and are not registered again, so the corrector
should register them before any arithmetic.

A read address ``w`` from ``-160`` to ``-1`` reads pre-roll slot ``w + 160``,
the slot that the events of that bin carry, whatever the setting. Slots that
no event of the dwell wrote return zero. Addresses below ``-160`` are outside
the contract and alias onto the slots.

Each bank's pre-roll has a single read port, which serves stage R while the
bank is active and the corrector while it is idle. The corrector therefore
addresses the pre-roll on one port at a time (port A before window bin 0,
port B after it). If both ports address the pre-roll in the same cycle,
port B returns the count of port A's slot.

Protocol errors and status
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler takes a boundary only when the idle bank is free, so none of
the cases below occurs in a correct system. Each is recorded in a sticky bit
of ``protocol_error`` that only a reset clears, and none of them changes a
count.

====== ========================================= ===============================
Bit    Case                                      Outcome
====== ========================================= ===============================
0      marker while the idle bank is not free    marker dropped, no swap and no
                                                 ``dwell_ready``. The next
                                                 dwell's events add to the
                                                 active bank, and the merged
                                                 dwell leaves with the next
                                                 accepted marker.
1      word of kind 3                            word dropped
2      ``dwell_done`` while the idle bank is     ignored
       not owned
====== ========================================= ===============================

Each bit is set two cycles after the offending word is taken, or one cycle
after the offending ``dwell_done``. ``dwell_events`` counts the hit and
pre-roll words of the dwell that the last swap ended, which after a refused
marker is the merged dwell. Both are in ``clk_hist`` and reach the register
bus through a crossing at the top level.

Reset
~~~~~

A reset of ``clk_hist`` alone abandons the dwell in progress and the one
being read, and then clears both banks. At the engine's ports this gives:

* ``event_ready`` is low from the moment ``rst`` is asserted (it is gated
  combinationally) until 2,048 cycles after the first cycle with ``rst``
  low. A word offered in that time stays in the FIFO and is taken, once, in
  the first cycle after the clear.
* ``freed_gray`` is ``00`` from the first reset edge and steps to ``01`` in
  the cycle in which ``event_ready`` may rise again. The step from any value
  to ``00`` can change both bits, so the scheduler must take its own count
  from the same reset (in the bank-ownership model a ``clk_hist`` reset also
  resets the scheduler's dwell state).
* ``dwell_ready`` stays low, also for a marker taken one to three cycles
  before ``rst`` is asserted. ``dwell_sequence``, ``dwell_events`` and
  ``protocol_error`` read zero.
* ``read_data_a`` and ``read_data_b`` are undefined until the clear ends and
  zero after it, until the first swap.

A one-cycle reset is enough. The write data of W is itself cleared by the
reset, because the clear writes from the first cycle after it.

Ports
~~~~~

========================== ===== ==============================================
Port                       Dir   Meaning
========================== ===== ==============================================
``clk``, ``rst``           in    ``clk_hist`` and its reset
``event_valid``            in    FIFO read side has a word
``event_data[19:0]``       in    event word
``event_ready``            out   word taken this cycle (high only with
                                 ``event_valid``)
``freed_gray[1:0]``        out   Gray count of banks freed, registered
``dwell_ready``            out   one-cycle pulse, the idle bank holds a dwell
``dwell_sequence[16:0]``   out   ``{extended, sequence}`` of the marker
``dwell_done``             in    pulse, the idle bank may be cleared
``read_addr_a[12:0]``      in    window bin, signed, -160 to 4,095
``read_addr_b[12:0]``      in    second read port, same format
``read_data_a[31:0]``      out   count, one cycle after the address
``read_data_b[31:0]``      out   count, one cycle after the address
``protocol_error[2:0]``    out   sticky error bits, see above
``dwell_events[31:0]``     out   hit and pre-roll words of the ended dwell
========================== ===== ==============================================

``protocol_error`` and ``dwell_events`` are additions to the port list of the
unit boundaries.

Implementation
~~~~~~~~~~~~~~

* ``hist_bank`` instantiates the eight DP16KD of one bank directly, with
  the address on ``AD[13:2]``, ``AD[1:0]`` tied low, no output register and
  ``WRITEMODE`` ``NORMAL`` on both ports. Stage D registers port A of the
  active bank in 32 fabric flip-flops after the bank and pre-roll select.
* Port A of a bank reads for stage R while the bank is active. Otherwise it
  serves ``read_addr_a`` or writes zeros in a clear. Port B writes for W,
  including the last events of a dwell after its swap, and otherwise serves
  ``read_addr_b`` or writes zeros.
* W keeps a copy of its value per bank that is reset to zero unless that
  bank is written, so the clear needs no data mux on port B.
* ``hist_preroll`` instantiates one DP16KD per bank in its 512 x 36
  pseudo dual-port mode, without the output register. Port A writes, with
  ``WEA`` tied high and the write enable on the four lane enables
  ``ADA[3:0]``, and port B reads, with the slot on ``AD[12:5]``. The
  corrector's slot is chosen from its two addresses in the address cycle,
  port A first, and the block RAM's read latch takes the place of a
  register. The engine has no LUT RAM.

Protocol models
~~~~~~~~~~~~~~~

The engine follows the read-modify-write pipeline model register for
register, including the operand selects that D registers and the two
write registers, which hold only the writes of the last two cycles. It also
follows the engine side of the bank-ownership model.

With stage C added and only the forwarding of the three-stage pipeline (W,
and the last write for window bins), the pipeline model stopped twice. A
pre-roll slot hit again one cycle later took its word, then in LUT RAM,
from before the first write, and a window bin hit again two cycles later
took the undefined word of a colliding read. Forwarding pre-roll slots from
the last write and window bins from the prior write fixed both. Since the
pre-roll moved to block RAM, its slots also forward from the prior write.
The traces are replayed by the ``murphi`` test below, with the three traces
of the faults planted in the model (Protocol models, Planted faults).

The four counterexamples of the bank-ownership model are directed tests of
the whole design. The engine's part of the stale freed count after a reset
(``freed_gray`` through ``00`` and back to ``01`` 2,048 cycles after a
one-cycle reset, and no word taken in between) is checked by the ``reset``
test below.

Verification
~~~~~~~~~~~~

The unit testbench runs with ``make -C tests/unit/hist`` and compares both
banks against a ghost model after every dwell, bin by bin, on both ports.
Its tests are:

* ``repeats``: six dwells of random words with bursts in one bin at every
  spacing of 0 to 4 cycles, filled with idle cycles or other bins, in window
  bins and all 160 pre-roll bins. The test fails unless each
  kind of bin has been hit again at every spacing at least ten times with
  idle cycles between and, from spacing 1, ten times with a word in every
  cycle between.
* ``preroll_forwarding``: runs of six hits in pre-roll slots 0, 1, 159 and
  one at random, 0 to 4 cycles apart, with idle cycles, other slots or the
  window bin of the same number in between, then the slot and that window
  bin alternating. Every spacing must occur at least 20 times with idle
  cycles between and, from spacing 1, with a word in every cycle between.
* ``bank_swap``: two hits in one bin before a marker and two after it, for
  every pair of gaps from 0 to 4 cycles on either side of the marker, in
  window and pre-roll bins. The hits of each pair are 0 to 4 cycles apart.
* ``read_ports``: random address pairs on both ports from -160 to 4,095,
  equal addresses included. At least ten pairs must address the pre-roll on
  both ports, where port B must return port A's count.
* ``clear``: the exact clear time, the freed bank read back as zero, and
  traffic into the active bank during the clear.
* ``reset``: resets in traffic, while the corrector reads, during the clear
  after an earlier reset, just after a word was taken, and for one cycle
  with every stage full. A word is offered through each reset and in the
  first cycle after it.
* ``errors`` and ``errors_cleared_by_reset``: the three protocol errors and
  their reset.
* ``murphi``: every Rumur trace of the pipeline model in
  ``tests/cases/murphi`` is replayed edge by edge, and both banks are read
  back. An idle edge offers no word and the model's pre-roll bin becomes
  window bin -1. A trace line that names another rule, or that does not
  parse, fails the test. Files without a pipeline rule are named in the
  output and left to the top-level testbench. Five traces are replayed at
  present.

The block RAM model returns noise for a read of the word that the other
port writes at the same edge, and starts from noise, so a missing forward or
a missing clear shows as a mismatch.
