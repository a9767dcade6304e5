r32 and r33: the sixth pass, guides routed round the partitions
=================================================================

The fifth pass (``r31``) left 2,456 router markers after four iterations, 1,520 of them over the
partitions, where the partitions own M1 to M6: 58 nets kept guides there after the north-south
runs had moved to M7, and with them the wires that shorted to the partitions' obstructions.
This pass routes those nets again around the partitions, or across them on M7, before the
detailed route, and reruns the top's route and ECO on ``r31``'s placement and clock tree. The
partition is unchanged (``r23``, 8_eco).

Where the markers were
----------------------

Read from ``r31``'s marker list (``5_route_drc.rpt``) and its nets' pins:

* The densest 5 um tile of the 40 um tile that held 864 markers lies 5 to 10 um inside
  ``u_scorer0``'s north-east corner (302 markers, shorts and end-of-line keep-outs on M2 to M6).
  Its nets run between the channel between the lower partitions and the channel below the
  spine, and the global router had cut the partition's corner: ``_49523_`` from
  (107.4, 93.2) to (74.6, 111.8), the isolation clamps' inputs of ``boundary[0]``, and the
  formatter queue 1 scan links (``_07181_``, ``_07178_``) from (130.4, 111.5) to (111.7, 95.3).
* A scan link from a gather engine flop in the channel below the spine to a formatter queue 0
  flop in the south strip (``_06801_``), placement buffers of the control registers between the
  south strip and the partitions' pins (``net21512``), and a clock net from a level-7 buffer at
  (92.0, 111.2) to leaf buffers in the south strip (``clknet_7_6__leaf_clk``) cross
  ``u_scorer0`` with a turn over it.
* The guide census of the earlier records counted outlines 0.27 um taller than the partition's
  (its LEF is 95.85 um high); with the true outlines ``r31``'s mended guides held 58 nets over
  the partitions (50 east to west), against the record's 62 (54).

The global router's congestion report shows the same: of its 25,204 overflow, 15,133 is on M3,
most of it in gcells over the partitions where M3 has no capacity at all, while M7 was 11% used.

The mender's second step
------------------------

``flow/scripts/mend_guides.py`` keeps its first step (straight north-south runs to M7) and adds a
second: every net that still has a guide on M1 to M6 in a gcell whose centre lies inside an
outline, other than the gcells of the partition's pins (``route.tcl`` writes their shapes),
loses those guides, and the pieces left are joined by a maze route on the gcell grid. The
route may cross an outline only north to south, and each gcell costs more the more guides
already cover it. The routing stage and the top's ECO both call it
(``flow/scripts/mend_guides.tcl``). Its unit test has cases for a turn over an outline, a run
inside an edge, a net to a partition pin, and a net from west of an outline to east of it,
which fails with the east-west ban taken out.

On ``r31``'s own guides it changed 772 nets (64 moved to M7, 708 routed again, none without a
path) and left no guide on M1 to M6 over a partition. Every changed net stays one connected
piece and keeps its pin gcells. Guides over each layer's tracks, summed over the gcells
(M4 to M7; the counts on M2 and M3 include pin access and are not read):

======================================  ======  ======  =====  =====
guides                                  M4      M5      M6     M7
======================================  ======  ======  =====  =====
router's own (r31)                      16,182  4,370   7,021  99
new runs on M4 and M5 (r32)             17,670  17,075  6,957  637
new runs on the less used layer (r33)   16,088  6,006   8,189  1,632
======================================  ======  ======  =====  =====

r32 (stopped)
-------------

``r32`` ran ``r31``'s route stage again with the first form of the second step, in which every new
run went on M4 east to west and M5 north to south. Placement and clock tree are ``r31``'s: their
stages' inputs had not changed, and the runs repeat exactly at eight threads (its global route
gave the same 25,204 of overflow). Its detailed router ended iteration 0 with more violations
than ``r31``'s, the rise on M4 and M5::

    iteration 0     r31       r32
    violations      64,378    96,403
    M4 eolKeepOut   3,066     18,942
    M4 Short        3,226     7,151
    V4 CutSpcTbl    1,620     6,453
    M5 Short        2,348     4,992

