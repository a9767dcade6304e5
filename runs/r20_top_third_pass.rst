r20: the top's third pass
=========================

The top was built again from synthesis with the fixes that the second pass (r17 to r19) called
for, at eight threads, with the partition's ECO views. Trials beside it ran at four.

Why the router put wires over the partitions
--------------------------------------------

Global routing of r17's placement, run again with no extra iterations, gave the wires of 252
nets guides across a partition on M2 to M5, where the partition's obstructions leave no track,
and not one guide on M7 over a partition, which is free there::

    M2  8,612 um   M3  9,474 um   M4  2,226 um   M5  1,817 um   M6 0 um   M7 0 um   (252 nets)

Most are straight north-south runs, from a TOB register at the south edge to the formatter
beside the spine, or from a strip to the channel between the partitions. The default global
router assigns layers after a two-dimensional route and keeps them on the layer of the pins
where the partitions leave no capacity. Its overflow report counted these as
capacity 0, usage 1 on every gcell crossed: 17,516 of the 21,170 overflow in the report's first
20,000 entries at r19. The detailed router then followed the guides and shorted the wires to
the partitions' obstructions and supply pins on M3 to M6 (2,855 M6 shorts and 752 V6 markers at
r19, and the LVS shorts of VDD_SC and VSS).

The three-dimensional global router of the same tool (``global_route -use_cugr``) on the same
database put every such wire on M7 (14,780 um over the partitions, 164 nets) and none on M2 to
M6. The flow can now route globally with it (``grt_cugr``), but it is not used at the top, since
it found no room in the channels for what it took off the partitions (below).

Fixes in this pass
------------------

* Global routing in three dimensions (``grt_cugr``), tried at the clock tree and left out.
* RTL: each bank registers its own link and halo write enables beside its queue, one cycle
  ahead, from the receivers' next beat count (specification, section RTL freeze). r19's sign-off
  timing had ``u_ingest.link_beat[1]`` driving the entry selects of all eight write queues at
  -155.4 ps.
* Scan: 24 core chains and the fabric chain on 41 scan ports (about 675 flops each against
  2,307). After the tree, each chain is ordered by clock leaf.
* The tree is of SLVT buffers, for a shorter insertion.
* The 64 AHB inputs each take a port buffer at the pin.

Placement
---------

The global placer's result moved a long way with small changes of the netlist. The first
placement of this pass, without the port buffers (the pattern match in the new step was
wrong and buffered none), had 23% more half-perimeter wirelength than r17, and global routing
of it overflowed nearly twice as much. The same run with the 64 port buffers came out as r17 did. A
routability-driven trial found no tile above its congestion target and inflated nothing, and a
wirelength-driven trial routed slightly better but missed by 418 ns of TNS. Each was judged by a
global route of the placed database (three-dimensional router, clock nets unbuffered, four
threads):

==========================  =========  ============  ============  ==============
placement                   HPWL       GR wire       GR overflow   func WNS / TNS
==========================  =========  ============  ============  ==============
r17                         0.729 m    1.129 m       22,394        -41.6 ps / -0.30 ns
r20 first try               0.899 m    1.345 m       41,422        not timed
r20 wirelength-driven       0.791 m    1.128 m       20,531        -539 ps / -418 ns (flow)
r20                         0.748 m    1.149 m       21,903        -28.4 ps / -0.25 ns
==========================  =========  ============  ============  ==============

r20's func endpoints over at SS are led by two partition scan outputs through their clamps
(-28.4 ps), the seed finder's ``emit_xing_q`` and ``mask_q`` (-12.4 ps) and bank 0's read
addresses (-7.0 ps). The write queues are off the list.

Clock tree
----------

