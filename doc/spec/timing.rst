Timing closure
--------------

The full design is placed and routed by nextpnr-ecp5 on the LFE5U-85F,
speed grade 8, CABGA381, with the pin plan's LPF and a pre-place script that
fixes the nine carry-chain strips and can set placement regions. We run the
committed seed (4) and three others (1, 2, 3) side by side, one thread each,
with the static placer and router1. The committed seed was 1 until the
eighteenth run, in which seed 1 missed ``clk_sample`` by 0.29 ns and seed 4
met every clock, as it had in the seventeenth. nextpnr times setup only, so a second tool,
``scripts/sdf_timing.py``, reads the routed SDF and the routed netlist and
makes the checks that nextpnr leaves out: hold, the clock skew of every
path, the clock crossings, the safety clear, the gate and trigger skew and
the RGMII budget.

Flow
~~~~

Both images are built from the same sources and closed on the same pins: the
field image (``FIELD_IMAGE`` = 1), which runs the head, and the golden image
(``FIELD_IMAGE`` = 0), which the device loads when the field image fails.
They differ only in the boot confirmation timer. ``otdr_top`` defaults to the
golden image, and before release 1.0 the synthesis script set no parameter,
so every netlist of the earlier run records is the golden image's.

=========================== ====================================================
Step                        Command and outputs
=========================== ====================================================
synthesis                   ``make synth``, ``build/synth/IMAGE/otdr_top.json``
                            for ``IMAGE`` = ``field`` and ``golden``
one seed                    ``flow/pnr.sh SEED`` with ``PNR_IMAGE``,
                            ``PNR_JSON`` and ``PNR_OUT`` set, everything under
                            ``build/pnr/IMAGE/seedSEED/``: log, report, routed
                            JSON, SDF, Trellis text configuration, placement
                            SVG, bitstream, after the hold repair passes
                            (``flow/hold_repair.sh SEED``, below); the first
                            pass's log, report, routed JSON and SDF are kept in
                            ``first/``
four seeds of each image    ``make pnr``, eight runs side by side, then the
                            timing checks and one summary per image
timing checks               ``make timing``, ``timing.json`` and ``timing.md``
                            per run, with the 50 worst setup endpoints of
                            each clock
release                     ``make release`` from a clean checkout, copies each
                            image's summary and placement picture into
                            ``runs/``
=========================== ====================================================

A stage is redone when the content of its inputs changes. A seed depends on
the netlist, the LPF, the pre-place script, ``flow/pnr.sh`` and the hold
repair (its script, its nextpnr script, the checker and ``sdf_merge.py``), and its
timing checks on the seed's SDF, routed JSON, report and the checker. A seed
that misses timing keeps its log and status so that the summary can report
it. nextpnr is never given ``--timing-allow-fail`` or
``--lpf-allow-unconstrained``. Each run is stopped after four hours, because
a placer can loop without a message, as the static placer did on a region
that it could not legalise.

The release rule is the specification's: every clock is met, hold too, on
the committed seed and on at least one of the three others, and all four are
reported. ``scripts/pnr_summary.py`` applies it to each image and fails
otherwise.

Floorplan
~~~~~~~~~

``flow/floorplan.py`` runs before placement. It first fixes the strips. The
delay line gives every carry cell its slice in a ``tdc_slice`` attribute,
which nextpnr does not read, so the script turns it into a BEL for each
half of the cell and puts the flop that samples each half's sum into the
same slice. nextpnr adds a carry cell after each chain to bring the last
carry out. It would otherwise be placed apart from the chain, which breaks
routing, so the script puts it in the next slice along. A strip needs 65
columns, so a right-hand strip must start at column 60 or earlier, and the
script stops on any carry cell that falls outside the fabric. The two flops
that retime each line's switch select each take their input through a
pass-through LUT, because nextpnr refuses a fixed place for a flop that no
LUT of its slice feeds. The script fixes each LUT with its flop, the
``clk_txc`` flop in the tile below the switch and the ``clk_sample`` flop in
the tile below that (left-hand strips) or left of it (right-hand strips,
whose lower rows the left-hand strips cross), since nextpnr allows one clock
per tile. No second-rank flop is put into either tile. Left to the
static placer, two of these pairs ended 2.3 and 2.5 ns apart (run record
"Ninth full-size place and route"), which leaves little or nothing of the
2.5 ns lag for the clock skew and the set-up time (Clock crossings).

Each trigger and gate I/O register takes its data from a stage flop, which
holds the next output gated by its copy of the safe hold (control chapter,
Watchdog). The script fixes the stage's LUT and flop in slice A of the free
tile nearest the pad, a tile that holds no other fixed cell. Left to the
placer, gate 7's output logic of the twenty-third run was placed 110
columns from its pad, and its path into the I/O register took 8.06 ns
against the 8 ns period. The script stops unless it finds all nine stages
and the placed I/O cell of each.

The stage alone did not bring a gate's path together. In the
twenty-fourth and twenty-fifth runs the placer kept a channel's gate
compare beside its phase copy and offsets and moved only the compare's
flop toward the pad, with 4 to 6 ns of route after the compare's logic, and
the shared shot flags crossed the die into every gate's set term. The gate
compares therefore run one cycle early, on a phase copy of their own, and
their results reach ``at_gate_on`` and ``at_gate_off`` flop to flop, and
each channel keeps its own copies of the shot flag and of ``body``. A
simulation assertion holds these to the compares on ``ahead``. The first
level of every safe-hold copy is fixed in the free tiles nearest X63/Y47,
because one was placed at its far pad, 7.86 ns of route from the
synchronizer.

Each gate's set and next state registers are LUT and flop instances in
synthesis, and the script fixes both pairs in slice A of one free tile on
the row of the gate's stage. For the four gates whose pads lie on the
trigger's side of the die, where the placer keeps the scheduler, that is
the tile nearest the stage. For the other four it is the free tile
nearest column 43 on the stage's row, among columns 31 to 43, the last
columns from the trigger's side that the tap at column 31 serves. Beside
every stage the far gates' set terms crossed the die and every field seed
missed ``clk_sample``, and in the middle for every gate the near gates went
out to the middle and back and failed the clock-tree estimate (run records
"Release 1.0, eighth run" and "ninth run"). In the middle column the far
gates' set terms came from the scheduler at the left edge with 1.0 to
1.6 ns of estimated skew against them, because the clock reaches the
columns of the middle taps first, and gate 7's failed on field seeds 1 and
3 of the fourth release 1.1 run (8.149 and 8.069 ns), while every route on
from a set register to its stage took less than 4.56 ns. At column 43 the
estimate's skew from the left edge is about a quarter of that and the route
20 columns shorter.

Each channel's two calibration block RAMs are then fixed at the free EBR
sites nearest the middle of its strip. Left to the placer, with the
histogram engines taking most of the four EBR rows, a channel's pair was
often split across the die and its calibration logic followed one of them
(run record "Fifteenth full-size place and route").

The regions are then set from the cell names of the flattened netlist. The
instance prefixes are data at the top of the script, and a prefix that
matches no cell stops the run.

