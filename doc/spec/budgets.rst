Rates and budgets
-----------------

The figures below follow from the formats in the interface note and the
clock plan. They are arithmetic, not measurements.

Link
~~~~

A trace frame occupies 1,134 byte times on the wire.

================================ ======
Part                             Bytes
================================ ======
preamble and SFD                 8
Ethernet header                  14
IPv4 header                      20
UDP header                       8
trace header                     44
256 bins of 4 bytes              1,024
FCS                              4
inter-frame gap                  12
total                            1,134
================================ ======

At 8 ns a byte, one frame takes 9.072 us. A dwell of eight channels is 128
frames, so it needs 1.161 ms of link time. At the specification's 2 ms dwell
that is 58 % of the link. The payload rate is 131,072 bytes per 2 ms, or
524.3 Mb/s, and the rate on the wire is 580.6 Mb/s. Release 1.0 frames had a
32-byte trace header, 1,122 byte times and 8.976 us.

A register reply is a 20-byte UDP payload and takes 86 byte times
(0.69 us). The host keeps one request outstanding, so replies and ARP
answers never take a measurable share of the link.

Bank busy time
~~~~~~~~~~~~~~

After a boundary, each engine's idle bank is busy until its corrector has
sent its last frame and the bank has been cleared.

============================================== =========
Step                                           Time
============================================== =========
marker through the event FIFO                  < 0.2 us
width factors of the first channel served      < 40 us
first segment, 160 + 256 reads and latency     7.2 us
128 frames, link-limited                       1.161 ms
clear, 4,096 bins on two ports                 32.8 us
total                                          < 1.24 ms
============================================== =========

The one width-factor engine serves the other seven channels while the link
already sends frames, at most 38.4 us a channel against 145.2 us of link
time a channel, so they add nothing to this total (Corrector, Shared
width-factor engine).

With the worst turn, which includes 64 cycles for the background, the sum
is 0.2 + 38.4 + 7.2 + 1,161.2 + 32.8 = 1,239.8 us. The next boundary of a
2 ms dwell comes at least 0.76 ms later, so at the
specification's dwell no dwell is extended unless the link is held. A
shorter dwell or a held link extends the dwell, which is flagged and never
loses data.

Histogram engine
~~~~~~~~~~~~~~~~

The peak detection rate is one hit per eight sampling periods, 15.6 M hits
per second per channel. The engine takes one event per ``clk_hist`` cycle,
62.5 M per second, a headroom of four. A bin gains at most one count per
shot because the dead time covers at least one bin, so a 32-bit bin cannot
overflow within 2^32 - 1 shots.

Event FIFO depth
~~~~~~~~~~~~~~~~

The writer produces at most one event every eight ``clk_sample`` cycles
(64 ns) and the reader drains one every 16 ns without stalling, except while
``clk_hist`` is in reset or clearing after it. The occupancy in normal
traffic therefore never exceeds the synchronizer latency of the write
pointer (three ``clk_hist`` cycles, 48 ns) plus one, so two entries. The FIFO
has 16 entries. During a ``clk_hist`` reset the FIFO refuses every word, and
the refused hits are counted, since that dwell is discarded anyway.

Calibration
~~~~~~~~~~~

A batch is 2^20 accepted calibration hits. The oscillator gives one rising
edge every 40.69 ns and every edge is seen exactly once, so a batch needs
42.67 ms of calibration time. The chain is on the oscillator outside the
windows, less the blanking. At a trigger period of 12,500 cycles (100 us,
about 10 km of fiber) and a 128-cycle window, 98.9 % of the time is
calibration time and a batch completes every 43.2 ms. The configuration rule
keeps the last 128 cycles of every period outside any window, so at least
120 cycles a period are calibration time whatever the setting. A dwell in
which no calibration hit was accepted carries ``NO_CALIBRATION``, and the
channel keeps its last table.

The oscillator phase against the 8 ns sampling period advances by 40.69 ns
modulo 8 ns on each edge. With 24.576 MHz against 125 MHz the phases repeat
every 3,072 edges on a comb of 8 ns / 3,072 = 2.6 ps, about ten times finer
than a tap, so the code density fills every tap even with zero frequency
offset.

Delay line
~~~~~~~~~~

The speed-8 database gives 50 to 56 ps for two taps at the slow corner, so
512 taps span 12.8 to 14.3 ns. We assume the fast corner is 0.65 times as
long (an assumption, marked as such in the model), which gives 8.3 ns against
the 8 ns period. First sightings therefore span exactly one period at both
corners. A batch whose first sightings reach the last 32 taps is flagged
``RANGE``.
