r51: the present RTL's top placed at 0.74 and routed
=====================================================

``make top-final`` in the main build at commit ``93eb3fe`` (target density 0.74, record
``r50_mouth_density``), eight threads, from the floorplan (synthesis unchanged from r50):

=====================  ========  =================================================================
stage                  time      result
=====================  ========  =================================================================
placement              311 s     0.793 m legalized; ``func`` -20.6 ps, TNS -140.9 ps (placement parasitics, own timing script); flow mode -255.0 ps
clock tree             877 s     3,091 hold buffers, all legalized; setup -30.6 ps (flow mode, TNS -0.21 ns), hold -1.1 ps at FF; 86,343 cells, 83.01%
route                  6,410 s   global overflow 29,356 (37,070 at 0.70); the guide mender moved 48 nets to M7 and routed 794 again around the partitions (916 at 0.70); 69,757, 17,970, 16,131 and 6,620 violations after iterations 0 to 3 (r50: 85,714, 27,943, 24,740, 15,011)
finish                 218 s     setup -170.9 ps at SS (TNS -19.72 ns), hold -111.7 ps at FF (TNS -18.09 ns), 6,620 markers
=====================  ========  =================================================================

The placement and the tree stage equal r50's trial at 0.74 (four threads) figure for figure.

Where the markers are (router report, 20 um tiles)::

    x 100-140, y  80-120 um   3,603   mouth of the channel between the lower partitions (13,704 in r50)
    x 100-140, y 160-200 um   2,088   the spine's middle channel, between banks 6 and 3 (1,576 on M6)
    x   0-20                    231   west edge
    x 200-222                   173   east edge
    elsewhere                   525

By layer: M6 1,893, M2 1,268, M3 1,129, M4 1,090, M5 518; by kind 2,331 end-of-line keep-outs
and 2,310 shorts. At 0.74 the mouth keeps a quarter of r50's markers. The second group is new: it
lies in the channel between the middle bank columns, on M6, the only east-west layer over the
banks (the design review's finding on tracks over the banks; record ``r46_m6_capacity`` saw the
foot of this channel gain markers when the mouth lost them). Its cause has not been read. The
setup and hold figures are the finish stage's, before any of the ECO stages that repair them.

The finish stage's picture is committed as ``doc/figures/efex_top_r51_final.png`` (written by the
stage, ``flow/scripts/picture.py``).

What was not run on this layout: the six ECO stages, sign-off, hand-off and the own scripts.
The partition is unchanged and was not rebuilt.
