Integration notes
=================

The block is handed over as the top's and the partition's GDS, netlists with UPF, the
partition's abstract (LEF and a Liberty view for each corner), the IR maps of both rails and the
isolation simulation. ``make`` rebuilds all of them from the repository and the installed
tools.

Supplies
--------

* VDD_AO feeds the top and VDD_SC the four partitions. VSS is shared and joined in metal.
* There is no power switch and no isolation cell. The board switches VDD_SC, and every
  partition output is clamped in the top by an AND gate under the partition's copy of
  ``ISO_EN``. The UPF names the clamps as the isolation strategy.
* Software must follow the power-up and power-down order of the specification. Weights are lost
  when VDD_SC is off and are reloaded over AHB.
* Bumps sit on a 50 um array on M9. Each is VDD_AO, VDD_SC or VSS (``flow/generated``), and
  its pad, taken as a 16 um square, must reach every M9 strap of its net under it: the top's
  drop figures rest on that.

Clocks and resets
-----------------

* ``clk`` (941 ps) and ``fab_clk`` (4 ns) are asynchronous. Only the register handshake
  crosses between them.
* Both resets assert asynchronously and are released through a synchronizer in their own domain.
  ``rst_n`` must be held for at least 20 ``clk`` cycles and ``fab_rst_n`` for at least 4
  ``fab_clk`` cycles, with both clocks running.
* In scan shift both clocks run at 10 ns, ``test_mode`` is 1 and ``scan_en`` is a timed input.

Ports
-----

* The link pins are on the west edge, the halo pins on the east edge, and the TOB, AHB, test,
  clock and reset pins on the south edge.
* The halo input and output budgets are 612 ps each, because the neighbor's link flops sit
  across the die. The block registers every link, halo and TOB pin with no logic in between.
* ``halo_out`` carries the region's 28 edge towers in 14 beats. The exchange network between
  blocks turns them into each neighbor's 18-beat halo input.
* TOB order is free. Each TOB carries its bcid and leaves before its crossing number is reused.

Partition views
---------------

* The partition signs off on the database of its timing ECO, and its views come from that
  database: ``7_eco_efex_scorer.lef``, ``7_eco_efex_scorer_{ss,tt,ff}.lib``, ``7_eco.gds``,
  ``7_eco.v`` and ``7_eco_{ss,tt,ff}.spef`` in the partition's build folder
  (``make scorer-eco scorer-eco-views``).
* Each Liberty view is written in a session of its own, with only its own corner's libraries
  loaded, and from the partition's SDC without ``set_driving_cell``, so that the fast view keeps
  the fast clock-to-output and no arc carries a driving cell's delay.
* The mean register latency of the partition's own tree, which the top's tree allows for at
  each partition pin, is 231.9 ps at SS, 175.3 ps at TT and 142.9 ps at FF (files
  ``7_eco_efex_scorer_{ss,tt,ff}.latency``).
