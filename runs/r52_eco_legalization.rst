r52: the first ECO on r51's layout, stopped in its route
=========================================================

``make top-eco`` in the main build on r51's finish stage (commit ``93eb3fe``, target density
0.74), eight threads. The machine was replaced while the stage's detailed route ran, after its
iteration 10; the build folder and the stage's log went with it. The figures below were read from
the stage's log and the router's iteration-5 report while the run was alive. No database of this
run exists, and nothing after iteration 10 was seen.

Legalization
------------

The first attempt, with the flow of commit ``93eb3fe``, stopped in the stage's
detailed placement: 9 of its 1,494 hold buffers could not be placed (DPL-0036). The stage sets
every unchanged cell LOCKED around legalization, so that only new and resized cells move, and at
83% utilization the free sites near a crowded hold path were too few. Commit ``4694492`` frees
the locked cells within 3 um of each cell that fails and legalizes again, with the reach doubled
at each attempt (at most four; errors FLW 62 and 63 if that fails), and counts a freed cell that
moved as changed, so that its nets are routed again.

=========================  =============================================================
step                       result (second run, commit ``4694492``)
=========================  =============================================================
finish stage, read in      setup -170.9 ps at SS, hold -111.7 ps at FF (as r51)
port registers             12 of 56 port-register clock branches moved, 3 port registers moved
repair_design              254 buffers; setup -124.5 ps
setup repair               -5.0 ps (TNS -5.0 ps), the stage's own estimate
hold repair                1,494 buffers; hold -0.5 ps, the stage's own estimate
legalization, attempt 1    9 cells failed; 369 locked cells freed within 3 um
legalization, attempt 2    2 cells failed; 658 freed within 6 um
legalization, attempt 3    all placed; 2,787 cells moved, largest move 9.1 um
changed                    2,178 cells, 4,494 nets to route again
incremental global route   non-default rule taken off net26056 and clknet_0_clk (GRT-0273)
guide mender               1 net to M7, 185 routed again around the partitions
=========================  =============================================================

The route stage of r51 had already taken the non-default rule off 8 clock nets (GRT-0273), so
that after this stage ten clock nets route at single width and spacing. This is a weakness of the
layout, not repaired here.

Detailed route
--------------

Violations after iterations 0 to 10, about 14 minutes an iteration::

    76,343  19,027  16,045  6,641  5,519  5,105  4,890  4,690  4,535  4,476  4,130

The iteration-5 report (5,105 markers, summed in 20 um tiles):

* the mouth of the channel between the lower partitions, x 100-140, y 100-120 um: 3,273;
* the spine's middle channel, x 100-140, y 160-200 um: about 1,230, on M6;
* by kind: 2,020 shorts, 1,725 end-of-line keep-outs; by layer, M6 1,341 the most.

The count fell by 3 to 8% an iteration after iteration 5, and at that rate the route would have
ended near 4,000 markers at iteration 15, against 283 in the release's first ECO (r40). The
mouth alone keeps more markers than the release's whole route.

A partial blockage at the mouth (trial, not kept)
--------------------------------------------------

A placement blockage of maximum density 0.5 (odb ``setMaxDensity``) over x 100-132, y 96-121 um
was tried on the top's power-grid stage by a scratch script, to keep the placer from filling the
mouth:

* added at the floorplan, it broke the power grid stage: the rows' VDD_AO rails in the band were
  left unconnected (PSM-0069);
* added after the grid, the legalizer treated it as a hard blockage and the placement check
  failed on the tap cells inside it (DPL-0033; DPL-0004 on 154 cells).

It was not carried further. The placed database's overflow around the mouth falls with density
(level settings, Placement), and the lower channel kept free moved the logic into the south strip
and its wires over the partitions (r43).

What was not run
----------------

The stage did not finish: its final timing, the later ECO stages, sign-off, hand-off and the own
scripts were not run on this layout.
