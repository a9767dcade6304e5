r03: partition placement repair
===============================

r02 placed the 32-lane partition with WNS -18.4 ps and TNS -2,121 ps. The worst endpoints were
the product registers of the lanes and the requantizer's sign flop, both reached from
high-fanout registers (``s4_first`` fans out to every neuron). ``repair_design`` alone had strung
the high-fanout nets into long buffer chains (-442 ps on one trial), and the scan enable net
reached 2,013 SE pins through one chain of buffers.

Fix: ``repair_timing -setup`` after ``repair_design``, and one scan-enable buffer for each run of
24 consecutive flops of a chain, placed at the run's centre.

========  ========  ===========
run       WNS (ps)  TNS (ps)
========  ========  ===========
r02       -18.4     -2,121
r03       -6.7      -27.3
========  ========  ===========

The remaining misses are multiply-add ripple paths inside the lanes, inside the 47 ps that
placement may miss by.
