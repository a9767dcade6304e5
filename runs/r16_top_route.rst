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
router is bounded to that one iteration (``droute_end_iter 1``), so that the pass reaches GDS
and sign-off; it starts again from the saved global route (``route_detail.tcl``).
