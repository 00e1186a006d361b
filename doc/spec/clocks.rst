Clocks and resets
-----------------

Every clock of the design except the PHY's receive clock and the calibration
oscillator comes from one EHXPLLL on the 25 MHz reference. We treat every
pair of clocks as asynchronous, including 125 MHz and 62.5 MHz, because
nextpnr-ecp5 does not time paths between domains and ignores false-path
constraints. Every crossing is therefore safe by construction and goes
through a module of ``rtl/cdc/``, with the exceptions listed under
crossings below.

Clocks
~~~~~~

============== ================= ========== ===============================================
Clock          Source            Frequency  Drives
============== ================= ========== ===============================================
``clk_ref``    pin U16           25 MHz     PLL input, reference divider of the watchdog
``clk_sample`` PLL CLKOP         125 MHz    TDC channels, scheduler, trigger and gates,
                                            MAC transmit, packetizer, ``clk_sample`` status
``clk_hist``   PLL CLKOS         62.5 MHz   histogram engines, correctors
``clk_reg``    PLL CLKOS2        50 MHz     register bus, oscillator check
``clk_txc``    PLL CLKOS3        125 MHz    RGMII TXC forwarding and the switch-select
                                            retiming flops, 2.5 ns (112.5 degrees) later
``clk_rx``     PHY RXC           125 MHz    RGMII receive, MAC receive
``clk_cal``    oscillator pin    24.576 MHz watchdog, and calibration hits as data
============== ================= ========== ===============================================

PLL settings
~~~~~~~~~~~~

The PLL runs its VCO at 25 MHz x 5 x 4 = 500 MHz, with the feedback taken
from CLKOP. One VCO period is 2 ns, which is 90 degrees of a 125 MHz clock,
and one FPHASE step is an eighth of it, 250 ps or 11.25 degrees.

=========== ======= ====== ====== ============================================
Output      Divider CPHASE FPHASE Result
=========== ======= ====== ====== ============================================
CLKI        1                     25 MHz phase detector input
CLKFB       5                     feedback from CLKOP
CLKOP       4       2      0      125 MHz, rising edges on the reference's
CLKOS       8       2      0      62.5 MHz
CLKOS2      10      2      0      50 MHz
CLKOS3      4       3      2      125 MHz, 1.25 VCO periods (112.5 degrees) later
=========== ======= ====== ====== ============================================

The frequency relations are those of the "ECP5 and ECP5-5G sysCLOCK PLL/DLL
Design and Usage Guide". The CPHASE of the feedback output is half its
period in VCO cycles, and every other output counts its phase from the same
value, which is the convention of the Project Trellis PLL calculator. We did
not find the phase counters described in the guide. The calculator splits a
phase into whole VCO periods (CPHASE) and eighths of one (FPHASE). Asked for
a second 125 MHz output at 112.5 degrees from 25 MHz, it chooses a 625 MHz
VCO and gives 108 degrees as CPHASE 3 and FPHASE 4 against CLKOP's 2 and 0,
which is 1.5 VCO periods. CLKOS3 is 2.5 ns rather than a quarter period
behind CLKOP to centre TXC on the transmit data (Timing closure, RGMII
budget), and its phase must be confirmed on the board. nextpnr-ecp5
accepts the settings: in a routed test design with the reference on U16 it
placed the PLL at ``X124/Y94/EHXPLL_LR`` and derived 125, 62.5, 50 and
125 MHz for the four outputs from the 25 MHz constraint of the pin. The same
design clocked a fabric divider from U16, so the reference pin can drive
both the PLL and the watchdog's divider.

In simulation ``sim/primitives/ehxplll.sv`` replaces the PLL. It places
the VCO ticks evenly between reference edges, so ``clk_sample`` rises
exactly with ``clk_ref``. The model ignores FPHASE, so ``clk_txc`` follows
2 ns later instead of 2.5 ns, which changes no result of a zero-delay
simulation. LOCK rises after 16
steady reference periods and falls when an edge is 1.5 periods late, and
the outputs then stop low.

