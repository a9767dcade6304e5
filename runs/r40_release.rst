r40: the release run from a clean checkout
==========================================

Release 1.0 is one ``make -j2 signoff`` from a clean checkout with an empty build folder and an
empty ``HOME``. The run is longer (about ten hours) than a working session, so it runs in parts
in one clone whose build folder is kept between them. Every stage is redone on a change of its
inputs' content and not of their dates, so each part takes up where the last one ended.

The first part
--------------

The first part is in record ``r38``: a clone of commit ``cfc9f1f``, ``make signoff-scorer``
(the partition to SIGNOFF PASS, 2 h 8 min) and ``make top-final`` (the top to its finish stage,
2 h 3 min), each stage equal byte for byte to the databases of the main build.

The second part
---------------

The clone was brought to commit ``b7dfa4e``. The files that changed between the two commits
are the README, the integration notes, the specification, the verification plan, the runs
records and table, ``runs/signoff.csv``, ``signoff/pending`` and the project's clock report
(``scripts/clock_report.tcl``); none of them is an input of a stage's stamp. ``make -j2
signoff`` then ran from 14:58:

* The partition's sign-off ran again beside the top: ``SIGNOFF PASS efex_scorer: 28 passed``,
  every check with the same status as the main checkout's run (``r38``, with ``lock``, which the
  clone cannot compare) and every figure the same but the RTL simulation's run time.
* make ran the top's finish stage once more (198 s), although its stamp's content had not
  changed; why make took it as out of date was not found. It gave the same ``6_final.def`` and
  ``6_final.v``, byte for byte.
* The top's first ECO (``7_eco``) ran from the finish stage in 3 h 18 min (4 h 3 min in the main build).

The first ECO differs from the final chain's
---------------------------------------------

The first ECO of the main build ran from commit ``e9ab33c`` (record ``r34_seventh_pass``). In
the clone its repairs before the route and its global route's guides (``7_eco_grt.guide``) are
the same, byte for byte, as the main build's. The guide mender's output (``7_eco.guide``) is
not: it holds one more M5 guide, from (207.480, 217.170) to (208.050, 217.740) um, since the
mender's fix of commit ``68ad4fc`` (a join that starts on an earlier join stacks to its layer)
came after that ECO had run. The README had said that the flow's changes after ``e9ab33c``
leave the ECO's settings as they ran, on the evidence that the fix gives r33's own guides again
byte for byte; for the ECO's guides it does not. With the one guide more, the detailed router
took another course:

==============================  ==================  ==================
7_eco, its own session          main build (r33)    release run
==============================  ==================  ==================
router markers after iter. 15   422                 283
setup at SS                     -112.6 ps           -123.2 ps
setup TNS at SS                 -1.59 ns            -1.52 ns
hold at FF                      -3.3 ps             +0.6 ps
cells                           83,304              83,304
changed cells / rerouted nets   758 / 1,535         758 / 1,535
==============================  ==================  ==================

So every later stage of the release run starts from another database than the main build's,
and its figures are the release's own.

The later ECO stages
--------------------

Each later stage ran on the one before it, as in the main build. Figures are each stage's own
session after its routes (``N_eco.rpt``): setup at SS and hold at FF in the flow's timing, the
router markers that the stage's held routes left (the held wires keep the first ECO's), and the
nets that it routed again.

=======  ================================  ================================  ===========
stage    main build                        release run                       run time
=======  ================================  ================================  ===========
8_eco    -46.6 ps, TNS -73.7, hold -8.8;   -45.0 ps, TNS -78.1, hold -8.2;   7 min 40 s
         0 markers, 78 nets                0 markers, 76 nets
9_eco    -46.6 ps, TNS -73.6, hold -8.7;   -45.0 ps, TNS -78.3, hold -8.2;   32 min 24 s
         0 markers, 21 nets                0 markers, 24 nets
10_eco   -46.6 ps, TNS -73.6, hold -8.7;   -45.0 ps, TNS -78.3, hold -8.2;   10 min 27 s
         0 markers, 6 nets                 0 markers, 6 nets
11_eco   0.0 ps, TNS 0, hold +1.0;         0.0 ps, TNS 0, hold +5.0;         19 min 44 s
         0 markers, 120 nets               0 markers, 123 nets
12_eco   0.0 ps, TNS 0, hold +5.2;         0.0 ps, TNS 0, hold +4.0;         10 min 0 s
         0 markers, 13 nets                0 markers, 21 nets
=======  ================================  ================================  ===========

