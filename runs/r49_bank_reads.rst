r49: reads ahead of the write queue, and the top laid out for both latency changes
===================================================================================

A bank granted a read only while its write queue was empty. With both streams at full rate,
first with the rest of the seed's own crossing and then with the next one, banks 0, 1, 4 and 5
take a link write in two of every four cycles and a halo write in one of every two, so their
queues are seldom empty for about 30 cycles, and nothing bounded a read's wait. A lone seed at
``(8, 1)`` whose streams sent the window's beats first and the rest at the end of the crossing
took 113 cycles from its last window tower to its TOB, against the limit of 100.

The bench first
---------------

The ``latency`` run gained the shapes that expose it (verification notes, Latency run): for the
seeds at ``e`` 1 and 8, each stream sends the beats that complete the window at full rate and the
rest at the end of its 26 cycles, at every skew of the seed's crossing and of the three full-rate
crossings after it, with a short-tail variant where the two skews differ; three single-tower
crossings reproduce the reported inputs; and a group with no later crossing in flight gives the
latency table's total. 10,875 cases, about 8 s. On the arbitration of release 1.0 (commit
``89d041d``, the finder already changed)::

    latency, halo 8 cycles late: 1088 cases, 0 over 100, worst 99 at eta 7 phi 4, skew 8 then 2
    latency, window beats first, eta 7: 2312 cases, 7 over 100, worst 113 at eta 7 phi 0, skew 2 then 2
    latency, single-tower crossings: 3 cases, 3 over 100, worst 113 at eta 7 phi 0, skew 2 then 2
    FIGURE tob_latency_cycles 113
    BENCH FAIL (1 errors)

The mend
--------

The write queue is a ring of three entries, so that the bank's choice between a read and the
head reaches only the queue's pointers and flags, and the bank tells the queue whether it wrote
the head. A read may go ahead of the head while the head is the queue's only entry and writes
another address. Since at most ``n + 1`` writes arrive in any ``n`` cycles, the queue then holds at
most three entries after any cycle (specification, Write distributor), so no write is lost.

Two forms were run on the extended bench:

==============================================  ============  =============  =================
form                                            latency run   seed interval  top cells, synth
==============================================  ============  =============  =================
reads only to an empty queue (``89d041d``)      113           7.94           61,241
four entries, reads ahead of up to two          75            6.47           65,839
three entries, reads ahead of the head alone    78            6.69           62,449
==============================================  ============  =============  =================

The third is kept (commit ``23399ac``): it meets the limit with 22 cycles to spare and costs a
quarter of the cells of the second, most of them the head's three-way selection. The sign-off
bench, coverage (99.0% lines, 98.7% branches) and mutant checks pass on it (29 of 30 mutants, 15
of 20 in control logic, the same six survivors as before). By hand, the bench still passes with
the read-hazard comparison taken out of the arbiter, which no run reaches, and fails with the
room test forced true (``isolation`` and ``overflow`` runs).

A probe of the latency run (hierarchical references into the design, in a scratch build of the
bench at commit ``6fb3de4``) read each step's boundary for the group with no later crossing in
flight. The worst case, ``eta`` 4, ``phi`` 0, splits 3, 6, 26, 36 and 4 cycles (75), the best 3, 6,
24, 36 and 4 (73). The specification's table had 4, 8, 25, 38 and 4 (79), set before the finder
changed; the table now gives the measured split.

The top again
-------------

The RTL change asks for a new layout of the top, together with the finder's, so ``make
top-final`` ran from synthesis in the main build at commit ``6fb3de4``, with r48's settings (north
strip kept free, target density 0.78), eight threads.

=====================  ========  =================================================================
stage                  time      result
=====================  ========  =================================================================
synthesis              37 s      62,449 cells (61,241 for the finder alone, r48)
placement              about 6 min  0.743 m legalized; ``func`` -18.3 ps, TNS -71.2 ps (r48: -21.1 ps, -91.4 ps)
clock tree, 10 ps      failed    the hold repair at a 10 ps margin inserted 6,044 buffers for 3,606 endpoints (r48: 5,202 for 2,216), and the legalizer left more than 1,000 unplaced (DPL-0036)
clock tree, 0 ps       failed    at a 0 ps margin it inserted 4,195, and 828 could not be placed within its reach of 500 sites and 100 rows (DPL-0036)
=====================  ========  =================================================================

Where the 828 buffers were meant to go was not read: the failing stage writes no database, and a
repair session stopped before legalization was not run. A trial of the tree stage on the same
netlist placed at 0.70 (the flow's ``cts.tcl`` at a 0 ps margin, four threads, through a wrapper
in the scratch area, then the global route probe's flow form) placed every one of its 2,562 hold
buffers and read setup -64.0 ps (flow mode, TNS -1.09 ns) and hold -0.6 ps at FF; the probe's
overflow on its result was 37,070, against 36,106 on the placed database (0.779 m) and 18,400 for
r48's placement at 0.78. The flow now places the top at 0.70 with the tree stage's hold margin at
0 ps (``flow/levels/efex_top.tcl``), the only setting seen to complete the tree stage on the
present RTL; its route has not run.

What was not run: the route, finish, the six ECO stages and sign-off of the present RTL's top,
its hand-off views and the own scripts on it. The partition is unchanged and was not rebuilt.
