r42: where the top's global route overflows
============================================

The top's routing has missed sign-off in every pass, and the detailed router's markers gather
in the 20 um square where the channel between the lower partitions meets the spine (258 of the
release's 283, record ``r40_release``). The global route that feeds it ends with 25,204 of
overflow (r33's route stage, two extra iterations, ``-allow_congestion``), and the README had
given that figure without saying where it lies. This probe reads it by floorplan region, and
asks two questions of it: does the overflow over the partitions come from capacity that the
global router thinks it has there, and how much of the rest is east-west capacity.

The probe (``make global-route-probe``, ``flow/trials/global_route_probe.tcl``) reads the top's
tree stage (``5_cts.odb`` of r33, which the release run's equals byte for byte, record ``r38``)
and runs the route stage's first global route with its layer adjustments (M2 0.5, M3 0.35,
above 0.2) and two extra iterations, at four threads, in three forms:

* ``flow``: as the route stage;
* ``partitions_blocked``: with each partition's M2 to M6 capacity taken away by region
  adjustments of 1.0;
* ``m8_signals``: with M8 open to signal wires. The requirements keep M8 and M9 for power
  (top signals on M1 to M7), so this form is a measure of the missing east-west capacity, not a
  candidate for the flow.

``flow/trials/congestion_regions.py`` sums each congestion report by region, from the
partitions' boxes that the probe prints (lower partitions 14.16 to 110.01 um in y, upper from
217.97 um, the channel between each pair from x = 105.04 to 117.02 um). It fails on a report
from which it reads no entry (seen on an empty file).

Results
-------

``make global-route-probe`` ran in the main checkout from 22:32 to 23:04 (before its memory
column count was added to the target; that count was then run on its guides by hand with the
target's command). The tool's final table, first form (the route stage's own log gives the
same)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              464296        176566           38.03%             3 /  1 / 1248
    M3              766909        405281           52.85%             1 /  5 / 15133
    M4              726625        225632           31.05%             3 /  1 / 2493
    M5              777226        276067           35.52%             1 /  3 / 2638
    M6              716936        309751           43.20%             4 /  1 / 3678
    M7              734336         83927           11.43%             1 /  1 / 14
    Total          4186328       1477224           35.29%            13 / 12 / 25204

With M8 open to signals::

    M2              464296        158557           34.15%             1 /  0 / 1
    M3              766909        348279           45.41%             0 /  2 / 2
    M4              726625        188000           25.87%             2 /  0 / 451
    M5              777226        250262           32.20%             0 /  1 / 3
    M6              716936        273356           38.13%             1 /  0 / 248
    M7             1000486        141604           14.15%             1 /  3 / 17
    M8              806701         89167           11.05%             1 /  0 / 9
    Total          5259179       1449225           27.56%             6 /  6 / 731

The congestion reports by region (the reports list congested cells, so their sum is less than
the table's total):

========================  ==============  ====================  ==============
region                    flow            partitions_blocked    m8_signals
========================  ==============  ====================  ==============
table total               25,204          26,168                731
report, all cells         19,201          19,343                39
over the partitions       13,006          12,606                36
  of it vertical          11,737          11,293                21
spine band                6,122           6,601                 3
  of it horizontal        6,121           6,595                 3
south strip               64              62                    0
lower channel             8               57                    0
west strip                1               17                    0
global route time         2 min 50 s      2 min 30 s            32 s
wire length               1,031,935 um    1,033,842 um          993,695 um
========================  ==============  ====================  ==============

Reading
-------

* Over the partitions the cells with overflow have no capacity at all (12,944 of the 13,006 in
  the first form), and taking the partitions' M2 to M6 capacity away explicitly changes nothing:
  the router knows that it has no room there. Its layer assignment still puts vertical runs on
  M3 over the partitions (M3 carries 15,133 of the total), and these are what the guide mender
  moves to M7 or routes round the partitions before the detailed route (r33: 64 moved, 708
  rerouted). So about two thirds of the overflow figure is the layer assignment's, and is gone
  from the guides that the detailed router reads.
* Outside the partitions the overflow is all in the spine band and horizontal: the 20 um tiles
  at x = 120 um from y = 100 to 220 um, over the bank column east of the middle channel (117.07
  to 133.79 um), and those at x = 100 um, hold most of it. M4 is blocked over the banks, so M6
  is the only east-west layer there. Read from the first form's guides
  (``flow/trials/bank_crossings.py``, which fails when it reads no memory or no guide, seen on an
  empty file), 328 to 741 nets cross each bank column, almost all on M6: 589 and 491 the two
  middle columns, 697 and 741 the next ones out, against about 800 M6 tracks over a column's
  84 um after the straps, the design review's own estimate (finding on tracks over the banks).
  With M8 open, 726 and 705 nets cross the two middle columns (174 and 191 of them on M8): in
  the first form about 200 nets a column go round the middle of the spine instead of across it,
  and those detours are the horizontal overflow beside it.
* With one more east-west layer the whole overflow falls to 731, the partitions' share with it
  (the vertical runs then climb to M7 to cross), and the global route takes 32 s instead of
  2 min 50 s. The missing resource is east-west capacity across the spine, and the channel mouth
  below the middle of the spine is where the lower channel's north-south traffic enters that
  band.

Traffic across the middle of the spine
--------------------------------------

``make middle-traffic-probe`` takes the 893 nets whose guides cross the two middle bank columns
in the first form (``bank_crossings.py`` with the columns 3 and 4, counted from the west) and
traces each in OpenSTA on the tree stage to the registers at the start of its driver's fan-in
and at the end of its loads' fan-out (``flow/trials/middle_traffic.tcl``), then sums them by
unit (``flow/trials/middle_traffic.py``, which fails on an empty or unreadable trace, seen on
both). A net counts once for each unit at either end::

    893 nets
    units at the start of their fan-in: u_ingest.g_bank[k] 405, bank[k] 237, u_ingest 235,
      u_control 26, u_formatter.queue[k] 19, u_gather.engine[k] 9, port scan_in 5, port clk 4
    units at the end of their fan-out: u_ingest.g_bank[k] 514, bank[k] 491, u_gather.engine[k] 235,
      u_ingest.u_halo_tx 161, u_ingest 26, u_formatter.queue[k] 22, port wt_data_q 22, u_ingest.u_sums 22

Read with the placement (``4_place.def``, the registers' mean and extreme x):

* The write path. The link registers (``u_ingest``) and the write queues (``u_ingest.g_bank[k].
  u_queue``) feed the banks, and the queues of lanes 0 to 3 are spread over the whole width of
  the spine (x from about 4 to 218 um), so that each lane's words cross the middle on their way
  from the link ports to the banks that a tower row maps to (``g_bank[0]`` writes banks 2 and 6,
  in the third and fourth columns). The design review's fix, each lane to its own bank pair,
  was planned against exactly this.
* The read path. Each bank's read word goes to all four gather engines (``bank[7] -> engine[0]
  + ... + engine[3]``), and the engines sit across the spine: engines 1 to 3 in the spine band
  (mean x 178, 84 and 141 um), and engine 0 in the lower channel below the middle of the spine
  (mean x 110 um, y 95 um, 428 registers), so the read words of all eight banks for engine 0
  run into the channel mouth where the detailed router's markers are.
* The halo transmitter (1,036 registers at the east edge, x 209 to 218 um) ends 161 of the
  nets: towers from the western banks cross the whole spine to reach it. The design review had
  it select its towers at the west end.

What follows for the top
------------------------

M8 is the requirements' power layer, so the flow does not use it. Within M1 to M7 the
remaining ways are fewer east-west nets across the middle of the spine: gather engine 0 placed
in the spine band and not in the lower channel, the write queues kept beside the banks that
their lanes write, and the halo transmitter's selection at the banks; the first is a
placement change, the others are the design review's architecture fixes. Each asks for a new
placement and route of the top and the whole ECO chain after it (about nine hours of runs),
which did not fit in this session. This probe ran no detailed route and changed no stage.
