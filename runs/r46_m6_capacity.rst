r46: M6 over the banks, the only east-west layer there
======================================================

Record ``r42_global_route_probe`` found the top's global-route overflow outside the partitions
all in the spine band, horizontal, where only M6 crosses the banks, and the detailed router's
markers gather at the channel mouth below the spine, where the detours round the middle of the
spine meet the lower channel's traffic. Two things take M6 capacity over a bank besides signals:
the route stage's global router holds back 20% of M4 to M7 (``route.tcl``, layer adjustment
0.2) for the detailed router, and the power grid runs a VDD_AO and VSS pair of 0.288 um M6
straps every 5.4 um across the whole core (``pdn_top.tcl``), over the banks as well. M6 carries
no cell pin anywhere, and over a bank nothing but wires that pass. This record measures what
each takes, with the global route probe of r42 in two new forms, on the same tree stage
(``5_cts.odb`` of r33, which the release run's equals byte for byte, record ``r38``):

* ``m6_full``: M6's layer adjustment set to 0 (M4, M5 and M7 keep 0.2);
* ``banks_m6_free``: the power grid's M6 straps cut away over the eight banks, and the vias to
  them, in the probe's session only (31 straps cut, 1,968 vias removed); over a bank the grid
  then reaches M7 from its M5 straps only in the channels beside it. Its IR drop was not read.
* ``both_m6``: the two together.

``make global-route-probe GLOBAL_ROUTE_PROBE_FORMS="banks_m6_free m6_full"`` ran in the main
checkout at four threads. A second make of the target for ``both_m6`` found ``route.tcl``
changed in the working tree (a hook for this setting, since taken out) and began the partition's
stages again from its route; it was stopped in the partition's 8_eco, and the main build's
partition folder was copied back from the release clone's (record ``r40_release``), whose
databases the rerun had matched byte for byte up to 7_eco (its 5_route, 6_final and 7_eco).
``both_m6`` then ran with the target's command outside make, on the same tree stage.
``flow/trials/congestion_regions.py`` now also sums the overflow outside the partitions in the
channel mouth below the spine (96.0 to 126.0 um by 100.0 to 126.0 um), and was run again on the
first form's report of r42 for that figure. The tool's final tables::

    m6_full
    M2              464296        168608           36.31%             3 /  1 / 194
    M3              766909        397383           51.82%             1 /  3 / 13613
    M4              726625        209376           28.81%             3 /  1 / 346
    M5              777226        270036           34.74%             1 /  3 / 3939
    M6              931363        337837           36.27%             2 /  1 / 97
    M7              734336         80469           10.96%             1 /  2 /  8
    Total          4400755       1463709           33.26%            11 / 11 / 18197

    banks_m6_free
    M2              464296        173988           37.47%             3 /  1 / 776
    M3              766909        403945           52.67%             1 /  4 / 15089
    M4              726625        223929           30.82%             3 /  1 / 793
    M5              777226        272107           35.01%             1 /  3 / 2415
    M6              748661        313861           41.92%             3 /  0 / 1162
    M7              734336         83630           11.39%             1 /  2 / 17
    Total          4218053       1471460           34.88%            12 / 11 / 20252

By region (the congestion report lists congested cells, so its sums are less than the table's):

============================================  ===========  ==============  ===========  ==========  ==========
region                                        flow (r42)   banks_m6_free   m6_full      both_m6     m8_signals
============================================  ===========  ==============  ===========  ==========  ==========
table total                                   25,204       20,252          18,197       18,083      731
over the partitions                           13,006       11,950          11,785       11,894      36
spine band                                    6,122        1,933           269          73          3
channel mouth below the spine                 506          347             118          38          2
south strip                                   64           63              61           58          0
lower channel                                 8            6               6            10          0
nets across the two middle bank columns       589, 491     705, 703        758, 784     788, 848    726, 705
wire length of the global route               1,031,935    1,024,690       1,014,651    1,012,510   993,695
============================================  ===========  ==============  ===========  ==========  ==========

Reading
-------

The detours round the middle of the spine come from the router's own margin more than from the
grid: with M6's margin taken off, the spine band's overflow falls from 6,122 to 269 and the
mouth's from 506 to 118, and the nets cross the middle columns straight (758 and 784 on M6,
about as many as with M8 open) for 1.7% less wire. Cutting the grid's M6 straps over the banks
gives a third of that, at a cost in the grid that this probe does not measure; with both, the
spine band reads 73 and the mouth 38. Over a bank M6
has 1,312 tracks of 0.064 um in 84 um, and the straps take about 13% of them, so 784 nets use
about 69% of what is left; the detailed router has no pin to reach there. The overflow over the
partitions (about 11,800) is the layer assignment's, which the guide mender moves to M7 or
round the partitions before the detailed route (r42), so it is not a measure of the detailed
route.

So the first form is a change of the route stage worth a detailed route: the top's route stage
ran with it as a trial (below). The grid change was not routed, since the first form does most
of what it would and leaves the grid as it is.

The route stage with M6 at full capacity
----------------------------------------

``flow/trials/route_m6_full.tcl`` runs the top's route stage (``route.tcl``, unchanged) with
M6's adjustment set to 0 just before its global route, from the same tree stage, in its own
folder (``build/trials/route_m6_full``), at eight threads as the flow runs it; the detailed route
stops after its iteration 3, as the flow's does. It ran in the main checkout from 02:38 to
04:00 (detailed route 1 h 9 min, 28.9 GB at its peak). The global route gave the probe's table
again (18,197), and the guide mender moved 81 runs to M7 over the partitions and routed 626 nets
again round them (r33: 64 and 708). Against the flow's own route stage on the same tree (r33,
which the release's equals):

======================================  =============  ================
detailed route                          r33 (flow)     M6 at full
======================================  =============  ================
violations after iteration 0            46,931         43,348
after iteration 1                       8,760          8,278
after iteration 2                       7,250          6,931
markers after iteration 3               1,073          1,149
  in the channel mouth (100 to 120 um)  452            369
  just above it (100 to 120, 120 to     66             290
  140 um)
======================================  =============  ================

The mouth lost a fifth of its markers, and the square above it, at the foot of the spine's
middle channel, gained more than that: 166 of its 290 are on M6 and 49 on M5, at x = 104 to 108
and 116 to 120 um and y = 124 to 132 um, the corners of the two banks beside the middle channel
(bank 6 ends at 105.1 um and bank 3 begins at 117.1 um), where the M6 runs that now cross the
banks straight meet the channel's north-south traffic and its vias. The markers moved along the
channel; they did not go. The change is not taken into the flow, and the route stage's
adjustments stay as they were.

The route stage with both changes (``make route-m6-full-trial CUT_BANK_M6=1``, folder
``build/trials/route_m6_full_banks_free``) was started from the same tree stage and reached its
detailed route's iteration 0 (global route 18,083, the mender 92 runs moved and 626 nets routed
again) when the session ended, which stopped it. Its folder was lost with the machine, so it has
no figure.

What the two records show together: the global router's overflow can be taken out of the spine
band with M6's margin, but the detailed router's conflicts then sit at the foot of the middle
channel instead of its mouth, since every east-west crossing of the spine's middle and the
lower channel's north-south traffic pass the same 12 um at the die's centre. A route that closes
needs fewer nets through that corridor, which is the plan's data flow (the crossbar in the
middle channel, engine 0 below it, the link at the west edge and the halo at the east), not a
router setting.
