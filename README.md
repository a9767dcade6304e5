# Gwydir-EFEX

Gwydir-EFEX is the electron/photon shower-shape scorer of a Level-1 calorimeter trigger ASIC,
one block per calorimeter region of 8 x 8 towers. Each bunch crossing it stores the region's
towers and a one-tower halo in eight row-buffer banks, finds local maxima of the middle-layer
energy, reads each seed's 3 x 3 window, scores it with an INT8 network (90, 8, 4 and 2 neurons)
in one of four hardened scorer partitions, and sends one 64-bit trigger object (TOB) per seed.
It is built in ASAP7 at 1.0625 GHz (941 ps). The top is on VDD_AO and the four partitions on a
switched VDD_SC.

![Top level of release 1.0: the bank spine across the middle, two partitions above (MX) and two below (R0), logic in 12 um channels, the channel between the upper partitions kept free of cells; no top wire crosses a partition except north to south on M7 (release run, 12_eco in the clean clone: the stages of commits cfc9f1f and b7dfa4e, picture written by the stage; the first ECO's route with 283 router markers, and the nets that the second to sixth ECOs routed again among held wires)](doc/figures/efex_top_route.png)

**Release 1.0 is the release run (records `r38_clock_report` and `r40_release`, runs r38, r40
and r41): one `make -j2 signoff` from a clean checkout with an empty build folder, run in parts
in one clone whose build folder was kept, at commits `cfc9f1f`, `b7dfa4e` and `1a84eb3`. The
partition `efex_scorer` is signed off: SIGNOFF PASS (28 checks; `lock` cannot be compared in the
clone, and passed in the main checkout's sign-off runs, r23 and r37b). The top `efex_top` is not signed
off**: its sign-off on the release's final database (run r41, commit `1a84eb3`) is SIGNOFF OPEN
with 26 checks passed, `slack`, `clocks` and `electrical` among them, so every timing, clock and
slew item is met in every mode and corner; routing (370 rule markers), drc (78) and lvs (26
shorts) stay open, from the first ECO's route at the mouth of the channel below the spine and
the held-wire rounds' corner spacings. Of the project's own scripts on the release, the clock
report fails at both levels and the rest pass. See the open items below.

**The RTL changed after release 1.0 in two places, both for the latency limit** (specification,
Seed finder and Write distributor). The seed finder decides each tower as soon as its own 3 x 3
window has arrived, and a bank lets a read go ahead of its write queue's head when the head is
the queue's only entry and writes another address. On the present RTL the bench's `latency` run
(10,877 cases, verification notes, Latency run) gives 82 cycles against the limit of 100.

**The present RTL has no finished layout.** The last finished layout is release 1.0's, at commits
`cfc9f1f`, `b7dfa4e` and `1a84eb3`, and its RTL misses the latency limit: the project's latency run
fails at 113 cycles on its bank arbitration, and its seed finder failed the run's earlier form at
118. The present RTL's top is laid out again from the same floorplan at a target density of 0.74, on
a partition rebuilt from the committed files (run r53, record `r53_rebuild`): its placement, tree
and global route give r51's figures, the route stage now stops after the detailed route's iteration
0 (69,757 violations), since the first ECO routes the whole top again, and the finish stage reads
setup -177.3 ps at SS and hold -111.2 ps at FF before any ECO; its first ECO's repairs inserted
1,830 hold buffers, under the cap of 5% of the cells, before that run ended in its route. One `make
-j2 signoff` from an empty build folder at commit `68a9df1` (run r54, record `r54_clean_signoff`)
gave the partition SIGNOFF PASS again and the top r53's placement and tree figure for figure. Gone
on in the same build folder at commit `6edcc80` (run r55, record `r55_first_eco_bound`), it gave
r53's route and finish stages again, and the first ECO's hold repair inserted 1,830 buffers against
its cap of 4,317; but its route took 28 to 38 minutes an iteration on that machine's cores, so that
sixteen iterations would have taken about eight hours, and it was stopped after iteration 3
(6,596 violations). The first ECO's route now stops after iteration 7 (commit `412c5ed`), and the
top was built again from synthesis at that commit: every stage through the finish stage gave the same files byte for
byte. None of the top's six ECO stages
has finished, and its sign-off, hand-off and own scripts have not run, so the top's sign-off
figures below are release 1.0's wherever a row does not name r48 to r55. The top's layout figures in `runs/signoff.csv`,
which the `record` check reads, are those of release 1.0's RTL in the main build (r37b).

## Targets and results

Each figure names the run that made it (records in `runs/`, table in `runs/README.rst`). The
final databases are the release run's, in the clean clone: the partition's rerouting ECO
(`8_eco`), equal byte for byte to the fourth pass's (r23, record `r23_fourth_pass`), and the
top's sixth ECO (`12_eco`). The top's stages are those of the main build's chain (finish stage
r33, record `r32_sixth_pass`; first ECO, record `r34_seventh_pass`; second to sixth ECO, records
`r35_eighth_pass` to `r37_tenth_pass`), and its finish stage equals r33's byte for byte; but its
first ECO routed from one more mended guide than the main build's had (the guide mender's fix of
`68ad4fc` came after that ECO ran), ended with 283 router markers instead of 422, and so every
later stage of the release is a database of its own (record `r40_release`). Rows marked *main
build* come from the main build's chain (sign-off run r37b, commit `183855c`), where the release
ran no such figure. The memories have a typical-only timing view, so every timing figure that
crosses them is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| seed interval, sustained workload | at most 9.0 cycles | 6.69 cycles (release 1.0: 8.01) | bench `workload`, commit `6fb3de4` (r49, and CI on `27bd94e`); release: r41, commit `1a84eb3` |
| last window tower to TOB, no contention (no other seed in the block, later crossings' writes counted) | at most 100 cycles | 82 cycles over the bench's cases: 78 over its sweep of chosen stream timings (link 8 cycles late, seed at eta 0, phi 2), and 82 in two single-tower cases under other legal timings, which the sweep does not cover (seed at eta 4, phi 4 and at eta 2, phi 5); 75 with no later crossing in flight and aligned, gap-free streams; 113 with release 1.0's bank arbitration, which the run fails | bench `latency`, commit `ff51ce6` |
| whole design | about 99,000 cells (requirements) | 129,729 synthesized at commit `107cba6` (top 61,229 and four partitions of 17,125), and the present RTL's top 62,449 in the flow's synthesis; release 1.0 after layout 173,261 (top 83,273 at its sixth ECO and four partitions of 22,497 at their rerouting ECO, fill and decap cells aside) | synthesized: sign-off `size`, r47, commit `107cba6`, and r49's `1_synth`, commit `6fb3de4`; after layout: the top r40 12_eco, commit `b7dfa4e`, the partitions r47 8_eco (equal to r23's) |
| partition size (32 MAC lanes) | about 21,000 cells | 17,125 synthesized, 22,495 after the first ECO | r23, sign-off `size`, commit `d346062` |
| partition setup at SS, hold at FF | 0 ps or better | +9.0 ps, +5.2 ps (sign-off's own timing) | r23 8_eco, commit `d346062`; the same in r41, commit `1a84eb3`, in r47, rebuilt on a new machine, commit `c821f80`, and in r53, rebuilt on another, commit `9cbc135` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `func`, `iso` and `shift`, `lock` among them | r53, rebuilt on a new machine, commit `9cbc135`; r47, rebuilt from a clean build, commit `c821f80`; r41, commit `1a84eb3`; r23 8_eco at commit `d346062` |
| partition die area | 8,736 um2 (locked goal) | 8,710.8 um2 | sign-off `goals`, r23, commit `d346062` |
| partition clock skew (own script) | 5% of the period, 47.1 ps | 165.2 ps (a flop into a clock gate's clock pin; the flops within 50.7 ps); 85.1 ps with the gates at the leaves of their subtrees, a trial on the tree stage not in the flow (placement parasitics, 170.4 ps on the flow's tree read the same way) | `make clock-report`, r41, commit `1a84eb3`; trial r44 (`make clock-gate-trial`), commit `f68c43d` |
| partition hand-off timing | sign-off's slack within 1 ps | same in all 18 mode and corner pairs (setup +9.0 ps at SS, hold +5.2 ps at FF in `func`) | `make handoff-check`, r41, commit `1a84eb3` (views from r40, commit `b7dfa4e`, equal to r23's but for dates and the order of two derate lines) |
| top hand-off timing | sign-off's slack within 1 ps | same in all 18 mode and corner pairs (setup +2.1 ps at SS, hold +4.0 ps at FF in `func`, as sign-off) | `make handoff-check`, r41, commit `1a84eb3` |
| top flops (own logic, synthesized) | | 14,431 | r31 (= r33 and the release's stage, made at commit `cfc9f1f`, r38) |
| top placed WNS at SS in `func` | within about 47 ps | -50.7 ps, TNS -0.37 ns; present RTL at 0.74 -20.6 ps, TNS -0.14 ns (at 0.78 -18.3 ps; r48's finder alone -21.1 ps) | r31 (= r33 and the release's stage, made at commit `cfc9f1f`, r38); r51, commit `93eb3fe` (r53 at commit `b1c1d64` gives r51's flow-mode figures, -255.0 ps); r49, commit `6fb3de4`; r48, commit `bf01a12` |
| top after the clock tree, `func` | 0 ps | setup -45.8 ps (placement parasitics), hold +7.9 ps at FF in flow mode; present RTL at 0.74: -30.6 ps and -1.1 ps, 3,091 hold buffers (at 0.70 -64.0 ps and -0.6 ps; at 0.76 and 0.78 the stage failed, DPL-0036) | r31 (= r33 and the release's stage, made at commit `cfc9f1f`, r38); r51, commit `93eb3fe`, and the same in r53, commit `b1c1d64`; r50, commit `e8668b9`; r49, commit `6fb3de4` |
| top global route | 0 overflow | 25,204 (the route stage's two extra iterations); of the congestion report's 19,201, 13,006 over the partitions, where the guide mender then moves or reroutes every guide on M1 to M6 (772 nets), and 6,122 in the spine band, horizontal, most where the middle bank columns meet the channels; with M8 open to signals, which the requirements keep for power, 731 (a probe); the changed finder alone 21,897 (r48, north strip kept free, 0.78); present RTL 29,356 at 0.74 and 37,070 at 0.70 | r33 (= the release's route stage, commit `cfc9f1f`); r42 probe `make global-route-probe`, commit `e49d494`; r48, commit `bf01a12`; r51, commit `93eb3fe`, and the same in r53, commit `b1c1d64`; r50, commit `e8668b9` |
| top routing | 0 markers | the first ECO's route: 283 router markers after sixteen iterations (1,073 at the finish stage), 258 of them in the 20 um square where the channel between the lower partitions meets the spine; sign-off's routing check counts 370 rule markers, 86 of them corner spacings at the nets that the later ECOs routed again among held wires (main build: 422 router markers, 503 rule markers); present RTL, before any ECO: 69,757 after the route stage's iteration 0, where it now stops (0.74), 6,620 after its iteration 3 at 0.74 (3,603 at the channel mouth, 2,088 in the spine's middle channel on M6), 15,011 at 0.70 (13,704 at the channel mouth); the first ECO's route on the 0.74 layout had 4,130 after its iteration 10 when the run ended, and in r55 6,596 after its iteration 3, 28 to 38 minutes an iteration, when it was stopped; it now stops after iteration 7 | r40 7_eco, commit `b7dfa4e`; r41 sign-off `routing`, commit `1a84eb3`; r53, commit `b1c1d64`; r51, commit `93eb3fe`; r52, commit `4694492`; r50, commit `e8668b9`; r55, commit `6edcc80` |
| top routed timing, sign-off | 0 ps | met in every mode and corner: registers setup +2.13 ps at SS, hold +4.00 ps at FF; flat timing (own script) setup +4.66 ps and hold +0.87 ps (main build: +0.94 and +5.15 ps; flat +0.94 and +4.37 ps) | r41 sign-off `slack`, `make flat-timing`, commit `1a84eb3` |
| top first ECO on the routed database | 0 ps | setup -8.0 ps, hold +5.0 ps in its own session on the finish stage's wires; after its whole new route -123.2 ps (TNS -1.52 ns, -11.38 at the finish stage) and +0.6 ps (main build: -112.6 ps, -3.3 ps) | r40 `7_eco`, 3 h 18 min, commit `b7dfa4e` |
| top second to fourth ECOs (flavours, hold buffers off, sign-off's port budgets, mends) | 0 ps | *main build*: 544 cells swapped and 78 hold buffers off (second), port budgets read as sign-off counts them (+19.1 ps at SS against the flow's), SLVT on 28 input paths, slower flavours on hold paths, one flop off a trunk net, slew drivers and six split buffers (third and fourth); their nets routed among held wires with no router marker. The release's own sessions: setup -45.0 ps, hold -8.2 ps after each of them (main build -46.6 and -8.7 ps) | r35 (commit `c11b678`) and r36 (commits `588eb6f`, `f7aac14`); r40 `8_eco` to `10_eco`, commit `b7dfa4e` |
| top fifth and sixth ECOs (scan stages, hold cells) | 0 ps | a stage flop near the mean clock arrival on the chains that failed at their scan ports, and hold cells on partition paths; release: 123 and 21 nets routed among held wires with no router marker, setup 0.0 ps and hold +4.0 ps in the sixth's own session | r37 (commits `9bf50b1` and, for 12_eco, `183855c`); r40 `11_eco` and `12_eco`, commit `b7dfa4e` |
| top slew at SS | 0.32 ns | no pin over (worst 0.300 ns at SS; 124 pins over at the finish stage) | r41 sign-off `electrical`, commit `1a84eb3` |
| top clock skew (own script) | 47.1 ps | 214.8 ps (the north end of the west strip's sum registers, flops 431.9 to 634.7 ps at SS); 129.8 ps on the bare tree rebalanced as a trial (192.8 ps before), not in the flow | `make clock-report`, r41, commit `1a84eb3`; r39 trial on r33's bare tree, commit `841e262` |
| top port-register skew | 47.1 ps | 45.0 ps at SS, 0 of 910 port registers over (91.5 ps at the finish stage); the clock slew limit is met (34.2 ps at TT) | r41 sign-off `clocks`, commit `1a84eb3` |
| top LVS | clean | 26 shorts, VDD_SC to VSS among them (88 at the finish stage; main build 25) | r41 sign-off `lvs`, commit `1a84eb3` |
| top static IR drop | 2.4% | VDD_AO 1.33%, VDD_SC 1.36%, VSS 1.75%; with each partition's own drop, worst sum 1.95% (VSS at `u_scorer3`) | r41 sign-off `ir` and `make ir-budget`, commit `1a84eb3`; pictures in `doc/figures` |
| top deck (DRC) | no class beyond a stock block's | 78 markers in 7 rules on the deck's sampled windows: 62 corner spacings on M2 and M3 at the nets that the held-wire rounds routed again, and 16 of the first ECO's route (M4 spacing 6 and 4, M4 width 4, one V4 spacing, one M7 bend), most at the channel mouth below the spine (main build 71) | r41 sign-off `drc`, commit `1a84eb3` |
| top whole sign-off run | SIGNOFF PASS | not signed off (SIGNOFF OPEN): 26 checks pass, `slack`, `clocks`, `electrical`, `goals` (die area 72,783 um2), `levels`, `rtl`, `equiv`, `ir`, `gatesim` and `record` among them; routing, drc and lvs are open; `lock` is not applicable in the clone and passed in the main checkout (r37b); a clone outside the working folder, as in CI, has no locked limits beside it to compare | r41, commit `1a84eb3` |
| SLVT share | at most 32% | partition 1.22%, top 3.90% | `make slvt-share`, r41, commit `1a84eb3` |
| RTL coverage (top bench) | 90% lines and branches | passes (99.0% lines, 98.7% branches; release 1.0: 99.0% and 98.6%, r41, commit `1a84eb3`) | sign-off `coverage` in CI, commit `27bd94e` |

## Closed and open

Closed:

* Specification, interface, review table, reference model, full RTL of both levels, and the
  self-checking testbench written from the specification. RTL freeze is declared at commit
  `0d35a67` (specification, section RTL freeze). Since then the RTL changed where reports called
  for it, and once in its architecture (each gather engine sends a window's words as its towers
  return, read for faults by a reviewer with no part in it: design review, section Review of
  the out-of-order window words).
* The partition is laid out (r23) and signed off: SIGNOFF PASS with 29 checks, again at commit
  `d346062`. Its hand-off views give sign-off's slack in all 18 mode and corner pairs.
* No top wire runs over a partition on a layer that the partition owns. The guide mender moves
  the north-south runs over the partitions to M7 and routes every other net that the global
  router had put over a partition again around it (r33: 772 nets); router markers over the
  partitions fell from 1,520 to 88 at the finish stage and to 15 after the ECO's route. A join
  that starts on an earlier join now stacks to its layer, and a net whose new guides would not
  form one piece keeps its old ones (r34's route had stopped on DRT-0218); on r33's guides the
  fix changes nothing.
* The scripted ECO on the routed top (`make top-eco`) finishes: it repairs slew, setup and hold
  on the finish stage's parasitics, moves the port registers far off the mean to nearer tree
  nets, removes every signal wire and routes the whole top again from the guides, now to
  iteration 7 (level settings, Top ECO; release 1.0 and r33 ran to iteration 15). On r33 it took
  the router's markers from 1,073 to 422, LVS shorts from 88 to 25, the deck's markers from 107
  to 19 and, in its own timing, the setup total from -11.4 to -1.6 ns; sign-off reads hold -1.4 ps
  (-34.0 at the finish stage).
* The top's second ECO (`make top-eco-held`, eight minutes) repairs setup on the first ECO's
  extracted parasitics by flavour swaps, which keep every pin and wire, so that what they are
  judged on is what is extracted, and then takes off hold buffers that setup cannot afford where
  hold at FF can spare them. It routes the nets that it changes with every other wire held as
  special wiring (`flow/scripts/held_wires.py`, unit test `tests/test_held_wires.py`): 78 merged
  nets in 2 minutes. Sign-off's setup went from -114.8 ps on 135 endpoints to -25.5 ps on 29
  (r35e, with the swaps alone: -35.7 ps on 78 register endpoints). Two forms that buffered and sized were not kept,
  since a changed net is an ideal wire to the repairs and they read 150 to 200 ps worse once
  routed (record `r35_eighth_pass`).
* The top's third ECO (`make top-eco-mend`, 27 minutes) reads the port budgets as sign-off counts
  them: sign-off takes its reference register at each corner in a session of its own, with its
  parasitics read first, and the ECO's two-corner session took another one, 19.1 ps earlier at
  SS and 18.6 ps at FF (`flow/scripts/port_refs.tcl` writes sign-off's choice for the ECO). With
  that, input paths that fail setup get SLVT cells where their hold allows, cells on hold paths
  go one flavour slower where setup allows, one flop moves off a trunk net of the clock tree to a
  leaf net, and slew nets get SLVT drivers and six split buffers. A held route that leaves
  markers runs once more with the held nets at them freed. A fourth round (`make
  top-eco-mend-again`, 19 minutes) runs the same stage on the third's result and mends the one
  slew net that the third's second route lengthened. At sign-off (r36c) every register endpoint
  met setup (+0.9 ps) and hold (+1.0 ps) in every mode, and the slew and clock slew limits were
  met (record `r36_ninth_pass`).
* Timing and clocks at the top (record `r37_tenth_pass`). The fifth ECO (`make
  top-eco-scan-stages`, 21 minutes) puts a stage flop near the mean clock arrival on each chain
  that failed at its scan port: after the port buffer of `scan_out[39]` (-26.0 ps) and
  `scan_out[40]`, and before the first repeater of `scan_in[0..7]`, whose chains' first flops
  were the eight late port registers, and of `scan_in[20]`, with hold cells before the input
  stages. The long wires keep their pins and stay held. The sixth (`make top-eco-flat-margins`,
  12 minutes) adds a stage on `scan_out[38]` and two hold cells on partition paths, where flat
  timing read -0.39 and -1.45 ps. Sign-off on it (r37b) passes `slack`, `clocks` and
  `electrical`: setup +0.94 ps, every scan output +15.6 ps or more, hold +5.15 ps, port-register
  skew 45.6 ps with none over. The stages lengthen twelve chains by one flop each (integration
  notes, section Scan), and the scan shift reads their lists. Each stage's route gets a rule
  check of its own (`flow/scripts/eco_held_check.tcl`), which finds the corner spacings that the
  held route's router does not see; on 10_eco it found the 35 of r36c. Every ECO stage is now
  redone on a change of its inputs' content, not their dates.
* Sign-off passes 26 checks at the top, in the main build (r37b: `lock` among them) and on the
  release (r41: `record` in place of `lock`, which the clone cannot compare): `slack`, `clocks`,
  `electrical`, `rtl`, `macros`, `ir`, `gatesim`, `equiv`, `goals` and `levels` among them. On
  the release's databases the project's scan shift runs through all 41 chains (22,492 flops
  with the stages), both four-state simulations and the isolation case pass, flat timing of
  both netlists gives setup +4.66 ps and hold +0.87 ps, the IR budget's worst sum is 1.95%, and
  the SLVT share 3.90% (r41).
* The hand-off views of both levels are built from the release's final databases (`make
  handoff`, r41, commit `1a84eb3`, 22 minutes for the top's views): OpenSTA on each level's
  hand-off netlist, SPEF and SDC gives sign-off's worst setup and hold slack in all 36 mode and
  corner pairs, and every one of the 40 views reads back whole (the read-back of the GDS, LEF,
  netlists, SPEF and UPF came after the run and was run on its views by hand).
* CI (`make ci`, with the unit tests of the guide mender, the held-wire ECO, the scan shift's stage
  lists, the hand-off views' read-back and the top's partition views) passed on a clean clone of
  commit `412c5ed` with an empty HOME, in 21 min 1 s beside the top's placement and tree (the
  commit after it changes only a run record, the runs table and this README), and before on
  `71d355c`, `9cbc135`, `ab81946`, `1b7e02e`, `93eb3fe`, `d03cae8`, `27bd94e`,
  `d28abd0`, `c821f80`, `f7d2b5d` and earlier commits.
* The latency limit is met on the bench's cases: 82 cycles against 100, 78 over its sweep of
  chosen stream timings and 82 in two single-tower cases under other legal timings, which the
  sweep does not cover (bench `latency`, commit `ff51ce6`), with the seed interval at 6.69 cycles; mutants (29 of 30,
  15 of 20 in control logic) and coverage pass on it. Met on the bench only: no layout of this
  RTL has passed its ECO stages or sign-off.

Open:

* **The present RTL's top is not through its ECO stages.** With both latency changes the tree stage
  cannot legalize its hold buffers at a target density of 0.78 (r49) or 0.76 (r50 trial), and at
  0.70 the route stage left 15,011 markers, 13,704 of them at the mouth of the channel between the
  lower partitions, since the lower density spread the spine's logic into the south strip (r50). At
  0.74 (commit `93eb3fe`) the route stage left 6,620 markers after iteration 3, 3,603 at the mouth
  and 2,088 in the spine's middle channel on M6, and the finish stage read setup -170.9 ps at SS and
  hold -111.7 ps at FF (r51, record `r51_density_074`). The first ECO on it placed all its repair
  cells once its legalization freed the locked cells around a cell that failed (commit `4694492`),
  and its route had 4,130 markers after iteration 10, falling 3 to 8% an iteration, when the run
  ended with the machine (r52, record `r52_eco_legalization`); about fifteen times the release's
  283, most of them at the same mouth. On a new machine with slower cores (the partition's route
  stage 5,401 s against r47's 2,425 s), both levels were built again from the committed files (r53,
  record `r53_rebuild`, picture `doc/figures/efex_top_r53_final.png`): the partition took 2 h 51 min
  and signs off again, and the top took 2 h 22 min to its finish stage, repeating r51's figures
  through the global route. Its first ECO, whose route alone ran over two and a half hours in r52 on
  faster cores before it ended, did not finish before that machine went. On the next machine one
  `make -j2 signoff` from an empty build folder (r54, commit `68a9df1`) repeated r53 through the
  partition's sign-off and the top's tree stage in 3 h 12 min; gone on in the same folder (r55) it
  repeated r53's route and finish stages and first ECO repairs, and its first ECO's route was
  stopped after iteration 3, since sixteen iterations at its pace would not have ended within a
  working window. The later ECO stages, sign-off, hand-off and own scripts have not run. Nothing in
  the flow lowers the mouth's congestion (the global overflow is r51's), so the first ECO, now
  bound at iteration 7, is expected to end with about 4,700 markers, as r52's rate gave: an
  estimate, not a run. Until the chain has run, every sign-off figure of the top is release 1.0's,
  whose RTL fails the latency run.
* The route stage of r51 and the first ECO of r52 took the non-default rule off ten clock nets
  (GRT-0273), which then route at single width and spacing; not mended.
* `make -j2 signoff` from an empty build folder is longer than one working session on these
  machines, so it runs in parts, make going on in the same build folder: the partition to its views
  and the top to its tree stage took 3 h 12 min (r54), the top's route and finish stages 1 h 2 min
  (r55), the first ECO's repairs and route set-up 26 minutes and its route iterations 28 to 38
  minutes each (r55; about 4.7 hours for the stage with its route bound at iteration 7, an
  estimate), and the later ECO stages and the sign-offs about two hours on faster cores (release
  run, record `r40_release`). It has not run to its end at any commit since release 1.0's parts:
  from the first ECO's route on, the chain is untried at the present commit. Bounding that route
  at iteration 7 leaves more markers than sixteen iterations would (on r52's counts about 4,700
  against about 4,000), a cost taken so that the stage can end within a working window.
* Only the top's ECO stages keep their hold buffers and go on when the hold repair reaches its
  cap. The tree stage's and the route stage's hold repairs, at both levels (15% of the cells at the
  top, 40% in the partition), still stop their stage on RSZ-0060; not changed, since the scripts
  are inputs of every stage's stamp from the tree on at both levels, so that the partition would
  be built and signed off again. At the top's tree stage the hold repair inserted 3,091 buffers
  on the routed partition's views and 6,161 on the placed ones, both under that stage's cap (r54).
* **The top is not signed off.** Ten passes (r16, r19, r21, r25, r31, r33 and its ECO rounds)
  and the release run have missed routing, drc and lvs, each with its record in `runs/`; since
  r37b every other sign-off check passes. `signoff/pending` lists every miss with its figure and
  cause.
* Routing: 258 of the release's first ECO's 283 router markers (373 of 422 in the main build)
  lie in the 20 um square where the channel between the lower partitions meets the spine, along
  the partitions' inner edges just north of their north edges, and give the 26 LVS shorts.
  Three quarters of the formatter's queue cells sit in the south strip, so that their inputs run
  down that channel; neither a placement region, nor moving the cells into a box after global
  placement, nor freeing the TOB registers moved them (r34). A global route probe (r42) shows
  what that square sits in: outside the partitions, the global router's overflow (6,122) is
  all in the spine band and horizontal, most of it where the two middle bank columns meet the
  channels, since only M6 runs east to west over the banks (the design review's finding on
  tracks over the banks); 328 to 741 nets cross each bank column there. With M8 open to signals
  the total falls from 25,204 to 731, but the requirements keep M8 and M9 for power, so that
  form is a measure only. Traced to their registers, the 893 nets across the two middle columns
  are the link lanes' writes to the banks (read one queue at a time, six of the eight write
  queues lie beside their own bank, and banks 0 and 1's queues have tails at the far end of the
  spine: 114 of bank 1's 482 cells east of x = 140 um, probe r45), every bank's read word to
  all four gather engines (engine 0 sits in the lower channel itself, so all eight banks' words
  for it run into the mouth), and the halo transmitter at the east edge. What is left is fewer
  east-west nets across the middle (engine 0 into the spine band, the two queue tails beside
  their banks, the halo selection at the banks), which asks for a new placement and route of the top. Keeping
  the lower channel free of cells does not do it (r43): kept free whole, 39 cells found no legal
  site; with only its north part kept free, engine 0 went into the spine band and the mouth's
  global overflow fell from 398 to 96, but the displaced logic went to the south strip and its
  wires over the partitions, and the total rose from 25,204 to 80,725. With the global router's M6
  margin taken off (r46), since over the banks M6 is the only east-west layer and carries no
  pin, the spine band's global overflow fell from 6,122 to 269 and the mouth's from 506 to 118,
  but the route stage's detailed route (trial, `flow/trials/route_m6_full.tcl`) left 1,149
  markers against 1,073: the mouth lost a fifth of its markers and the foot of the spine's middle
  channel just above it gained more (66 to 290, at the corners of the banks beside it), so the
  setting was not taken. Cutting the grid's M6 straps over the banks did a third as much for the
  global route (r46).
* The held routes' router does not check the corner-to-corner rule between its new wires and
  the held ones: 86 such routing markers (62 in the deck) came from the release's held-wire
  rounds (78 and 52 in the main build). Freeing the nets at them and routing again only moved
  them (49 to 78, with three new shorts, r37).
* Slew into the partitions: the scan enable and test mode nets reach the partitions' pins at up
  to 844 ps in the flow's timing, which sign-off's check does not list; a split of them could
  not be routed at the channel mouth (r36).
* The project's clock report gives 214.8 ps of skew at the top (r41; 215.2 ps in the main build) and 165.2 ps in the partition,
  against 47.1 ps; sign-off's clock checks pass at both levels. At the top, the sum registers
  at the north end of the west strip hang on one long branch from the spine and arrive up to
  175 ps after the mean. A trial on the bare tree (record `r39_clock_rebalance`, `make
  clock-rebalance-trial`) hangs the strip ends' late leaf groups from earlier tree nets: the
  report's measure falls from 192.8 to 129.8 ps with placement parasitics, for about the same
  hold repair. It is not in the flow, since it rebuilds the top from its tree stage, and even so
  the banks' planned 60 ps lead and the partition view's internal latency spread keep 47.1 ps
  out of reach. In the partition the worst pair is a flop and the clock pin of the
  clock gate that it enables, and the flops arrive within 50.7 ps of each other. A trial on the
  partition's tree stage (record `r44_clock_gate_trial`, `make clock-gate-trial`) moves each
  gate to the leaves of its subtree: 85.1 ps against 170.4 ps on the flow's tree (placement
  parasitics), the same setup and hold after the repairs. No form of it reaches 47.1 ps, since a
  gate's clock pin leads its own registers by 27 to 36 ps at SS and the pairs into the gates add
  the registers' spread of about 50 ps; it is not in the flow, since it changes the partition's
  tree stage and with it every later stage of both levels.
* A hand-off session that cannot write its view exits 0: with the disk full, the release clone's
  top views came out with an FF Liberty view cut off at 12 KB and seven empty SDC files, and
  make reported success (r40). Every view is now read back whole and removed if it is not
  (`scripts/handoff_view_check.py`, seen to fail on those files, on copies of the partition's
  GDS, netlist, SPEF and LEF cut off in the middle, and in its unit test on every cut of small
  cases). It checks completeness, not content, and a SPEF cut off just after one net's end reads
  as whole, since the format has no closing record.
* The top's stage stamps hash the partition's SPEF files, and OpenROAD writes the time of
  writing into each (`*DATE`), so a partition stage run again with the same result changes the
  top's stamps from its clock tree stage on. Seen when the main build's partition folder was
  copied back from the release clone (r46): its libraries and LEF matched what the main build's
  top stamps had hashed, and its SPEF files, written in another run, did not (whether they
  differ beyond the date was not read). Not mended: a stamp that leaves out the `*DATE` line, or
  a SPEF written without it, would change every stamp that lists a SPEF once.
* Release 1.0 ran in parts, not as one uninterrupted `make -j2 signoff`: from commit `cfc9f1f`
  the partition to its SIGNOFF PASS and the top to its finish stage (r38), from `b7dfa4e` the
  top's six ECO stages and the first sign-offs (r40), and from `1a84eb3` both sign-offs, the own
  scripts and the hand-off (r41). In the third part make wanted to run the top's finish stage
  again for reasons that its debug output gives as unknown, with every input stamp unchanged; it
  ran with that stage's three files declared old (`make -o`), and why make took them as out of
  date was not found. A watcher of the run stopped the first pass of the own scripts on a false
  match, and they ran again in full (record `r40_release`). The top's figures in this README come
  from the release's databases, which differ from the main build's from the first ECO on.

## Using the repository

Tools that the project needs, installed on the machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs a level off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder outside the checkout.

The top reads the partition as an abstract LEF and a timing model. Every goal that takes the top
past its placement, `make -j2 signoff` among them, builds the partition through its rerouting
ECO and views first and lays the top out on those views, the ones that sign-off reads. Only a
run whose goals all end at the top's placement or before (`make`, `make top`, `make bumps`, the
CI targets), while no routed partition exists, places the top early on the placed partition's
views; the top's clock tree stage refuses them (unit test `tests/test_top_views.py`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: the unit tests of the reference model, the guide mender, the held-wire ECO, the scan shift's stage lists, the hand-off views' read-back and the top's partition views, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make scorer` / `make top` | each level through placement |
| `make scorer-final` / `make top-final` | each level to its routed database, GDS and views |
| `make scorer-eco scorer-eco-views` | the partition's timing ECO on its routed database, and its views for the top |
| `make top-eco` | the top's hold, slew and setup ECO on its routed database, whose route then runs again from the guides with every signal wire removed; a hold repair that reaches its cap of 5% of the cells keeps its buffers and the stage goes on, with `hold_buffer_cap_reached 1` in its report, so that sign-off reports the hold that is left (`7_eco`; its route stops after iteration 7; 3 h 18 min to iteration 15 in r40; in r55 on the present RTL 26 minutes to its route and 28 to 38 minutes a route iteration) |
| `make top-eco-held` | the top's second ECO on the first one's database: setup by flavour swaps and by taking off hold buffers that hold can spare, the changed nets routed with every other wire held (`8_eco`, eight minutes) |
| `make top-eco-mend` | the top's third ECO on the second one's database: port budgets read as sign-off counts them, flavour swaps for setup and hold, a flop off a trunk net, slew drivers and splits, the changed nets routed with every other wire held, once more if markers are left (`9_eco`, 27 minutes) |
| `make top-eco-mend-again` | the same repairs once more on the third ECO's database (`10_eco`, 19 minutes) |
| `make top-eco-scan-stages` | the top's fifth ECO: a stage flop near the mean clock arrival on each chain that fails at its scan port, the changed nets routed with every other wire held, and a rule check of the rerouted nets (`11_eco`, 21 minutes) |
| `make top-eco-flat-margins` | the sixth: scan stages where a scan port has under 15 ps of setup, and hold cells on partition paths under 5 ps of hold (`12_eco`, 12 minutes), the top's final database |
| `make global-route-probe` | a probe, not a stage: the top's first global route from its tree stage as the route stage runs it, with the partitions' M2 to M6 capacity taken away, and with M8 open to signals, each congestion report summed by floorplan region, in `build/trials` (about 40 minutes) |
| `make middle-traffic-probe` | after the global route probe: the nets across the two middle bank columns traced to the registers at both ends and summed by unit (a few minutes) |
| `make lower-channel-free-trial` | a trial, not a stage: the top placed with the channel between the lower partitions kept free of cells (`KEEPOUT_SOUTH=60`: only its north part), then its tree and the global route probe's first form, in `build/trials` (about 45 minutes) |
| `make clock-rebalance-trial` | a trial, not a stage: the top's bare clock tree with its late leaf groups hung from earlier tree nets, then the tree stage's repairs on it, in `build/trials` (about 35 minutes) |
| `make -j2 signoff` | every level to GDS and through its ECOs, `signoff run` at each level (the partition's beside the top's layout), and the own scripts; from an empty build folder the partition first, then the top on its routed views (longer than one working session: see the open items) |
| `make own-checks` | the project's own sign-off scripts (scan shift, four-state simulations and the isolation case, IR budget and its cases, SLVT share, flat timing, clock report) |
| `make handoff` | the hand-off views of both levels from their final databases, with the timing comparison against sign-off (`make handoff-check-case` shows it failing on a changed SDC) |
| `make ir-pictures` | the IR pictures, from sign-off's maps, with the run and commit given |
| `python3 model/make_vectors.py` | regenerates the test vectors in `tests/cases` |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, verification, integration notes |
| `rtl/` | `top/`, `scorer/` (the partition), `lib/` (memory, clock-gate, synchronizer and clamp wrappers), `macros/` (memory models) |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the vector generator |
| `constraints/`, `upf/` | SDC by mode for both levels, UPF for both domains |
| `flow/`, `Makefile` | the Yosys and OpenROAD flow, one script per stage |
| `scripts/` | the own sign-off scripts and the floorplan and scan check |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