======================== ================================= ==============================
Region                   Cells                             Rectangle
======================== ================================= ==============================
``tdc0`` to ``tdc8``     TDC channel and its hit window    columns 2 to 50 (left strips)
                         (the sync tracker for ``tdc8``)   or 76 to 124 (right strips),
                                                           ten rows each side of the
                                                           strip
``core0`` to ``core7``   histogram engine and corrector    a band of about 12 columns
                         of one channel                    between columns 14 and 113,
                                                           all rows
``ethernet``             Ethernet unit                     columns 56 to 116, rows 2 to 24
``control``              register bus, status, watchdog    columns 2 to 60, rows 2 to 12
                         and board control
======================== ================================= ==============================

A region grows by rows until it holds every block RAM of its cells and its
other cells fill no more than 60 % of it, and the script stops if it still
cannot hold them. nextpnr packs carry chains, wide multiplexers, LUT RAM and
a flop with the LUT that feeds it into clusters, and it adds carry cells of
its own at the ends of chains. A cluster with members in two regions cannot
be legalised, so every cluster takes the region of most of its named
members. Only slices, LUT RAM and block RAM are constrained. Multipliers are
left to the placer, because the DSP rows (10, 34 and 58) lie up to 33 rows
from the lower strips.

The regions do not work with nextpnr 0.11 yet, so they are off unless
``FLOORPLAN_REGIONS=1`` is set. The static placer ignores them in its
analytic phase and meets them only in strict legalisation, which then crawls
outward from each cell one tile at a time, and HeAP gives up on clusters in
regions within minutes. Both were seen on the bring-up design and on the
full design (see the run records "Place and route bring-up on a stand-in
design" and "First full-size place and route"). ``FLOORPLAN_REGIONS=tdc``
holds only the TDC channels, and ``FLOORPLAN_CLUSTERS=free`` leaves every
cell of a cluster out of the regions. HeAP still stopped on a carry cell
that nextpnr adds after a chain, in both forms (run record "Ninth
full-size place and route"). Without regions the strips, the second-rank
flops, the switch-select flops, the output stages, the gate set
registers, the safe-hold branches and the calibration block RAMs are the
only fixed cells.

We route with router1, nextpnr-ecp5's default. At 83 % of the LUTs neither
router finished, and at 70 % router2 came within 527 overused wires and then
diverged on every seed, while router1 routed in about 30 minutes (run record
"Seventh full-size place and route").

We use the static placer. It was quicker and left less wire on the bring-up
design (54,000 LUTs), but on the design of the first runs (83 % of the
LUTs) its strict legalisation ran 40 minutes without finishing, so HeAP was
used until the fill came down to 70 %. There the static placer legalised in
about ten minutes and routed ``clk_sample`` at 107.5 MHz against 96.8 to
105.3 MHz for HeAP on the same netlist (run record "Ninth full-size place
and route").

Unit boundaries in ``clk_sample``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nine TDC channels sit on two sides of the device and the scheduler,
status and Ethernet logic between them, so a ``clk_sample`` path between two
units can cross most of the fabric. Such a path starts and ends in a flop,
with no logic on the long route:

* The scheduler's broadcasts (the phase for the gate compares, ``setting``,
  ``boundary``, ``commit``, the window starts, the marker fields and the
  discard of a lost dwell) are registered again at every receiving unit, one
  copy per unit. Where the extra cycle would move an event, the copy is
  instead a counter or register computed one cycle early, so it is exact.
* The sync tracker's outputs to the eight windows are registers.
* The status read gathers each channel's and each chain's counters into
  registers of their own, and ORs those in a second registered stage.
* Every unit takes its reset from a two-level tree (Clocks and resets).
* The staged set of about a thousand flops loads under nine copies of its
  enable, one per channel's fields and one for the global fields. Each copy
  is a flop that drives the enables with no LUT between. It takes the
  scheduler's reset from the first level of the scheduler's tree, one edge
  ahead of the second level that the rest of the scheduler uses, so that
  the set loads under the reset on the same edges as before.

Yosys merges flops with the same input, which would undo every copy, so a
register whose name ends in ``_replica`` is marked ``keep`` in
``flow/synth.tcl`` before synthesis, and the script stops if fewer than 40
are found. A copy must also be a flop of its own in the source (one
``always_ff`` per copy), because Yosys drops the repeated bits of one
multi-bit flop whatever its attributes.

What nextpnr reports
~~~~~~~~~~~~~~~~~~~~

* Setup Fmax for each clock, in the log ("Max frequency for clock") and in
  the report's ``fmax``. The constraints come from the LPF ``FREQUENCY``
  lines and from the PLL outputs, which nextpnr derives from the reference.
* Critical paths per clock pair, and with ``--detailed-timing-report`` the
  delay to every sink of every net.
* Utilisation by cell type.

What it leaves out, and how each gap is closed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ================================================
Gap                             Closed by
=============================== ================================================
no hold analysis                hold check on the SDF, below
no timing between clocks, and   every path between clocks listed from the SDF,
``set_false_path`` ignored      each checked against its synchronizer and bound
global clock nets are           clock-tree estimate from the routed pips and the
(0:0:0) in the SDF              Trellis clock-tree tables, with assumed delays,
                                applied to every same-clock path
no I/O cell clock-to-out or     Trellis cell figures (``IOLOGIC:MODE=OREG``,
pad delay in the SDF            ``ODDRX1F``, ``IDDRX1F``, ``PIO`` by I/O type)
no LUT RAM write-to-read arc    Trellis ``SDPRAME`` figure for WCK to F
in the SDF
=============================== ================================================

The SDF of nextpnr 0.11 carries every net delay and the cell arcs of slices,
block RAMs and multipliers, but the I/O cells have no arcs at all. The link
from an I/O register to its pad is a fixed 100 ps for every pin, and the
DELAYG in front of an input register is not modelled. The Trellis database
has no delay for any pip of the global clock network, and nextpnr gives each
of them a 50 ps placeholder.

Clock arrival
~~~~~~~~~~~~~

The clock arrival at every flop, I/O register, block RAM and LUT RAM is
estimated from the routed global net. An ECP5 global runs from its DCCA to
the centre of the device, along row 22 or 70 (HPRX) to one of six spines,
along the spine (VPTX) to the row, and along the row (HPBX) to the tile. The
routed JSON names every pip that nextpnr set on the net, so the checker
follows each clock pin's wire back to its branch (HPBX) wire, and the Trellis
tables of quadrants, taps and spines give the tap and the spine that feed
it. The estimate is the number of buffer stages times the stage delay plus
the tiles travelled from the centre times a per-tile delay, both assumed.
Every global has the same stages and, by assumption, the same delay from its
DCCA to the centre, so the skew between two flops comes from the tiles
alone. A clock on fabric routing (``clk_ref``) takes the SDF delay from its
driver to each clock pin instead.

The per-tile figure is uncertain, so the estimate is taken twice, at the low
and at the high figure, and a path is judged at the worse of the two. Within
one tap and quadrant the tiles differ by the distance between the two
flops, which their data path covers as well, but two neighbouring flops on
either side of a tap boundary can differ by 16 or more tiles, about 0.5 ns
at 33 ps per tile. A clock pin whose cell is not placed, or whose wire does
not lead back to a branch of its net, stops the run.

Because no document we hold gives the per-tile figure, ``make pnr`` also
takes hold at 5 to 30 ps per tile in steps of 5, 31 to 35 in steps of 1, and at 40, 50 and 60 (``--hold-sweep``) and
reports for each clock the largest figure at which hold is still met. A
clock's worst hold slack is the minimum of concave piecewise-linear
functions of the figure, so hold is met from zero up to one limit, and the
limit is read where the chord between the last figure met and the first
one missed crosses zero, at or below the true limit.

Hold and setup on the SDF
~~~~~~~~~~~~~~~~~~~~~~~~~

``sdf_timing.py`` reads the SDF line by line and stops on any line that it
cannot parse and on a file without the DELAYFILE header, TIMESCALE, CELL,
INTERCONNECT, IOPATH or SETUPHOLD entries. It builds the graph of cell arcs
and net delays with the min and max of each triple. A flop belongs to the
clock of the global buffer (DCCA) that drives its clock pin. Launches are
the clock-to-output arcs of flops, I/O registers and block RAMs, and the
write clock of a LUT RAM. Each launch starts at its clock arrival. Arrival
times are propagated once, keeping the earliest and latest arrival per
launch clock at every pin, with the launch they came from, for equal clock
arrival and for both per-tile figures. Each pin also keeps one launch of
every class that reaches it, so the crossing check below sees every launch
into a capture and not only the earliest and the latest. A LUT RAM's class
is its designed memory or none, and a register's class is the held register
it matches and the handshake instance whose ``held`` it is, if any. Launches
of one class pass or fail each crossing test alike, and a pin is reached by
a few classes at most, so the propagation stays linear in the size of the
graph. The run takes about a minute per seed.

* Hold: the earliest data arrival at a data pin minus the clock arrival at
  the capturing flop minus its hold time (slow corner) must be at least
  zero.
* Setup: the latest arrival minus the clock arrival at the capturing flop
  plus the setup time must fit in the period.

Both are reported with equal clock arrival and with the estimate, and both
are judged with the estimate. With equal arrival the setup figure repeats
nextpnr's own analysis from its own delays, so the two Fmax figures agree to
within rounding, except where the TDC sampling rank below is left out. Any
other difference points to a fault in the checker or the SDF. Each worst
path and each hold failure is listed with its launching and capturing
flops and the estimated skew between them.

With ``--worst N`` the checker also lists the N worst setup endpoints of
each clock with the path and setup time, the data delay, the skew, the
launching flop and the logic levels, and it counts the endpoints over the
period by unit pair. A unit is the instance path down to the module under
the first instance array (``u_window[1].window``,
``u_correctors.u_corrector[0].corrector``), or the top-level instance
(``u_sync_tracker``). ``make timing`` lists 50.

The speed-8 database gives a slice data input a setup of zero and a hold of
213 to 232 ps. We use the figures as given.

The first sampling rank of every delay line (``tap_rank`` in
``tdc_delay_line``) samples asynchronous edges by design. The switch select
reaches it through the whole chain, which is longer than the period, and
the samples after a switch are blanked, so the checker counts the paths into
that rank (4,608 on nine chains) and does not check them.

Hold exceptions
~~~~~~~~~~~~~~~

A flop whose enable is high only at edges where every flop of its data
cone keeps its value cannot take a new value too early, whatever the skew.
Its hold check is then left out, and the paths are counted and reported per
clock with the slack they would have had. An exception holds for the ``M``
or ``DI`` pin of a capture flop that matches the entry, and only if every
launch found by walking back from that pin matches the entry's source as
well. Any other launch in the cone keeps the check. A clock whose every
hold path would be left out stops the run.

=========================== ============================ ===================
Capture                     Source                       Rule and assertion
=========================== ============================ ===================
``u_scheduler.loaded_*``    ``u_config_crossing.``       the crossing never
                            ``delivered``                delivers at an edge
                                                         that loads the set,
                                                         asserted in
                                                         ``otdr_top``
``u_scheduler.``            ``u_scheduler.loaded_*``     the set never loads
``snapshot_channel``                                     at a boundary,
                                                         asserted in
                                                         ``gate_scheduler``
=========================== ============================ ===================

Hold repair
~~~~~~~~~~~

nextpnr sees no clock skew, since it gives the global network no delay, and
it has no hold repair of its own. With the estimate, the tiles from the
centre jump by 17 to 25 between the last column of one tap and the first of
the next (columns 21 and 22, 43 and 44, 86 and 87, 104 and 105), so a flop
that feeds a neighbour across such a boundary, away from the centre, sees
its capture clock 0.5 to 0.8 ns late. Every hold failure of the eighteenth
run was of this kind, 167 to 208 per seed. ``flow/hold_repair.sh`` mends
them after routing, in up to six passes (``PNR_HOLD_PASSES``):

1. ``sdf_timing.py`` takes hold with the estimate. For each failure it
   lists the connections between cells on the earliest path, last first,
   each with the setup slack of the worst path through it and the same for
   every other sink of its net. Where the capture
   flop takes its data at ``M``, it also lists up to sixteen flops that the
   capture flop may move beside or be swapped with (below).
2. A further nextpnr pass loads the routed netlist with ``--no-place`` and
   runs ``flow/hold_repair.py`` before its router. For each failure, worst
   first, the script rips up the connection's own branch, from where the net
   splits to the sink, and routes it again by the least route whose minimum
   delay exceeds the old one by the deficit plus 60 ps and whose maximum
   delay leaves 150 ps of setup slack. It searches free wires within six
   tiles of the sink and the branch point, first 300, then 800, then
   2000 ps beyond the delay needed. From the second pass on it searches
   again within twelve tiles, and then may also take wires of another net
   of at most 32 sinks, up to 24 nets a pass and never a net of a cell that
   the floorplan fixed. That net gives up its route below the wires taken,
   and the script routes the cut-off sinks again at once by the shortest way
   through free wires, or puts everything back if it cannot. It then
   searches again, refusing the nets that could not be mended or whose
   driver wire the detour took, up to four searches a connection. A
   connection it cannot route around (a flop's DI, a LUT RAM's write port)
   passes the failure to the next connection up the path. Repaired routes
   are locked. A pass whose router fails is run again with free wires only,
   and if that fails too the seed keeps the routing of the pass before.

   Where the sink's own branch finds no detour, because every wire into the
   sink is taken, and the move below fails too, each point above where the
   net splits is tried in turn, lowest first: the part of the net from that point up to the next split
   is routed again the long way, by the same search, and everything below
   the point stays routed. This delays every sink below the point, so the
   maximum delay to the point may grow only by the least setup slack of
   those sinks less 150 ps; a sink with no figure allows nothing. On the
   routing that seed 2 kept after six passes at 3823550, the last failure
   (``w_key`` into ``last_key`` of histogram engine 7, 0.101 ns short) had
   no detour into its ``M`` input; from the split one tile above, the
   repair added 1,515 ps to three sinks whose least setup slack on
   ``clk_hist`` was 11.99 ns, and the check after it found no hold failure.
   Since such a repair delays sinks that did not fail and takes a longer
   stretch of wire, the branch points are tried only from the second pass
   on, in a second round, once every failure of the pass has had its own
   branch and its move. Tried at once with the own branch, in the first
   pass, a branch-point repair of one read address flop of corrector 1 on
   seed 2 took the wires that a later own-branch repair of its neighbour
   had needed, and that neighbour was left with no detour.

   From the second pass on, a failure that no route mends may be mended by
   moving its capture flop to the launching side of the jump instead, next
   to or in the place of a flop of the same control set, so that the slices
   keep nextpnr's rules. A candidate is a ``TRELLIS_FF`` with the same
   clock, set/reset and enable nets and the same parameters, taking its data
   at ``M``, placed within twelve tiles of the launching cell, where the
   capture's hold slack at the estimate, plus the difference of the two
   clock arrivals (capture's place minus candidate's) in the worse of the
   two per-tile corners, leaves 210 ps, the repair's 60 ps and 150 ps for
   the change of route delay. Up to sixteen are listed, by the sum of their
   distances to the launching cell and to the capture flop, nearest first.
   For each in turn, the script first moves the capture flop alone into the
   other flop of the candidate's slice, if that BEL is free, since the slice
   already takes the same nets. Otherwise it swaps the two flops, but only
   if the candidate's own hold slack at ``M``, minus the same difference,
   also leaves 210 ps, or if it has no same-clock path into ``M``. It then
   checks nextpnr's slice rules at every BEL taken. The clock, set/reset
   and enable routes stay, since the slices take the same nets. The nets on
   ``M`` and ``Q`` of each flop moved are cut, the whole route where a moved
   flop drives the net and the flop's own branch otherwise, and routed
   again through free wires by the shortest way, to the same sink wires
   except that each moved flop's ``M`` wire is that of its new BEL. A flop
   already moved in the pass, a flop that the floorplan placed, or a locked
   net on a flop to be moved rules the move out. If a slice rule or a route
   fails, the BELs and every route go back and the next move is tried.
   Moved flops are listed in the pass's repair file. The next check takes
   the new routes and clock arrivals, including the ``Q`` paths, which the
   candidate list does not judge.

   A capture flop with no set/reset or enable net may also move into an
   empty slice, after the candidates above. nextpnr takes one clock and one
   set/reset, with their modes, for every flop of a tile, so only tiles
   whose flops all match the capture's are listed, up to eight, nearest
   first, with the same 210 ps rule. A flop of the tile gives its clock
   arrival. The wide multiplexers of a slice's LUTs may take either ``M``
   input, so both halves are tried.

   In the nineteenth run nets in the way were ripped up whole and left to
   router1, which on seed 2 ripped its way from 199 open arcs to 12,500 and
   failed on a net of a delay line; hence the cut and the mending above.
   Leaving only the cut-off parts that could not be mended to router1 was
   tried on seed 2 of the twenty-second run: from 9 open arcs router1
   ripped its way to 12,000 and did not come back within 420 s, so it was
   dropped for the search that refuses such nets.
3. The global nets are ripped up and routed again by nextpnr, whose global
   router will not start on a routed global. Their trees are fixed by the
   device, so only the channel numbers change. The clock constraints of the
   first pass are set again, since a loaded netlist has lost them.
4. nextpnr derives some cell delays differently for a loaded netlist (the
   second half of a carry cell, the LUT RAM halves and five I/O registers),
   so ``scripts/sdf_merge.py`` writes the seed's SDF from the cell delays of
   the first pass and every net delay of the repair pass. It stops unless the
   two files hold the same cells and the same connections.

The repair pass's nextpnr figures are appended to the seed's log, so the
summary judges the routing that is packed, and the timing checks run on the
merged SDF. The search joins a shortest route to some wire with the shortest
route from it to the sink, so it can miss a longer route that exists; a
failure that it cannot repair stays in the timing checks.

Clock crossings
~~~~~~~~~~~~~~~

Every path whose launch and capture clocks differ is listed with its
minimum and maximum routed delay, grouped by register. A crossing passes
only if it ends in one of the designed places below and its maximum delay
stays under the bound.

=============================== ================================== =============================
Crossing ends in                Recognised by                      Bound
=============================== ================================== =============================
``cdc_sync`` first register     source file, register ``first``    the shorter of the two periods
                                and its data pin (``M`` or ``DI``)
``cdc_handshake`` bus           source file, register              the shorter of the two periods
                                ``delivered`` and its data pin,
                                or every launch from ``held`` of
                                one instance (below)
reset synchronizer flops        source file ``reset_sync``,        the shorter of the two periods
                                asynchronous clear pin (``LSR``)
reset copies                    source file ``reset_fanout``,      two capture periods
                                asynchronous clear pin (``LSR``)
LUT RAM read                    every memory read is ``storage``   the capture period
                                in a ``cdc_fifo``, ``snapshot`` in
                                ``tdc_calibration``, or
                                ``sync_copy`` or
                                ``background_memory`` in
                                ``corrector_array``
block RAM with ports on two     DP16KD ``ram`` in ``frame_buffer`` none (inside the block)
clocks
held register (waived)          every launch is ``meta_hold``,     two capture periods
                                a snapshot register
                                (``snapshot_common``,
                                ``snapshot_channel``,
                                ``snapshot_background``) or
                                ``dark_count`` of a hit window
asynchronous clear              clear pin of a gate or trigger     100 ns, the safety clear
                                I/O register or of its output      bound
                                stage, whose clear is asynchronous
switch select, ``clk_sample``   register ``switch_ff`` of          the 2.5 ns lag of ``clk_txc``,
to ``clk_txc``                  ``tdc_delay_line``                 against the routed delay, the
                                                                   clock skew and the set-up
=============================== ================================== =============================

A synchronizer is recognised by the source file of the capturing flop and
the name of its first register in the flattened netlist (for example
``u_sync.first_TRELLIS_FF_Q``), and only the data pin of that register may
end a crossing. A crossing into a later stage, into an enable, or into
another register of the same ``always_ff`` block fails, as one into
``presenting`` of ``cdc_handshake`` would. ``cdc_toggle`` and ``cdc_fifo``
cross through their own ``cdc_sync`` instances, and the FIFO storage is a
LUT RAM read. Where the table names the launch (a LUT RAM read, a held
register, a ``held`` bit), every launch into the capture must be one, and a
failure names a launch that is not.

Yosys names a flop after the shortest net that its output drives, so a
first register that drives a module output can carry a name from outside
its synchronizer. Only ``delivered`` does, since ``first`` never drives a
port. On seed 4 one bit of ``u_question_crossing`` is named
``u_status.clear_TRELLIS_FF_Q``. Such a flop of ``cdc_handshake`` is taken
as ``delivered`` when every path into it is launched from ``held`` of one
handshake instance and its name lies outside that instance, because
``held`` feeds nothing else. The report marks it "by its launch".

A reset request clears every stage of ``reset_sync`` and every copy of
``reset_fanout`` at once. When it ends, only the first stage has a low
input, so a crossing may end at the clear pin of any of their flops. That
clear must be asynchronous, and no other pin of theirs may end a crossing.
Their later stages are named after the reset they drive (``rst_hist``), so
the source file alone identifies them.

The bound for a synchronizer is one period of the faster clock, so that the
bits of a Gray-coded pointer arrive within one cycle of each other. A copy
of ``reset_fanout`` takes the output of its ``reset_sync`` as data, which
stays high for two edges after the request ends, so its clear may be
released up to two periods late without a change of state. The safe-hold
copies beside the far pads rely on this, since their clear crosses the die
(8.24 ns on one release 1.0 seed). For a
LUT RAM read it is one period of the reader, which is shorter than the two
synchronizer stages that the write pointer passes before the word is read.
The held registers are read across a domain boundary without a synchronizer,
as the interface note and the Ethernet unit's crossing table allow.
``snapshot_background`` holds the background bundle of the dwell snapshot.
Its dark counts are stable from a commit to the next, and the rest from a
boundary to the next. The engine reads them in ``clk_hist`` only in its turn
for a channel, after the marker written at the commit, and a LUT RAM word of
``background_memory`` is written in ``clk_hist`` at least 280 cycles before
the frame builder first reads it (Corrector, Background subtraction, Port
changes). They
break the rule that every crossing goes through ``rtl/cdc``, so they are
listed as waived with their reason and keep their bound. The safety fault
clears the trigger and gate registers and their output stages at once, so
that path ends in their asynchronous clear and is bounded as below. The
stage's data input is low at every release (control chapter, Watchdog). Any other crossing fails, and so
does a block RAM with ports on two clocks outside ``frame_buffer``.

The switch select of each delay line is retimed from ``clk_sample`` into
``clk_txc``, which comes from the same PLL 2.5 ns later, in a flop beside
the switch. nextpnr does not time that path, so the checker takes it as a
setup path of one clock with the clock-arrival estimate. The routed delay,
plus the clock arrival at the ``clk_sample`` flop less that at the
``clk_txc`` flop, plus the set-up time of the ``clk_txc`` flop from the SDF,
must fit in the 2.5 ns lag at both per-tile figures. The estimate treats the
two globals alike, as it does at the RGMII pins, where it puts 0.65 ns
between them. The report gives the routed delay, skew and set-up of each
line.

Safety clear
~~~~~~~~~~~~

``safe_off`` is the OR of two registers, the watchdog's in ``clk_cal`` and
the oscillator check's in ``clk_reg``. It clears the trigger and gate
registers in their I/O cells asynchronously and drives ``LASER_EN`` low
through the fabric. The Watchdog section derives the bound for this path,
100 ns from the clock edge of either register to every pad. The checker
takes the routed delay from the SDF to each clear pin and to the
``laser_en`` pad cell, and adds the I/O register, the link to the pad and
the pad itself from the Trellis figures. The database has no arc from the
clear of an I/O register to its output, so the clock-to-output stands in
for it and is marked as assumed. The same bound applies to the clear pins
in the crossing table. A trigger or gate register whose clear is not
asynchronous, or one that no safety register reaches, fails the check.

The release of the clear is asynchronous to ``clk_sample``, so it is safe
only while each register's data input is low, and the Watchdog section
states when the scheduler keeps it low. The checker cannot see this, so the
top-level testbench checks it at every release instead.

Gate and trigger skew
~~~~~~~~~~~~~~~~~~~~~

The eight gate registers and the trigger register sit in their I/O cells
and run from one global net. At the pad each output is the clock arrival at
its I/O cell plus the register's clock-to-output, the SDF link to the pad
and the LVDS output delay. The last three are the same for all nine
outputs, so the skew is the spread of the clock arrival, which is taken
from the clock-tree estimate above. The checker takes the spread of the
nine pad times at the low and at the high per-tile figure, since one
figure holds for the whole device, and judges the larger against the limit
below.

Every gate rises one ``clk_sample`` cycle before its window, at
``S_k + WS_c - 1 - RTT_c`` (interface, Laser, sync and gate timing), which
DR-09 added for a sync delay that is not a whole number of cycles. The
host sets ``RTT_c`` in whole cycles, so for any sync phase it can give the
gate a lead over window bin 0 at the detector of between ``t`` and
``t + 8 ns``, where ``t`` is the detector's settling after its gate edge
plus every delay that the host's round-trip figure leaves out. With ``t``
within one cycle no gate opens more than one cycle before its pre-roll,
which is as early as a sync sighted one cycle late already opens it
(DR-23). The host takes the head's nine outputs to leave together, so a
gate that leaves later than the trigger or another gate loses lead by the
difference, and one that leaves earlier opens earlier by it. The spread of
the nine outputs is therefore part of ``t``, and the limit is what the
cycle leaves after the other parts:

========================================================= ======
Part of the cycle                                         ns
========================================================= ======
one ``clk_sample`` cycle                                  8.0
detector gate settling (assumed)                          -4.0
board and cable skew between the gate pairs (assumed)     -1.0
host's round-trip error, sync jitter included (assumed)   -1.0
limit for the spread of the nine outputs                  2.0
========================================================= ======

Seed 4 gives 0.832 ns. The pins set it, because every output register is
in its I/O cell with the same 0.1 ns link to its pad, and the outputs hang
from 61 to 86 tiles of clock wire. The limit therefore holds up to
80 ps a tile of global wire, against the 31 to 33 ps assumed.

RGMII budget
~~~~~~~~~~~~

Transmit uses the integrated-delay timing of RGMII version 2.0. The data
leaves through ODDRX1F on ``clk_sample`` and TXC through its own ODDRX1F on
``clk_txc``, which the PLL puts 2.5 ns (112.5 degrees) after ``clk_sample``.
At the pins the data must be valid at least 1.2 ns before and after each TXC
edge (TsetupT and TholdT). The PHY's own transmit delay must be off.

Every transmit pin has its DDR register in the I/O cell and the same 100 ps
SDF link from it to the pad, so the pins differ only in their clock arrival.
TXC (A15, column 103) hangs from the clock tap at column 96, whose spine is
at column 95. The data pins (columns 105 to 110) hang from the tap at column
114, whose spine is at column 113, 18 columns further from the device centre.
By the clock-tree estimate ``clk_sample`` therefore reaches TXD[0] and TXD[1]
20 tiles, about 0.65 ns, after ``clk_txc`` reaches TXC. The figures in ns,
from the routed design:

=============================== ================ ================
Stage                           TXD[0], TXD[1]   TXC
=============================== ================ ================
PLL phase after ``clk_sample``  0                2.500
clock arrival (estimate)        2.631 to 2.796   2.009 to 2.130
ODDRX1F clock to output         0.739 to 0.743   0.739 to 0.743
SDF link to the pad             0.100            0.100
LVCMOS25 output                 1.736 to 1.766   1.736 to 1.766
at the pin                      5.206 to 5.405   7.084 to 7.239
=============================== ================ ================

The setup margin is the earliest TXC edge minus the latest data,
7.084 - 5.405 = 1.68 ns. The hold margin is half a cycle plus the earliest
data minus the latest TXC edge, 4.000 + 5.206 - 7.239 = 1.967 ns. TX_CTL is
5 tiles nearer its spine and has the least hold of the five pins.

With TXC a quarter period (2 ns) behind the data, TXD[0] and TXD[1] had only
1.180 ns of setup. We moved TXC by whole FPHASE steps of the PLL, an eighth
of the 2 ns VCO period (250 ps) each, and took the step that keeps the
smaller of the two worst margins largest:

====== ======== =================== ==================
FPHASE TXC lag  worst setup (ns)    worst hold (ns)
====== ======== =================== ==================
0      2.00     1.180, TXD[0], [1]  2.311, TX_CTL
1      2.25     1.430               2.061
2      2.50     1.680               1.811
3      2.75     1.930               1.561
4      3.00     2.180               1.311
====== ======== =================== ==================

At FPHASE 2 both margins are at least 0.48 ns above the 1.2 ns that the PHY
needs. The step also survives the clock-tree estimate being wrong: if the
data registers saw ``clk_sample`` no later than TXC sees ``clk_txc``, setup
would be 2.35 ns and hold 1.35 ns, while FPHASE 3 would then fail hold at
1.10 ns. The checker reads the lag from the phases of the routed PLL, not
from a constant.

Receive assumes that the PHY delays RXC itself, so the data is valid from
1.0 ns before to 1.0 ns after each RXC edge at the pins (TsetupR and
TholdR). The IDDRX1F samples at the pin edge plus the RXC insertion (the
LVCMOS25 input and the clock-tree estimate) and needs the data the IDDR
setup (0.305 ns) before and the IDDR hold (0.197 ns) after that point. The
data arrive after the LVCMOS25 input, the SDF links to the IDDR and the
DELAYG:

* setup margin = TsetupR - IDDR setup + earliest insertion - latest data
* hold margin = TholdR - IDDR hold - latest insertion + earliest data

At 0 steps RXD[0] has an insertion of 2.121 to 2.241 ns and its data reach
the IDDR after 0.976 to 1.026 ns, so setup is
1.000 - 0.305 + 2.121 - 1.026 = 1.790 ns and hold
1.000 - 0.197 - 2.241 + 0.976 = -0.462 ns. RXD[2], RXD[3] and RX_CTL sit
one tile nearer their spine (1.759 and -0.429 ns). Each DELAYG step moves
its own delay from the setup margin to the hold margin.

We found the DELAYG step in no document that we could reach, so 25 ps stays
assumed and the checker takes each margin at the worst end of 20 to 30 ps:
setup at 30 ps per step and hold at 20 ps. The setting that keeps the
smaller margin largest over that range is 44 steps (43 steps give 0.398 ns
and 45 steps 0.409 ns). Its worst margins of the five pins:

=========== ================ ===============
Step (ps)   Setup (ns)       Hold (ns)
=========== ================ ===============
20          0.879            0.418
22.5        0.769            0.528
25          0.659            0.638
27.5        0.549            0.748
30          0.439            0.858
=========== ================ ===============

Both margins stay positive for any step from 10.5 to 40.0 ps. ``rgmii_io``
holds the 44 steps, and ``RX_DELAY`` of ``eth_top`` adds a signed trim for a
board. A DELAYG delay at 0 steps beyond the SDF link is not in any database
we hold and would move the sampling point towards setup.

``flow/ooc/rgmii_io.sh`` places ``rgmii_io`` on the pins of the pin plan
behind the PLL instance copied from the top level, with nine stand-in gate
registers, and runs the checker on four seeds. The I/O cells and global
taps are fixed by the pins, so the harness gives the figures of the full
design: 1.180 and -0.462 ns at the old settings, and the margins above on
all four seeds at the new ones.

Flash SPI budget
~~~~~~~~~~~~~~~~

The flash update drives SCLK at ``clk_cal`` / 2, 12.288 MHz, in SPI mode 0.
Every flash pin except the constant HOLD comes from or goes to a fabric
register on ``clk_cal``. SCLK leaves through USRMCLK to the CCLK pin, and
that path adds a delay that neither the Trellis database nor any document
we hold gives. MOSI
changes with the falling edge of SCLK, and ``flash_cs_n`` changes while SCLK
is low, one ``clk_cal`` cycle from the nearest SCLK edge. MISO is taken on the
edge that launches the falling edge, one SCLK period after the flash
launched the bit, and not on the rising edge. The unknown SCLK delay then
adds to the MISO hold margin and takes its setup margin out of a full
81.4 ns period. Taken on the rising edge, MISO would fail setup once the
SCLK path passed about 26 ns.

With T = 40.69 ns, the register-to-pad delays ``d_out`` (``flash_cs_n``,
``flash_mosi``, ``flash_wp_n``) and ``d_sclk`` (SCLK through USRMCLK), the
pad-to-register delay ``d_in`` of MISO, and the frame timing of the flash
update, the worst cases are:

================================ ================================ ======== ========= ========
Check                            Available                        Value    Needed    Margin
================================ ================================ ======== ========= ========
MOSI setup to SCLK rise          T + d_sclk,min - d_out,max       33.7 ns  5 ns      28.7 ns
MOSI hold after SCLK rise        T + d_out,min - d_sclk,max       21.7 ns  5 ns      16.7 ns
CS setup to the first rise       T + d_sclk,min - d_out,max       33.7 ns  5 ns      28.7 ns
CS hold after the last rise      2T + d_out,min - d_sclk,max      62.4 ns  5 ns      57.4 ns
CS high between frames           6T - (d_out,max - d_out,min)     237.1 ns 100 ns    137.1 ns
SCLK high or low                 T - (d_sclk,max - d_sclk,min)    21.7 ns  15 ns     6.7 ns
MISO setup at the register       2T - d_sclk,max - t_CLQV -       46.4 ns  0 ns      46.4 ns
                                 d_in,max
MISO hold at the register        d_sclk,min + t_CLQX + d_in,min   2.0 ns   0.23 ns   1.8 ns
WP setup to CS fall              5T - (d_out,max - d_out,min)     196.5 ns 20 ns     176.5 ns
WP hold after CS rise            5T - (d_out,max - d_out,min)     196.5 ns 100 ns    96.5 ns
================================ ================================ ======== ========= ========

The register figures are the speed-8 slice setup of zero and hold of
232 ps. The SCLK high and low line charges the whole spread of the SCLK
path to one edge, which is pessimistic. The smallest margin is the MISO
hold, and it rests on the three minimum delays of the loop through the
flash. Those include two pads and the USRMCLK path, so the real loop should
be several nanoseconds. nextpnr does not time these pins and the SDF
checker does not look at them, so the budget holds only as far as the
assumed figures below do. The pad delays should be read from the routed
design and the SCLK delay measured on the first boards.

================================== ===========================================
Figure                             Assumed value
================================== ===========================================
``d_out``, register to pad         1 to 8 ns
``d_sclk``, register through       1 to 20 ns
USRMCLK to the CCLK pad
``d_in``, MISO pad to register     1 to 6 ns
flash read clock (``0x03``)        33 MHz or more
flash SCLK high and low time       15 ns or more
flash CS setup and hold            5 ns or more
flash CS high time                 100 ns or more
flash data setup and hold          5 ns or more
flash clock low to output valid    9 ns at most (t_CLQV)
(t_CLQV) and output hold (t_CLQX)  and 0 ns or more (t_CLQX)
flash WP setup and hold around CS  20 ns and 100 ns or more
flash 64 KB sector erase           2 s at most
flash page program                 5 ms at most
================================== ===========================================

The flash figures are those of the part class in the interface note, not of
a chosen part. Board traces are taken to be inside the pad ranges. The poll
limits of the flash update are twice the last two figures.

Assumed figures
~~~~~~~~~~~~~~~

Every figure below is printed as ASSUMED in each timing report.

================================== ===========================================
Figure                             Value and source
================================== ===========================================
global wire delay per tile         31 to 33 ps, the span-6 wire of the Trellis
                                   speed-8 database, for want of any global
                                   figure
global buffer stage                50 ps, nextpnr's placeholder
DCCA to the device centre          equal for every global
clear to output of an I/O register its clock-to-output, 1.02 ns
PLL output phases                  exact, CLKOS3 2.5 ns after CLKOP
RGMII TsetupT, TholdT              1.2 ns each, RGMII version 2.0
RGMII TsetupR, TholdR              1.0 ns each, RGMII version 2.0
DELAYG step                        20 to 30 ps, around the usual 25 ps,
                                   from no document we hold
DELAYG at 0 steps                  no delay beyond the SDF link to the
                                   IDDR
gate skew limit                    detector settling, board skew and
                                   round-trip error, as in Gate and trigger
                                   skew
================================== ===========================================

The PHY figures are those of the RGMII version 2.0 timing table as the PHY
vendors reproduce it. Both RGMII results, the gate skew, the switch-select
bound and the hold and setup results with skew depend on the clock-tree
estimate, so they are budgets, not measurements. They hold only as far as
the assumed figures do, and they should be checked on the first boards.

Control interface budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

The DAC, sensor and PHY management pins run far below the fabric's speed,
so their budgets are set by the half periods that the units choose, and the
device's share is small. We have not placed these units, and the SDF gives
the I/O cells no delay, so the device figures below are assumed, as are the
board figures and the part figures marked (A). They must be checked against
the routed design and the chosen parts.

================================== ==============================================
Figure                             Assumed value
================================== ==============================================
fabric flop to output pad          3 to 10 ns, so two outputs of one unit differ
                                   by at most 7 ns
input pad to the first flop        1 to 6 ns
board trace                        up to 1 ns each way, and the same for lines
                                   routed together
sensor bus edges                   rise (30 to 70 %) up to 1,000 ns and fall (70
                                   to 30 %) up to 300 ns, the standard-mode limits
sensor input threshold             between the LVCMOS33 levels, 0.8 and 2.0 V
================================== ==============================================

**SPI DAC.** SCLK, MOSI and the selects leave registers clocked on the same
``clk_reg`` edges, so the DAC sees every half period of 80 ns less the
output skew and the board skew, 72 ns.

=================================== =============== ========== =========
Figure at the DAC                   Required        Provided   Margin
=================================== =============== ========== =========
SCLK frequency                      20 MHz max (A)  6.25 MHz
SCLK high and low                   20 ns min (A)   72 ns      52 ns
MOSI setup to SCLK rising           10 ns min (A)   72 ns      62 ns
MOSI hold after SCLK rising         5 ns min (A)    72 ns      67 ns
select low to the first SCLK rising 15 ns min (A)   72 ns      57 ns
last SCLK falling to select rising  10 ns min (A)   72 ns      62 ns
select high between frames          50 ns min (A)   172 ns     122 ns
=================================== =============== ========== =========

The select stays high for at least nine cycles between frames, two half
periods and the cycle of the next write, 180 ns less the skew. A reset in
the high half of the 16th clock raises the select on the edge that lowers
SCLK, which leaves no margin on the last row. The DAC class is assumed to
take a frame on the select edge once it has counted 16 clocks.

**I2C sensors.** The limits are the standard-mode figures of the I2C-bus
specification. With an RC edge, a 1,000 ns rise reaches 30 % in 420 ns and
70 % in 1,420 ns, and climbs from the 0.8 V threshold (24 %) to 70 % in
1,100 ns. A 300 ns fall reaches 70 % in 130 ns and 30 % in 430 ns. A high
time counts from the cycle in which the synchronizer shows SCL high, at
least 40 ns after the pin crossed the input threshold. Each provided figure
below is the worst case over these edges.

============= ============= ===================================== =======
Figure        Required      Provided, worst case                  Margin
============= ============= ===================================== =======
SCL frequency 100 kHz max   at most 90.6 kHz, 11.04 us period     9.4 kHz
``tLOW``      4.7 us min    5.5 us less a 430 ns fall, 5.07 us    0.37 us
``tHIGH``     4.0 us min    5.5 us + 40 ns less 1,100 ns, 4.44 us 0.44 us
``tHD;STA``   4.0 us min    5.0 us less a 430 ns fall, 4.57 us    0.57 us
``tSU;STA``   4.7 us min    6.0 us + 40 ns less 1,100 ns, 4.94 us 0.24 us
``tSU;STO``   4.0 us min    5.5 us + 40 ns less 1,100 ns, 4.44 us 0.44 us
``tBUF``      4.7 us min    6.5 us less a 1,420 ns rise, 5.08 us  0.38 us
``tSU;DAT``   250 ns min    4.5 us less a 1,420 ns rise, 3.08 us  2.83 us
``tHD;DAT``   0 to 3.45 us  1.0 us less a 430 ns fall, 0.57 us    0.57 us
============= ============= ===================================== =======

The unit samples SDA in the last cycle of a high time, at least 5.5 us
after SCL read high, when the sensor's data has long been valid
(``tVD;DAT`` up to 3.45 us after SCL falls). The standard sets no limit on
clock stretching. We assume that the sensors (A) stretch by less than the
unit's 25 ms, the SMBus timeout, and treat anything longer as a stuck bus.

**MDIO.** Clause 22 of IEEE 802.3 requires an MDC period of at least
400 ns with high and low times of at least 160 ns, MDIO from the station
set up 10 ns before and held 10 ns after the rising MDC edge at the PHY,
and MDIO from the PHY valid 0 to 300 ns after that edge. We take these as
the PHY's figures (A). The unit changes MDIO on the falling MDC edge and
samples the PHY's bits through its synchronizer on the ``clk_reg`` edge two
cycles before the one that raises MDC.

=================================== =============== ========== =========
Figure                              Required        Provided   Margin
=================================== =============== ========== =========
MDC period                          400 ns min      480 ns     80 ns
MDC high and low                    160 ns min      233 ns     73 ns
MDIO setup at the PHY               10 ns min       232 ns     222 ns
MDIO hold at the PHY                10 ns min       232 ns     222 ns
PHY data to the first flop          440 ns max      318 ns     122 ns
PHY data held past the sample       0 ns min        44 ns      44 ns
=================================== =============== ========== =========

MDC high and low are 240 ns less the 7 ns output skew, and the setup and
hold are the same 240 ns less the output and board skew. The PHY's data
starts from an MDC edge 480 ns before the next one, so it must reach the
first synchronizer flop within 440 ns. It arrives within 10 ns to the pad,
1 ns of board, 300 ns in the PHY, 1 ns back and 6 ns to the flop, 318 ns in
all. The PHY can change the bit 0 ns after the next rising edge, which
comes at least 40 + 3 + 1 ns after the sample. At the turnaround the unit
releases MDIO half a period before the rising edge after which the PHY
may drive, and after a read the next frame starts at least 720 ns after the
last rising edge, more than the PHY's 300 ns to let go.

Limits of the method
~~~~~~~~~~~~~~~~~~~~

* The skew comes from an assumed per-tile figure for the global wires. The
  hold failures with skew are between flops on either side of a tap
  boundary. Before the repair the sweep found hold met up to 16.2 to
  20.3 ps per tile on the worst clock of each seed; the repair mends them
  for the assumed figure with 60 ps to spare, and the repaired committed
  seed of the twentieth run holds up to 33.3 ps per tile. The hold result
  is therefore only as good as that figure, and it must be replaced by a
  measured or published figure before hold can be signed off.
* The repair reroutes and moves capture flops at ``M`` only. A flop fed
  across a tap boundary in tiles where every free wire into its slice is
  taken, whose own fan-out cannot be routed back from any slice it could
  move to, and whose net has no branch point above it with a detour and
  set-up room, cannot be mended. On seed 2 of the twenty-second run
  ``last_key`` of histogram engine 7 was such a path until the branch
  points were added, and a branch point mends it in the twenty-third run.
  Letting the empty-slice mend move small nets aside as well was tried on
  a copy of that routing; it took 313 s for one slice and still found no
  way, so it was not kept. A capture at ``DI`` is never moved. The move
  judges only the capture's hold and the partner's at the estimate, not
  the paths from their ``Q``, which the next check takes.
* The order of the means is a rule of thumb, not a search over orders. A
  sink whose own branch is lengthened in the first round spends set-up
  slack that a branch point above it may need later for a neighbour, and
  a branch point may take wires that another failure's own branch would
  need in a later pass. The second has happened (on seed 2, before the
  branch points were moved to the second round), the first only in the
  tests. A pass that is run again with free wires only, after its router
  failed, has no second round.
* The empty-slice search finds the tiles of a clock through its flops at
  ``M``, so a tile whose flops of that clock all take ``DI`` is never
  offered.
* The checker counts the logic levels of a listed path by walking back
  along its latest arrival. Where two predecessors give exactly the same
  arrival, it follows the first.
* The SDF comes from nextpnr's own delay model, so the checks share its
  errors. The I/O and clock-tree figures come from outside that model.
* Flops on the falling edge are checked as if on the rising edge. The design
  has none outside the DDR I/O cells, whose internal paths are not in the
  SDF.
* Paths from input pins and to output pins other than the gates, the
  trigger and RGMII are not checked. They are asynchronous by design (the
  detector and sync inputs, the calibration oscillator as data) or slow.

Known problems
~~~~~~~~~~~~~~

* nextpnr timed the path from each channel's switch-select flop through the
  512 taps to the last tap flop, about 17 ns, and failed ``clk_sample`` on
  it, because it reads no false-path constraint. The delay line now retimes
  the select into ``clk_txc`` beside the switch, which takes the path out of
  nextpnr's view and gives it the bound above.
* The first full netlists stopped before placement: the right-hand strips
  started at column 61, and the switch-select flops had ``M`` tied low,
  which stops the nextpnr 0.11 packer with an internal check failure. The
  top level and the delay line have since changed both.
* With the clock-tree estimate, hold failed on every seed by up to 0.45 ns
  until the eighteenth run, which had no repair. Since the twentieth run
  the committed seed meets it after the repair. Seed 2 kept four failures
  in the twentieth run, three in the twenty-first and one in the
  twenty-second (above), where the hold exception took the configuration
  crossing's worst path and two more repair passes mended a capture at
  ``DI``. In the twenty-third run the branch points mend its last one, and
  seed 2 meets hold after three passes.
* The full design fills 74 % of the LUTs against the specification's 62 %.
  It routes with router1, and the worst ``clk_sample`` paths are long
  routes between units, so ``clk_sample`` depends on placement: 120.6 to
  140.6 MHz over the four seeds, with seeds 1 and 3 under 125 MHz.

Tests
~~~~~

``python3 -m pytest tests/test_sdf_timing.py`` runs the checker on small
hand-written SDFs in ``tests/cases/sdf``: a passing design, a hold
violation, a file without timing checks, a crossing into a plain flop, a
crossing over its bound, LUT RAM reads inside and outside the designed
crossings, a waived held register, the asynchronous clear of a gate register
next to a register that is not cleared asynchronously, the switch select
inside and outside the lag, an unparsable line and a combinational loop.
Their netlists place every clocked cell in one tile, so the skew is zero.
Generated cases in ``tests/cases/sdf/first_stage`` hold every designed end
of a synchronizer, a ``delivered`` bit named from outside included, and
each adds one crossing that must fail: into ``presenting``, into a second
``cdc_sync`` stage, into the enable of ``delivered``, into the data pin of a
reset stage, and into a flop named from outside that is not launched from
``held``, or that is launched from another register as well, between the
earliest and the latest ``held`` bit.
Generated cases in ``tests/cases/sdf/background`` hold the crossings
from ``background_memory`` and ``snapshot_background`` beside those from
``sync_copy`` and ``snapshot_channel``. Both pass, each fails when its name is taken out of
the checker's lists, and each fails past its bound. The snapshot's cone
passes with ``dark_count`` added and fails with a live hit count added,
first or between the two held registers, and a read of a LUT RAM outside the
designed crossings fails beside a read of ``background_memory``.
Generated cases in ``tests/cases/sdf/related`` hold two switch-select lines,
one with its flops a tile apart at 2.175 ns and one across a tap boundary,
17 tiles apart, at 1.675 ns. Both fit the lag, the second fails at 1.975 ns
and the first fails with 0.3 ns of set-up on its ``clk_txc`` flop.
Further cases place the flops of one clock 69 tiles apart, so that hold
fails and setup grows by the skew, clock a pair of flops on fabric routing,
leave a clock pin unplaced or its branch unrouted, list the worst endpoints
and their units, and take a clear path to 9.2 ns and to 100.4 ns and to the
ten pads, one of them over the bound, with a register whose clear is not
asynchronous and one that is missing. Each bad input must fail with its own
message.
Generated cases in ``tests/cases/sdf/exception`` take the hold exceptions:
a cone of matching launches, another launch through a LUT, control pins,
a capture that does not match, a pin with no driver, a LUT RAM read with a
register on its address, the counts and the report line, the sweep, and a
clock whose every hold path would be excepted, which must stop the run.
``tests/test_hold_repair.py`` runs the repair's route search on small
hand-made routing graphs (the least route meeting the needed delay, the
set-up room, unusable and tree wires, the search window, a net in the way
that is moved aside or refused and searched around),
``tests/test_sdf_merge.py`` runs the SDF merge on small SDFs, with a case for
each refusal, and further cases of ``tests/test_sdf_timing.py`` check the
repair list: the connections of the earliest path, last first, their set-up
slack, and the order of the failures. ``tests/test_pnr_summary.py`` checks
the summary's repair lines and the release rule on hand-written seed
folders.
The RGMII budget and the gate skew run on the routed harness of
``flow/ooc/rgmii_io.sh`` (seed 1), whose gate spread is 0.832 ns. The gate
skew fails when one gate's link to its pad is 1.3 ns longer, and the RGMII
budget passes as it is and fails with TXC 2 ns behind the data,
with the DELAYG at 0 steps (hold) and at 60 steps (setup at a 30 ps step,
though not at 25 ps). Without the PLL, or with TXC at another frequency,
the check stops. Each bad input must fail with its own message.
