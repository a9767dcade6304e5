r37: the top's fifth ECO, scan stages at the ports (the tenth pass)
===================================================================

The ninth pass left the top's fourth ECO round (``r36``, 10_eco; sign-off ``r36c``) with two
timing classes open at the scan ports: ``scan_out[39]`` 26.0 ps late at SS, and the port-register
skew 66.5 ps at SS against 47.1 ps, 8 of 907 port registers over. This pass adds a fifth top ECO
stage on the fourth's routed database and extraction (``11_eco``, ``make top-eco-scan-stages``),
built as 8_eco to 10_eco are, with every unchanged wire held. The partition is unchanged
(``r23``, 8_eco). Every flow run here was at four threads.

What the port registers were
----------------------------

The ninth pass's record and the README called the eight late port registers the scan chains'
ends. A probe on 10_eco in ``func`` (``set_case_analysis`` on ``scan_en`` and ``test_mode`` as
sign-off sets them) lists them as the chains' first flops: the halo sum registers
``u_ingest.sums[1026]``, ``[2226]``, ``[901]``, ``[311]``, ``[1736]``, ``[1612]``, ``[1580]`` and
``[2181]``, the first flops of chains 0 to 7, clocked 516.7 to 518.8 ps at SS against a mean of
452.3 ps. They are port registers only through their SI pins, which ``scan_in[0]`` to
``scan_in[7]`` reach from the south-west corner through two BUFx16f repeaters and about 300 um of
wire up the west strip; their D inputs have no port in their fan-in. Sign-off times SI in
``func``, since case analysis on SE does not take the SI arc's check away. With ``test_mode`` at
0, the top's own chain outputs are gated, so no chain end is a port register in ``func``.

The stage
---------

