r38: the clock report with the partitions' internal latency, and a clean rebuild of the partition
=================================================================================================

The top's final database (12_eco, sign-off ``r37b``) is unchanged in this record. It measures
the clock skew again and rebuilds the partition from a clean checkout.

The clock report at the top
---------------------------

The project's clock report (``make clock-report``) read 323.5 ps of setup skew at the top at
``r37``, between ``wt_addr_q[19]`` (493.6 ps) and ``u_scorer2/clk`` (160.7 ps). That target is
a partition's clock pin, whose flops sit behind it by the internal latency of the partition's
timing view (204.5 to 263.5 ps at SS in its clock tree arcs), which OpenSTA's
``report_clock_skew`` leaves out unless it is given ``-include_internal_latency``. The
specification (section Clocking) counts a partition's flops at the pin's arrival plus that
latency, so the report now passes the option in both of its skew reports
(``scripts/clock_report.tcl``). On 12_eco with the SS parasitics::

    clk       setup skew   215.2 ps (reported with uncertainty 243.2), limit 47.1 ps
    fab_clk   setup skew     6.3 ps (reported with uncertainty 34.2), limit 200.0 ps
    clock-report efex_top func: FAIL clk skew 215.2 ps over 47.1 ps (5.0% of 941)

The worst pair is now ``u_ingest.sums[252]`` (634.2 ps) into ``u_ingest.u_finder.upper_q[12]``
(397.0 ps, early) with 22.0 ps of CRPR. A probe on the same database (a scratch OpenROAD session,
not part of the flow) listed every register clock pin's late arrival at SS and walked the tree
back from the latest ones:

=============================  ======================================
late arrival at SS             register clock pins
=============================  ======================================
400 to 520 ps                  13,073 flops and the eight banks
520 to 580 ps                  891 flops
580 to 640 ps                  403 flops
after 520 ps, sum registers    1,037 of the 2,400
=============================  ======================================

The four partitions' clock pins arrive at 182.1 to 235.4 ps, ahead of the flops by their
internal latency, as the tree stage places them.

The latest leaves hang on ``wire22875`` (``BUFx16f``, at 89.0, 314.8 um, in the north strip),
whose input net comes from ``clkbuf_7_95__f_clk`` in the spine (140.6, 216.5 um) through about
150 um of wire past the upper partitions: 484.1 ps at that driver, 544.8 ps at the repeater's
input, 579.9 ps at its output and 633.2 ps at the leaves' outputs. The sum registers that arrive after 520 ps have their mean
position at 14, 296 um. A flop on the path through
the west strip (``u_ingest.u_finder.upper_q[12]``) comes from the same root through eight
buffer levels at 33 ps each, 450.7 ps at its leaf. Sign-off's clock checks pass on the same
database, since the port registers hang on branches of their own (``r37b``).

The partition's report is unchanged by the option (it holds no macro with internal latency):
165.2 ps between ``u_lanes.s2_valid`` (270.3 ps) and the clock pin of
``u_lanes.u_product_gate.u_icg`` (105.1 ps), the clock gate that this flop enables. The gate's
clock pin stands ahead of its gated subtree, and the 2,013 flops, gated and ungated, arrive
within 50.7 ps of each other (248.9 to 299.6 ps at SS).

====================  ===================  ===================
figure                r37                  r38
====================  ===================  ===================
top setup skew        323.5 ps             215.2 ps
top worst pair        a flop into a        a flop into a flop
                      partition pin
partition setup skew  165.2 ps             165.2 ps
====================  ===================  ===================

Both reports still fail their limit of 47.1 ps, and their pending rows give the new figures.
The report was not given a pair that the limit would pass, so no failing input was needed to
see it fail; it fails on the real databases at both levels.

A clean rebuild
---------------

The release run has to start from a clean checkout with an empty build folder. Its first part
ran in this record: a clone of commit ``cfc9f1f`` with ``build`` linked to an empty folder and an
empty ``HOME``, ``make signoff-scorer`` and then ``make top-final``, at the flow's thread counts
(four for the partition, eight for the top's route).

``make signoff-scorer`` took about 2 h 8 min, the partition's route 59 min and its rerouting ECO
(8_eco) 36 min of it. Every partition stage's netlist, DEF, LEF and Liberty view equals, byte for
byte, the one that ``r23``'s sign-off and the top read (``1_synth.v``, ``4_place.def``,
``6_final.v``, ``6_final.def``, ``7_eco.v``, ``8_eco.v``, ``8_eco.def``,
``8_eco_efex_scorer.lef``, ``8_eco_efex_scorer_ss.lib`` and ``_ff.lib``). The GDS has the same
size and differs only in 1,032 bytes of the date fields of its library and structure headers.
The sign-off command's verdict::

    SIGNOFF PASS efex_scorer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no locked limits beside it to compare. The
main checkout's run of the same databases with ``--record`` (``r38``, 28 passed, ``lock`` among
them, ``record`` not applicable since it writes the figures) gives ``SIGNOFF PASS`` as well. Its figures equal those of the main
checkout's partition sign-off: setup +8.96 ps, hold +5.25 ps, 17,125 synthesized cells,
8,710.8 um2. The partition's row in ``runs/signoff.csv`` still held the figures of an older
partition layout (17,310 cells, 8,735.4 um2), so the main checkout's run was recorded again
(``--record``).

The top then ran from the same clone (``make top-final``, 2 h 3 min). Its synthesis (58 s),
floorplan, grid, placement (404 s), clock tree (892 s), route (5,662 s, 1,073 router markers)
and finish stage (201 s) give the same ``1_synth.v``, ``4_place.def``, ``6_final.v`` and
``6_final.def``, byte for byte, and the same reports of the clock tree, the global route, the
route and the finish stage, as the finish stage that the first ECO ran on (``r33``). So the
committed scripts rebuild the top's finish stage exactly.

Not run here: the top's six ECO stages (the first about four hours, the other five about 1 h 15
min) and the top's sign-off, which would not have finished before this record closed. They are
what is left of the release run, and they start from this clone's finish stage.