Crossings
~~~~~~~~~

The bound in the last column is what the routed design must show. The
timing checker applies its own table of bounds to the routed SDF (Timing
closure, Clock crossings). The bound on a bus is the largest skew between
its bits, or the largest delay from the source register to the first
destination flip-flop where the protocol gives the data time to settle.

=============================== ================ ======================== =========================
What crosses                    From, to         Crossing                 Routed bound
=============================== ================ ======================== =========================
PLL LOCK, low                   async, all three reset_sync, async assert none, release is
                                PLL domains                               synchronized
RESET[3:0] pulses               clk_reg, each    reset_sync, async assert none
``link_up``                     clk_reg, clk_rx  reset_sync, async assert none
rst_hist                        clk_hist, sample cdc_sync                 none (level, 4 cycles
                                                                          at least)
freed count, 2-bit Gray, x8     clk_hist, sample cdc_sync                 skew under 8 ns
event words, x8                 sample, hist     cdc_fifo, 32 x 20 bit    pointer skew under 8 ns,
                                                                          data under 16 ns
staged set, 1,270 bits          clk_reg, sample  cdc_handshake, no copy   data under 8 ns
status question, 136 bits       clk_reg, sample  cdc_handshake            data under 8 ns
status answer, 32 bits          sample, clk_reg  cdc_handshake            data under 20 ns
commit pending, running, armed, sample or cal,   cdc_sync, one bit each   none (independent
fault, lock, four fault causes  clk_reg                                   levels)
CONTROL.run, outputs enabled    reg or cal,      cdc_sync                 none
                                sample
heartbeat, arm request          clk_reg, clk_cal cdc_toggle               none
HEARTBEAT_MS, 16 bits           clk_reg, clk_cal cdc_handshake, repeated  data under 40 ns
control access, 44 bits         clk_reg, clk_cal cdc_handshake            data under 40 ns
control answer, 36 bits         clk_cal, clk_reg cdc_handshake            data under 20 ns
protocol errors, 24 bits        clk_hist,        cdc_sync, one bit each   none (sticky levels)
                                clk_reg
CONTROL.arm, PLL LOCK,          async, clk_cal   cdc_sync in watchdog     none
divided reference, interlock
divided calibration clock       clk_cal, clk_reg cdc_sync in oscillator   none
                                                 check
safe_off to the trigger and     cal and clk_reg, asynchronous clear of    under 100 ns to the
gate registers and LASER_EN     I/O registers    OFS1P3DX, pad            pads (Watchdog)
dwell snapshot, width and sync  sample, hist     none, stable by the      under 120 ns
snapshots                                        bank protocol
switch select, x9               sample, txc      one flop, same frequency route, skew and set-up
                                                 2.5 ns later             under 2.5 ns
Ethernet unit crossings         see the Ethernet section
=============================== ================ ======================== =========================

The bounds follow from the protocols:

* A Gray count or FIFO pointer can be read between two values only if its
  bits arrive within one destination period of each other, so the skew
  bound is the shorter period of the two clocks (8 ns for every FIFO here).
* A FIFO entry is written on the edge that moves the pointer, and the reader
  sees the pointer two of its edges later, so the data path from the LUT RAM
  write to the reader must be shorter than one read period.
* A handshake holds its bus from the request until the acknowledge returns,
  and the destination samples it two of its edges after the request, so
  the bus must settle within one destination period.
* The width snapshots and the sync copy write their last word 33 sampling
  cycles after a boundary, 15 cycles before the commit that writes the
  marker, and the width-factor engine reads them only after that marker has
  passed the event FIFO. The next boundary waits for every corrector to
  free its bank. 15 x 8 ns gives the bound. The crossing check applies the
  tighter capture period of 16 ns.

