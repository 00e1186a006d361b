Protocol models
---------------

The bank swap and the read-modify-write pipeline of the histogram engine
are model-checked in Murphi. ``make model`` runs both models with rumur (the
Debian package, version 2025.02.02 in our run). It generates a verifier that
uses two threads and keeps its states unpacked, compiles it with
``-O2 -mcx16`` and gives each model 300 s. A model passes only if its
verifier prints ``No error found``, and one that runs out of time fails. CI
does not run the target.

====================== ========= ============ ======== ===============
Model                  States    Rules fired  Time     Result
====================== ========= ============ ======== ===============
``bank_ownership.m``   2,994,875 21,078,768   145 s    no error
``rmw_pipeline.m``     6,996,175 19,552,725   37 s     no error
====================== ========= ============ ======== ===============

Both files are in ``model/murphi/``. The whole target took 3 min 11 s
including the two compiles, on a machine with a load average of about 8 on
15 cores. The bank-ownership model is the one with background subtraction
(see Background subtraction below). Its search took 62 s, and the rest is
the liveness proof, which runs on one thread and whose time varies from run
to run by up to a factor of two. Before the model had the background
stage, it took 201 s with packed states at a load average of about 35 and
63 s in an earlier run.

Bank ownership
~~~~~~~~~~~~~~

The first model works at the level of messages. It holds the scheduler, two
histogram engines with their event FIFOs, two correctors with two frame
buffers each, and one packetizer and MAC that serve both correctors. A
message that its receiver does not expect in its state is an error.

* The scheduler starts the first dwell when every engine's freed count is
  one, and takes a boundary only when every count equals its boundary count
  plus one (modulo 4). It then puts a marker into every FIFO, increments its
  count and copies the ending dwell into the snapshot. A dwell can reach its
  length at any time, and until the boundary is taken its hits keep going
  into the same dwell.
* Each bit of a freed count crosses on its own, in either order.
* An engine counts hits into its active bank and swaps banks on a marker.
  The idle bank goes to the corrector, which reads two segments, each into
  the next of its two buffers and only with that buffer's credit. After the
  last credit has come back the engine clears the bank and increments its
  freed count.
* Publications and credits are messages in flight between the domains. The
  packetizer sends a published buffer whole, reads the frame header from
  the snapshot when the frame starts, and returns the credit when the frame
  ends.
* A reset of ``clk_hist`` or ``clk_sample`` can come in any state. It is
  asserted at once on both sides of every crossing and released by each
  domain on its own. A frame on the wire finishes after a ``clk_hist``
  reset and is cut off by a ``clk_sample`` reset.

The model checks the following.

* Ownership: a marker that finds the idle bank still owned, a corrector that
  reads a bank it does not own, a corrector writing a buffer that the MAC
  reads, and a credit or publication for a buffer its receiver already holds.
* Data: every hit, marker, bank, segment and frame carries the identity of
  its dwell. A bank may not mix two dwells, a segment may hold only bins of
  its own dwell, the corrector and the frame header must read the snapshot
  of that dwell, and a frame may leave only from a complete buffer.
* Order: a channel's segments leave in index order and its dwells in order.
  Without a reset in between, no segment may be skipped.
* Deadlock: from every reachable state, a path must lead to a new boundary
  (a rumur ``liveness`` property, which needs a path, not fairness). Resets
  can stop for good in any state, so the path must also exist without them.
  The verifier also stops on a state with no move at all.
* Covers: a hit in an extended dwell, a boundary that one engine holds up
  while the other has freed its bank, and a boundary held up while a bank is
  busy and the link is held.

What we had to decide:

* The start of the first dwell is not a boundary. It sends no marker and
  leaves the boundary count at 0, so the boundary that ends it waits for a
  freed count of one again. That count still holds, since the other bank was
  cleared at the reset.
* A dwell is named by its age, the number of dwells started since, from 0
  to 4. Two dwells can be told apart up to age 3, and the model stops with
  a "model limit" error if it has to compare two older ones. It never did.
* Successive hits of one dwell are merged into one FIFO word, because only
  their dwell matters to the banks. A FIFO of three words is then enough,
  and a word that finds it full is an error.
* The model is untimed. The one timing fact it uses is that a frame on the
  wire at a reset (about 9 us) ends before the engines have cleared their
  banks after it (2,048 cycles, 32.8 us).
* A reset clears the scheduler's copy of the freed counts together with the
  counts, drops every buffer that is not on the wire and marks the snapshot
  unusable until the next boundary.

What the model leaves out:

