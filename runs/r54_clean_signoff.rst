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
``f10d38d``) fails five cases on the earlier Makefile.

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
==================  ========  ==================================================================