=========================  ==================  ==================
figure (flow mode)         r18                 r20
=========================  ==================  ==================
mean register arrival, SS  about 470 ps        389.4 ps
hold buffers               8,584               4,940
setup WNS / TNS, SS        -78.5 ps / -3.7 ns  -34.4 ps / -0.27 ns
hold, SS / FF              +22.5 / +5.1 ps     +23.1 / +8.2 ps
cells                      95,679              92,589
=========================  ==================  ==================

The chains were ordered by clock leaf after the tree (14,438 of 16,150 positions moved). The
worst setup endpoint after repair is a partition scan output through its clamp
(``scan_out[40]``), 13 endpoints over.

Global routing
--------------

Both global routers ran on r20's clock-tree database, with the flow's layer adjustments unless
noted. The parasitics are the global routes' estimate, before any repair, in flow mode:

==============================  ==========  ===========  ==========  ==========  ==========
router                          wire        overflow     setup WNS   setup TNS   hold FF
==============================  ==========  ===========  ==========  ==========  ==========
default, 2 extra iterations     1.117 m     39,545       -97.4 ps    -7.46 ns    -39.2 ps
three-dimensional               1.441 m     28,170 (1)   -871.3 ps   -232.6 ns   -220.8 ps
three-dimensional, no adjust    1.243 m     25,167 (1)   -1,268 ps   -233.8 ns   -382.9 ps
==============================  ==========  ===========  ==========  ==========  ==========

(1) The three-dimensional router's own count of wire overflow, which is not the default
router's measure.

The three-dimensional router keeps every wire off the partitions' blocked layers, but the
channels have no room for the wires that it moves there, so it detours: 0.32 m of wire more
than the default router, with the worst nets at 100 fF (394 ps of slew on a ``BUFx2``), and the
tree's top nets detoured as well (``clkbuf_0_clk`` 179 ps against about 50). A global route of
the placed database gave the same picture. An estimate from the guides, against 70% of the
free tracks in 10 um tiles, put the two channels beside the spine at 130% to 145%
horizontally, with everything else under 100%.

The detours say that the channels have no room for the crossings' wires as well as their
own, and no router setting makes that room. The detailed route of this pass was run from the
default router's guides, as at r19, so that the routed database matches the RTL, the chains and
the tree of this pass.

Detailed route and finish (r21)
-------------------------------

The detailed router ran iterations 0 to 3 on the default router's guides, at eight threads, in
100 minutes and at most 32.8 GB::

    iteration   violations   elapsed
    0           127,633      27 min
    1            35,689      28 min
    2            14,148      18 min
    3             7,259      14 min

Of the 7,259 markers, 6,742 lie over a partition and 517 in the channels. The ones over the
partitions come from 219 nets. 158 of them have a global route running east to west over a
partition, where no horizontal layer is free, and 31 only north to south. Most of the east-west
ones (93) join the channel between the upper partitions to the strip east of ``u_scorer3``:
bank 4's write-data registers and their drivers, which the placer put in the strip, while the
write queue that feeds them stands in the channel. So the channels themselves route nearly
clean, and what is left is the partition crossings that the placement asks for.

=========================  ==============  ==============
figure                     r19             r21
=========================  ==============  ==============
global overflow            29,990          39,545
router markers             7,361           7,259
  over the partitions      not counted     6,742
  in the channels          not counted     517
M6 shorts                  2,855           4,012
V6 cut spacing             752             932
setup WNS / TNS, SS (1)    -81.6 / -19.1   -97.4 / -7.46
hold WNS / TNS, FF (1)     -53.4 / -3.75   -39.2 / -1.97
cells                      95,679          92,589
=========================  ==============  ==============

(1) On the global routes before the detailed route, in the flow mode, in ps and ns. The
finish stage of r21, on extracted parasitics, gives setup -98.0 ps (TNS -13.7 ns) at SS and
hold -64.6 ps (TNS -6.70 ns) at FF.

Sign-off (r21)
--------------

``signoff run`` ran on r21 in two parts at commit ``42223f1``: every check but the decks, then
``drc`` and ``lvs``. 23 checks pass. The open ones, with the second pass's figures beside them:

