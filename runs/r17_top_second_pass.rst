r17: the top's second pass
==========================

The top was built again from synthesis with the fixes that the first pass (r16) and a func
reading of r13's placement called for. Each stage was run straight from its script, with the
partition's ECO views, at eight threads.

What r13's placement showed
---------------------------

r13's placed database, timed again in ``func`` at SS with placement parasitics, had 224
endpoints over, worst -79.8 ps::

    endpoints  worst (ps)  group
           13     -79.8    halo_out_data[*] (output ports)
           16     -68.2    bank[*].u_bank.rd_addr[*]
           11     -65.7    u_formatter.queue[*].u_queue.position_q[*][*]
           12     -63.5    u_formatter.queue[*].u_queue.xing_q[*][*]
            8     -54.4    u_ingest.u_finder.emit_xing_q[*]

* The halo output registers were not at their pins. Of the 206, about 20 stood 10 to 110 um
  inside the east edge, pulled by the transmitter's internal stream, so the 301 ps left after the
  612 ps output budget went on wire.
* The banks' read addresses and the formatter queues' writes all started at ``newest_xing``,
  went through the seed queue's age check (subtract and compare, about 320 ps) and then through
  the dispatch.
* ``emit_xing_q`` waited for the emitter's priority chain, which picks the next seed, before the
  test of whether that seed is the mask's last.

Fixes
-----

* RTL: the age check is a register loaded from the next head and ``newest_xing_next``; the
  last-seed test reads each row of the mask alone (specification, section RTL freeze). The top
  bench gives the same figures as before.
* Placement: the registers of the link, halo and TOB ports, with the inverter behind each
  output's ``QN``, are put on free legal sites beside their pins before global placement, and
  kept ``FIRM``. A first try moved them after global placement instead. It missed most of them,
  since the timing-driven placer had already buffered the port nets (8,638 buffers in its first
  iteration), and the halo transmitter's FIFO went east again: -122.3 ps, with 485 FIFO
  endpoints at up to -112.8 ps.
* One tie cell a constant load (``repair_tie_fanout``), since one tie cell drove 133 loads
  across the die.
* The top's scan chains reach ``scan_out`` through an AND gate on ``test_mode``.

Placement
---------

======================  ==============  ==============  ==============
figure (func, SS)       r13             r17, first try  r17
======================  ==============  ==============  ==============
WNS                     -79.8 ps        -122.3 ps       -41.6 ps
TNS                     -5.16 ns        -37.16 ns       -0.30 ns
endpoints over          224             870             49
legalized HPWL          n/a             1.045 m         0.729 m
cells                   85,412          86,551          85,293
======================  ==============  ==============  ==============

The worst endpoints left are the partition scan outputs through their clamps (-41.6 ps), 16 FIFO
writes (-16.1 ps) and 8 read addresses (-8.3 ps).

Clock tree
----------

The tree is built as in r15, and the output port registers now join the port-register branches,
each group of 16 taken along the die edge that it lies nearest (56 groups). The branch search
found a tree net within the 25 um reach for every group, but at the edges those are leaf nets,
which arrive late: 26 groups came 30 to 43 ps from their target by the estimate, and timed
after the tree the link and halo input registers stood 30 to 80 ps after the mean. With 5% OCV
on about 470 ps of insertion, an input port's hold check loses about 47 ps more, since its
reference register is timed early and the port register late::

    clock clk, early, to the mean's reference register   427.3 ps
    clock clk, late, port_registers_12 -> link_data_q[100]  526.5 ps
    slack (hold, SS)                                     -111.6 ps

The hold repair with a budget of 5% of the cells stopped at its limit::

    [INFO RSZ-0046] Found 4843 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4356 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

On the bare tree, 2,230 endpoints were below zero at FF: 612 link and halo port registers (to
-78 ps), 587 scan enables (to -63 ps, most in the formatter queues and CSR counters), 659 scan
inputs between chain neighbours on different leaves (to -53 ps), about 230 bank SRAM inputs and
140 other data inputs. With the 10 ps margin and both corners the repair counted 4,843. It
started again from the saved tree with a budget of 15%, inserted 8,584 buffers, and they
legalized:

