r08: partition timing ECO
=========================

r07 missed setup at SS by 79 ps on 11 endpoints. Ten of them launch on the ungated register tree
and capture behind a clock gate, and the tree builder had put a chain of six BUFx12 delay cells
at the root of the ungated tree, about 52 ps of skew against those paths. The ECO stage
(``flow/scripts/eco.tcl``, ``make scorer-eco``) works on the routed database:

* it cuts the last delay cells of that chain, and joins the register tree's root buffer to the
  cell before them;
* it repairs setup by sizing only (10 ps margin), then hold (15 ps margin);
* it locks every unchanged cell during legalization, destroys the wires of the nets whose pins
  changed, and routes them again incrementally.

==============  ============  ============  ==========
cells cut       SS setup      SS TNS        FF hold
==============  ============  ============  ==========
0               -79.1         -321          +9.8
2               -29.7         -54           -9.6
3               -5.4          -8            -22.7
4               -8.7          -11           -35.8
==============  ============  ============  ==========

Two cells were cut, since each further cell costs about 13 ps of hold on the scan links into
gated flops. Sizing then changed four cells, and hold repair added 70 buffers.

=====================  ========  ========
figure (extracted)     r07       r08
=====================  ========  ========
setup WNS at SS        -79.1     +5.5
setup TNS at SS        -320.8    0
hold at FF             +9.8      +12.8
cells                  22,705    22,773
DRC markers            0         0
mean clock latency     229.3     225.4
=====================  ========  ========

This run was made on the partition before its grid was strengthened for IR drop. The ECO is run
again on the rebuilt partition.

Rebuilt partition
-----------------

With the grid of r10 the partition was routed again (r11: -50.8 ps setup, TNS -82 ps, +11.0 ps
hold at FF, 0 markers) and the same ECO stage run on it (r12). Here cutting the two delay cells
first made setup worse (-95.2 ps) and hold went to -7.2 ps, and sizing then brought setup to
+10.7 ps before hold repair added 36 buffers.

=====================  ========  ========
figure (extracted)     r11       r12
=====================  ========  ========
setup WNS at SS        -50.8     +3.6
hold at FF             +11.0     +11.5
hold at SS             +35.3     +35.8
cells                  22,718    22,782
DRC markers            0         0
=====================  ========  ========
