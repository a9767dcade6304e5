r27 to r31: the fifth pass, a keep-out, mended guides and the top's ECO
=======================================================================

The fourth pass (``r25``) ended with setup -113.3 ps at SS from ``seed_thr`` through the seed
finder's comparators, 170 nets over the partitions (112 east to west) and 5,213 router markers,
4,371 of them over the partitions. This pass changes the seed finder, keeps the channel between
the upper partitions free of cells, moves the north-south guides over the partitions onto M7,
and adds a scripted ECO on the routed top. The partition is unchanged (``r23``, 8_eco).

The partition
-------------

The partition's bench reads the top's RTL around it, so the partition was signed off again on
the changed seed finder, at commit ``d346062``, on its unchanged layout (``r23``, 8_eco)::

    SIGNOFF PASS efex_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's IR budget script ran on ``r25``'s sign-off maps and the partition's: the worst sum at
a partition's pins is VSS at ``u_scorer3``, 1.75% at the top and 0.20% in the partition, 1.95%
against 2.4%; VDD_SC is worst at ``u_scorer2``, 1.36% and 0.17%. The IR pictures in
``doc/figures`` are of those maps (``r25`` at commit ``5a2e963``, ``r23`` at ``45c9375``).

RTL
---

Two changes, each citing ``r25``'s sign-off (specification, section RTL freeze):

* The seed finder makes each row's ``SEED_THR`` test and its comparisons along the row as the
  row moves into the compare stage, and keeps them in registers. ``seed_thr`` had reached the
  masks through its buffer tree and a 12-bit comparator (-113.3 ps on 428 endpoints). A
  ``SEED_THR`` write now takes effect one cycle earlier; nothing else moves.
* The gather engines' queue of second halves is one register vector instead of an array, which
  sign-off's RTL reader had named otherwise than synthesis (528 registers in ``rtl``).

The top's function group (lock, design, bench, mutants, coverage) passes on the changed RTL, at
commit ``3695140``; the six mutant survivors are the ones the verification plan lists.

Placement trials (r27 to r30)
-----------------------------

Each trial ran floorplan, grid and placement on the new synthesis and the partition's 8_eco
views at four threads, then the default global router on the placed database (the flow's layer
adjustments, two congestion iterations, congestion allowed). Crossings are counted from the
guides as in ``r23_fourth_pass``: nets with a guide on M1 to M6 more than 4 um inside a
partition, east to west if any such guide is on a horizontal layer. The placed WNS is in
``func`` with placement parasitics.

====  ==================================  ===============  ========  ====================  =============
run   strips kept free of cells           placed WNS/TNS   overflow  nets over partitions  after mending
====  ==================================  ===============  ========  ====================  =============
r29   none                                -25.9 / -115 ps  29,790    178 (82 E-W)          85 (82 E-W)
r30   channel between upper partitions    -50.7 / -375 ps  24,792    124 (39 E-W)          40 (39 E-W)
r27   that channel, east strip, north     -19.7 / -56 ps   26,540    235 (172 E-W)         not run
r28   that channel, both strips, north    -30.9 / -465 ps  26,960    222 (195 E-W)         not run
====  ==================================  ===============  ========  ====================  =============