The held wires keep the first ECO's router markers: 422 in the main build, 283 in the release
run. 12_eco holds 83,273 cells (83,269 in the main build).

The partition's hand-off views
------------------------------

The partition's hand-off views were built in the clone from its 8_eco (``make`` of the
partition's views and timing checks, 6 min). The LEF, both netlists, the UPF and the three
Liberty views equal the main build's byte for byte; the GDS and the three SPEF files differ only
in their date fields, and the nine SDC files only in the order of two ``set_timing_derate``
lines of the same SRAM. OpenSTA on the hand-off netlist, SPEF and SDC gives sign-off's worst
setup and hold slack in all 18 mode and corner pairs.

The top's sign-off
------------------

``make -j2 signoff`` went on to the top's sign-off once 12_eco was written (19:40). The
machine's disk filled while it ran, with old trial build folders of this project beside the
clone: sign-off's timing sessions stopped on ``no space left on device`` (``sdc``,
``constrained``, ``exceptions`` and ``corners`` in error, ``routing`` unable to read a rule
checker's report), and the make session then ended before the own scripts. The old trial
folders were removed, and the top's sign-off ran again in the clone with the command and thread
count that the make target uses (``signoff run signoff/efex_top.toml -j 8``):

=========================  ===========================  ===========================
sign-off at the top        main build (r37b)            release run (r40)
=========================  ===========================  ===========================
verdict                    SIGNOFF OPEN, 26 passed      SIGNOFF OPEN, 26 passed
open checks                routing, drc, lvs            routing, drc, lvs
routing rule markers       503                          370
deck markers (drc)         71                           78 (62 corner spacings on
                                                        M2 and M3 among them)
LVS shorts                 25                           26, VDD_SC to VSS among them
setup at SS                +0.94 ps                     +2.13 ps
hold at FF                 +5.15 ps                     +4.00 ps
static IR drop (VSS)       1.75%                        1.75%
clock slew at TT           36.0 ps                      34.2 ps
wire length                860,059 um                   859,919 um
=========================  ===========================  ===========================

The verdict line of the run (20:02 to 20:33)::

    SIGNOFF OPEN efex_top (not signed off): 26 passed; open: routing, drc, lvs; not applicable:
    lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked limits beside it. The release's top
is not signed off, for the same three classes and causes as the main build's: the first ECO's
router markers at the channel mouth below the spine, and the corner spacings that the held
routes leave.

The top's hand-off views
------------------------

The top's hand-off views were built in the clone from the release's 12_eco (``make`` of the
top's views, 13 min) while the disk filled. Every session exited 0 and make reported success,
yet the FF Liberty view stopped at 12 KB and seven of the nine SDC files are empty: a session
that cannot write its view does not fail. So the hand-off rules now read each Liberty and SDC
view back (``scripts/handoff_view_check.py``: a Liberty view must open with its library group
and close every brace, an SDC view must create a clock) and remove a view that fails. On the
clone's cut-off views it fails (``efex_top_ff.lib leaves 5 braces open (cut off)``,
``efex_top_iso_ss.sdc creates no clock``); on the main build's 24 Liberty and SDC views of both
levels it passes. It does not read the GDS, LEF, netlists or SPEF back. The top's hand-off
views of the release were not built again, and their timing check was not run.

Not run in the second part
--------------------------

* The own scripts that ``make signoff`` runs after both levels (scan shift, the four-state
  simulations, flat timing, the clock report, the IR budget, the SLVT share), on the release's
  databases.
* The top's hand-off timing check, the README's hand-off rows and the layout picture, which
  still came from the main build's 12_eco (sign-off ``r37b``). The third part below runs them.

The third part (r41)
--------------------

The clone was brought to commit ``1a84eb3``. The files that changed since ``b7dfa4e`` are the
README, the integration notes, the specification, the runs records and table,
``signoff/pending``, the hand-off rules (``flow/handoff.mk``, which now read each Liberty and
SDC view back), their check (``scripts/handoff_view_check.py``), and the clock tree trial
(``flow/trials.mk``, ``flow/trials/clock_rebalance.tcl``), which no stage reads; none of them is
an input of a stage's stamp.

