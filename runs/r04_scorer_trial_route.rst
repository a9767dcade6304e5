r04: partition back-end trial
=============================

To prove the clock tree, routing and finish scripts before the final partition netlist existed,
we ran them on the 24-lane placement of r01 in a scratch build folder.

=======================  ===================  =================  ===================================
stage                    SS setup WNS / TNS   hold SS / FF (ps)  other
=======================  ===================  =================  ===================================
tree, before repair      -134.6 / -26,160     -76.3 / -51.3      293 clock buffers
tree, after repair       -21.2 / -449         +18.9 / +10.0      334 hold buffers
global route             -10.2 / -71          +24.7 / +10.0      overflow 0
final, extracted         +0.8 / 0             +23.5 / +2.1       21,009 cells, 58.4%, 0 DRC markers
=======================  ===================  =================  ===================================

Routing took 34 minutes (11 in global route and its repair, 22 in detailed route, 3,344 markers
at the first pass). The memories' clock pins were taken off the clock net before the tree and
joined to the nearest register leaf after it, so they are not clocked early. Two findings went
into the flow:

* About 1,250 of the 1,340 failing endpoints after the tree were ``scan_en`` into SE pins, timed
  at 941 ps in the flow mode. No sign-off mode has that path (shift runs at 10 ns and the mission
  modes hold ``scan_en`` at 0), so the flow mode now drops its setup check and keeps hold.
* Only 2.1 ps of hold was left at FF after extraction with a 10 ps repair margin, so the margin
  was raised.

The 17 clock gates land on their own branch about 110 ps ahead of their flops; this was not
changed.