* Rates and lengths of every kind, including the 16-entry FIFO depth, the
  dwell and segment times and the link speed. They appear only as arbitrary
  delays.
* Six of the eight channels and 14 of the 16 segments. The engines are
  symmetric, and rumur reduces them by symmetry.
* Bin values, the correction and the register replies that share the link.
* The inside of a crossing (pointers, synchronizer stages, metastability).
  A crossing is a message that arrives after an arbitrary delay, and the
  reset of a crossing as a unit is assumed, not checked.
* The reset rules of the Ethernet unit as written. The model resets the
  corrector on either reset and returns both credits afterwards, while the
  Ethernet unit returns after a ``clk_sample`` reset alone only the buffers
  that the transmit side held. The two agree only if a ``clk_sample`` reset
  leaves the corrector's credits alone, which the testbench must show.

Background subtraction
^^^^^^^^^^^^^^^^^^^^^^

Background subtraction (Corrector) changes the protocol in three places,
and the model follows each of them.

* The shared background stage is a token that the two correctors get in
  rotation. A corrector asks for it only while it holds the credit for its
  next segment and has finished its pre-roll reads, and the grant starts
  the segment. At the segment's last read the token passes on and the last
  words stay in the stage. The last write through the stage is a step of
  its own, which completes the buffer and publishes it. A ``clk_hist``
  reset drops a segment in the stage, withdraws the token and restarts
  the rotation.
* The snapshot is written in two steps. The boundary writes the common and
  channel parts, and the commit, now a step of its own, writes the dark
  count and puts the markers into the FIFOs. Hits of the ending dwell may
  enter the FIFOs between the two.
* The background memory holds one word per corrector, tagged with its
  dwell. The engine's turn for the channel, which ends the corrector's
  FACTORS step, reads the snapshot and the dark count and writes the word.
  The packetizer reads it with the frame header. A reset leaves the word
  in place.

The checks gain these cases:

* Ownership fails when both correctors hold the token (an invariant) or a
  segment starts without it. A buffer whose last words are still in the
  stage counts as written, for the credit check and for the buffer that
  the MAC reads.
* Data fails when the engine reads a snapshot or a dark count of another
  dwell, or a frame header a background word of another dwell or one that
  was never written.
* Deadlock keeps its liveness property, now reached at the commit. A new
  cover shows states in which a corrector holds a credit and waits for the
  token while the other one reads, so the property is proved from such
  states as well.
* New covers also show a hit between the boundary and the commit, a grant
  while the previous segment is still in the stage, a grant by the
  rotation while both correctors ask and a ``clk_hist`` reset with a
  segment in the stage.

What we had to decide:

* A segment takes 256 cycles and the stage four, so the last read of a
  segment waits until the words of the segment before have left the stage.
  The model holds at most one segment in the stage.
* The rotation restarts at channel 0 after a reset. Naming channel 0 would
  break the symmetry of the engines, so the head is left free after a
  reset, which includes channel 0.
* The pre-roll reads give no word and hold nothing that another unit waits
  for, so they follow the engine's turn in the same step.
* Every dwell after a reset is newer than a word that the memory kept, so
  the kept word takes the oldest age at once. It still differs from every
  later dwell, and the model does not carry its true age.

The model found no error (see the table above). The stage, the commit step
and the words first raised the state count from 1,307,734 to 3,868,975.
The last two decisions and the unpacked states brought the time back from
the limit:

=============================================== ========= ==============
Version of the bank-ownership model             States    Time
=============================================== ========= ==============
before background subtraction, packed states    1,307,734 87 s
first version with the stage, packed states     3,868,975 286 s
the same, unpacked states                       3,868,975 226 s
kept word at the oldest age                     3,413,387 173 s to 278 s
pre-roll reads in the engine's turn             2,994,875 137 s to 218 s
=============================================== ========= ==============

All runs were on two threads at a load average of 5 to 15, and each range
is from four runs. The model therefore keeps the
rotation and a word for each corrector. The smaller model that this
section named for a run past the limit (the token in a free order, a word
for one corrector only) was not needed, and a word for only one corrector
would have broken the symmetry of the engines. The slowest run used 73 %
of the limit, so on a machine loaded as in the earlier run of 201 s the
target can still run out of time. Six planted faults fail on the new
checks (see Planted faults).