With the seed finder changed, placement misses by 20 to 51 ps in ``func`` instead of 94.1 ps.
Keeping the side and north strips free as well moved their logic (the sum arrays, the halo
transmitter) into the lower strips, and the nets between the channel below the spine and the
channel between the lower partitions then crossed the lower partitions (96 of ``r27``'s 172).
With only the upper channel kept free (``r30``), the write queues' cells that had stood there
(378 in ``r25``) went into the band, most to its east end, and the rest of that channel's logic
to the east and north strips (cell area there 446 and 445 um2, against 295 and 258 in ``r25``).
39 nets still cross east to west: 17 between the channel below the spine and
the south strip, 10 between that channel and the one between the lower partitions, the rest
single nets. ``r30``'s worst placed path (``bank[0].u_bank.rd_bank[2]``, -50.7 ps) is one
endpoint; the next are the formatter's score registers at -19.6 ps.

The first trials stopped in legalization (DPL-0033): the tap and end cap cells under a hard
blockage count as outside every row (1,692, then 10 on a row whose top edge crossed the
keep-out). The grid stage now removes every row that reaches into a keep-out, with its taps.

Guides over the partitions
--------------------------

The default router's layer assignment puts vertical runs over the partitions on M3 and M5,
which the partitions own, and leaves M7 there at 12% use. ``flow/scripts/mend_guides.py`` moves
every run that enters a partition on one side and leaves on the other to M7 over it, and stacks
guides from the run's layer to M7 in the gcell at each edge; a net with a horizontal guide, a
turn or a stack inside an outline keeps its guides. On ``r25``'s guides it moved 49 nets and left
121 over the partitions (112 east to west); on ``r30``'s it moved 84 and left 40. The router's
own guides stay in ``5_route_grt.guide``. Its unit test (``tests/test_mend_guides.py``) runs in
``make ci`` and includes a failing input.

The top (r31)
-------------

``r31`` is the full run of ``r30``'s settings through ``make top-final top-eco`` at eight
threads, from commit ``d346062``. Its placement came out the same as ``r30``'s.

=============================  ===================  ===================
figure                         r25                  r31
=============================  ===================  ===================
placed ``func`` WNS / TNS      -94.1 / -0.77 ns     -50.7 / -0.37 ns
tree, flow setup WNS / TNS     -63.9 / -1.75 ns     -64.0 / -1.75 ns
tree, ``func`` WNS / TNS (1)   n/a                  -45.8 / -0.80 ns
tree, hold at FF (flow)        +6.9 ps              +7.9 ps
cells after the tree           83,696               82,711
global route overflow          27,463               25,204
global route setup / hold (2)  -150.7 / -58.0 ps    -98.7 / -41.7 ps
nets over partitions (3)       170 (112 E-W)        126 (54 E-W), 62 (54 E-W) mended
=============================  ===================  ===================

(1) The clock-tree database timed in ``func`` with placement parasitics and the stage's clock
wire setting (M5); its worst endpoints are the halo input registers. (2) Flow mode, on
global-route parasitics. (3) From the router's own guides and from the mended guides that the
detailed router reads; the mender moved 64 nets to M7 over the partitions.

The top's ECO
-------------

``flow/scripts/eco_top.tcl`` (``make top-eco``, stage ``7_eco``) repairs the routed top on the
extracted parasitics of its finish stage. It was tried on a copy of ``r25``'s database up to
legalization (no route), which showed its order and its limit:

* Hold repair ahead of setup repair and after it gave the same result: 2,108 and 2,110 hold
  buffers, hold at FF from -60.5 ps to -31.8 ps (TNS -12.5 ns to -0.60 ns), and RSZ-0064 on the
  rest; setup repair took setup at SS from -113.3 ps to -39.9 ps (old seed finder). The stage
  repairs setup first.
* Every endpoint left is a halo input register (``u_ingest.halo_data_q``). Their group's clock
  buffer (``port_registers_41``) took its input from a tree net 200 um away, which the tree
  stage chose when no net within 25 um came within 15 ps of the target. Routed, that unbuffered
  wire made the buffer and wire 149 ps, and the group came 115 ps after the reference register
  at FF. A wire's delay does not scale with the corner as the tree's buffers do, so the same
  group stands nearer the mean at SS, where the halo inputs' setup is short as well (-45.8 ps
  at ``r31``'s tree on placement parasitics); the hold repair stops there (RSZ-0064). The
  stage moves each port-register group whose sinks arrive more than 15 ps off target at SS to a
  near tree net that brings them at least 10 ps nearer; on ``r25`` that moved 6 of 56 groups,
  and not this one, whose near nets all arrive late. The cause lies in the tree stage, which
  should buffer a long branch or balance the edge registers on a trunk of their own.

Detailed route and finish (r31)
-------------------------------

The detailed router ran iterations 0 to 3 on the mended guides, at eight threads, in 91 minutes
and at most 29.4 GB::

    iteration   violations   r25
    0           64,378       95,345
    1           10,674       19,950
    2            8,455       12,504
    3            2,456        5,213

Of the 2,456 markers, 1,520 lie over a partition (4,371 at ``r25``) and 936 in the channels
(842). 1,124 are shorts and 669 end-of-line keep-outs; by layer, 990 are on M6. One 40 um tile
holds 864 of them: the channel between the lower partitions where it meets the channel below
the spine, where the formatter's inputs from the partitions and the buses to the south strip
cross, and the wires that cut its corners over the partitions on M6.

The finish stage gives setup -231.8 ps at SS and hold -86.9 ps at FF, in the flow mode and in
``func`` alike. The worst path runs from a gather engine's room register through its read
request, the bank's round-robin grant and the read address mux into ``bank[0]``'s read
registers, across the spine. Its launch clock arrives 70 ps after its capture clock, and with
its routed wires it lost 181 ps against its placed slack (-50.7 ps, ideal clocks).

The top's ECO on r31
--------------------

On ``r31``'s finish stage the ECO moved 3 of 56 port-register clock branches (their sinks were
15 to 16 ps late at SS), and its repairs gave::

    6_final: setup slow -231.8 ps (tns -20235.4), hold fast -86.9 ps (tns -2960.5)
    after setup repair: setup slow -40.8 ps (tns -95.6), hold fast -86.9 ps (tns -2999.3)
    [INFO RSZ-0032] Inserted 566 hold buffers.
    after hold repair: setup slow -40.8 ps (tns -95.6), hold fast 5.0 ps (tns 0.0)

