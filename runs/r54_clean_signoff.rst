r54: ``make -j2 signoff`` from an empty build folder, and the views that the top read in it
=============================================================================================

The machine was replaced again, with an empty build folder. ``make -j2 signoff`` from a clean
checkout of commit ``e31b3ea`` had stopped in the top's first ECO with RSZ-0060 (the hold
repair's buffer cap) on two other machines, with no sign-off of the top.

The views that a clean run gave the top
---------------------------------------

The Makefile gave the top the placed partition's LEF and slow Liberty (``efex_scorer_place.lef``,
``efex_scorer_place_SS.lib``) unless a goal was ``top-final`` or one of the top's stage 5 or 6
files, or the routed partition's LEF existed when make read the Makefile. From an empty build
folder ``make -j2 signoff`` met neither: its dry run (``make -n``) floorplans and places the top on
the placed views, and the exported ``PARTITION_LEF_FILE`` named the placed LEF for every later
top stage as well (the finish and ECO stages' GDS and pictures). The stages from the clock tree
on read the routed partition's Liberty by their own paths, so only the physical master and the
placement's timing came from the placed partition. Release 1.0 (records ``r38_clock_report``,
``r40_release``), r51 and r53 ran ``make signoff-scorer`` or ``make scorer-eco
scorer-eco-views`` first and ``make top-final`` as a run of its own, which took the routed
views. Commit ``68a9df1`` gives the routed views to every goal outside a list of early ones and
stops the top's clock tree stage on the placed views; ``tests/test_top_views.py`` (commit
``c059f60``) fails five cases on the earlier Makefile.

The main build: ``make -j2 signoff`` at commit ``68a9df1``
----------------------------------------------------------

From 11:03 in an empty build folder, at the flow's thread counts (the partition four, the top
eight, its detailed route fourteen):

==================  ========  ==================================================================
stage               time      result
==================  ========  ==================================================================
partition route     4,889 s   no marker after the last iteration
partition 7_eco     79 s      setup +10.5 ps at SS, hold +8.3 ps at FF (as r53)
partition 8_eco     3,424 s   no marker; 5 cells changed, 11 nets rerouted; hold +11.2 ps at FF
                              in its own session (as r53)
partition sign-off  beside    SIGNOFF PASS, 29 checks: setup +8.963 ps, hold +5.249 ps, 17,125
                    the top   synthesized cells, die 8,710.8 um2 (as r53)
top floorplan       16 s      on ``8_eco_efex_scorer.lef`` and ``8_eco_efex_scorer_ss.lib``
top placement       606 s     flow mode -255.0 ps, 0.793 m legalized (as r51 and r53)
top clock tree      1,756 s   setup -30.6 ps (flow mode, TNS -210.5 ps), hold -1.1 ps at FF;
                              3,091 hold buffers; 86,343 cells, 83.01% (as r51 and r53)
==================  ========  ==================================================================

Its route stage was stopped at 14:32, 16 minutes in, so that the reproduction below had the
cores. Every figure read so far is r53's, whose first ECO's hold repair inserted 1,830 buffers
against a cap of about 4,300 (5% of the cells) and went on (record ``r53_rebuild``).

The reproduction: the top on the placed views
---------------------------------------------

A clone of ``e31b3ea`` with a build folder of its own, given copies of the main build's
partition (its stamps unchanged, so no partition stage ran again), ran the top as the clean run
had: ``make build/efex_top/4_place.odb`` and then ``make TOP_VIEWS=place top-eco`` (the routed
LEF existed by then, so the setting had to be given). The tree stage ran beside the main build's
at a lower priority.

==================  ========  ==================================================================
stage               time      result
==================  ========  ==================================================================
top placement       572 s     flow mode -262.4 ps, 0.774 m legalized
top clock tree      2,531 s   setup -68.1 ps (flow mode, TNS -1,959.4 ps), hold -1.7 ps at FF
                              (TNS -8.1 ps); 6,161 hold buffers; 89,402 cells, 83.30%
top route           4,177 s   global overflow 30,544 (M3 10,791, M6 6,879, M4 5,798, M2 3,488,
                              M5 3,050, M7 538); the guide mender moved 19 nets to M7 and routed
                              1,311 again around the partitions; 82,290 violations after
                              iteration 0
top finish          338 s     setup -186.2 ps at SS (TNS -44.73 ns), hold -105.4 ps at FF
                              (TNS -56.47 ns) and -53.3 ps at SS (TNS -2.01 ns)
top first ECO       12.6 min  after the clock branches hold -105.4 ps at FF (TNS -60.34 ns);
                              repair_design 220 buffers; setup repair to -70.7 ps (TNS -3.34 ns);
                              hold repair on 2,778 endpoints inserted 4,483 buffers and stopped:
                              ``[ERROR RSZ-0060] Max buffer count reached.``, ``Error:
                              eco_top.tcl, 16 RSZ-0060``, make: ``flow/eco.mk:91`` Error 1
==================  ========  ==================================================================

That is the failure that the two other machines met, word for word. Against the routed views
(r53's figures) the top on the placed views has twice the tree stage's hold buffers, about three
times the finish stage's hold total at FF (-56.47 against -19.91 ns) and, at its first ECO
after the clock branches, hold -105.4 ps against -69.7 ps (TNS -60.34 against -13.02 ns), so that
its hold repair needs more than the cap of about 4,480 buffers (5% of its cells), where r53's
needed 1,830. Which of the placed views' differences (the abstract's obstructions over the
partition, which leave more layers to the top's router, or the placement's timing model without
the partition's tree) makes most of that was not read.

Since commit ``ebb6537`` a hold repair of the top's ECO stages that reaches its cap keeps its
buffers and the stage goes on, with ``hold_buffer_cap_reached 1`` in its report, so that
sign-off reports the hold that is left (exercised in a scratch session on the partition's placed
database, not on this run). With the routed views the cap is not reached on r53's figures.

What was not run
----------------

The main build's top was stopped in its route stage, so neither the top's first ECO at commit
``68a9df1`` or later, nor its later ECO stages, sign-off, hand-off or own scripts ran in this
record; that its first ECO repeats r53's repairs is inferred from the stages before it, which
repeat r53's figures, and was not run. The reproduction was not taken past its failed first ECO.
CI passed on a clean clone of commit ``71d355c`` with an empty ``HOME`` (1,286 s), beside the
reproduction's route.
