r01, r02: partition size and MAC lanes
======================================

The plan sized the partition at about 21,000 cells and left ``MAC_LANES`` at 24 or 32, whichever
comes nearer after the first synthesis. We synthesized the partition at both counts with the
flow's own synthesis script (LVT first, empty adder map, ABC at 941 ps).

==========  ==================  =====  =========================
lanes       cells (synthesis)   flops  placed WNS / TNS (ps)
==========  ==================  =====  =========================
24          16,035              1,883  -8.6 / -106 (r01)
32          18,546              2,013  -18.4 / -2,121 (r02)
==========  ==================  =====  =========================

32 lanes is nearer 21,000, so the block is built with 32. The weight store layout follows
(four layer-1 inputs a cycle, 23 layer-1 words) and the reference model and vectors were
regenerated. A window now occupies the lanes for 25 cycles and its result comes 38 cycles after
its last word, against 33 and 46 at 24 lanes, so the scorer leaves margin on both throughput and
latency.

Later, with data registers freed of their reset, the counts fell to 14,462 (24 lanes) and
17,313 (32 lanes). The choice stands.
