r34 and the top's ECO on r33: the seventh pass
==============================================

The sixth pass left the top's finish stage (``r33``) with 1,073 router markers, setup -78.2 ps
and hold -34.0 ps, and the top's ECO could not finish its route: each DRT-1231 began the whole
route again, and its two iterations gave back 15,862 violations. This pass makes the ECO's
route the top's last full route, and tries at placement and clock tree what the markers and
the port-register misses of ``r33``'s sign-off ask for. The partition is unchanged (``r23``,
8_eco).

The top's ECO on r33
--------------------

Read from ``r33``'s ECO log (commit ``b1ad545``): with the wires of its 1,535 changed nets
removed, the router in a new session still routed the whole top again. Its iteration 0 ran as
long as the routing stage's and ended with 33,623 violations (the routing stage: 46,931), and
both DRT-1231 stops were at pins of untouched flops beside new cells, whose wires it had kept.
So the ECO now removes every signal wire and routes from the guides, and runs to iteration 15
(``flow/scripts/eco_top.tcl``, ``flow/levels/efex_top.tcl``, commit ``e9ab33c``), since it is
the top's last route and the later iterations work only where markers remain.

A first form (commit ``871d87a``) removed the wires of every cell within four sites of an edit.
It took the fill that the ECO removes before its repairs for removed cells, routed 69,672 nets
of their neighbours again, and was stopped in its iteration 0; its repairs were those of the
sixth pass (setup -8.0 ps, hold +5.0 ps).

The second form ran on ``r33``'s finish stage at eight threads (``make top-eco`` in a separate
checkout of ``e9ab33c`` on ``r33``'s databases; every script change after it up to ``b593004``
is a no-op for this stage, and the mender's fix gives ``r33``'s guides again byte for byte). Its
repairs were the sixth pass's (488 hold buffers, 758 cells changed), the mender routed 66 nets
again round the partitions, and the router ran sixteen iterations in 3 h 50 min, at up to
31.1 GB:

==========  =========  =======  =========  ==========  =========  =======  =========
iteration   markers    time     iteration  markers     time       iter.    markers
==========  =========  =======  =========  ==========  =========  =======  =========
0           48,528     28 min   6          677         4 min      11       473
1           9,268      33 min   7          646         3 min      12       451
2           7,419      22 min   8          627         6 min      13       432
3           1,210      12 min   9          623         7 min      14       422
4           804        6 min    10         486         15 min     15       422
5           692        4 min
==========  =========  =======  =========  ==========  =========  =======  =========

Iterations 11 to 15 took 18, 13, 13, 19 and 28 minutes. The whole stage took 4 h 3 min
(``logs/runtime.txt``). Its own timing on its extracted parasitics::

    7_eco: setup slow -112.6 ps (tns -1594.9), hold fast -3.3 ps (tns -6.8)
    detailed route leaves 422 markers

