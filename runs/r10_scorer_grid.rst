r10: partition grid for IR drop
===============================

The partition's first whole sign-off run failed its drop limit::

    fail drop/VDD: 1.5936 % (at most 0.4), 11.2 mV at u_window.u_buffer1.u_ram (65.734, 88.176)
    fail drop/VSS: 1.5296 % (at most 0.4), 10.7 mV at u_window.u_buffer1.u_ram (65.734, 88.176)

Each window buffer draws about 5 mA in that run (3.5 mW, its switching power with the locked
0.5 mW added), and the grid put exactly one 0.12 um M5 strap per net over each 6.08 um wide
buffer. That strap fed all 15 of the buffer's M4 supply stripes, and the four largest currents
in the map (2.1 to 2.7 mA) went up through its few M5-M6 cuts. The weight store, 33 um wide, had
six straps per net and stayed near 0.2%.

We measured each candidate on a copy of the routed database with the grid rebuilt, using the
sign-off run's own instance powers and sources:

=====  ====================================================  =====  =====
run    grid                                                   VDD    VSS
=====  ====================================================  =====  =====
base   as built                                               1.59%  1.53%
A      M5 0.12 um at 1.08 um over every memory                0.32%  0.33%
B      as A, 0.216 um straps                                  0.29%  0.30%
D      as B, window buffers only                              0.29%  0.30%
G      as D, core M5 pitch 5.4 -> 2.7 um                      0.17%  0.20%
=====  ====================================================  =====  =====

G was chosen. After D the worst point had moved to standard cells at the top rows beside
``u_buffer1``, where the core M5 straps end at the buffer's halo. The partition was routed again
with G (0 markers after detailed routing) and its ECO run again. The drop figures above are
from the measurement on the copy; the sign-off run on the rebuilt partition gives the figure
that counts.
