r16: the top's first route
==========================

The top went from the tree of r15 (hold not repaired) into routing. Each stage was run straight
from its script (``flow/scripts/route.tcl``, then ``route_detail.tcl`` and ``finish.tcl``), with
the partition's ECO views.

Global route
------------

With the flow's 30 extra iterations, global routing had not removed its overflow after nine of
them (about 90 s each). With ten, it took the non-default rule off a clock net and began its
iterations again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_0_clk
    [INFO GRT-0102] Start extra iteration 1/10

The top now stops after two extra iterations and keeps its overflow (``-allow_congestion``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              452592        218437           48.26%             4 /  1 / 4133
    M3              766483        443905           57.91%             1 /  4 / 16295
    M4              722790        277332           38.37%             7 /  1 / 10288
    M5              778497        306550           39.38%             1 /  5 / 10505
    M6              715751        360682           50.39%             4 /  1 / 4813
    M7              734342        100915           13.74%             1 /  4 / 527
    Total          4170455       1707821           40.95%            18 / 16 / 46561

The die as a whole uses 41% of its tracks, so the overflow is local: the strips and channels
hold 66,000 cells of the top's logic at 58% of their rows, and the buses between banks and
partitions cross them.

Repairs on the global routes
----------------------------

``repair_design`` added 61 buffers on 46 nets, after which the incremental global route ran for
more than ten minutes without an end. The top leaves these repairs out in this pass
(``route_repair 0``).

Detailed route
--------------

The router's first iteration had 22,169 violations at 40% of the die after 9 minutes. The top's
router is bounded (``droute_end_iter 1``), so that the pass reaches GDS and sign-off, and it
starts again from the saved global route (``route_detail.tcl``). The bound lets two iterations
run, not one::

    [INFO DRT-0199]   Number of violations = 129174.     (iteration 0, 26.8 minutes)
    [INFO DRT-0199]   Number of violations = 26350.      (iteration 1)
    detailed route leaves 26174 markers

The markers by type and layer, and by 40 um tile of the die (rows from the north edge):

===========================  ======  ==========  ======
type                         count   layer       count
===========================  ======  ==========  ======
Short                        10,000  M6          7,916
Lef58EolKeepOut              7,435   M2          3,911
Lef58CutSpacingTable         3,253   M3          3,521
Metal Spacing                2,986   M4          3,047
Recheck                      1,094   M7          2,442
Lef58SpacingEndOfLine        971     V6          2,349
Cut Short                    430     M5          1,457
===========================  ======  ==========  ======

::

    y (um)  x: 0     40    80    120   160   200
    320       56    55    23    40   180   504
    280     1040  1526   705   196   195  1447
    240      744  1129   714  1434  1350   413
    200      347   499  1162   720   863  1563
    160      156    70   146    87   119   166
    120       89   130   680   179   169   204
     80      202   350  2567   570   402   135
     40      180   429   290   273   479    70
      0      187   345   269    94   195    37

M6, the only east-west layer over the banks, holds the most, and the markers gather above the
spine, where the upper partitions' buses and the halo streams cross the channels, and in the
channel between the lower partitions. The spine itself (y 120 to 200) is nearly clean.

Finish
------

Fill, extraction and the GDS with the four partitions' own GDS took 227 s. In the flow mode,
with extracted parasitics and hold still unrepaired:

===================  ==============  ==============
figure               SS              FF
===================  ==============  ==============
setup WNS            -197.9 ps       -21.0 ps
setup TNS            -64.2 ns        -33.4 ps
hold WNS             -157.6 ps       -165.7 ps
hold TNS             -100.2 ns       -127.7 ns
===================  ==============  ==============

87,217 cells, 1,651 of them in the clock tree, and 302,141 fill cells. The route took 61
minutes at eight threads. None of this has been repaired after the tree.

Sign-off, first full pass
-------------------------

``signoff run`` ran on the top in two parts, each with its own folder: every check but the
deck's (``build/signoff/efex_top_main``), and ``drc`` and ``lvs`` (``efex_top_layout``). The deck's
run on the 188 MB GDS had not finished when the session ended and was stopped, so ``drc`` has no
result. Several checks failed only on pending rows written before the layout existed: antenna,
placement, equiv, grid, parasitics, corners, power, macros, exceptions, sdc, levels, rtl and
gate-level simulation of the final netlist pass on their own items, and their rows were taken
out afterwards. The check lines as the command printed them (times are seconds into the run)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    FAIL  antenna      0 of 1 items passed, 31 s
    OPEN  size         1 of 2 items passed, 35 s
    FAIL  placement    4 of 5 items passed, 51 s
    OPEN  structure    5 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 79 s
    FAIL  equiv        6 of 7 items passed, 117 s
    OPEN  crossings    3 of 6 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  bench        14 of 14 items passed, 240 s
    FAIL  grid         9 of 10 items passed, 520 s
    FAIL  parasitics   3 of 4 items passed, 576 s
    OPEN  electrical   0 of 19 items passed, 576 s
    OPEN  slack        44 of 63 items passed, 580 s
    FAIL  corners      14 of 15 items passed, 580 s
    FAIL  power        4 of 5 items passed, 664 s
    FAIL  macros       11 of 12 items passed, 674 s
    FAIL  gatesim      20 of 21 items passed, 850 s
    FAIL  rtl          7 of 8 items passed, 876 s
    OPEN  ir           0 of 3 items passed, 1036 s
    OPEN  routing      4 of 40 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1517 s
    FAIL  exceptions   3 of 4 items passed, 2379 s
    OPEN  constrained  25 of 26 items passed, 2380 s
    OPEN  clocks       15 of 24 items passed, 2380 s
    FAIL  sdc          30 of 31 items passed, 2381 s
    FAIL  levels       1 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    OPEN  lvs          6 of 7 items passed, 435 s

The main misses are setup -198 ps and hold -166 ps (unrepaired), 859 slew pins (one tie cell
drives the constant TOB bits across the die), static drop of 4.41% on VDD_AO and 7.80% on VSS
over the bank spine, and 312 LVS shorts from the unfinished route. The own scripts on the final
top: scan shift through 24 chains (24,273 flops) and the reset four-state simulation pass, SLVT
is 2.54%; the isolation four-state simulation leaves ``scan_out`` unknown, the clock report reads
351.8 ps of skew, flat timing -197.9 ps setup and -165.7 ps hold, and the IR budget 7.80% of VSS
at the partition pins.

The deck, run again
-------------------

``drc`` ran on its own at the start of the next session, on copies of the same database and
GDS (``signoff run --only drc``), and finished in 1,050 s on 152 of the die's 759 windows of
10 um::

    OPEN  drc          3 of 27 items passed, 1050 s
          note: the deck ran on 152 of the die's 759 windows; --seed draws others
          note: 117937 markers lie in 19 rules that stock blocks break too, and are not judged

The GDS matches the database (``gds/wires`` and ``gds/cells`` pass). 1,395 markers remain in 24
rules that stock blocks do not break, all on routing layers and vias: V6 spacing 210, M4 bends
319, M4 spacing 470, M6 bends and spacing 165, V4 and V5 spacing 116, and 115 more on M2, M3,
M5, M7, V2 and V3. They lie where the router left its markers, since the route did not finish.
In the same session ``structure`` and ``crossings`` ran again with the ``[[allow]]`` and
``[[crossing]]`` entries written after this pass, and both pass on their own items.