Against the finish stage (-78.2 ps, TNS -11,381 ps, hold -34.0 ps, 1,073 markers) the hold
misses and most of the setup total are gone, but the worst setup path is worse: a link word's
24-level parity cone, ``u_ingest.link_data_q[2]`` into ``u_ingest.g_bank[1].u_queue.
link_entry[112]``, whose repair was judged on the finish stage's wires, which the whole new
route does not keep. Of the 422 markers, 373 lie in the 20 um square at the mouth of the
channel between the lower partitions (100-120, 100-120 um), 15 over the partitions and 31 with
a supply net; shorts 152, end-of-line keep-outs 148, spacing 56, on M4 (139), M2 (112) and M3
(91). In ``r33``'s own list the markers of that square lie along the partitions' inner edges:
165 of them within 0.5 um of x = 105 (``u_scorer0``'s east edge at 105.04 um) and 286 between
x = 119 and 122 (``u_scorer1``'s obstruction begins at 119.18 um), at y 110 to 113, just north
of the partitions' north edges (110.01 um).

Sign-off of the ECO (r33e)
--------------------------

``signoff run signoff/efex_top.toml -j 8 --record`` ran from the main checkout at commit
``b593004``, with ``build`` pointing at ``r33``'s databases and their ECO, in 33 minutes::

    SIGNOFF FAIL efex_top (not signed off): 23 passed; failed: record; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``record`` failed only because its pending row no longer had a miss under it (the run wrote the
top's figures to ``runs/signoff.csv``); the row is removed. Against the finish stage's sign-off:

===============================  ======================================  ======================================
check                            finish stage (r33f)                     ECO (r33e)
===============================  ======================================  ======================================
routing                          1,073 rule markers                      425 rule markers, 140 shorts
drc                              107 markers in 11 rules                 19 markers in 4 rules
lvs                              88 shorts                               25 shorts
setup at SS                      -79.9 ps, 544 endpoints                 -114.8 ps, 135 endpoints, 2.41 ns
output setup                     -18.4 ps (``scan_out[39]``)             -26.0 ps (``scan_out[39]``)
hold at FF                       -34.0 ps, 264 endpoints                 -1.4 ps, 5 endpoints
port-register skew at SS         91.5 ps, 8 of 907 over                  66.8 ps, 8 of 907 over
clock slew at TT                 137.8 ps, one flop                      138.7 ps, the same flop
slew at SS                       124 pins, worst 0.500 ns                37 pins, worst 0.461 ns
IR (VDD_AO, VDD_SC, VSS)         1.34%, 1.36%, 1.75%                     1.33%, 1.36%, 1.75%
===============================  ======================================  ======================================

The worst setup endpoint is now a scan input into its chain's first flop (``scan_in[3]`` into
``u_ingest.sums[311]`` SI, against the port budget), then the parity cone above. The slew misses
are the scan enables of formatter queue 1 in the south strip. The project's own scripts on the
ECO's database: scan shift through all 41 chains (22,479 flops, 855 shifts), the reset and
isolation simulations and the isolation case, the SLVT share (3.14%) and the IR budget (worst
sum 1.95%, VSS at ``u_scorer3``) pass; flat timing (setup -112.63 ps, hold -3.87 ps) and the
clock report (323.5 ps) fail.

Placement: the formatter's queues
---------------------------------

``r33``'s markers lie where the channel between the lower partitions meets the spine: 450 of
the 1,073 in the 20 um square (100-120, 100-120 um), most at y 110 to 115 beside the two
partitions' inner corners (M2 to M4; end-of-line keep-outs 188, shorts 126, spacing 76). That
square holds almost no logic (5,656 fill cells). Read from ``r33``'s placement:

* 756 of the formatter's queue cells lie in the south strip (y below 14 um), beside the TOB
  registers at their pins. After global placement (``r34``'s first placement, the same netlist)
  the 993 named queue and control-register cells spread over 152 x 208 um.
* 939 nets cross the line y = 60 um between the lower partitions' edges: 459 from one side of
  the die to the other, 200 local to the channel, 207 in the west strip and 73 in the east.
* The channel itself holds 4,164 cells (650 um2 in 1,149 um2), 369 of them gather engine 0's.

The formatter's queues take the partitions' results and the engines' words; only the arbiter's
60-bit TOB field leaves them for the south edge. Three ways to move them were tried at placement
(``r34``, commits ``e04e19f`` to ``c3186c7``), none of them kept:

=====================================================  =============================================
placement                                              result
=====================================================  =============================================
region of the global placer, spine band across the     GPL-0301: the placer keeps every other cell
die (110.1 to 217.9 um), formatter, engines, control   out of a region, utilization 100.4% outside
region of the global placer, box 62 x 10 um at the     region utilization read as -60.6%, target
foot of the spine (80-142, 110.5-120.5 um)             density adjusted to -0.6; stopped
cells moved into that box after global placement,      repair_design found 1,594 slew misses (122 at
held through an incremental global placement           r33) and inserted 3,646 buffers; DPL-0036 on
                                                       208 of them
TOB registers left free of their pins                  queue cells in the south strip 295 um2 of
                                                       320 (r33: 301); global route overflow 25,298
                                                       (r33: 25,204)
=====================================================  =============================================

The south strip is where the room is: it holds 2,950 um2 of fill below the lower partitions,
and the spine band, with the SRAM columns, 2,717 um2. Moving the queues needs room made in the
band for them, not a pull.

Clock tree: the chains' ends
----------------------------

Sign-off reads as port registers every register on a path from an input or to an output,
which in every mode includes the first and last flop of each scan chain. Eight of them
(``u_ingest.sums``, in the west strip) came 72 to 92 ps after the mean at ``r33f``'s sign-off
against the 47.05 ps allowed, on the general tree. The tree stage now hangs them on
port-register branches as well (``flow/scripts/cts.tcl``): a scan input reaches its chain's
first flop through the port buffer, chain ends more than the branch reach from every edge share
a buffer within a square of that size, and a run of port registers along an edge also ends
where the next lies more than the reach from its first. Three forms ran on ``r33``'s placement (the same netlist and settings), each to its global
route, where a watcher stopped the stage before its detailed route:

* The first (commit ``e04e19f``) hung the AHB clock's chain ends on the core clock's tree too;
  its global route read setup -1,191.6 ps on the AHB registers. Only the core clock's
  registers now join (``clock_source`` walks back through the tree to its port).
* The second (commit ``afd66bf``) missed the worst register of ``r33f``,
  ``u_ingest.sums[1580]``, whose scan input comes through the port buffer and two wire
  buffers: the walk now follows buffers eight deep from an input and cells of at most two
  inputs six deep from an output (commit ``058f901``), and finds 930 registers in 76 branches
  (57 before).
* That form (``r34d``) hung the chain ends a lead of 30 ps ahead of the mean, as the other port
  registers. Against ``r33`` at global route:

  ==============================  ============  ============
  global route                    r33           r34d
  ==============================  ============  ============
  setup at SS (ps), TNS (ns)      -98.7, -5.4   -96.1, -8.5
  hold at FF (ps), TNS (ns)       -41.7, -4.4   -54.6, -7.0
  hold buffers of the tree stage  4,795         5,938
  overflow                        25,204        27,689
  ==============================  ============  ============

  The worst hold misses are the halo sum registers' own inputs (``u_sums.link_write_q`` into
  ``u_ingest.sums``). Its detailed route then stopped at once on DRT-0218 and DRT-0229 for
  ``net15989``: the guide mender's second join had left its first on M4 and run on M6, with no
  M5 between them in that gcell. The mender now stacks each join to the layers of every guide
  so far, and keeps a net's old guides if its new ones would not form one piece; its unit tests
  have both cases, and on ``r34d``'s global route it rerouted 787 nets, none in two pieces
  (commit ``68ad4fc``).

* The last form (``r34e``, commit ``7214755``) hung the chain ends at the mean itself, with no
  lead. Its tree stage took 5,560 hold buffers, and its global route read setup -186.1 ps at SS
  and hold -124.6 ps at FF (TNS -18.5 ns), with 27,512 of overflow.

The halo sum registers came late on the general tree, and their lateness was holding the paths
out of them: clocked at the mean, their outputs reach the next registers up to about 100 ps
earlier. Branches of their own cost more hold repair than their port skew is worth at this
stage, so the tree stage is ``r33``'s again (commit ``b593004``) and the top's ECO, which moves
only the port registers that sit far off the mean and repairs hold after, keeps that job.

Hand-off
--------

``make handoff`` ran at commit ``42b6557`` on the partition's 8_eco and the top's ECO database.
OpenSTA on each level's hand-off netlist, SPEF and SDC gave sign-off's worst setup and hold
slack in all 36 mode and corner pairs (``build/handoff/work/check/summary.txt``), the top's
against run r33e::

    efex_top    func  SS setup hand-off    -114.8 ps  sign-off    -114.8 ps  difference    0.0 ps  same
    efex_top    func  FF hold  hand-off      -1.4 ps  sign-off      -1.4 ps  difference    0.0 ps  same

What is left
------------

* Routing: the markers left are at the channel mouth, against the partitions' inner edges. The
  formatter's queues belong beside the spine, and the band there has to make room for them
  before the placer will put them there.
* Timing: the ECO's repairs are judged on wires that its whole new route replaces. A second
  round of repairs on the new route, with a route of the changed nets only, or the repairs
  moved into the routing stage before its detailed route, would keep them.
* Clocks: the chain ends among the halo sum registers need a cheaper way to the mean than a
  branch each, since their lateness now holds the paths out of them.
* Run time: the ECO takes about four hours, and with it the release run takes longer than a
  working session.
