# Gwydir-EFEX

Gwydir-EFEX is the electron/photon shower-shape scorer of a Level-1 calorimeter trigger ASIC,
one block per calorimeter region of 8 x 8 towers. Each bunch crossing it stores the region's
towers and a one-tower halo in eight row-buffer banks, finds local maxima of the middle-layer
energy, reads each seed's 3 x 3 window, scores it with an INT8 network (90, 8, 4 and 2 neurons)
in one of four hardened scorer partitions, and sends one 64-bit trigger object (TOB) per seed.
It is built in ASAP7 at 1.0625 GHz (941 ps). The top is on VDD_AO and the four partitions on a
switched VDD_SC.

![Top level after its ECO route: the bank spine across the middle, two partitions above (MX) and two below (R0), logic in 12 um channels, the channel between the upper partitions kept free of cells; no top wire crosses a partition except north to south on M7 (r37, 12_eco at commit 183855c: the wires of the first ECO's sixteen router iterations, r33 ECO at commit e9ab33c, with 422 router markers, the 78 nets that the second ECO routed again among them, the 21 and 6 that the third and fourth rounds routed again, and the 120 and 13 of the fifth and sixth, the scan stages)](doc/figures/efex_top_route.png)

**The partition `efex_scorer` is signed off (SIGNOFF PASS, 29 checks) on its fourth-pass layout
(r23 with its rerouting ECO), again at commit `d346062` after the top RTL that its bench reads
changed, and once more from a clean checkout of commit `cfc9f1f` with an empty build folder
(r38), where every stage gave the same netlists, DEF and views byte for byte. The top `efex_top` is not signed off**: its sign-off on its final database, the sixth ECO
(run r37b, commit `183855c`), passes 26 checks, `slack`, `clocks` and `electrical` among them,
so every timing, clock and slew item is met in every mode and corner; routing, drc and lvs stay
open, from the first ECO's route at the channel mouth below the spine and the held-wire rounds'
corner spacings. See the open items below.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in `runs/README.rst`). The
top's final database is the sixth ECO (`12_eco`, record `r37_tenth_pass`, commit `183855c`),
which adds one more scan stage and two hold cells for flat timing, on the fifth (`11_eco`,
commit `9bf50b1`), which puts a stage flop near the mean clock arrival on eleven chains at their
scan ports, on the fourth round (`10_eco`, record `r36_ninth_pass`, commit
`56b5342`), which mends the one slew net that the third left, on the third (`9_eco`, commit
`f7aac14`), which judges the port budgets as sign-off counts them, swaps 152 cells' flavours,
moves one flop off a trunk net of the clock tree, adds six split buffers and routes its 21
changed nets with every other wire held, on the second ECO (`8_eco`, record `r35_eighth_pass`, commit `596ad1e`),
which swaps 544 cells' flavours, takes off 78 hold buffers and routes their 78 merged nets with
every other wire held, on the first ECO (`7_eco`, record
`r34_seventh_pass`) of the sixth pass's finish stage (r33, record `r32_sixth_pass`: r31's placement and clock tree from commit `d346062`, RTL of
`3695140`, rerouted with the guide mender of `b1ad545`). The ECO ran from commit `e9ab33c`; the flow's
changes after it leave r33's stages as they ran (the guide mender's fix of `68ad4fc` gives r33's
guides again byte for byte), but not the ECO's own: run again from a clean checkout, the mender
gives the ECO's route one more M5 guide, and that route ends with 283 router markers instead of
422 (release run, record `r40_release`). The second
ECO ran from the main checkout at commit `596ad1e`, the third at `f7aac14`, the fourth at
`56b5342`, the fifth at `9bf50b1`, and the sixth at `183855c`, where its whole sign-off ran
(run r37b, 33 minutes); the fifth's commit adds a hook to the repairs that the earlier rounds
share, which they leave unset, and content stamps to every ECO stage. The partition
is the fourth pass's (r23, record `r23_fourth_pass`). The memories have a typical-only timing
view, so every timing figure that crosses them is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| seed interval, sustained workload | at most 9.0 cycles | 8.01 cycles | bench `workload` (b05), commit `e0f1285`; top bench passes again at `3695140` |
| last window tower to TOB, no contention | at most 100 cycles | 79 cycles | bench `latency`, commit `e0f1285` |
| partition size (32 MAC lanes) | about 21,000 cells | 17,125 synthesized, 22,495 after the first ECO | r23, sign-off `size` |
| partition setup at SS, hold at FF | 0 ps or better | +9.0 ps, +5.2 ps (sign-off's own timing) | r23, 8_eco |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `func`, `iso` and `shift`; again from a clean checkout (28 checks, `lock` not applicable there) | r23, 8_eco, commit `d346062`; r38 clean rebuild, commit `cfc9f1f` |
| partition die area | 8,736 um2 (locked goal) | 8,710.8 um2 | sign-off `goals`, r23 |
| partition clock skew (own script) | 5% of the period, 47.1 ps | 165.2 ps (a flop into a clock gate's clock pin; the flops within 50.7 ps) | `make clock-report` r38 on r23's 8_eco |
| partition hand-off timing | sign-off's slack within 1 ps | same in all 18 mode and corner pairs | `make handoff-check`, r23 8_eco |
| top hand-off timing | sign-off's slack within 1 ps | same in all 18 mode and corner pairs (setup +0.9 ps at SS, hold +5.2 ps at FF in `func`, as sign-off) | `make handoff-check`, r37 12_eco, commit `bd1c5d1` |
| top flops (own logic, synthesized) | | 14,431 | r31 (= r33) |
| top placed WNS at SS in `func` | within about 47 ps | -50.7 ps, TNS -0.37 ns | r31 (= r33) |
| top after the clock tree, `func` | 0 ps | setup -45.8 ps (placement parasitics), hold +7.9 ps at FF in flow mode | r31 (= r33) |
| top global route | 0 overflow | 25,204; after the mender no net has a guide on M1 to M6 over a partition (58 at r31) | r33 |
| top routing | 0 markers | 422 router markers after sixteen iterations of the first ECO's route (1,073 at the finish stage), 373 of them in the 20 um square where the channel between the lower partitions meets the spine; sign-off's routing check counts 503 rule markers, 78 of them corner spacings at the nets that the second to sixth ECOs routed again among held wires | r33 ECO and r37 12_eco, sign-off `routing` (r37b) |
| top routed timing, sign-off | 0 ps | met in every mode and corner: registers setup +0.94 ps at SS, scan outputs +15.6 ps (`scan_out[37]`; `scan_out[39]` was -26.0 ps at r36c), hold +5.15 ps at FF (-114.8 ps on 135 setup endpoints on the first ECO); flat timing (own script) setup +0.94 ps and hold +4.37 ps | r37 12_eco, sign-off `slack` (r37b), `make flat-timing` |
| top first ECO on the routed database | 0 ps | setup -8.0 ps, hold +5.0 ps in its own session on the finish stage's wires; after its whole new route -112.6 ps (TNS -1.59 ns, -11.38 at the finish stage) and -3.3 ps (TNS -6.8 ps) | r33 ECO, `7_eco`, 4 h 3 min |
| top second ECO (flavours, hold buffers off) | 0 ps | 544 cells swapped and 78 hold buffers off, their merged nets routed among held wires with no router marker: setup -46.6 ps (TNS -0.07 ns), hold -8.8 ps in its own session after extraction; two forms with added buffers read -214.5 and -197.9 ps | r35, `8_eco`, 7 min 56 s |
| top third ECO (sign-off's port budgets, mends) | 0 ps | port budgets read as sign-off counts them (+19.1 ps at SS, +18.6 ps at FF against the flow's), 30 cells of 28 input paths to SLVT, 118 cells one flavour slower on hold paths, one flop off a trunk net, 4 SLVT drivers and 6 split buffers on slew nets; 21 nets routed among held wires, no router marker after the second route; a fourth round, the same stage on its result, mends the one slew net that its second route lengthened | r36, `9_eco` 26 min 36 s, `10_eco` 18 min 32 s |
| top fifth and sixth ECOs (scan stages, hold cells) | 0 ps | a stage flop near the mean clock arrival on 12 chains at their scan ports (`scan_in[0..7]`, `[20]` with HB4xp67 hold cells; `scan_out[38..40]`) and two BUFx2 to HB2xp67 swaps on partition paths; 120 and 13 nets routed among held wires with no router marker; a rule check of the rerouted nets counts 49 and 2 corner-spacing and end-of-line markers that the held route's router does not see | r37, `11_eco` 21 min, `12_eco` 12 min |
| top slew at SS | 0.32 ns | no pin over (37 at r35f, 124 at the finish stage) | r37 12_eco, sign-off `electrical` (r37b) |
| top clock skew (own script) | 47.1 ps | 215.2 ps (north strip's sum registers; 323.5 ps at r37 without the partitions' internal latency); 129.8 ps on the bare tree rebalanced as a trial (192.8 ps before), not in the flow | `make clock-report` r38 on 12_eco; r39 trial on r33's bare tree |
| top port-register skew | 47.1 ps | 45.6 ps at SS, 0 of 910 port registers over (66.5 ps, 8 of 907 at r36c; 91.5 ps at the finish stage); the clock slew limit is met (36.0 ps at TT) | r37 12_eco, sign-off `clocks` (r37b) |
| top LVS | clean | 25 shorts (88 at the finish stage) | r37 12_eco, sign-off `lvs` (r37b) |
| top static IR drop | 2.4% | VDD_AO 1.33%, VDD_SC 1.36%, VSS 1.75%; with each partition's own drop, worst sum 1.95% (VSS at `u_scorer3`) | r37 12_eco, sign-off `ir` (r37b) and `make ir-budget`; pictures in `doc/figures` |
| top deck (DRC) | no class beyond a stock block's | 71 markers in 6 rules on the deck's sampled windows: the first ECO's 19 in 4 (107 in 11 at the finish stage), most at the channel mouth below the spine, and 52 corner spacings on M2 and M3 at the nets that the held-wire rounds routed again | r37 12_eco, sign-off `drc` (r37b) |
| top whole sign-off run | SIGNOFF PASS | not signed off (SIGNOFF OPEN): 26 checks pass, `slack`, `clocks`, `electrical`, `lock`, `goals` (die area 72,783 um2), `levels`, `rtl`, `equiv`, `ir` and `gatesim` among them; routing, drc and lvs are open; the run recorded the top's figures in `runs/signoff.csv` | r37b, commit `183855c` |
| SLVT share | at most 32% | partition 1.22%, top 3.92% | r23 8_eco, r37 12_eco, `make slvt-share` |
| RTL coverage (top bench) | 90% lines and branches | passes | sign-off `coverage`, commit `3695140`; again in r37b |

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
  nets, removes every signal wire and routes the whole top again from the guides, to iteration
  15. On r33 it took the router's markers from 1,073 to 422, LVS shorts from 88 to 25, the deck's
  markers from 107 to 19 and, in its own timing, the setup total from -11.4 to -1.6 ns; sign-off
  reads hold -1.4 ps (-34.0 at the finish stage).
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
* Sign-off passes 26 checks at the top (r37b), `slack`, `clocks`, `electrical`, `lock`, `rtl`,
  `macros`, `ir`, `gatesim`, `equiv`, `goals` and `levels` among them, with the project's scan
  shift through all 41 chains (22,491 flops with the stages), both four-state simulations and
  the isolation case, flat timing of both netlists (setup +0.94 ps, hold +4.37 ps), the IR
  budget (worst sum 1.95%) and the SLVT share on the final database. The run recorded the top's
  figures in `runs/signoff.csv`.
* The hand-off views of both levels are built from their final databases (`make handoff`,
  commit `bd1c5d1`, 23 minutes): OpenSTA on each level's hand-off netlist, SPEF and SDC gives
  sign-off's worst setup and hold slack in all 36 mode and corner pairs (the top's from 12_eco,
  run r37b).
* CI (`make ci`, with the unit tests of the guide mender, the held-wire ECO and the scan shift's
  stage lists) passed on a clean clone of commit `bd1c5d1` with an empty HOME, in 10 min 33 s
  (and before on `bd0d8b6`, `7b064bc`, `68ad4fc` and `42b6557`).

Open:

* **The top is not signed off.** Ten passes (r16, r19, r21, r25, r31, r33 and its ECO rounds)
  have missed routing, drc and lvs, each with its record in `runs/`; since r37b every other
  sign-off check passes. `signoff/pending` lists every miss with its figure and cause.
* Routing: 373 of the first ECO's 422 markers lie in the 20 um square where the channel between
  the lower partitions meets the spine, along the partitions' inner edges just north of their
  north edges, and give the 25 LVS shorts. Three quarters of the formatter's queue cells sit in
  the south strip, so that their inputs run down that channel; neither a placement region, nor
  moving the cells into a box after global placement, nor freeing the TOB registers moved them
  (r34). The band beside the spine has to make room for them, which asks for a new placement and
  route of the top.
* The held routes' router does not check the corner-to-corner rule between its new wires and
  the held ones: 78 such routing markers (52 in the deck) came from the held-wire rounds. Freeing
  the nets at them and routing again only moved them (49 to 78, with three new shorts, r37).
* Slew into the partitions: the scan enable and test mode nets reach the partitions' pins at up
  to 844 ps in the flow's timing, which sign-off's check does not list; a split of them could
  not be routed at the channel mouth (r36).
* The project's clock report gives 215.2 ps of skew at the top and 165.2 ps in the partition,
  against 47.1 ps; sign-off's clock checks pass at both levels. At the top, the sum registers
  at the north end of the west strip hang on one long branch from the spine and arrive up to
  175 ps after the mean. A trial on the bare tree (record `r39_clock_rebalance`, `make
  clock-rebalance-trial`) hangs the strip ends' late leaf groups from earlier tree nets: the
  report's measure falls from 192.8 to 129.8 ps with placement parasitics, for about the same
  hold repair. It is not in the flow, since it rebuilds the top from its tree stage, and even so
  the banks' planned 60 ps lead and the partition view's internal latency spread keep 47.1 ps
  out of reach. In the partition the worst pair is a flop and the clock pin of the
  clock gate that it enables, and the flops arrive within 50.7 ps of each other.
* A hand-off session that cannot write its view exits 0: with the disk full, the release clone's
  top views came out with an FF Liberty view cut off at 12 KB and seven empty SDC files, and
  make reported success (r40). Every view is now read back whole and removed if it is not
  (`scripts/handoff_view_check.py`, seen to fail on those files, on copies of the partition's
  GDS, netlist, SPEF and LEF cut off in the middle, and in its unit test on every cut of small
  cases). It checks completeness, not content, and a SPEF cut off just after one net's end reads
  as whole, since the format has no closing record.
* Release 1.0 is not made. The release run (`make -j2 signoff` from a clean checkout, records
  `r38_clock_report` and `r40_release`) runs in parts in one clone whose build folder is kept:
  from commit `cfc9f1f` the partition to its SIGNOFF PASS and the top to its finish stage, each
  stage equal byte for byte to the main build's; then from `b7dfa4e` the partition's sign-off
  again (SIGNOFF PASS) and the top's six ECO stages. Its first ECO routes from one more guide
  than the main build's first ECO had, since the guide mender's fix of `68ad4fc` came after that
  ECO ran, and ends with 283 router markers instead of 422; its sixth ECO (12_eco) meets setup
  and hold in its own session (0.0 ps at SS, +4.0 ps at FF). So the release's top is another
  database than the one that the figures above come from. Its sign-off (run r40, in the clone,
  again by its own command after the disk filled during the first attempt) is SIGNOFF OPEN with
  26 checks passed, as r37b: routing 370 rule markers, drc 78, lvs 26 shorts; setup +2.13 ps,
  hold +4.00 ps. The own scripts and the top's hand-off check did not run on the release's
  databases.

## Using the repository

Tools that the project needs, installed on the machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs a level off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder outside the checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the unit tests of the reference model, the guide mender, the held-wire ECO and the scan shift's stage lists, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make scorer` / `make top` | each level through placement |
| `make scorer-final` / `make top-final` | each level to its routed database, GDS and views |
| `make scorer-eco scorer-eco-views` | the partition's timing ECO on its routed database, and its views for the top |
| `make top-eco` | the top's hold, slew and setup ECO on its routed database, whose route then runs again from the guides with every signal wire removed (`7_eco`, about four hours) |
| `make top-eco-held` | the top's second ECO on the first one's database: setup by flavour swaps and by taking off hold buffers that hold can spare, the changed nets routed with every other wire held (`8_eco`, eight minutes) |
| `make top-eco-mend` | the top's third ECO on the second one's database: port budgets read as sign-off counts them, flavour swaps for setup and hold, a flop off a trunk net, slew drivers and splits, the changed nets routed with every other wire held, once more if markers are left (`9_eco`, 27 minutes) |
| `make top-eco-mend-again` | the same repairs once more on the third ECO's database (`10_eco`, 19 minutes) |
| `make top-eco-scan-stages` | the top's fifth ECO: a stage flop near the mean clock arrival on each chain that fails at its scan port, the changed nets routed with every other wire held, and a rule check of the rerouted nets (`11_eco`, 21 minutes) |
| `make top-eco-flat-margins` | the sixth: scan stages where a scan port has under 15 ps of setup, and hold cells on partition paths under 5 ps of hold (`12_eco`, 12 minutes), the top's final database |
| `make clock-rebalance-trial` | a trial, not a stage: the top's bare clock tree with its late leaf groups hung from earlier tree nets, then the tree stage's repairs on it, in `build/trials` (about 35 minutes) |
| `make -j2 signoff` | every level to GDS and through its ECOs, `signoff run` at each level (the partition's beside the top's layout), and the own scripts |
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
