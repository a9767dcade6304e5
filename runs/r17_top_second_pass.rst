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
