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

RESULT_ECO

Placement: the formatter's queues
---------------------------------

``r33``'s markers lie where the channel between the lower partitions meets the spine: 450 of
the 1,073 in the 20 um square (100-120, 100-120 um), most at y 110 to 115 beside the two
partitions' inner corners (M2 to M4; end-of-line keep-outs 188, shorts 126, spacing 76). That
square holds almost no logic (5,656 fill cells). Read from ``r33``'s placement:

* 756 of the formatter's queue cells lie in the south strip (y below 14 um), beside the TOB
  registers at their pins; 993 queue and control-register cells spread over 152 x 208 um.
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
where the next lies more than the reach from its first. Only the core clock's registers join:
the first form hung the AHB clock's chain ends on the core clock's tree, and its global route
read setup -1,191.6 ps (commit ``afd66bf`` fixes it).

RESULT_CTS

What is left
------------

RESULT_LEFT