make once more wanted to run the top's finish stage again. Its stamp and the three files that
the stage writes were as the second part left them (stamp 11:22, ``6_final.odb`` 14:59,
``6_final.gds`` 15:01, all on 28 December), and ``make --debug=why`` names no prerequisite:
``update target 'build/efex_top/6_final.odb' due to: unknown reasons``. It does so only when the
ECO targets are asked for beside ``top-final``; asked for ``build/efex_top/6_final.gds`` alone,
make runs nothing. The cause was not found. Since a new finish stage would have begun the whole
ECO chain again (the first ECO alone took 3 h 18 min), the run was made with those three files
declared old (``make -o build/efex_top/6_final.odb -o build/efex_top/6_final.gds -o
build/efex_top/6_final.v``), which leaves every other rule as it is. A dry run of every stage
target of both levels with ``OPENROAD=false`` under these options ran nothing but the stamps.
During the first look, one such dry run without the options did start the finish stage with
``OPENROAD=false``; it failed at once, and make removed ``6_final.v`` as the rule's target. That
file was put back from the main build, whose finish stage equals the release's byte for byte
(record ``r38``: ``6_final.odb`` and ``6_final.def`` have the same checksums in both), with its
date.

``make -j2 signoff`` (with the three files declared old) then ran from 20:57:

* The partition's sign-off (20:57 to 21:08)::

      SIGNOFF PASS efex_scorer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* The top's sign-off (21:08 to 21:41), on the release's 12_eco as in the second part, with the
  same figures (routing 370 rule markers, drc 78, lvs 26 shorts, setup +2.13 ps at SS, hold
  +4.00 ps at FF)::

      SIGNOFF OPEN efex_top (not signed off): 26 passed; open: routing, drc, lvs; not applicable:
      lock, frozen, antenna, rebuilt, faults

* The own scripts began at 21:41. A watcher of this session, which was to stop the run if a
  stage of the flow began again, matched a line of the SLVT share's table (``efex_scorer 4 (not
  counted)``) at 21:56 and stopped the run in the partition's clock report. ``make own-checks``
  then ran again in full, with the same options, from 22:05 to 22:27:

========================================  =============================================
own script                                release run (r41)
========================================  =============================================
scan shift, partition                     PASS: 4 chains, 2,013 flops, 760 shifts
scan shift, top                           PASS: 41 chains, 22,492 flops, 855 shifts
reset four-state simulation               PASS at both levels (2 and 4 outputs known on
                                          every edge after reset)
isolation four-state simulation           PASS: 10 outputs known on every edge after reset
isolation case (one clamp removed)        PASS: fails as it should, ``scan_out[25]`` unknown
                                          from edge 27 without ``boundary[0].clamp[18]``
SLVT share                                PASS: partition 1.22%, top 3.90% (2,848 of 72,937)
clock report, partition                   FAIL: 165.2 ps against 47.1 ps (flops within 50.7)
clock report, top                         FAIL: 214.8 ps against 47.1 ps (flops 431.9 to
                                          634.7 ps late at SS)
flat timing (both netlists, 6 sessions)   PASS: setup +4.66 ps, hold +0.87 ps
IR budget (VDD_SC and VSS at the pins)    PASS: worst sum 1.95% (VSS at ``u_scorer3``)
IR budget cases                           PASS: both over-budget cases refused
========================================  =============================================

::

    own-checks: FAIL clock-report LEVEL=efex_scorer, clock-report LEVEL=efex_top

Against the main build's 12_eco (r37b and r38): flat timing +4.66 ps and +0.87 ps against
+0.94 ps and +4.37 ps, the top's clock report 214.8 ps against 215.2 ps, the SLVT share 3.90%
against 3.92%; the partition's figures are the same, since its databases are.


The hand-off views (r41)
------------------------

The top's cut-off views of the second part were removed with their session's mark, and ``make
handoff`` (with the same three files declared old) built the top's views again from the
release's 12_eco, from 22:31 to 22:52; the partition's views of the second part stood. Every
Liberty and SDC view passed the read-back that the hand-off rules of ``1a84eb3`` hold. OpenSTA on
each level's hand-off netlist, SPEF and SDC gives sign-off's worst setup and hold slack in all 36
mode and corner pairs, at the top in ``func`` setup +2.1 ps at SS and hold +4.0 ps at FF, as
sign-off. The read-back of every kind of view (GDS, LEF, netlists, SPEF, UPF) came after this
run; run by hand on the clone's 40 views, it passes.

What this release is
--------------------

The release's databases are the final ones: the README's figures come from them, and its
layout picture is the release's 12_eco (written by that stage). The release ran in three parts
at three commits and not as one uninterrupted ``make signoff``, its third part with the top's
finish stage declared old, and the partition's hand-off views came from the second part. The
partition is signed off; the top is not (routing, drc, lvs), and both clock reports fail.