==========================  ==============  ==============
figure (flow mode)          before repair   after repair
==========================  ==============  ==============
setup WNS at SS             -122.3 ps       -78.5 ps
setup TNS at SS             -39.3 ns        -3.70 ns
hold at SS                  -101.9 ps       +22.5 ps
hold at FF                  -70.1 ps        +5.1 ps
cells                       86,976          95,679
==========================  ==============  ==============

The worst setup path left is a halo input (``halo_in_data[48]`` to its register, -78.5 ps): the
hold buffers that the late port-register clock asks for take most of the 301 ps that the 612 ps
input budget leaves inside. A port register clocked at the mean less its lead needs neither.

One experiment on the same placement took the branch reach from 25 to 60 um (the tree alone,
no repair, not carried into the flow). Every group then found a net one level up the tree and
came within 6 ps of its target, but hold at FF barely moved:

==============================  ==============  ==============
bare tree, flow mode            reach 25 um     reach 60 um
==============================  ==============  ==============
hold at FF                      -77.8 ps        -60.2 ps
hold TNS at FF                  -62.1 ns        -48.6 ns
port registers below 0 at FF    612             600
all endpoints below 0 at FF     2,230           2,273
==============================  ==============  ==============

So at the inputs the late branches are the smaller part. The larger one is 5% OCV on both sides
of about 470 ps of insertion (441 ps mean at SS by the placement estimate) with 10 ps of hold
uncertainty, which leaves no register of a port with a minimum delay of 0 without hold delay.
The next pass needs a shorter tree at the top, not a different branch.

Route
-----

Global routing ran as in r16 (two extra iterations, overflow allowed, repairs on the global
routes left out). In its extra iterations it took the non-default rule off five clock nets,
as before. With a third less wire at placement it ended with 36% less overflow, although the
tree's repairs had added 8,584 hold buffers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              452453        195234           43.15%             4 /  1 / 4877
    M3              766483        416536           54.34%             1 /  6 / 8286
    M4              722790        244918           33.89%             4 /  0 / 8621
    M5              778497        293700           37.73%             1 /  3 / 5548
    M6              715751        345723           48.30%             4 /  0 / 2251
    M7              734204        111831           15.23%             0 /  4 / 407
    Total          4170178       1607942           38.56%            14 / 14 / 29990

The detailed router ran its iterations 0 to 3 at eight threads and about 30 GB:

==========  ===============  ===============
iteration   r16 violations   r17 violations
==========  ===============  ===============
0           129,174          100,368
1           26,350           22,438
2           n/a              15,360
3           n/a              7,361
==========  ===============  ===============

The route took 119 minutes and left 7,361 markers (r16: 26,174): 3,959 shorts, 1,637 end-of-line
keep-outs, 938 cut spacings and 481 metal spacings; by layer M6 3,357, V6 766, M4 764, M3 701 and
M5 640. By 40 um tile of the die (rows from the north edge)::

    y (um)  x: 0     40    80    120   160   200
    320        2     0     0     3     0     0
    280      101   171    95    85    69    27
    240       38    63    85   559   517   182
    200      512   108   110   110   106   158
    160      103     1    10     3     3    59
    120       29     1    58     1    12    19
     80       22    97  2486    92    44    33
     40       75   174    91   272   304    87
      0       11    59    18    43    42    11

A third of the markers sit in one tile, the channel between the lower partitions just below the
spine (x 80 to 120 um, y 80 to 120 um), where the results and scan of both lower partitions
meet the buses down from the spine. Many of the shorts are signal wires on M6 over the
partitions, whose own M6 the top may not use, and 1,372 of the shorts involve a supply net.

Finish
------

Fill, extraction and the GDS took 223 s. In the flow mode, with extracted parasitics:

===================  ==============  ==============  ==============
figure               r16 SS          r17 SS          r17 FF
===================  ==============  ==============  ==============
setup WNS            -197.9 ps       -157.5 ps       +100.4 ps
setup TNS            -64.2 ns        -35.5 ns        0
hold WNS             -157.6 ps       -51.6 ps        -71.2 ps
hold TNS             -100.2 ns       -0.90 ns        -13.3 ns
===================  ==============  ==============  ==============

95,679 cells, 1,667 of them in the clock tree, and 281,057 fill cells. The worst setup path runs
from the link receiver's beat count to a write queue's entries (-157.5 ps); the worst hold is in
the formatter queues at FF (-71.2 ps), where the tree's repair had left +5.1 ps on placement
parasitics.

Sign-off, second pass (r19)
---------------------------

