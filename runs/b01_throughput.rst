b01, b02: sustained seed rate
=============================

The first full bench run measured ``seed_interval_cycles`` 10.10 against the limit of 9.0
(``+test=workload``, 40 crossings at full rate with four to six seeds each). The partitions were
busy only 55% of the time, so they were not the limit. A monitor on the gather engines over the
1,159 steady-state cycles gave:

=====================================================  ======  ======
engine state (share of cycles)                         b01     b02
=====================================================  ======  ======
waiting for a grant, bank held by its write queue      0.39    0.12-0.22
two-cycle pacing gap                                   0.20    0
request granted                                        0.23    0.28-0.32
=====================================================  ======  ======

Banks 0, 1, 4 and 5 are written nearly every cycle during halo beats 5 to 12, and an engine read
its nine towers strictly in order, so one such bank stalled the other eight reads. A gather took
37 cycles on average against 21 without contention.

Fix: an engine requests any tower not yet granted, one a cycle, and keeps each returned tower in
a slot of a nine-slot store, from which the words leave in order. A four-slot store that let
reads run three towers ahead gave 10.14, no better, because write bursts outlast that lookahead.

==========================  =====  =====
figure                      b01    b02
==========================  =====  =====
``seed_interval_cycles``    10.10  7.60
``tob_latency_cycles``      79     81
``DROP_FULL``               91     57
TOBs                        119    153
==========================  =====  =====

The cost is about 2,900 data flops in the top.
