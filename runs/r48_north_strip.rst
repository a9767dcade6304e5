r48: the top placed with the north strip kept free
==================================================

r47's placement of the changed seed finder (commit ``da07ba3``) overflowed three times as much as
release 1.0's in the global route. We looked for the cause at placement, by routing the placed
database globally (the global route probe's first form, ``flow/trials/global_route_probe.tcl``,
four threads, about three minutes after placement), so that a setting could be judged without a
tree stage. ``flow/trials/placement_trial.sh`` (``make placement-trial``) runs the floorplan,
grid and placement with the settings given and prints the three figures below. Global placement
gave the same wirelength at four threads as at the flow's eight.

Placement trials
----------------

Half-perimeter wirelength after legalization, the probe's total overflow, and the worst setup
slack and total in ``func`` with placement parasitics. "Trial netlist" is a form of the finder
whose fetch took the grid array first (equal registers, proved with Yosys ``equiv_simple`` and
``equiv_induct``), which was not kept since it gained nothing.

===========================================  ==========  ========  ====================
netlist, keep-outs, target density           HPWL (m)    overflow  func WNS / TNS (ps)
===========================================  ==========  ========  ====================
release 1.0's finder, upper channel, 0.70    0.691       24,792    (r30: -50.7 / -375)
trial netlist, upper channel, 0.70           0.926       60,854    -116.6 / -518.5
same, not timing-driven                      1.032       98,305
trial netlist, north strip too, 0.70         0.757       31,661    -31.3 / -102.0
same, routability-driven                     0.758       31,895
trial netlist, north strip too, 0.65         0.748       30,620
trial netlist, north strip too, 0.78         0.693       18,671    -26.2 / -57.7
trial netlist, north strip too, 0.84         0.645       20,313    -20.1 / -135.7
trial netlist, north strip too, 0.90         0.620       16,610    -18.4 / -152.6
``da07ba3``, north strip too, 0.70           0.758       26,441
``da07ba3``, north strip too, 0.78           0.689       18,400    -21.1 / -91.4
===========================================  ==========  ========  ====================

The cause of r47's overflow was the north strip. With only the channel between the upper
partitions kept free, the finder, the sum registers and the halo transmitter's FIFO spread
along the north strip, and the transmitter and the formatter were pushed into the south-east
corner: their nets' half-perimeter wirelength went from 35k to 82k um (transmitter) and from 42k
to 91k um (formatter) against release 1.0's finder placed the same way. Kept free, the north strip
holds only the partitions' north-south runs on M7. The flow took the north strip as a keep-out and
a target density of 0.78 (commit ``bf01a12``).

The flow at commit ``bf01a12``
------------------------------

``make top-final`` from synthesis, eight threads, in the main build:

=====================  ========  =================================================================
stage                  time      result
=====================  ========  =================================================================
placement              386 s     0.689 m legalized, equal to the trial; ``func`` -21.1 ps, TNS -91.4 ps
clock tree             1,300 s   setup -87.1 ps (flow mode, TNS -4.86 ns), hold +2.7 ps at FF, 5,202 hold buffers, 86,022 cells, 82.60%
route                  7,042 s   global overflow 21,897 after the two extra iterations (r33: 25,204), 1,071,874 um; the guide mender moved 16 runs to M7 and routed 867 nets again (r33: 64 and 708)
detailed route                   73,922, 23,792, 21,964 and 12,470 violations after iterations 0 to 3 (r33: 46,931, 8,760, 7,250 and 1,073)
finish                 199 s     setup -134.8 ps at SS (TNS -17.75 ns), hold -66.3 ps at FF (TNS -7.82 ns), 12,470 markers
=====================  ========  =================================================================

Where the markers are (router report, 20 um tiles)::

    x 0-20,    y 200-220 um   6,696   west edge, top of the spine band
    x 0-20,    y 220-240 um   1,166
    x 0-20,    y 180-200 um     210
    x 100-120, y 100-120 um   3,198   mouth of the channel between the lower partitions
    x 120-140, y 100-120 um     460
    elsewhere                   740

Two thirds of them lie at the west edge where the spine band meets the channel beside the
north-west partition. The route stage's global route shows the same corner as vertical overflow
(x 0 to 40 um, y 190 to 240 um), which the probe on the placed database did not show. The tile
holds 120 of the link pins and, on the tree stage's database, 752 hold buffers in the 20 by 30 um
box at the top of the west edge, 617 of them in chains, and 114 of the chains end at the D pins of
``u_ingest.link_data_q``. On the bare tree (``5_cts_tree.odb``) the link and halo inputs miss
hold at FF by 28 to 89 ps (``link_data[10]`` -78.9, ``link_data[254]`` -59.9, ``link_data[200]``
-28.1, ``halo_in_data[36]`` -89.1 ps): their budgets count from the register at the mean arrival
with a minimum delay of 0, and the port registers, hung a 30 ps lead ahead of the mean at SS,
arrive after the reference at FF once the derates and the hold uncertainty are counted. The
buffers that mend this are the same in kind as release 1.0's; at a target density of 0.78 they
were packed beside the pins. The second group is the mouth where release 1.0's first ECO left 258 of its
283 router markers.

A tree stage at 0.70
--------------------

To see whether a lower density would give the corner's hold buffers room, the flow's tree stage
(``flow/scripts/cts.tcl``, eight threads) ran on the trial placement of ``da07ba3`` at 0.70 with
the north strip kept free, followed by the global route probe's flow form on its result (a
wrapper in the scratch area, not committed). It inserted 6,980 hold buffers (5,202 at 0.78),
read setup -125.4 ps (flow mode) and hold +7.9 ps at FF, and the probe's overflow was 35,297. The
same corner carried the same vertical overflow, so the density was not the cause and 0.78 stays.

Every link and halo input misses hold at FF on the bare tree of the flow's run, by 24 to 89 ps
(all 600 of them, read one by one). The port register groups sit 47.5 ps before to 15.4 ps after
the mean arrival at SS. Those taken from a net of the tree's third level, whose driver lies 180
to 210 um away because no nearer net came within the tolerance, are the latest at SS and lose
most at FF, since their long unbuffered branch wire does not speed up with the cells: group 11
on ``clknet_3_2_0_clk`` has an 81.3 ps wire into its buffer at FF and comes 6.7 ps after the mean
at SS. A branch search that counts that wire would change ``flow/scripts/cts.tcl``, which the
partition's stages also hash, so it is left for a run that rebuilds both levels.

The layout of this run holds the present finder and the bank arbitration of release 1.0, which
the latency run now fails (record ``r49_bank_reads``), so its ECO stages and sign-off were not
run.