The switch select of each chain is retimed from ``clk_sample`` into
``clk_txc`` beside the switch, because as a ``clk_sample`` path through the
chain it reaches 14 ns and nextpnr cannot waive it. Both clocks come from one
PLL at one frequency, so the crossing is taken 2.5 ns after its launch, or a
whole period later if the route is longer. It cannot be metastable while
the route, the clock skew between the two flops and the set-up time add up
to less than the 2.5 ns lag, and the samples that the change reaches fall in
the channel's blanking. This is the one crossing
that does not pass through ``rtl/cdc``.

The calibration oscillator and the detector and sync pins also enter the
TDC chains as data. That is the measurement itself, and the delay line
samples them asynchronously on purpose.

Resets
~~~~~~

Each domain has one reset, asserted at once and released two of its clock
edges after the request ends (``reset_sync``). Every unit uses it as a
synchronous reset. In ``clk_sample`` each unit takes it from a two-level
tree of its own (``reset_fanout``), asserted at once with the synchronizer
and released one edge per level after it, so the domain leaves reset four
edges after the request ends. The first level crosses the device flop to
flop, and the second is placed among the unit's own flops. With a single
level, the routes from a copy to its far loads were among the slowest
``clk_sample`` paths of the eighth place and route. The safe hold of the
trigger and gate outputs (control chapter, Watchdog) uses the same tree,
with its first level fixed in the middle of the die by the floorplan and
its second beside each output stage, because the placer otherwise put a
first-level copy at the far pad. A port whose logic is in reset refuses transfers: a
``cdc_fifo`` holds both sides until both resets are over (its write side
from the second cycle of its reset, the Units chapter gives why), a
``cdc_handshake`` delivers nothing into a domain in reset and starts
nothing from one, and a ``cdc_toggle`` ignores pulses on both sides.

============== ================================ =================================================
Domain         Reset requests                   Effect of its reset alone
============== ================================ =================================================
``clk_sample`` PLL unlock, RESET[0]             RESET[0] also resets ``clk_hist``, because the
                                                banks hold hits of the dwell that the reset
                                                loses. The scheduler restarts with ``coarse`` and
                                                the sequence at 0, trigger and gates off, and the
                                                last delivered committed set applied at once. It
                                                discards until the engines free their banks.
                                                Event FIFOs and the reply FIFO reset as units.
``clk_hist``   PLL unlock, RESET[1], RESET[0]   Engines clear both banks and correctors drop
                                                their dwell. The event FIFOs reset as units. The
                                                scheduler discards the dwell in progress with no
                                                marker, holds the FIFO write sides in reset, and
                                                restarts after an idle period once every engine
                                                shows one freed bank. The sequence number of the
                                                lost dwell is used again.
``clk_reg``    PLL unlock, RESET[3]             The epoch increments, the last sequence and the
                                                stored reply are lost, registers return to their
                                                reset values (CONTROL.arm clears, so the watchdog
                                                disarms), and the command and reply FIFOs reset
                                                as units. The scheduler keeps its active set, and
                                                a commit already in flight is still delivered.
                                                A control access already handed to ``clk_cal``
                                                is still carried out, and its answer dropped.
``clk_rx``     RESET[2], ``link_up`` low        As the Ethernet section states. ``link_up``
                                                from the PHY management unit holds the domain
                                                in reset while the PHY is in reset and from the
                                                poll that finds the link down until the poll
                                                that finds it up, at least 1 ms.
``clk_cal``    configuration only               The watchdog starts disarmed, with safe_off set.
``clk_txc``    none                             It clocks only the TXC output register and
                                                the switch-select retiming flops, which a
                                                ``clk_sample`` reset leaves to run freely.
============== ================================ =================================================

A RESET[3] write is answered first: the register bus resets its own domain
4,096 cycles (82 us) after it wrote the reply. The head takes no request
from that reply until the reset. Such a request gets no reply, and its retry
after the reset gets BAD_EPOCH. A RESET write that also sets RESET[0] loses
its reply with the reply FIFO, even with RESET[3] set.
