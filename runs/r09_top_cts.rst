r09: the top's first clock tree
===============================

The top was placed again on the routed partition's views (WNS -304.6 ps at SS in the flow mode,
85,373 cells) and went into the clock tree. The banks' clock pins were taken off the net before
the tree and joined to the nearest register leaf after it (1.9 to 6.4 um away). Each partition's
clock pin is meant to hang on the tree net whose arrival is nearest the top's mean less the
partition's own latency::

    top mean arrival 443.4 ps, partition latency 229.3 ps, branch target 194.1 ps
    u_scorer0 clock from clknet_1_0_0_clk, 1.5 ps off its target
    u_scorer1 clock from clk, 125.2 ps off its target
    u_scorer2 clock from clk, 123.9 ps off its target
    u_scorer3 clock from clk, 98.1 ps off its target

Three partitions landed on the clock root. The parasitic estimate renewed after the first
branch had cleared the arrivals that the search reads, so every later search saw only the root.
Their flops then ran about 125 ps early against the top's boundary registers:

==========================  ==============
figure (after the tree)     value
==========================  ==============
setup WNS at SS             -329.0 ps
hold WNS at FF              -196.0 ps
hold endpoints failing      6,434
hold buffers inserted       15,461
clock-tree cells            2,014
result                      DPL-0036, detailed placement failed
==========================  ==============

Fix: every branch is chosen from one timing before any pin moves. The tree was started again;
routing, GDS and sign-off of the top were not reached in this pass.
