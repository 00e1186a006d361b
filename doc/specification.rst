Specification
=============

The timing head measures eight dark fibers at once. One laser fires into all
eight, and each fiber's gated single-photon detector returns hits. Every hit
is timestamped on a 512-tap carry-chain delay line against the laser sync,
which has a ninth delay line of its own, mapped to a uniform fine bin by a
calibration table that is rebuilt online, and counted in a block-RAM
histogram of the channel's range window. At each dwell boundary the
histogram banks swap, and the finished bank is corrected for dead time,
pile-up and bin width and leaves over gigabit Ethernet as UDP frames. The
same link carries the register bus.

The device is the LFE5U-85F, speed grade 8, in the CABGA381 package. The
calibration, DNL and INL follow the mixed-binning paper ("128-channel
high-linearity resolution-adjustable time-to-digital converters for LiDAR
applications: software predictions and hardware implementations", sections
II.C and III) and the Gray-code TDC paper ("Gray-Code TDC with Improved Linearity and
Scalability for LiDAR applications", section IV.B, equations (3) and (4)). Ports, registers and frames are in the
interface note, pins and banks in the pin and bank plan.

Units
-----

============================================ ===== ======= ===== ====== ============
Unit                                         Count LUT     EBR   MULT18 Clock
============================================ ===== ======= ===== ====== ============
TDC channel with online calibration           9    2,100   2     2      125 MHz
Gate and range-window scheduler               8    500     0     0      125 MHz
Histogram engine, 4,096 x 32 bit, two banks   8    900     16    0      62.5 MHz
Dead-time and pile-up corrector               8    2,000   0     8      62.5 MHz
Ethernet MAC, UDP framing, trace packetizer   1    4,000   8     0      125 MHz, RX
Register bus, DAC, sensors, flash, watchdog   1    1,500   0     0      50 MHz, cal
Total                                              51,600  154   82
LFE5U-85F                                          83,640  208   156
============================================ ===== ======= ===== ====== ============

The requirements' own figures agree with each other, so none had to be
chosen over another: the rows sum to 51,600 LUTs, 154 block RAMs
(9 x 2 + 8 x 16 + 8) and 82 multipliers (9 x 2 + 8 x 8); eight channels of
4,096 bins of 4 bytes are 131,072 bytes per 2 ms dwell, 524.3 Mb/s; and
62.5 M events per second are four times one hit per eight 8 ns periods.

The per-unit figures are the specification's estimates. We neither pad nor
cut logic to meet them, and the synthesis report per unit is what is
tracked in ``runs/``.

Dwell and data path
-------------------

A dwell is a fixed number of shots with one window position, one
calibration table per channel and one bin setting. All eight channels and
the sync share one dwell boundary. The scheduler takes it only when every
histogram engine has freed its idle bank. Otherwise the dwell goes on with
the same window, table and bank, and is flagged as extended. At the
boundary the description of the ending dwell is copied into the snapshot,
each channel activates its newest finished table, the staged configuration
takes effect, every window steps, and a marker enters every event FIFO
behind the last hit of the dwell.

A detector channel's hits are held until the sync of their shot is known.
The window bin is the hit time minus the sync time minus the window start,
in fine bins, so the sync's own fine bin is taken out on every shot. Window
bins 0 to 4,095 are counted in the histogram, the 160 pre-roll bins before
bin 0, which hold every accepted hit before the window, are counted for the
dead-time sum, and all other hits are counted and dropped. A shot whose sync is missing is dropped with its hits and is not a
shot of the dwell. In two shots of every 2^k the laser is not fired, and
the hits of the second of them, the dark shot, give the dwell's dark-count
background, which the corrector subtracts.

.. include:: spec/units.rst

.. include:: spec/clocks.rst

.. include:: spec/tdc.rst

.. include:: spec/histogram.rst

.. include:: spec/corrector.rst

.. include:: spec/ethernet.rst

.. include:: spec/control.rst

.. include:: spec/budgets.rst

.. include:: spec/timing.rst

.. include:: spec/models.rst

.. include:: spec/model.rst

.. include:: spec/testbench.rst