``flow/scripts/eco_top_scan_stages.tcl`` sources the repairs of the other top ECOs
(``eco_top_repairs.tcl``) with every repair off but the flavour swaps, and its own edits
(``flow/scripts/eco_scan_stages.tcl``, through the new ``eco_edits_script`` hook, which the
other stages do not set). A scan port gets a stage when its path fails setup by less than 5 ps
at sign-off's budget (``port_refs.tcl``'s offsets), or when a register on it is clocked within
5 ps of the skew limit off the mean at SS or FF. The stage is a ``DFFHQNx2`` (inverting, as the
chains' SDFH flops are), clocked from a leaf net of the ungated tree within 40 um that keeps at
most 16 clock pins and whose arrival, with a quarter of a ps for each um of new wire, lies within
20 ps of the mean at both corners.

* A scan output's stage stands after its port buffer: the port buffer now drives only the
  stage's D, and a new buffer of its kind drives the port from QN, so that the long wire into
  the port buffer keeps its pins and stays held.
* A scan input's stage stands before the first cell on the path from the port that has such a
  leaf within reach, and drives that cell; the long wires after it keep their pins. The input's
  hold budget is 0 ps from the mean, and a stage near the mean needs the clock uncertainty
  (10 ps) and its hold time from its path, so ``HB4xp67`` delay cells go before its D until its
  hold at FF, as sign-off reads it, keeps 15 ps.

Two forms were stopped before they were kept:

* The first took any leaf within the skew limit and put no delay cell before an input stage.
  ``scan_in[7]``'s stage landed on ``clknet_leaf_1221_clk``, 36.5 ps after the mean with its
  wire, and the session's hold read -89.7 ps there and -47.7 to -60.0 ps at the other eight
  input stages (a probe on its patched database, with the port budgets counted from a stage
  flop). It was stopped in its route.
* The second freed, in its first route, the nets at the markers that a rule check of 10_eco
  found over the nets that the second to fourth ECOs had routed (``eco_held_check.tcl``: the
  35 corner spacings of sign-off's r36c and six markers more, 40 with the one at the channel
  mouth left out): 200 nets to route instead of 120. Its violations by iteration were 2,485,
  513, 359, 63, 51 and 48, the last iterations seven minutes each, most of them in the band
  below the upper partitions (x 117 to 124 um, y 209 to 215 um) among long held nets and the
  supply straps; it was stopped after six.

The kept form then checks its own route: the spliced database's rerouted nets get the router's
rule check with every wire regular (``flow/scripts/eco_held_check.tcl``), which sees the corner
spacings to held wires that the held route's router does not. On the kept form's first route
(120 nets: 51 changed, 69 with shapes at the 33 new cells; violations 607, 152, 93, 26, 26 and
0 in six iterations) it found 49 markers naming a rerouted net: 41 corner
spacings, 6 end-of-line keep-outs and 2 metal spacings, all in the west strip along the scan
inputs' first repeaters and in the south strip by the scan ports. A further route with the 57
nets at them freed as well (177 nets; 1,357, 315, 163, 37, 21, 18, 18, 4, 4 and then 3 to its
twentieth iteration) left three shorts between freed and held nets at the channel mouth below
the spine, and its check found 78 markers, 51 of them corner spacings: the freed nets met other
held wires. So the recipe counts these markers in the stage's report (``check_markers``) and
does not mend them; that route is not kept.

The kept form at commit ``9bf50b1`` (``make top-eco-scan-stages``, 21 min 5 s at four threads;
the detailed route 9 min 39 s at 18.8 GB peak)::

    port budgets at slow: sign-off's reference u_ingest.u_halo_tx.count_q[2]$_SDFF_PN0_/CLK, this session's bank[7].u_bank.u_ram.wdata[34]$_DFFE_PP_/CLK, +19.1 ps
    scan_in[0]: u_ingest.sums\[1026\]$_SDFFCE_PN0P_ clocked +64.9 ps off the mean at SS, +54.4 ps at FF; 2 delay cells, hold 16.7 ps at FF as sign-off reads it (estimated); stage scan_stage_in_0 at wire22717/A on clknet_leaf_27_clk (444.4 ps at SS, 322.2 ps at FF; 3.2 ps off the mean with its wire, estimated)
    scan_in[20]: u_gather.engine\[1\].u_engine.flight_q\[2\]\[1\]$_DFF_P_ clocked +44.1 ps off the mean at SS, +41.2 ps at FF; 3 delay cells, hold 44.8 ps at FF as sign-off reads it (estimated); stage scan_stage_in_20 at wire22681/A on clknet_leaf_19_clk (445.5 ps at SS, 324.8 ps at FF; 3.8 ps off the mean with its wire, estimated)
    scan_out[39]: setup -27.5 ps at sign-off's budget; stage scan_stage_out_39 at place9784/Y on clknet_leaf_1193_clk (446.1 ps at SS, 321.1 ps at FF; 2.8 ps off the mean with its wire, estimated)
    scan_out[40]: setup 3.2 ps at sign-off's budget; stage scan_stage_out_40 at place9785/Y on clknet_leaf_1193_clk (446.1 ps at SS, 321.1 ps at FF; 2.9 ps off the mean with its wire, estimated)
    11 scan stages added
    held 74485 nets (1956379 shapes) as special wiring; 120 nets to route: 51 changed, 69 with shapes at 33 changed cells, 0 at or within 1.0 um of 0 router markers
    rule check: 315 markers in the boxes, 49 naming a rerouted net
    11_eco: setup slow 0.9 ps (tns 0.0), hold fast 1.0 ps (tns 0.0)

Eleven stages (``11_eco_scan_stages.txt``): ``scan_in[0]`` to ``[7]`` and ``scan_in[20]``
(``u_gather.engine[1].u_engine.flight_q[2][1]``, 44.1 ps late, within 5 ps of the limit), each
with two or three ``HB4xp67`` cells before it, on leaves 443.8 to 447.2 ps at SS; and
``scan_out[39]`` and ``scan_out[40]`` (3.2 ps at sign-off's budget) on ``clknet_leaf_1193_clk``
in the south strip. In the finish session the port budgets count from ``scan_stage_in_20``,
which is now the register nearest the mean, so the flow's reference is within 2.5 ps of
sign-off's at both corners (it was 19.1 and 18.6 ps off).

Sign-off on 11_eco
------------------

Sign-off from the main checkout at commit ``9bf50b1`` (run ``r37``, about 37 minutes at eight
jobs beside the own scripts, with ``--record``)::

    FAIL  slack        63 of 64 items passed, 555 s
            fail pending/*: nothing fails under the pending row efex_top:slack: remove the row
    FAIL  clocks       24 of 25 items passed, 1777 s
            fail pending/*: nothing fails under the pending row efex_top:clocks: remove the row
    OPEN  routing      4 of 32 items passed, 1859 s
    OPEN  drc          3 of 9 items passed, 2219 s
    OPEN  lvs          6 of 7 items passed, 633 s
    SIGNOFF FAIL efex_top (not signed off): 24 passed; failed: slack, clocks; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Every timing item and every clock item passes: the run failed only on the two pending rows,
which are removed. Setup +0.94 ps at SS (``u_gather.engine[3].u_engine.room_q`` into
``bank[0].u_bank.rd_addr[31]``), output setup +13.3 ps (``scan_out[38]`` now the worst port),
hold +1.04 ps at FF (``res_score0_q[1]``); port-register skew 45.6 ps at SS (the link
registers' group, which stands a lead ahead of the mean by design), 0 of 909 over; clock slew
36.0 ps at TT. Equivalence, RTL, structure, crossings and gatesim pass with the stages. The
routing check counts 501 rule markers (41 more corner spacings: M2 19, M3 57, at the stages'
nets in the west and south strips), the deck 69 in 6 rules, LVS the same 25 shorts.

The own scripts on 11_eco (``make own-checks``, 19 min 10 s beside the sign-off run): scan
shift through all 41 chains (22,490 flops with the eleven stages), the reset and isolation
simulations, the isolation case, the SLVT share (3.92%) and the IR budget (1.95%, run again once
sign-off's maps existed) pass; the clock reports (323.5 and 165.2 ps) fail, and flat timing reads
setup -0.39 ps at ``scan_out[38]`` (u_scorer3's chain 1, +13.3 ps at sign-off at the top alone)
and hold -1.45 ps at ``res_score0_q[1]`` (+1.04 ps at sign-off).

A sixth stage: margins for flat timing
--------------------------------------

Flat timing of both netlists reads the paths out of the partitions worse than the top alone
does with the partitions' timing views, by 2.45 ps at ``res_score0_q[1]`` and about 13.7 ps at
``scan_out[38]``. ``make top-eco-flat-margins`` (``12_eco``, ``flow/scripts/eco_top_flat_margins.tcl``,
11 min 52 s) runs on 11_eco the scan stages again with 15 ps of setup margin, and
``flow/scripts/eco_hold_cells.tcl``: each path from a partition's output under 5 ps of hold at FF
gets its first top ``BUFx2`` swapped for the ``HB2xp67`` of its flavour, which the kit's LEF
draws at the same width, where the buffer's output keeps 30 ps of setup. The paths' top cells
were RVT already, the slowest flavour, so no flavour swap could slow them. A first form judged
setup inside the loop over the timer's paths and stopped on a segmentation fault in
``sta::Path::minMax``; the candidates are now read first and judged after::

    port budgets at slow: sign-off's reference bank[5].u_bank.u_ram.wdata[45]$_DFFE_PP_/CLK, this session's scan_stage_in_20/CLK, +2.5 ps
    port budgets at fast: sign-off's reference res_score1_q[20]$_DFF_P_/CLK, this session's scan_stage_in_20/CLK, -2.3 ps
    scan_out[38]: setup 14.1 ps at sign-off's budget; stage scan_stage_out_38 at place9783/Y on clknet_leaf_1193_clk (445.5 ps at SS, 320.4 ps at FF; 3.5 ps off the mean with its wire, estimated)
    res_score0_q[1]$_DFF_P_/D: hold 1.0 ps at FF from u_scorer0/res_score0[1]; hold28110 from BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R
    res_score1_q[1]$_DFF_P_/D: hold 3.7 ps at FF from u_scorer0/res_score1[1]; hold28153 from BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R
    hold cell round 1: setup slow 0.9 ps (tns 0.0), hold fast 5.2 ps (tns 0.0)
    held 74594 nets (1964467 shapes) as special wiring; 13 nets to route: 8 changed, 5 with shapes at 4 changed cells, 0 at or within 1.0 um of 0 router markers
    rule check: 21 markers in the boxes, 2 naming a rerouted net
    12_eco: setup slow 0.9 ps (tns 0.0), hold fast 5.2 ps (tns 0.0)

The route's violations were 19, 2, 2, 8 and 0; the check counts two corner spacings at its nets.
12_eco is the top's final database.

Sign-off on 12_eco
------------------

Sign-off from the main checkout at commit ``183855c`` (run ``r37b``, 32 min 34 s at eight
jobs beside the own scripts, with ``--record``)::

    PASS  slack        63 of 63 items passed, 548 s
    PASS  clocks       24 of 24 items passed, 1676 s
    PASS  electrical   19 of 19 items passed, 544 s
    OPEN  lvs          6 of 7 items passed, 601 s
    OPEN  drc          3 of 9 items passed, 1948 s
    SIGNOFF OPEN efex_top (not signed off): 26 passed; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ====================  ====================  ====================
check                               fourth round (r36c)   scan stages (r37)     flat margins (r37b)
==================================  ====================  ====================  ====================
setup at SS, registers              +0.9 ps               +0.94 ps              +0.94 ps
scan output setup at SS             -26.0 ps at [39]      +13.3 ps at [38]      +15.6 ps at [37]
hold at FF                          +1.0 ps               +1.04 ps              +5.15 ps
port-register skew at SS            66.5 ps, 8 of 907     45.6 ps, 0 of 909     45.6 ps, 0 of 910
clock slew at TT                    36.0 ps               36.0 ps               36.0 ps
router rule markers                 460                   501                   503
LVS shorts                          25                    25                    25
deck markers beyond a stock block   50 in 6 rules         69 in 6 rules         71 in 6 rules
IR: VDD_AO, VDD_SC, VSS             1.33, 1.36, 1.75%     1.33, 1.36, 1.75%     1.33, 1.36, 1.75%
power                               138.16 mW             138.19 mW             138.19 mW
checks passed                       23                    24                    26
==================================  ====================  ====================  ====================

Read from the runs' reports:

* Timing and clocks are closed at the top: every setup, hold, recovery and output item passes
  in every mode at every corner, and every clock item; the worst port register is the link
  registers' group at 45.6 ps before the mean, which the tree stage sets ahead by design.
* The 43 more rule markers since r36c are corner spacings (routing M2 19, M3 59; deck M2.S.6
  11, M3.S.6 41) at the stages' nets in the west strip along the scan inputs' first repeaters
  and in the south strip by the scan ports, which the stages' own rule check had counted (49
  and 2). Every other kind of marker has the same count as on r36c; the LVS shorts are the
  first ECO's 25.

Own scripts on 12_eco (``make own-checks``, beside the sign-off run): scan shift through all
41 chains (22,491 flops with the twelve stages, 855 shifts), the reset and isolation
simulations, the isolation case, the SLVT share (3.92%), flat timing (worst setup +0.94 ps,
worst hold +4.37 ps over its six sessions) and the IR budget (1.95%, VSS at ``u_scorer3``, run
again once sign-off's maps existed) pass; the clock reports (top 323.5 ps, partition 165.2 ps)
fail. The scan shift without the stages' lists (``SCAN_STAGES_efex_top=``) fails on the twelve
staged chains (0 to 7, 20, 38, 39 and 40) and on no other, as it must.

Flow changes
------------

* Every ECO stage is now redone when the content of its inputs changes, not their dates: each
  has a stamp (``flow/scripts/stamp.sh``) as the earlier stages do. The stamps were first
  written for the built databases, whose dates were then set after them. Once, a change of the
  held stages' stamp settings made make start 8_eco again; it was stopped in its first seconds,
  8_eco's outputs kept their content and dates, and its repair log of r35 was overwritten (the
  record of r35 keeps its excerpts).
* The top's finish stage named ``efex_scorer/10_eco.gds`` as the partition's GDS since the
  third top ECO's commit (the stages' rename had caught it), so a clean ``make`` stopped there;
  it names ``8_eco.gds`` again (commit ``7c029d5``), which its stamp had held throughout.
* ``scripts/scan_shift.py`` reads the stages' lists (``--stages``, one a stage); its unit test
  ``tests/test_scan_stages.py`` (in ``make ci``) refuses a line it cannot read and a chain that
  does not exist.

The hand-off views of both levels were built again from their final databases (``make handoff``
at commit ``bd1c5d1``, 23 min): OpenSTA on each level's hand-off netlist, SPEF and SDC gives
sign-off's worst setup and hold slack in all 36 mode and corner pairs (top: setup +0.9 ps at SS,
hold +5.2 ps at FF in ``func``). CI passed on a clean clone of ``bd1c5d1`` with an empty HOME in
10 min 33 s.

What is left
------------

* Routing, LVS and the deck: the first ECO's markers at the channel mouth below the spine (425
  rule markers, 25 shorts), and 78 corner-spacing markers between the held-wire rounds' nets and
  held wires, which the held route's router does not check and which freeing the nets again only
  moves (above). A route that sees every wire as regular, the first ECO's, is what would check
  them, and it takes four hours.
* The project's clock report (323.5 ps at the top, 165.2 ps in the partition).
* Release 1.0: ``make signoff`` from a clean checkout runs the first ECO's four-hour route and
  the held rounds (about 1 h 15 min), and has not been run.