=============================  ===========================  ===========================
check                          r19                          r21
=============================  ===========================  ===========================
setup at SS, ``func``          -157.5 ps, 1,214 endpoints   -98.0 ps, 489 endpoints
hold at FF                     -71.2 ps, 694 endpoints      -64.6 ps, 486 endpoints
recovery at ``rst_n``          -17.4 ps                     -1.4 ps
scan output setup              -29.4 ps (``scan_out[19]``)  -33.0 ps (``scan_out[36]``)
port-register skew at SS       91.8 ps, 61 over             74.9 ps, 74 over
slew at SS                     572 pins, worst 0.646 ns     192 pins, worst 0.575 ns
ports without a buffer         32 (AHB)                     10 (resets, partition scan)
LVS shorts                     75                           43
deck markers                   257 in 19 rules              168 in 13 rules
=============================  ===========================  ===========================

The setup misses start at the formatter queues' full flags and end at bank 0's read addresses,
and the hold misses are scan inputs of the seed queue's entries. Static drop is 1.31% on VDD_AO,
1.37% on VDD_SC and 1.74% on VSS (limit 2.4%). Of the project's own scripts, scan shift (41
chains, 24,290 flops), the reset four-state simulation, SLVT share (2.84%) and the IR budget
(worst sum 1.94% against 2.4%) pass. Flat timing (setup -98.0 ps, hold -64.6 ps) and the clock
report (368.3 ps, the flops alone over 171 ps) fail.

The four-state isolation simulation fails on this netlist, and on its synthesized netlist:
``tob_valid`` is unknown from core edge 60 and no TOB comes out. A netlist synthesized from the
same RTL with the second pass's three ingest files passes, so the banks' own write-enable
registers are the change that shows it. The two ingest versions, simulated side by side in four
states from reset with random inputs and four more resets, give equal outputs on all 20,000 cycles
(the same simulation with one bank's link select moved differed on 9,686), so the RTL change
keeps every cycle. Comparing the two netlists' runs, the first register to go unknown in the new
one alone is bank 2's arbitration winner at 45.7 ns, from bank 0's read-request register
``rd_bank``, which has no reset and meets a valid one cycle before its first load. The unknown is
the gate netlist's pessimism, which the differently synthesized logic no longer masks.
Sign-off's gate-level bench passes on the same netlist from random and all-ones starts. It is
not resolved, and the isolation case cannot show its clamp while the simulation fails.

A placement trial (r22) held the bank-side flops in the band of the spine and its two channels.
With the write queues as well (5,712 cells) the global placer diverged (GPL-0307), and with the
banks' own flops alone (2,966 cells) the band was over full (GPL-0301, 104.8%). The band has no
room to spare, so the east-west crossings must be taken away rather than placed away.

Next
----

The crossings decide the route, and the band around the spine has no room to take the logic
that causes them. Three steps follow from r21 and r22, in this order:

* Fewer cells and wires beside the spine. The gather engines' tower stores (about 2,900 flops
  with their 18-way output selection) stood in the side strips beside the lower partitions
  (1,792 of their flops at r19) and in the channel above them (992), so each word they hold runs
  from the spine out to its store and back to the partition pins. Writing each window word
  straight into the partition's addressable window buffer, in arrival order with its address,
  would remove the stores. The outline is a locked goal, so this is the one change that makes
  room rather than moving things. It changes the partition, which is then reviewed and signed
  off again.
* Placement that asks for no east-west crossing. The write queues, the banks' registers and the
  gather engines belong in the spine and the two channels beside it, and the strips beside the
  partitions only to logic that reaches the die edge. A region for the bank-side flops, as r22
  tried, keeps bank 4's write data out of the east strip once the band has room.
* Guides mended before the detailed route, so that each north-south run over a partition moves
  from M3 or M5 to M7, which is free there.
