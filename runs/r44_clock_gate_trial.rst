r44: the partition's clock gates moved toward their registers (a trial on the tree stage)
=========================================================================================

The project's clock report reads 165.2 ps of setup skew in the partition against 47.1 ps (5% of
the period), on 8_eco in ``r38`` and again in the release run ``r41``. Its worst pair is
``u_lanes.s2_valid`` (270.3 ps at SS) into the clock pin of the clock gate
``u_lanes.u_product_gate.u_icg`` (105.1 ps), whose enable that flop drives: each of the
partition's 15 clock gates stands ahead of its gated subtree, so its clock pin arrives about one
subtree earlier than the registers it gates, while the registers themselves, gated and
ungated, arrive within 50.7 ps of each other. This record tries four ways of bringing the gates'
clock pins toward their registers. The trial changes no stage of the flow: it reads the
partition's placed database and its bare tree (``4_place.odb`` and ``5_cts_tree.odb`` of the
main build's partition chain, equal byte for byte to the release's, record ``r40_release``) and
writes to folders of its own (``make clock-gate-trial CLOCK_GATE_FORM=...``, scripts
``flow/trials/clock_gate_leaves.tcl``, ``clock_gate_rebalance.tcl`` and
``clock_gate_clusters.tcl``). Every figure is at SS with the placement parasitic estimate in
``func``, as the tree stage reads it. The skew is OpenSTA's ``report_clock_skew -setup`` less
the 28.0 ps of clock uncertainty that it adds, which is how the clock report counts it.

The forms
---------

* ``leaves``: on the bare tree, each gate becomes a clock buffer (SLVT ``BUFx12``) and each
  leaf buffer of its subtree (a buffer that drives registers) becomes a clock gate with the
  gate's enable and scan enable, in the cell that ``GATE_CELL`` names (``ICGx3``, ``ICGx4DC`` or
  ``ICGx8DC``, SLVT). The registers see the same gated clock; a gate's clock pin now arrives one
  leaf stage ahead of its registers. The gates drive no register directly, so all 15 moved: 233
  gates at the leaves.
* ``level2``: the same, one level higher, onto the buffers that drive the leaf buffers: 35 gates.
* ``rebalance``: the ``leaves`` form, then its late leaf drivers (buffers and gates whose
  registers arrive more than 10 ps after the mean) hung, in groups that share an input net,
  behind a new buffer on an earlier net of their path, as the top's trial of ``r39`` did; three
  rounds, 24 groups moved.
* ``clusters``: before the tree, on the placed partition, each gate split into copies, one for
  each group of at most 12 registers within 20 um, each copy at its group's centre
  (15 gates and 228 copies); then the flow's own tree stage (``cts.tcl``).

Results
-------

``make clock-gate-trial`` at four threads for each form, in the main checkout (the ``leaves``
form with ``ICGx4DC`` and ``ICGx8DC``, and ``level2``, first ran as scratch runs at two threads
with the same script and gave the same figures). The tree stage's repairs
(``cts_repair.tcl``, unchanged) ran after each form but ``clusters``, whose tree stage includes
them:

================================  ===========  ===========  ===========  ===========  ===========  ===========
figure                            flow (base)  leaves       leaves       level2       rebalance    clusters
                                               ICGx3        ICGx4DC
================================  ===========  ===========  ===========  ===========  ===========  ===========
skew (clock report's measure)     170.4 ps     90.3 ps      85.1 ps      115.6 ps     103.4 ps     133.8 ps
registers, earliest to latest     264.2 to     270.6 to     272.9 to     280.6 to     270.6 to     254.4 to
                                  317.1 ps     321.8 ps     323.0 ps     350.7 ps     317.1 ps     294.2 ps
mean register arrival             285.5 ps     294.3 ps     300.8 ps     312.8 ps     290.5 ps     262.8 ps
clock gates                       15           233          233          35           233          243
setup at SS after the repairs     -1.0 ps      +0.4 ps      -0.2 ps      0.0 ps       0.0 ps       -1.4 ps
hold at FF after the repairs      +14.9 ps     +14.7 ps     +15.0 ps     +14.7 ps     +14.7 ps     +14.4 ps
cells after the repairs           22,299       22,313       22,614       22,279       22,479       23,214
================================  ===========  ===========  ===========  ===========  ===========  ===========

The base column is the flow's own tree stage read the same way: 170.4 ps between the same two
pins as the clock report on the routed 8_eco (``s2_valid`` at 286.0 ps into the product gate's
clock pin at 115.6 ps). ``ICGx8DC`` read as ``ICGx4DC`` on the bare tree (85.1 ps, registers 271.3 to 320.9 ps), and
its repairs were not run. The ``ICGx4DC`` gates cost the repairs 301 cells more than ``ICGx3``.

In the ``leaves`` forms the worst pair is the partition's latest register,
``u_weights.lane[1]`` (317.1 ps), into the clock pin of a gate at a leaf of a weight stage
(``u_weights.g_stage[1].u_gate``: 226.8 ps as the skew report takes it, 258.1 ps at its latest).
A gate at a leaf drives 4 to 12 registers, and its clock pin arrives 27 to 36 ps before them
(``GATE`` lines of the report, for example ``u_weights.g_stage[0].u_gate.u_icg_leaf_1`` at
258.6 ps and its 12 registers at 292.2 ps), against 140 to 160 ps for the gates where the tree
builder put them. ``level2`` leaves a buffer stage under each gate (115.6 ps). In ``clusters`` the
tree builder put a buffer stage under every copy as well, so each gate's clock pin came about
72 ps ahead of its registers (for example 186.1 ps against 259.1 ps), and the tree took 814
clock cells against 309. ``rebalance`` brought the latest leaves earlier (the latest register
from 321.8 to 317.1 ps) but the gates with them, and a gate's clock pin, not a register, is the
capture side of the worst pair: 103.4 ps.

What the trial shows
--------------------

Moving each gate to the leaves of its subtree halves the partition's figure (170.4 to 85.1 ps)
for no loss at the tree stage (setup +0.4 ps against -1.0 ps at SS, hold +14.7 ps against
+14.9 ps at FF, 14 cells more). The limit of 47.1 ps is still out of reach, for two reasons
that this plan's tree keeps:

* A gate's clock pin leads its own registers by the gate's delay: 27 to 36 ps at SS with 4 to 12
  registers, the least that any gate of the kit gives here (``ICGx4DC`` and ``ICGx8DC`` read the
  same). A flop that drives a gate's enable and arrives with the other registers is already
  that far from the gate's clock pin.
* The registers spread over about 50 ps (264 to 317 ps on the base tree), and the pairs into the
  gates add that spread to the gate's lead. Hanging the late leaves earlier moves their gates
  with them and does not narrow the pairs into the gates.

The trial is not in the flow. Taking the ``leaves`` form in changes the partition's tree stage:
the partition's route, ECOs and sign-off would run again (about two hours at four threads), and
its timing views with them, so the top's stages would all run again too. The next pass of the
partition should carry it, with the top's. Not run here: the partition's route of a trial tree,
its extraction, the clock report on a routed database, equivalence of the changed netlist (the
gates' function is unchanged by construction: the same enable and scan enable gate the same
registers), and the scan shift simulation.
