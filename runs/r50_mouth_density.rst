r50: the present RTL's top routed at 0.70, and the density that the channel mouth asks for
==========================================================================================

The flow at commit ``d03cae8``
------------------------------

``make top-final`` from synthesis in the main build at commit ``e8668b9`` (the flow of
``d03cae8``: target density 0.70, the tree stage's hold margin 0 ps), eight threads, on the
present RTL (the seed finder's window scan and the bank's read-ahead):

=====================  ========  =================================================================
stage                  time      result
=====================  ========  =================================================================
synthesis              53 s      62,449 cells
placement              349 s     0.779 m legalized, flow-mode WNS -273.1 ps (the same database as r49's trial at 0.70)
clock tree             970 s     2,562 hold buffers, all legalized; setup -64.0 ps (flow mode, TNS -1.09 ns), hold -0.6 ps at FF; 86,651 cells, 82.99%
route                  6,780 s   global overflow 37,070 (after the two extra iterations); the guide mender moved 47 nets to M7 and routed 916 again around the partitions; 85,714, 27,943, 24,740 and 15,011 violations after iterations 0 to 3
finish                 230 s     setup -126.7 ps at SS (TNS -17.89 ns), hold -89.1 ps at FF (TNS -25.35 ns), 15,011 markers
=====================  ========  =================================================================

The tree stage repeated r49's trial at four threads exactly. Where the markers are (router
report, 20 um tiles)::

    x 100-120, y 100-120 um   9,780   mouth of the channel between the lower partitions
    x 120-140, y 100-120 um   2,753
    x 100-120, y  80-100 um   1,171   the channel itself, just below
    elsewhere                 1,307   (68 at the west edge, x 0-20 um)

By kind: 5,593 end-of-line keep-outs, 5,369 shorts, 1,529 metal spacings, 1,152 cut spacings and
1,128 end-of-line spacings, on M3 (4,336), M2 (3,438), M4 (2,946), M5 (1,660) and M6 (915).

The west edge, where r48's route had left two thirds of its 12,470 markers beside the link pins,
is clean: at 0.70 the tree stage's hold buffers there spread over 100 um of the edge instead of
the 20 by 30 um box of r48. Instead, 13,704 markers (91%) lie in the 40 um square where the
channel between the lower partitions (x 105 to 117 um) meets the spine band (y 110 to 121 um,
below the banks), the square where release 1.0's first ECO left 258 of its 283 markers and r48
3,658. In 4 um cells they run along the channel from y 92 um up to its mouth and east along
the band to x 132 um. The global route put little overflow in the channel itself, but around it
the overflow lies over the partitions' corners, where they have no capacity: the router had no
room at the mouth and ran those wires over the partitions, and the guide mender then routes them
back around the corners, into the mouth (83 more nets in its 20 um tile).

The cause: density against the south strip
------------------------------------------

The placed databases of r49's 0.78 trial and of this run hold the same netlist. At 0.70 the
south strip (y 0 to 14 um) took 9,217 cells against 7,397 at 0.78, the spine band (between the
partitions and under the banks) 8,371 against 8,876, and the lower channel about the same
(4,117 against 4,453): the lower target leaves less of the spine's logic in the band, and the
placer spreads it into the south strip, whose nets reach the spine only through the channel and
its mouth. r48's sweep had shown the global overflow falling as the density rises (26,441 at
0.70 and 18,400 at 0.78 for the finder alone); the tree stage's hold buffers beside the link and
halo pins set the upper end (r49: 0.78 failed).

Placement trials with the flow's scripts (``flow/trials/placement_trial.sh``, four threads), each
followed by the flow's tree stage and the global route probe's flow form on its result (a
wrapper in the scratch area, not committed). "Mouth box" is the probe's overflow in the box x 96
to 140 um, y 76 to 124 um, partitions' corners included:

=======  ==========  ===========  =========  ==========  ==========================  ==================
density  HPWL (m)    south strip  overflow   mouth box   tree stage                  overflow, mouth box
         placed      cells        placed     placed                                  after the tree
=======  ==========  ===========  =========  ==========  ==========================  ==================
0.70     0.779       9,217        36,106     6,650       2,562 buffers, -64.0 ps     37,070, 5,867
0.72     0.779       9,150        29,099     4,396       3,019 buffers, -57.6 ps     30,579, 3,258
0.74     0.793       8,318        28,621     3,673       3,091 buffers, -30.6 ps     29,356, 2,868
0.76     0.805       7,717        28,743     3,032       5,924 buffers, DPL-0036     n/a
=======  ==========  ===========  =========  ==========  ==========================  ==================

The tree stage's setup is in flow mode, its hold at FF was -0.3 and -1.1 ps at 0.72 and 0.74. At
0.74 the west edge took about 10% more hold buffers than at 0.70 (about 1,800 in x 0 to 20 um,
y 120 to 220 um), all legalized. The flow now places the top at 0.74 (commit ``93eb3fe``), the
densest target at which the tree stage completes; its run is r51.

What was not run on this layout: the ECO stages, sign-off, hand-off and the own scripts. Its
databases are superseded by r51's in the main build. The partition is unchanged and was not
rebuilt.
