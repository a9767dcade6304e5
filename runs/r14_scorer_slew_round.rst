r14: the partition ECO by threshold voltage
=============================================

The whole sign-off run on the r12 database left one pin over the slew limit at SS: the input of
a hold buffer that the ECO had added on a scan link (``hold2504/A``, 0.375 ns against 0.32 ns).
The ECO repaired timing on estimates and never looked at slew on the extracted nets.

Three attempts
--------------

``repair_design`` inside the ECO's incremental global route stopped on a net that it could not
rebuild from the global routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_27981_/Y' and net
    '_08040_' at grid (41325, 45315): found route to 1 pins, expected 2

It stopped the same way in a second incremental round after the first had ended. On placement
estimates instead, it found nothing to repair, since those estimates put the pin under the
limit.

The ECO was then given a slew round on the extracted nets: every pin within 10% of its
Liberty limit at SS (288 ps) has its net's driver taken one drive strength up, and the touched
nets are routed again. Eight pins on four drivers were found::

    hold511: BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
    _16138_: INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
    _29995_: AND3x1_ASAP7_75t_L to AND3x2_ASAP7_75t_L
    _30213_: AND3x1_ASAP7_75t_L to AND3x2_ASAP7_75t_L
    after the slew round 0 pins within 10% of the slew limit

The router reported 0 markers after both rounds, but that database, with both detailed routes
in one session, failed sign-off's routing, DRC and LVS checks::

    fail rules/Corner_Spacing/M3: 1194 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 11986 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 55 wires, vias or pins of the database are missing from the GDS

The r12 database, routed once in its session, had passed all three.

The ECO was then split into two sessions, each to route once. In the second, reading the first
session's database, the router broke off and the session crashed::

    Error: checkConnectivity break, net _15777_
    Error: checkConnectivity break, net flush
    Segmentation fault

A rerouting ECO run once more, each round in a session of its own, also failed the routing
check with the same counts (1,178 corner-spacing errors on M3), and so did an ECO that only
swapped cells. The finish stage's database, on which the ECO starts, passes that check. Two
databases made from it told the cause apart: read and written again, it passed; read,
extracted with ``extract_parasitics`` and written, it failed with the same counts, among them
7,617 minimum-area errors on M2. The ECO had been reordered to extract before it wrote its
database; r12's ECO wrote first and extracted after, and passed.

Fix: the ECO extracts nothing and routes nothing. It reads the finish stage's parasitics,
which stay exact, and they are its own. It swaps cells to a faster threshold voltage of the same cell
(R to L, L to SL), whose layout is the same, so every wire stays as the finish stage left it.
Setup is repaired this way without the delay-chain cut or hold buffers: every cell of the paths
within 10 ps of failing at SS goes one flavour faster, and one round of 148 swaps was enough.
The slew round then swaps the drivers of pins within 10% of their limit, up to two steps.

=========================  ==============  ================
figure (extracted)         finish stage    ECO (flavours)
=========================  ==============  ================
setup WNS at SS            -50.8 ps        +10.6 ps
setup TNS at SS            -82.0 ps        0
hold at FF                 +11.0 ps        +11.0 ps
hold at SS                 +35.3 ps        +35.3 ps
worst slew at SS           375.0 ps        319.8 ps
cells swapped              none            148 setup, 6 slew
=========================  ==============  ================

The worst slew left is at ``hold541/A``, 319.8 ps against the limit of 320 ps: its driver is
already SLVT, and a stronger cell is wider, which the ECO does not allow.

Sign-off
--------

The whole ``signoff run`` on this database, with ``--record`` (figures in ``runs/signoff.csv``),
gave::

    SIGNOFF PASS efex_scorer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup slack +10.6 ps and hold slack +10.1 ps in sign-off's own timing, 0 DRC and LVS
errors, and 13.06 mW. Its check lines, as the command printed them (times are seconds into the
run)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  placement    4 of 4 items passed, 241 s
    PASS  routing      6 of 6 items passed, 291 s
    PASS  crossings    6 of 6 items passed, 359 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  power        3 of 3 items passed, 428 s
    PASS  electrical   19 of 19 items passed, 442 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  corners      14 of 14 items passed, 442 s
    PASS  slack        54 of 54 items passed, 442 s
    PASS  rtl          6 of 6 items passed, 447 s
    PASS  bench        13 of 13 items passed, 505 s
    PASS  ir           2 of 2 items passed, 551 s
    PASS  constrained  26 of 26 items passed, 573 s
    PASS  clocks       15 of 15 items passed, 573 s
    PASS  exceptions   3 of 3 items passed, 573 s
    PASS  macros       11 of 11 items passed, 573 s
    PASS  sdc          29 of 29 items passed, 574 s
    PASS  gatesim      20 of 20 items passed, 673 s
    PASS  drc          3 of 3 items passed, 761 s
    PASS  mutants      2 of 2 items passed, 825 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