The run was stopped in its iteration 1. The mender now puts each new run on the layer of two
(M4 or M6, M5 or M7) that has fewer guides over its tracks along the run, which gave the third
row of the table above.

The top's ECO on r31 (stopped)
------------------------------

``make top-eco`` was started again on ``r31``'s finish stage at the start of this pass. Its
repairs gave the figures of the fifth pass again (setup -40.8 ps, hold +5.0 ps, 894 cells
changed, 1,813 nets to route again), and it was stopped in its first detailed-route attempt, at
27.8 GB, to leave the memory to ``r32``'s route.

Detailed route and finish (r33)
-------------------------------

``r33`` is ``make top-final`` on ``r31``'s placement and tree with the mender of commit ``b1ad545``
(each new run on the less used layer), at eight threads. Its global route is ``r31``'s; the
mender changed 772 nets (64 to M7, 708 routed again) and left none over a partition. The
detailed router ran iterations 0 to 3 in 113 minutes, at most 28.9 GB::

    iteration   violations   r31
    0           46,931       64,378
    1            8,760       10,674
    2            7,250        8,455
    3            1,073        2,456

Of the 1,073 markers, 88 lie over a partition (1,520 at ``r31``), and 468 in the 40 um tile where
the channel between the lower partitions meets the channel below the spine (864). 323 are
shorts, 215 of them with a supply net (VDD_AO 121, VSS 94 among the markers' sources), and
381 end-of-line keep-outs; by layer M4 237, M2 229, M3 226, M6 218.

=============================  ===================  ===================
figure (finish stage)          r31                  r33
=============================  ===================  ===================
setup at SS, flow mode         -231.8 / -20.2 ns    -78.2 / -11.4 ns
hold at FF, flow mode          -86.9 / -2.96 ns     -34.0 / -2.08 ns
router markers                 2,456                1,073
markers over the partitions    1,520                88
=============================  ===================  ===================

With no wire over a partition on a layer that it owns, the nets that had cut the partitions'
corners run in the channels, and the gather engines' read request through the banks' grant,
which set ``r31``'s worst path, is no longer among the worst. The worst path is now the link beat
count (``u_ingest.link_beat``) into the halo transmitter's entries (``u_halo_tx.entry_q``),
-78.2 ps, through two placement buffers of 130.7 and 78.4 ps with 16.5 and 20 fF of wire.

The top's ECO on r33 (stopped)
------------------------------

``make top-eco`` ran on ``r33``'s finish stage from commit ``b1ad545``, at eight threads. Its
repairs, in its own session on the finish stage's extracted parasitics::

    6_final: setup slow -78.2 ps (tns -11380.8), hold fast -34.0 ps (tns -2079.1)
    3 of 56 port-register clock branches moved
    976 port registers, 11 more than 37.6 ps off the mean at SS, 10 moved
    [INFO RSZ-0038] Inserted 104 buffers in 83 nets.
    after setup repair: setup slow -8.0 ps (tns -8.0), hold fast -34.0 ps (tns -2229.2)
    [INFO RSZ-0032] Inserted 488 hold buffers.
    after hold repair: setup slow -8.0 ps (tns -8.0), hold fast 5.0 ps (tns 0.0)
    758 cells changed, 1535 nets to route again

The port registers that moved are the halo sum registers (``u_ingest.sums``, 89 to 91 ps after the
mean at SS) and two halo transmitter entries; the estimate puts the sums' new nets still about
60 ps late, since every tree net within 25 um of them is late. The incremental global route
then spent 19 minutes in congestion iterations and took the non-default rule off two trunk
clock nets; the mender routed 169 nets again round the partitions. The detailed route:

* attempt 1 stopped in iteration 0 on DRT-1231, at the scan input of an untouched flop
  (``bank[1].u_bank.wr_data[51]``), and its net's wire was removed;
* attempt 2 ended iteration 0 with 33,623 violations and iteration 1 with 15,862 (the finish
  stage had 1,073), at 31.4 GB, and stopped in iteration 2 on DRT-1231 at another untouched
  flop (``u_ingest.g_bank[3].u_queue.entry_above[185]``, pin D).

The run was stopped there, since a third attempt starts again from iteration 0 (about an hour
with its iterations) and a whole sign-off run had still to follow. No ECO database of ``r33``
exists. Two causes stand: every retry routes the whole top again from iteration 0, and the
ECO's three iterations give back far more violations than the routing stage's four left, so
the routed ECO, as built, cannot end nearer sign-off than its finish stage. Its incremental
global route now keeps the routing stage's congestion settings (commit ``bdfc177``): a copy of
the same session ended it in about a minute, with 66 nets mended.

Sign-off of the finish stage (r33f)
-----------------------------------

The top's sign-off ran on ``r33``'s finish stage with a copy of ``signoff/efex_top.toml`` whose
``[files]`` name ``build/efex_top/6_final.odb`` and ``6_final.gds`` in place of the ECO's, at
eight jobs, from commit ``bdfc177`` in a separate checkout (so its ``lock`` check found no
locked limits beside it and was not applicable; CI runs ``lock`` on the main checkout). The
copy was not committed. The whole run took 50 minutes.

===========================  ===========================  ===========================
check                        r31                          r33
===========================  ===========================  ===========================
setup at SS, ``func``        -231.8 ps, 596 endpoints     -79.9 ps, 544 endpoints
hold at FF                   -86.9 ps, 270 endpoints      -34.0 ps, 264 endpoints
scan output setup            -15.7 ps (``scan_out[39]``)  -18.4 ps (``scan_out[39]``)
slew at SS                   100 pins, worst 0.549 ns     124 pins, worst 0.500 ns
LVS shorts                   88                           88
routing rule markers         2,678                        1,073
deck markers                 154 in 17 rules              107 in 11 rules
IR drop, worst               VSS 1.75% (VDD_AO 1.34%)     VSS 1.75% (VDD_AO 1.34%)
port-register skew at SS     89.2 ps, 12 of 907 over      91.5 ps, 8 of 907 over
clock slew at TT             140.5 ps, 1 pin              137.8 ps, 1 pin
===========================  ===========================  ===========================

The whole run ends::

    SIGNOFF FAIL efex_top_r33_finish (not signed off): 22 passed; failed: routing, drc, lvs,
    slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The worst setup path is now a halo input against its port budget (``halo_in_data[49]`` into
``u_ingest.halo_data_q[49]``), whose register's branch stands a lead ahead of the mean; the
worst hold misses are the halo sum registers' inputs at FF. The deck's markers lie mostly in
the channel junction below the spine (M4 bends and spacing at about (116 to 121, 110 to 117)).
Of the project's own scripts on this database: scan shift (41 chains, 22,479 flops), the reset
and isolation simulations, the isolation clamp case, the SLVT share (2.89%) and the IR budget
(worst sum 1.95%, VSS at ``u_scorer3``) pass; flat timing (-78.22 ps, -33.97 ps) and the clock
report (323.3 ps) fail. The IR pictures in ``doc/figures`` are drawn from this run's maps.

What is left
------------

* Routing: the channel junction below the spine (468 markers, most deck markers), where the
  formatter's inputs, the partitions' result pins and the buses to the south strip meet; the
  formatter belongs beside the spine and the partitions' pins.
* The ECO's route: the repairs (-8.0 ps, +5.0 ps) reach sign-off only through a route that ends
  at least as clean as the routing stage's. Either the repairs move before the detailed route,
  on the global routes, or the ECO's route runs the routing stage's iterations and continues
  past DRT-1231 instead of starting again.
* Clocks: the halo sum registers need a branch of their own near the mean, as the port-register
  groups have.
