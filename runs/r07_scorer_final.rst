r07: partition to GDS
=====================

The 32-lane partition went through the clock tree, routing and finish with the hold margin raised
to 15 ps after r04. At 20 ps the tree step stopped at the buffer limit (RSZ-0060 after 3,891
hold buffers, nearly one per scan link), so the margin is 15 ps with a 40% buffer allowance.

==============================  ==========  ============  ====================
figure                          tree        global route  final, extracted
==============================  ==========  ============  ====================
setup WNS at SS (ps)            -6.7        -89.6         -79.1 (TNS -321)
hold at FF (ps)                 +15.0       +15.1         +9.8
hold at SS (ps)                 +34.4       n/a           +32.9
==============================  ==========  ============  ====================

0 DRC markers, 57.8% utilization, 3,026 hold buffers, 321 clock-tree cells. Routing took 36
minutes at four threads. The worst path runs from ``s4_layer3`` to a layer-2 requantizer sum
register: one OA22x2 stage of 157 ps, and about 52 ps of skew against it from a chain of six
delay buffers that the tree builder put at the root of the ungated register tree. The views
(LEF, Liberty at SS, TT and FF, each written in its own session) give a clock latency of
229.3 ps. The setup miss is taken up by a scripted ECO on this database.
