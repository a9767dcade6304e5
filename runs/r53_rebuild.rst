r53: both levels built again on a new machine, the top to its route stage
==========================================================================

The machine was replaced, and with it the build folder, so every database was built again from
the committed files in a new main build. This machine's cores are slower: the partition's route
stage took 5,401 s at four threads, against 2,425 s in r47 (the first 18 minutes of it beside a
CI run).

The partition
-------------

``make scorer-eco scorer-eco-views``, started at commit ``1b7e02e``, four threads, 22:28 to 01:19.
The commits made while it ran (``ab81946``, ``b1c1d64``) change only the top's thread counts and
route stage; for the partition, whose level sets no route thread count, they change nothing:

==============  ========  ==================================================================
stage           time      result
==============  ========  ==================================================================
route           5,401 s   no marker after the stubborn-tile iterations
first ECO       64 s      setup +10.5 ps at SS, hold +8.3 ps at FF (as r23)
rerouting ECO   4,228 s   no marker; setup +10.5 ps, hold +11.2 ps at FF in its own session
views           117 s     8_eco's, one session a corner: SS 39 s, TT 33 s, FF 45 s
==============  ========  ==================================================================

Its sign-off (``signoff run signoff/efex_scorer.toml -j 4``) first gave SIGNOFF FAIL with 28
checks passed and ``record`` failed: the recorded bench figures were the window scan's (seed
interval 7.94 cycles, latency 99) from before the bank's read-ahead, and the bench gives 6.69
and 82. ``signoff run --only bench --record`` renewed them at both levels (commit ``9cbc135``),
and the sign-off run again gave SIGNOFF PASS with 29 checks: setup +8.96 ps at SS, hold +5.25 ps
at FF, 17,125 synthesized cells, die area 8,710.8 um2, as r23 and r47.

The top
-------

``make top-final`` at commit ``b1c1d64``: eight threads for placement, the tree and the repairs,
fourteen for the detailed route (commit ``ab81946``), and the route stage's detailed route to
its iteration 0 alone (commit ``b1c1d64``), since the first ECO removes every signal wire and
routes the whole top again from the guides.

==============  ========  ==================================================================
stage           time      result
==============  ========  ==================================================================
synthesis       80 s      as r51
placement       1,095 s   0.793 m legalized; flow mode -255.0 ps, TNS -7.69 ns (as r51)
clock tree      2,785 s   setup -30.6 ps (flow mode, TNS -210.5 ps), hold -1.1 ps at FF;
                          86,343 cells, 83.01% (as r51)
route           3,978 s   global overflow 29,356 (M3 10,888, M4 6,064, M6 5,755, M2 3,097,
                          M5 3,291, M7 261); the guide mender moved 48 nets to M7 and routed
                          794 again around the partitions (as r51); 69,757 violations after
                          iteration 0 (as r51's iteration 0), 48,490 in the router's report
finish          390 s     setup -177.3 ps at SS (TNS -19.89 ns), hold -111.2 ps at FF
                          (TNS -19.91 ns) and -44.3 ps at SS (r51 after iteration 3: -170.9 and
                          -111.7 ps)
==============  ========  ==================================================================

The placement and the tree stage took three times r51's time: the partition's sign-off ran beside
them for most of it. Placement, tree and global route repeat r51's figures, so the eight-thread
stages did not change; iteration 0 at fourteen threads ended with r51's count.

The router's report lists at most 10,000 markers of a kind (shorts, end-of-line keep-outs and
rechecks each reach it), so its map is a part only. Of the 48,490 that it lists, summed by
position: 9,857 at the mouth of the channel between the lower partitions (x 100-140, y 80-120
um; 6,117 in the 20 um tile at x 100, y 100), 3,029 in the spine's middle channel (x 100-140,
y 160-200), 7,718 along the west edge and 6,525 along the east edge; by layer M2 14,573, M3
10,018, M4 7,161, M5 4,386, M6 4,056. The first ECO routes all of them again.

The finish stage's picture is committed as ``doc/figures/efex_top_r53_final.png`` (written by the
stage, ``flow/scripts/picture.py``).

What was not run
----------------

``make top-eco`` began at 03:41 on this finish stage. Its repairs, read from its log at 04:11
(the stage's own estimates on the finish stage's parasitics, before its route):

=========================  =============================================================
step                       result
=========================  =============================================================
clock branches moved       setup -175.7 ps, hold -69.7 ps at FF (TNS -13.02 ns)
repair_design              246 buffers in 222 nets; setup -129.5 ps
setup repair               -22.5 ps (TNS -28.2 ps)
hold repair                1,830 buffers for 1,450 endpoints; hold -3.6 ps (TNS -7.5 ps),
                           setup -22.5 ps (TNS -45.1 ps)
legalization               16 cells failed at attempt 1 (440 locked cells freed within 3 um),
                           4 at attempt 2 (875 within 6 um), none at attempt 3
changed                    2,528 cells, 5,231 nets to route again; 77,941 signal wires removed
=========================  =============================================================

Its route had begun and not finished when this record was written: at r52's pace (about 14
minutes an iteration at eight threads on the earlier machine) and on these slower cores, its
sixteen iterations take several hours, and its outcome is not part of this record. Its repairs
leave more than r52's did (setup -22.5 against -5.0 ps, hold -3.6 against -0.5 ps), on the
parasitics of the route's iteration 0 rather than its iteration 3. The later ECO stages, the
top's sign-off, hand-off and own scripts did not run. The global route's overflow is r51's, so
the mouth's congestion is unchanged: nothing in this run addresses it.
