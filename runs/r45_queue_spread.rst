r45: where the write queues lie along the spine
===============================================

Record ``r42_global_route_probe`` traced the 893 nets whose global-route guides cross the two
middle bank columns of the top to their registers, and read from the registers' mean and extreme
x that the write queues were spread over the whole width of the spine. This probe reads the
queues one bank at a time. ``make queue-spread-probe`` (``flow/trials/queue_spread.py``) reads
the top's placement (``4_place.def`` of the main build, equal byte for byte to the release's,
record ``r40_release``) and prints, for each bank, its SRAM's x and the percentiles of the x of
the cells of ``u_ingest.g_bank[k].u_queue``, with their count in 28 um columns from the west.
It fails when it reads no SRAM or no queue cell (seen on an empty file). Run in the main
checkout::

    bank  SRAM x   cells   x p5    p50    p95   (um)   cells per 28 um column from the west
       0    168.5     496   151.4  187.6  218.0      3    0   14    0    1   66  268  144
       1     14.1     482     7.2   34.1  214.5    170  176   22    0    0   51   22   41
       2     65.6     368     9.4   62.2   85.6     40   64  192   72    0    0    0    0
       3    117.1     368   112.2  135.6  149.8      2    5    3    8  281   69    0    0
       4    191.3     254   176.6  210.7  214.5      0    0    0    0    0    0   22  232
       5     36.9     254    25.5   56.3   60.6     27   99  128    0    0    0    0    0
       6     88.4     254    85.5  107.8  113.9      0    0    1  209   44    0    0    0
       7    139.9     254   154.3  160.8  164.2      0    0    0    0    0  254    0    0

(x is each cell's and each SRAM's lower-left corner; an SRAM is 16.7 um wide.)

Reading
-------

Six of the eight queues lie beside their own bank, within one or two columns of it. Two do not:
114 of the 482 cells of bank 1's queue (bank 1 is at the west end of the spine) lie east of
x = 140 um, 41 of them in the easternmost column, where the halo input's registers are; and 18
cells of bank 0's queue (at the east end) lie west of x = 84 um. So the correction to r42 is
that the queues as a whole are not spread over the spine. By the floorplan, what the write path
must carry across the middle is the link words of lanes 2 and 3, which enter at the west edge
and write the eastern pairs (specification, section Floorplan), and these two tails add to it.
Not run here: a count of the crossing nets by queue, and a placement with the two tails kept
beside their banks.