``signoff run`` ran on the final top in two parts, each with its own folder: every check but
the decks (``build/signoff/efex_top``, 2,288 s at six jobs), and ``drc`` and ``lvs``
(``build/signoff/efex_top_layout17``). The first part's lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    OPEN  size         1 of 2 items passed, 28 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 77 s
    PASS  bench        14 of 14 items passed, 83 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  crossings    12 of 12 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  placement    4 of 4 items passed, 183 s
    PASS  grid         9 of 9 items passed, 215 s
    PASS  macros       11 of 11 items passed, 271 s
    PASS  parasitics   3 of 3 items passed, 427 s
    OPEN  electrical   9 of 19 items passed, 428 s
    OPEN  slack        47 of 63 items passed, 431 s
    PASS  corners      14 of 14 items passed, 431 s
    PASS  power        4 of 4 items passed, 586 s
    PASS  gatesim      20 of 20 items passed, 636 s
    PASS  rtl          7 of 7 items passed, 792 s
    FAIL  ir           3 of 4 items passed, 861 s
    OPEN  routing      4 of 39 items passed, 1062 s
    PASS  mutants      2 of 2 items passed, 1403 s
    PASS  exceptions   3 of 3 items passed, 2286 s
    OPEN  clocks       18 of 24 items passed, 2287 s
    FAIL  constrained  26 of 27 items passed, 2288 s
    PASS  sdc          30 of 30 items passed, 2288 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s

``ir`` and ``constrained`` failed only on their pending rows, written for r16: their own items
pass, and the rows are gone. The static drop is VDD_AO 1.28%, VDD_SC 1.37% and VSS 1.74%
(r16: 4.41%, 2.48% and 7.80%), and ``scan_en`` keeps a bound between the clocks in ``shift``.
``levels`` failed because the partition's passing report predates the RTL change, whose files
the partition's bench reads too; the partition's whole run was repeated on the same layout
(below). Against r16: ``structure``, ``crossings``, ``equiv``, ``rtl``, ``gatesim``, ``power``,
``exceptions`` and ``sdc`` pass; capacitance and the clock slew at TT now pass.

=================================  ==========================  ==========================
item                               r16                         r19
=================================  ==========================  ==========================
setup at SS (func)                 -198 ps, 1,146 endpoints    -157.5 ps, 1,214 endpoints
hold at FF (func)                  -166 ps, 1,558 endpoints    -71.2 ps, 694 endpoints
recovery at SS, ``rst_n``          -36.6 ps                    -17.4 ps
slew over 0.32 ns at SS            859 pins, worst 2.363 ns    572 pins, worst 0.646 ns
port-register skew at SS           137.6 ps, 354 over          91.8 ps, 61 over
LVS shorts                         312                         75
=================================  ==========================  ==========================

``electrical`` also finds 32 AHB inputs that meet logic with no buffer between, which the flow
does not insert yet. The port registers over their skew bar are the TOB registers on the
south edge, 92 ps after the mean.

The second part's lines::

    OPEN  lvs          6 of 7 items passed, 408 s
    OPEN  drc          3 of 22 items passed, 3704 s
          note: the deck ran on 152 of the die's 759 windows; --seed draws others
          note: 129195 markers lie in 18 rules that stock blocks break too, and are not judged

``lvs`` finds 75 shorts (r16: 312), among them VDD_AO to VDD_SC to VSS, and the deck finds 257
markers in 19 rules that stock blocks do not break (r16: 1,395 in 24), all on routing layers
and vias: M4 bends 56 and spacing 88, M6 bends 33, V6 spacing 25 and 55 more. The GDS matches
the database.

The partition's passing report predated the RTL change, so ``levels`` failed at the top. The
partition's whole run was repeated on its unchanged layout, first with the new RTL and then with
the bench's new ``overflow`` part (Verification, section Mutants): SIGNOFF PASS, 29 checks,
both times.

The project's own scripts on the final netlists: scan shift through 24 chains (24,274 flops,
2,563 shifts), the isolation four-state simulation (10 outputs known on every edge after reset,
``scan_out`` now among them), the reset four-state simulation, SLVT share (0.98%) and the IR
budget at the partition pins (VDD_SC 1.37%, VSS 1.74% against 2.0%) pass. Flat timing
(setup -157.5 ps, hold -71.2 ps) and the clock report (345.5 ps of setup skew) fail.
