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

The detours say that the channels lack about a fifth of the tracks that the top needs, and no
router setting makes that room. The detailed route of this pass was run from the default
router's guides, as at r19, so that the routed database matches the RTL, the chains and the
tree of this pass.

What the channels hold
----------------------

After the tree the core is 83.9% used, macros counted. The nets that cross the two channels
beside the spine carry mostly the bank read words on their way to the gather engines and the
engines' window words on their way to the partition pins. The gather engines' tower stores (about 2,900 flops with their 18-way output selection)
stood in the side strips beside the lower partitions (1,792 of their flops at r19) and in the
channel above them (992), so each word they hold runs from the spine out to its store and back
to the partition pins. Writing each window word straight into the
partition's addressable window buffer, in arrival order with its address, would remove the
stores and one of the two crossings. Of the changes open to this floorplan, whose outline is a
locked goal, it is the only one that takes wires out of the spine's channels rather than moving
them, so the next pass makes it. It changes the partition, which is then reviewed and signed
off again.

Two smaller steps would follow it. About 70 nets cross a partition east to west between a side
strip and the channel between the partitions, where no layer runs that way: the cells on them
belong beside the spine. And the default global router's guides could be mended before the
detailed route, moving each north-south run over a partition from M3 or M5 to M7.
