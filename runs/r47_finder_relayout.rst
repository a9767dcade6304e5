r47: the seed finder's window scan, and the top laid out again
===============================================================

The machine was replaced, so every database was built again from the committed files. The
partition ran first (``make scorer-eco scorer-eco-views`` at commit ``84e8cc9``, 22:08 to 23:22,
route 2,425 s) and its sign-off gives what r23 gave: SIGNOFF PASS with 29 checks, 17,125
synthesized cells, setup +9.0 ps at SS and hold +5.2 ps at FF. Its rerouting ECO holds 21,249
cells, 1,248 taps beside them, fill and decap cells aside (counted on ``8_eco.odb``).

Latency over legal input
------------------------

The bench's ``latency`` run used to send aligned crossings 150 cycles apart and read 79 cycles.
It now sends a lone seed at each of the 64 positions, with the streams aligned, with the halo 8
cycles late and with the link 8 cycles late (the late stream's idle cycles after its beat 0, so
that its last beat comes just before the next crossing's), and three blank crossings behind it at
full rate at each skew from -8 to +8: 2,240 cases. On the finder of release 1.0 it fails::

    latency, halo 8 cycles late: 1088 cases, 131 over 100, worst 118 at eta 3 phi 2, then skew 2
    latency, link 8 cycles late: 1088 cases, worst 101 at eta 0 phi 3, then skew -4
    latency, aligned streams: 64 cases, worst 90

The cause is the unit of readiness. The finder scanned a region row only when grid rows
``p - 1`` to ``p + 1`` were complete on both streams, so a seed whose window holds region towers
only still waited for the halo beat of its row's edge towers, and a seed in the west half of a
row for the link beat of the east half. The window's reads then met the next crossing's tower
writes, which take a bank ahead of a read.

The finder now decides each tower once its own window has arrived (specification, Seed finder):
each cycle it chooses the first region row with complete, undecided towers, fetches that row's
three grid rows, and compares the chosen towers in the next cycle.

======================================================  ===========  ====================
finder                                                  latency run  commit
======================================================  ===========  ====================
release 1.0: whole rows, counts four cycles late        118          ``84e8cc9``
window scan, counts four cycles late                    103          ``58b5a2d``
window scan, a beat counted one cycle after its queue   99           ``df51a2a``
same, select path restructured (equal registers)        99           ``da07ba3``
======================================================  ===========  ====================

The second step rests on the bank's arbitration: a bank grants a read only while its write queue
is empty, and a beat's towers enter their queues in the cycle that it is counted, so a window
chosen one cycle later is written before it is read. With the window scan a crossing's seeds no
longer leave in raster order, and the bench's order check, which had assumed it, failed the
``workload`` run; it now checks what the specification's dispatch rules imply (verification
notes, TOB order). The seed interval of the workload moved from 8.01 to 7.94 cycles. A new
survivor of the mutant check, the kill of a window compared one cycle after its array reopens,
is caught by a sweep added to the ``skew`` run (mutants 29 of 30, control logic 15 of 20).

The top again
-------------

``make top-final`` ran three times in the main build, each from synthesis:

* The first form (``58b5a2d``) reached the clock tree: setup -304.9 ps at SS after its repairs
  (TNS -3.7 ns, flow mode), the worst from engine 3's tower totals into the formatter's window
  ET register. It was stopped in its route, since its finder missed the latency limit.
* The second (``df51a2a``) was read at placement (placement parasitics, ``func``): WNS -435.8 ps
  and 1,690 failing endpoints, 516 of them in the finder. Its own worst path ran 22 cells from
  ``u_ingest.opened[0]`` through the scan's done test, the 64-bit candidate gate, the priority
  pick and the column shift into ``decided_q`` (-382.3 ps); the halo transmitter (639 endpoints,
  -364.0 ps), the write queues and the TOB port failed with it, as the placer spread the
  ingest logic. It was stopped in its clock tree.
* The third (``da07ba3``) keeps the same registers (Yosys ``equiv_simple -seq 2`` and
  ``equiv_induct -seq 4`` against the second prove every register and output equal). The chosen
  seeds go into ``decided_q`` in place, with no shift, and the scan's open test gates only the
  select. At placement it reads WNS -71.0 ps in ``func`` on 42 endpoints (release 1.0's
  placement r31: -50.7 ps), the worst still engine 3 into the window ET register; the finder's
  worst is -1.0 ps. The top synthesizes to 61,229 cells (58,005 among the recorded figures of
  release 1.0).

Its clock tree stage (1,415 s) ends, after the tree's repairs, at setup -44.9 ps at SS (TNS
-0.40 ns, flow mode, placement parasitics) and hold +8.8 ps at FF, with 4,905 hold buffers, where
release 1.0's (r31) read -45.8 ps and +7.9 ps. The worst path runs from bank 0's read register
into engine 1's room flag, then engine 3 into the window ET register (-32.7 ps).

Its route stage's global route ends with 75,767 overflow after the two extra iterations
(release 1.0's r33: 25,204), and the guide mender moved 53 runs to M7 over the partitions and
routed 1,334 nets again round them (r33: 64 and 708)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          4185391       1941723           46.39%            22 / 19 / 75767

The congestion report lists its first 20,000 cells only (28,603 of the overflow), so its sums by
region (``flow/trials/congestion_regions.py``, partition boxes read from the tree stage) are a
part: 20,021 over the partitions, 5,800 in the spine band (r33's whole report: 6,122), 1,554 in
the south strip, 1,228 in the east strip and 275 in the channel mouth. The 20 um tiles with the
most overflow lie in the south-east corner (x 160 to 220 um, y 0 to 60 um, up to 1,615 each).
That square holds 3,772 cells on the tree stage, 334 of them named in the halo transmitter and
261 in the formatter's queues: the transmitter's FIFO is spread along the whole east strip
(its cells' mean at x = 209.5 um, from y = 2 to 325 um) and meets the TOB side of the
formatter there. The detailed route's iteration 0 left 135,816 violations (r33: 46,931)::

    [INFO DRT-0199]   Number of violations = 135816.
    [INFO DRT-0199]   Number of violations = 61869.

Iteration 1 left 61,869 (r33: 8,760), seven times release 1.0's, so this route cannot close in
the route stage's four iterations and its ECOs. The stage was stopped in its iteration 2, since
a route of this placement is not worth finishing.

What was not run
----------------

The top's six ECO stages, its sign-off, the hand-off views and the own scripts have not run on
the present RTL. The partition's sign-off ran at ``58b5a2d`` (SIGNOFF PASS), at ``f7d2b5d``,
where its record check failed on the recorded latency figure (99 against 79), and, with the
figures recorded again, at ``c821f80``: SIGNOFF PASS with 29 checks.