The model has two correctors and no time, so it does not check the wait of
at most 1,792 cycles for a grant, the order of eight correctors in the
rotation or the four cycles by which the publication follows the last
read. Those are left to the unit bench of the corrector array (Corrector,
Background subtraction, Verification).

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The second model runs the pipeline one ``clk_hist`` cycle at a time, with
every table in it: both banks of two window bins and one pre-roll bin, all
in block RAM, the four stage registers with the operand selects,
and the last and prior write registers. In every cycle the input is an idle
cycle, a hit in any of the three bins or, once, a marker. The model follows
the histogram engine's description register for register.

* R presents the bin to the read port of the active bank. A marker takes R
  for one cycle and swaps the active bank.
* D takes the block RAM word read at the end of R, of a window bin or of the
  pre-roll bin alike, and registers it. It also registers the operand selects
  from the keys in D, C, W and the last write.
* C takes its operand as the selects say and forms count + 1.
* W writes through port B at the end of its cycle. In every cycle the last
  write register takes W and the prior write register takes the last write,
  valid or not.
* A read of the word that the write port writes on the same edge is left
  undefined. Rumur stops on any read of an undefined value, so that word
  must never reach an operand.

Each hit carries the count that a ghost counter expects after it, and C
must form exactly that count. When the pipeline is empty, every bin of both
banks must equal its ghost counter. A second invariant compares the selects
registered in D with the keys then in C, W and the two write registers, so
the early decision of the selects is checked as well. The covers show a
read colliding with a write, four hits of one bin in R, D, C and W at once,
a window bin taking the prior write, a pre-roll bin taking the prior write,
and a prior write to the same bin of the other bank.

A bin takes at most four hits in bank 0 and three in bank 1, which bounds
the model. Bank 1 counts only after the marker, so a fourth hit in one of
its bins finds only its own bank in flight, a case that bank 0 already
covers. With four hits in both banks the model had 20,280,450 states and ran
for 247 s on a loaded machine, too close to the time limit. Two further
choices keep the state count down. An undefined read replaces the earlier
free choice of any count from 0 to 4, which is stricter, since a chosen
count could equal the right one. C also drops its registered word whenever
a select is set, because the operand then comes from a write register.

The model as it stands found no error in 6,996,175 states (71 s on two
threads). It leaves out the clear pass and
the corrector's reads, which belong to the bank-ownership model, the nibble
split over eight block RAMs and the 32-bit width.

Counterexamples
~~~~~~~~~~~~~~~

We first wrote the bank-ownership model with the protocol as it was first
written down, and rumur stopped four times. Each fix below is in the model as it
stands, and each trace is a directed test in ``tests/cases/murphi/``. The
traces are the shortest ones, from a one-thread run.

**1. Credit toggle across a reset.** The packetizer returns both credits
after power-up and the corrector takes buffer 0. A ``clk_sample`` reset then
clears the packetizer's toggle register, and the corrector sees the change
from 1 to 0 as a second return of buffer 0, which it already holds.
Counting such a return would let the corrector write a buffer that the MAC
still reads. The fix
is that no reset may make a toggle change on its own. Either both registers
of a toggle clear together, as in the model, or neither is reset and the
receiver takes the level during its reset as its reference, as the Ethernet
unit does. The directed test is ``credit_toggle_across_reset.txt``.

**2. Stale freed count after a reset.** Both engines show freed = 1 when a
``clk_hist`` reset sets their counts to 0 and starts the clear. The
scheduler hears of the reset through its synchronizer, sets its boundary
count to 0 and waits for freed = 1, which its copy of the counts still
shows from before the reset. It starts a dwell at once, and a hit enters
the FIFO of an engine that is still clearing. At the peak rate the 16-entry
FIFO is full after about 1 us of the 32.8 us clear, so hits of a live dwell
are dropped. With that check taken out, the same race after a
``clk_sample`` reset lets a corrector finish a segment with the snapshot that
the reset cleared. The fix is that each reset is asserted at once on both
sides of the crossing, on the engines, correctors, FIFO pointers, toggles,
freed synchronizers and the scheduler's dwell state, and released by each
domain through its own reset synchronizer. The directed test is
``stale_freed_after_reset.txt``.

**3. Segments out of order.** Without any reset, corrector 0 writes segment 0
into buffer 0 and segment 1 into buffer 1. The two publications cross on
separate synchronizers, the packetizer sees buffer 1 first and sends
segment 1 before segment 0. The fix is that a channel's buffers leave in the
order in which they were filled. The model alternates the buffers on both
sides. The Ethernet unit sends the buffer published first, which is safe
only because two publications of one corrector are at least a segment
(256 cycles) apart, far more than the uncertainty of a synchronizer. The
directed test is ``segment_order.txt``.