894 cells changed. Its first detailed route stopped after 15 minutes on DRT-1231, a pin without
an access point: the scan enable of ``bank[0].u_bank.u_ram.wdata[107]``, an untouched flop
beside new cells. A second run also removed the wires of every net of the cells within 1 um of
a changed one (21,258 nets to route in all) and stopped on the same pin after 50 minutes, so
the wires were not the cause. Its retry did not start either, since the error's text reaches
the script only through the log. The third run (commit ``561d69a``) padded each new and resized
cell by one site on either side while it was legalized, routed again only the 1,813 nets whose
pins changed, and read the log of the failed route for the pin: its first route stopped on the
same pin, and the second, with that pin's net's wire removed, passed it and ended iteration 0
with 30,444 violations. That run was stopped in its iteration 1, since its route and a
whole sign-off run after it would not both have ended within the session; the sign-off ran on
the finish stage instead (below). The ECO's repairs are therefore figures of its own session on
the finish stage's parasitics, and no routed ECO database of ``r31`` exists.

Sign-off of the finish stage (r31f)
-----------------------------------

The top's sign-off ran on ``r31``'s finish stage with a copy of ``signoff/efex_top.toml`` whose
``[files]`` name ``build/efex_top/6_final.odb`` and ``6_final.gds`` in place of the ECO's, at
eight jobs, from commit ``552ec02``; the copy was not committed. A first attempt at four jobs beside the ECO's route was stopped after
17 checks when the machine ran short of memory; the whole run was started again alone.

===========================  ===========================  ===========================
check                        r25                          r31
===========================  ===========================  ===========================
setup at SS, ``func``        -113.3 ps, 428 endpoints     -231.8 ps, 596 endpoints
hold at FF                   -60.5 ps, 828 endpoints      -86.9 ps, 270 endpoints
scan output setup            -12.6 ps (``scan_out[28]``)  -15.7 ps (``scan_out[39]``)
slew at SS                   181 pins, worst 0.479 ns     100 pins, worst 0.549 ns
LVS shorts                   75                           88
routing rule markers         6,253                        2,678
deck markers                 213 in 19 rules              154 in 17 rules
``rtl``                      528 registers differ         passes
``macros``                   first-ECO LEF                passes
IR drop, worst               VSS 1.75%                    VSS 1.75% (VDD_AO 1.34%)
port-register skew at SS     85.6 ps, 98 of 907 over      89.2 ps, 12 of 907 over
clock slew at TT             189.5 ps, 2 pins             140.5 ps, 1 pin
===========================  ===========================  ===========================

The whole run ends::

    SIGNOFF FAIL efex_top_r31_finish (not signed off): 23 passed; failed: routing, drc, lvs,
    slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

``goals`` (the die area of 72,783 um2 against the locked 72,903) and ``levels`` (the partition's
current report) pass in it; ``record`` errs, since the copy's name has no recorded run.
The setup misses are the read request from the gather engines through the banks' grant, and
the worst hold misses lie in formatter queue 1 (its scan inputs and data registers). Of the
project's own scripts on this database: scan shift (41 chains, 22,479 flops, and the
partition's four), both reset simulations, the isolation simulation and its clamp case, and
the SLVT share (2.89% and 1.22%) pass; the IR budget passes with a worst sum of 1.95% (VSS at
``u_scorer3``); flat timing (-231.81 ps, -86.90 ps) and both clock reports (top 322.0 ps,
partition 165.2 ps) fail.
