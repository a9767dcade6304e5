r13: the top placed again for its clock tree
============================================

The top was placed again on the views of the partition's timing ECO, with the flow mode's
``test_mode`` made false for setup. That path runs from ``test_mode`` through the clamps to
``scan_out``, has no budget at the core period (half the period in, half out) and read -304 ps
in r09, while every sign-off mode holds ``test_mode`` constant.

Placement got much worse instead (flow mode, placement parasitics)::

    before repair:  WNS -1186.5 ps  TNS -1,001,945 ps  2,599 endpoints  u_ingest.u_halo_tx.entry_q[929]
    after repair:   WNS  -315.0 ps  TNS   -282,887 ps

1,026 of the failing endpoints were the halo transmitter's FIFO. The placer had put 784 of its
1,025 flops in the east strip, by the halo pins, while the link that fills it and the count that
writes it are at the west end; the write paths ran about 1,170 ps. The specification keeps the
FIFO at the west end and sends one 200-bit stream east.

Three runs from the same floorplan told the causes apart:

==============================================  ============  ============  ==============
run                                             threads       WNS before    TNS before
                                                              repair (ps)   repair (ns)
==============================================  ============  ============  ==============
``test_mode`` false, ECO views                  8             -1186.5       -1,001.9
``test_mode`` false, ECO views                  4             -1186.5       -1,001.9
``test_mode`` false, routed views before ECO    4             -1292.5       -988.4
``test_mode`` timed, ECO views                  4             -344.4        -144.5
==============================================  ============  ============  ==============

Global placement gives the same result at four and eight threads, and the partition's views
change little. The exception alone moved the FIFO: with the ``test_mode`` paths timed, the
timing-driven placer weights their nets, and the FIFO stays west. An inclusive region for the
FIFO's registers at the west end of the spine stopped the placer at once::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

Fix: the flow mode makes ``test_mode`` false for setup only once the tree is built, so that
placement sees the path as before and the clock tree's and routing's repairs do not spend
buffers on it. With ``test_mode`` timed, placement ended at WNS -290.3 ps and TNS -9.07 ns in
the flow mode, and in ``func`` (read again on the same database) at WNS -80 ps and TNS -5.16 ns
on 224 endpoints: the formatter queue and ``tob_data``, the finder's mask, the banks' read
addresses and the halo output stream.
