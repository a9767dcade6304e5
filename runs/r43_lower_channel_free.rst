r43: the channel between the lower partitions kept free of cells
=================================================================

The global route probe (record ``r42_global_route_probe``) found gather engine 0 placed in the
channel between the lower partitions (mean at x 110 um, y 95 um), so that the read words of all
eight banks for it run down into the channel mouth where the detailed router's markers gather.
This trial keeps that channel free of cells at placement, so that engine 0 and the rest of the
channel's logic go elsewhere, and was to be judged at global route with the probe's first form.

``make lower-channel-free-trial`` (``flow/trials/lower_channel_free.tcl``) reads the top's
power grid stage (``3_pdn.odb`` of r31, the same netlist and floorplan as the release), adds a
hard placement blockage from the lower partitions' facing edges, one to the other, between their
south and north edges::

    [INFO FLW-0905] keep-out lower_middle: 105.040 14.160 117.024 110.010 um

and runs the flow's placement stage on it at four threads, in its own folder, from 23:41. This
first form ran before the script removed the grid's tap and end cells from the kept-out rows
(see the second form); its failure below is on logic cells, not on those.

Result
------

Global placement moved engine 0 into the spine band (its 428 cells' mean at x 63.2 um, y
133.0 um in ``4_place_global.odb``; engines 1 to 3 at x 184.9, 91.6 and 158.0 um), and the
channel held only its tap cells and a few dozen repair buffers. The repairs after global
placement ended with the flow mode's worst setup at a scan output::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        final |      13 |     848 |       34 |      0 |    44 |    +0.0% | -357.328 |    -1409.7 |    -8794.0 |     42 | scan_out[6]

and the detailed placement then failed::

    [INFO DPL-0034] Detailed placement failed on the following 39 instances:
    [INFO DPL-0035]  u_gather.engine\[1\].u_engine.credit_q\[0\]$_SDFF_PP0_
    [INFO DPL-0035]  boundary\[1\].iso_copy_q$_DFF_P_
    ...
    [ERROR DPL-0036] Detailed placement failed.

So the trial stopped at placement and never reached the tree or the global route. The
channel's 12 um by 96 um is about 1,150 um2 of the core; the top's cells already fill the rest
of the core at 81% utilization (``4_place.rpt`` of r31: 81.03%), and the legalizer found no
site for 39 of them within its reach. The repairs themselves ended about where the flow's did:
the release's own placement stage (``logs/4_place.log`` of the clone, r38, equal to r31's)
ends them at -366.7 ps, start-point TNS -367.4 ps, end-point TNS -8,984.7 ps on 41 endpoints.

======================================  ======================================  ======================
figure                                  r31 placement (flow, = release)         this trial
======================================  ======================================  ======================
lower channel                           logic allowed (4,164 cells at r33)      kept free
gather engine 0, mean place             x 110 um, y 95 um (in the channel)      x 63.2 um, y 133.0 um
repairs' end (flow mode)                -366.7 ps, TNS -8,985 ps, 41 endpoints  -357.3 ps, -8,794 ps, 42
detailed placement                      legal                                   DPL-0036, 39 cells
global route                            25,204 overflow (r42, flow form)        not reached
======================================  ======================================  ======================

Second form: the channel's north part only
-------------------------------------------

``make lower-channel-free-trial KEEPOUT_SOUTH=60`` keeps the channel free from y = 60 um to the
partitions' north edges (110.01 um), beside the mouth, and leaves its south part to the placer.
Its first run (00:10) legalized every cell and then failed the placement check on 372 tap and
end cells that the grid stage had put in the kept-out rows (``DPL-0004``, ``DPL-0033``); the
trial script now removes them, and those that reach into the keep-out (with only those wholly
inside removed, four end cells at its edge rows failed the check in a second run). The third
run (00:34 to 01:15, four threads) went through placement, the tree stage and the probe's first
global route form:

=========================================  ==============================  ==============================
figure                                     r31 / r33 (flow, = release)     north part kept free
=========================================  ==============================  ==============================
logic cells in the lower channel           3,648 (``4_place.def``)         1,821
gather engine 0, mean place                x 110 um, y 95 um               x 80.6 um, y 135.7 um
repairs' end after global placement        -366.7 ps, TNS -8,985, 41 ends  -270.7 ps, TNS -10,975, 231
placement report (flow mode)               -368.1 ps, TNS -9,461 ps        -296.8 ps, TNS -11,915 ps
cells after placement                      76,307                          77,425
after the tree, setup at SS (flow mode)    -64.0 ps, TNS -1,748 ps         -259.3 ps, TNS -1,090 ps
after the tree, hold at FF                 +7.9 ps                         +9.8 ps
cells after the tree                       82,711                          84,128
global route overflow (table total)        25,204                          80,725
global route wire length                   1,031,935 um                    1,377,007 um
report: mouth square (100-120 um)          398                             96
report: spine band                         6,122                           at least 3,903
report: over the partitions                13,006                          at least 21,349
report: south strip                        64                              at least 2,038
=========================================  ==============================  ==============================

The congestion report stops at 20,000 cells, and this form's filled it, so its region sums are
lower bounds. The tree stage's worst path is one outlier (``u_ingest.halo_bcid_q[1]`` into
``u_seed_queue.too_old``, -259.3 ps; the next at -66.6 ps). The tool's final table::

    M2              464192        256497           55.26%             7 /  1 / 21797
    M3              766909        513229           66.92%             2 /  8 / 29592
    M4              726625        337997           46.52%             7 /  1 / 13286
    M5              777226        369636           47.56%             1 /  5 / 6550
    M6              716936        381479           53.21%             5 /  0 / 9159
    M7              734336        147711           20.11%             1 /  3 / 341
    Total          4186224       2006549           47.93%            23 / 18 / 80725

The mouth and the spine band are relieved (398 to 96 at the mouth), but the logic that left the
channel went to the strips, chiefly the south strip's west end (three 20 um tiles at x 20 to
60 um, y 0 to 40 um, there and over the partition north of it, hold 5,013), and its wires now
cross the partitions: a third more wire and
three times the overflow. The form is not kept.

Reading
-------

Like the placement region and the box of record ``r34_seventh_pass``, a hard keep-out does
not fit the top's logic into what is left: moving engine 0 out of the channel needs room made
for it in the spine band first, or less logic there (the design review's fixes for the write
queues and the halo transmitter, record ``r42``). Keeping only the channel's north part free moves
the congestion from the mouth into the strips and over the partitions (second form). The room
has to come from less east-west logic in the spine, not from the channel.
