r55: the top's route, finish and first ECO in r54's build folder, and the first ECO's route bound
===================================================================================================

``make -j2 signoff`` went on in r54's build folder (record ``r54_clean_signoff``) on the same
machine (15 cores at 2.0 GHz, 47 GB), first at commit ``6edcc80`` and then, from the top's
synthesis, at commit ``412c5ed``.

The run at commit ``6edcc80``
-----------------------------

From 16:28. The commits after r54's ``68a9df1`` changed the top's ECO scripts (the hold repair
that keeps its buffers at the cap), a unit test, the README and the run records, and no input of a
stage that r54 had built: make rebuilt none of them (their stamps' contents were unchanged), ran
the partition's sign-off again beside the top (SIGNOFF PASS, 29 checks, setup +8.963 ps, hold
+5.249 ps, as r54) and began with the top's route stage. Flow thread counts: the top eight, its
detailed routes fourteen.

==================  ========  ==================================================================
stage               time      result
==================  ========  ==================================================================
top route           3,359 s   global overflow 29,356; the guide mender moved 48 nets to M7 and
                              routed 794 again around the partitions; 69,757 violations after
                              iteration 0 (as r53)
top finish          335 s     setup -177.3 ps at SS (TNS -19.89 ns), hold -111.2 ps at FF (TNS
                              -19.91 ns) and -44.3 ps at SS; 86,343 cells, 83.01%; 48,490 markers
                              in the router's report (as r53)
top first ECO,      17 min    clock branches: 12 of 56 port-register branches moved, 4 port
repairs                       registers moved; setup -175.7 ps, hold -69.7 ps at FF (TNS
                              -13.03 ns); repair_design 246 buffers in 222 nets, setup
                              -129.5 ps; setup repair -22.5 ps (TNS -28.2 ps); hold repair on
                              1,450 endpoints: **1,830 hold buffers against a cap of 4,317** (5%
                              of 86,343 cells), hold -3.6 ps (TNS -7.5 ps), setup -22.5 ps
                              (TNS -45.1 ps), the stage's own estimates on the finish stage's
                              parasitics
legalization                  16 cells failed at attempt 1 (440 locked cells freed within 3 um),
                              4 at attempt 2 (794 within 6 um), none at attempt 3; largest move
                              22.7 um
route set-up        9 min     2,530 cells changed, 5,225 nets to route again, 77,941 signal
                              wires removed; incremental global route took the non-default rule
                              off net26056 and clknet_0_clk; guide mender 1 net to M7, 212
                              routed again; pin access about 7 minutes
==================  ========  ==================================================================

The first ECO's repairs give r53's figures, but for the cells that legalization freed at its
second attempt (794 here, 875 in r53's record) and the counts of changed cells and nets (2,528
and 5,231 in r53); which difference between commit ``b1c1d64`` and ``6edcc80`` makes that was not
read.

Its detailed route at fourteen threads, iteration by iteration:

=========  =========  ==========  ===============
iteration  time       violations  peak memory
=========  =========  ==========  ===============
0          31 min 52  74,337      31.4 GB
1          38 min 1   18,963      33.2 GB
2          27 min 41  16,219      33.3 GB
3          33 min 5   6,596       33.3 GB
4          stopped    6,289 at 40% of its workers, 13 minutes in
=========  =========  ==========  ===============

r52's route on r51's layout (the same RTL and density, another machine at eight threads) read
76,343, 19,027, 16,045 and 6,641 after the same iterations. At this pace the flow's sixteen
iterations would have taken about eight hours, with the repairs before them: longer than a
working window on this machine, and a make that is stopped inside a stage begins that stage again,
so the stage could never have ended here. The run was stopped at 20:18, in iteration 4.

The bound
---------

Commit ``412c5ed`` stops the first ECO's route after its iteration 7 (level settings, Top ECO).
On r52's counts that leaves about 4,700 markers where sixteen iterations were projected to leave
about 4,000: the count fell 3 to 8% an iteration after iteration 4 (5,519; 4,690 after iteration 7,
4,130 after iteration 10). The routing, drc and lvs checks of the top stay open either way, from
the congestion at the channel mouth below the spine (``signoff/pending``). On this machine the
stage should take about 4.7 hours: 26 minutes before the route, four iterations measured above,
four more at about 28 minutes, and the extraction and reports after it.

Every top stage reads the level file, so every top stage ran again from synthesis at
``412c5ed``.

The run at commit ``412c5ed``
-----------------------------

From 20:19, ``make -j2 signoff`` in the same build folder.

From 20:19, ``make -j2 signoff`` in the same build folder. The partition's stages were not redone
and its sign-off ran again beside the top (SIGNOFF PASS, 29 checks). CI ran on a clean clone of
``412c5ed`` beside the top's placement and tree (passed, 1,261 s), which slowed placement.

==================  ========  ==================================================================
stage               time      result
==================  ========  ==================================================================
top synthesis       82 s      ``1_synth.v`` equal byte for byte to the one of ``6edcc80``
top floorplan       14 s      ``2_floorplan.odb`` equal byte for byte
top power grid      77 s      ``3_pdn.odb`` equal byte for byte
top placement       853 s     ``4_place.def``, ``4_place.v`` and its report equal byte for byte
top clock tree      1,726 s   ``5_cts.odb`` and its report equal byte for byte: setup -30.6 ps
                              (flow mode, TNS -210.5 ps), hold -1.1 ps at FF, 86,343 cells
top route           3,322 s   69,757 violations after iteration 0, as at ``6edcc80``
top finish          344 s     ``6_final.def``, ``6_final.v`` and its report equal byte for byte:
                              setup -177.3 ps at SS, hold -111.2 ps at FF
==================  ========  ==================================================================

make then began the first ECO, which was stopped at 22:13, in its repairs, so that the work
could land between runs; make begins it again from the finish stage's database.

What was not run
----------------

The first ECO with its route bound at iteration 7, the later ECO stages, the top's sign-off, its
hand-off and the own scripts did not run at ``412c5ed``. The figures expected of the bound (about
4,700 markers, about 4.7 hours for the stage) are estimates from r52's counts and this record's
iteration times, not runs.
