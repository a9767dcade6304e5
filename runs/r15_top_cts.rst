r15: the top's clock tree, built from the data flow
===================================================

The tree was built on the placement of r13, with the fix of r09 (every branch chosen from one
timing). Each try below ran from the same placement, in the flow mode at SS for setup and FF for
hold; the hold figures are before any hold repair.

Clusters
--------

Left to itself the tree builder chose clusters of 10 sinks and 50 um, which in the 12 um strips
make 50 um of leaf wire; one leaf buffer took 121 ps at FF where the others took about 40. With
clusters of 12 sinks and 20 um (``cts_args`` of the top) the 16,149 sinks fell into 1,369
clusters. The registers' arrivals at SS then lay between 450 and 564 ps (mean 498.6 ps, standard
deviation 25.5 ps), early in the middle of the die and late at its edges.

Hold misses before repair
-------------------------

With those clusters, 2,753 endpoints missed hold at FF. Grouped by unit:

=================================  =========  ==========  =====================================
registers                          endpoints  TNS (ns)    cause
=================================  =========  ==========  =====================================
the banks' SRAM inputs             1,006      -27.8       a fakeram input needs about 50 ps of
                                                          hold, with its clock at the mean
link input registers               408        -30.0       west edge, 81 ps after the mean at FF,
                                                          against a minimum input delay of 0
halo input registers               202        -12.3       the same at the east edge
all others (D, SI, SE pins)        1,137      -1.3 to -5  skew between neighbours
=================================  =========  ==========  =====================================

Hold repair then inserted 11,610 buffers.

Branches
--------

``flow/scripts/cts.tcl`` now hangs three kinds of sink on tree nets chosen for their arrival:

* each partition's clock pin at the top's mean less the partition's own latency (227.6 ps at
  SS, from its timing view), as before;
* each bank's SRAM 60 ps ahead of the mean (``sram_clock_lead``), so that its inputs hold;
* runs of 16 link and halo input registers along each edge 30 ps ahead of the mean
  (``port_register_lead``).

Taking a branch from any net, with 1 ps for every 4 um of wire as the estimate, put the west
port registers behind an unbuffered wire of more than 100 um: that buffer took 168.6 ps at FF
and the registers came later than before (hold -135.6 ps). Branches are now taken only from
nets whose driver lies within 25 um (``branch_reach``). Near the west edge only leaf nets lie
that near, so the port registers there come about 70 ps after their target, and only the banks
gained.

=================================  ===========  ===========  ===========
figure, before hold repair         clusters     branches,    branches,
                                   only         any reach    25 um reach
=================================  ===========  ===========  ===========
setup WNS at SS (ps)               -142.8       -169.1       -144.3
hold WNS at FF (ps)                -95.5        -135.6       -111.0
hold TNS at FF (ns)                -71.3        -104.8       -70.0
SRAM input hold TNS (ns)           -27.8        n/a          -10.8
link input hold TNS (ns)           -30.0        n/a          -40.9
=================================  ===========  ===========  ===========

Hold repair
-----------

Hold repair inserted 12,023 buffers on the last tree, and 12,420 with the kit's delay cells
(HB1xp67 to HB4xp67) freed for it. Legalization failed both times, in the west strip::

    [ERROR DPL-0036] Detailed placement failed.   (80 cells, then 133)

This pass leaves hold unrepaired at the top (``hold_buffer_percent 0``): the tree stage ended
at setup WNS -95.0 ps (TNS -5.63 ns) at SS and hold WNS -119.0 ps (TNS -76.5 ns) at FF, with
1,651 clock-tree cells. The link and halo inputs' hold needs a structural answer, since their
registers sit at the die edges, which the tree reaches last: a trunk of its own from near the
root, or an input budget that counts from those registers.