**4. Snapshot rewritten under an unsent frame.** With the bank released as
soon as the last segment was written, both engines free their banks while
the frames of dwell 1 still wait for the link. The scheduler takes the next
boundary and rewrites the snapshot, and the next frame of dwell 1 starts
with the header of dwell 2. The fix is that a corrector signals
``dwell_done`` only after the credit of its last segment has returned, as
the corrector's description already says. The directed test is
``snapshot_under_unsent_frame.txt``.

When we added stage C to the pipeline model and kept the forwarding of the
three-stage pipeline (W for both kinds, the last write for window bins),
rumur stopped twice more. The unit testbench of the histogram engine
replays both traces.

**5. Pre-roll slot hit again one cycle later.** The LUT RAM word of the
second hit was read in D before the first hit was written, and W had moved
on to the last write. The fix is to forward the last write to pre-roll
slots as well. The directed test is ``preroll_repeat_after_one_cycle.txt``.

**6. Window bin hit again two cycles later.** The second hit read port A at
the edge at which port B wrote the first, and the undefined word reached
the operand. The fix is the prior write register and its forward for
window bins. The directed test is ``window_repeat_after_two_cycles.txt``.

When the pre-roll moved from LUT RAM to block RAM, its slot came to be read
in R like a window bin, and the model's pre-roll bin now follows the same
rules. With the prior write not forwarded to it, rumur stops on an undefined
read in ``d.ram`` after 6,163 states (one thread), on the inputs of
``preroll_repeat_after_two_cycles.txt``.

Planted faults
~~~~~~~~~~~~~~

Every check was run with a fault planted in a copy of its model, to show
that it fails. ``make model-faults`` plants each bank-ownership fault in its
own copy under ``build/model/faults/``, runs it as ``make model`` does and
fails unless the verifier reports the expected error. The faults and the
edits that plant them are listed in ``model/murphi/plant_faults.py``. The
pipeline faults were planted by hand and run once through ``make model`` on
one thread, like the counterexamples.

================== ================================= =================================== =======
Model              Planted fault                     Reported                            States
================== ================================= =================================== =======
``rmw_pipeline``   no forwarding from W              stage C formed a wrong count        568
``rmw_pipeline``   forwarding ignores the bank       stage C formed a wrong count        3,879
``rmw_pipeline``   no forwarding from the prior      read of undefined value in          2,065
                   write                             ``d.ram``
``rmw_pipeline``   pre-roll forwarded from W only    stage C formed a wrong count        6,406
``rmw_pipeline``   prior write forwarded to          registered operand select differs   6,163
                   pre-roll slots too                from the keys
``rmw_pipeline``   selects of the three-stage        registered operand select differs   127
                   pipeline                          from the keys
``bank_ownership`` freed copy not cleared at reset   hits wait on an engine that is      821
                                                     clearing
``bank_ownership`` bank released at the last write   frame header from another dwell's   535,066
                                                     snapshot
``bank_ownership`` packetizer ignores fill order     dwell sent without its first        34,104
                                                     segment
``bank_ownership`` one credit returned after reset   liveness violated                   151,985
``bank_ownership`` publication at the last read      frame sent from a stale or partial  1,925
                                                     buffer
``bank_ownership`` background word written again,    frame header with another dwell's   25,119
                   for the dwell in progress, before background word
                   ``dwell_done``
``bank_ownership`` stage granted while its owner     both correctors hold the background 14,449
                   reads                             stage
``bank_ownership`` segment starts on its credit      segment starts without the          1,982
                   alone                             background stage
``bank_ownership`` markers written at the boundary   engine reads a dark count that was  582
                   instead of the commit             reset
``bank_ownership`` token kept by its owner through   liveness violated                   3,324,101
                   a reset
================== ================================= =================================== =======

The states are those explored before the error, which vary from run to run
with two threads. The traces of the first, second and fifth pipeline faults
are directed tests as well (``back_to_back_repeat.txt``,
``repeat_across_swap.txt`` and ``preroll_repeat_after_two_cycles.txt``).
The third and fourth gave the traces of counterexamples 6 and 5, and the
last one the inputs of ``back_to_back_repeat.txt``. For the two liveness faults the covers are taken out of the copy,
because rumur reports an unhit cover before it tries the liveness property.
In the last one the token stays with a corrector that the reset cleared,
so from the end of the trace a corrector that asks with its credit is
never granted. The bank-ownership states are from one run of
``make model-faults`` on the model with background subtraction, which took
4 min 2 s for all ten faults.
