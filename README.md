# Gwydir-EFEX

Gwydir-EFEX is the electron/photon shower-shape scorer of a Level-1 calorimeter trigger ASIC,
one block per calorimeter region of 8 x 8 towers. Each bunch crossing it stores the region's
towers and a one-tower halo in eight row-buffer banks, finds local maxima of the middle-layer
energy, reads each seed's 3 x 3 window, scores it with an INT8 network (90, 8, 4 and 2 neurons)
in one of four hardened scorer partitions, and sends one 64-bit trigger object (TOB) per seed.
It is built in ASAP7 at 1.0625 GHz (941 ps). The top is on VDD_AO and the four partitions on a
switched VDD_SC.

![Top level after its fifth route: the bank spine across the middle, two partitions above (MX) and two below (R0), logic in 12 um channels, the channel between the upper partitions kept free of cells; the dark lines over the partitions are the wires that still cross them (r31 finish stage, 2,456 router markers, commit d346062)](doc/figures/efex_top_route.png)

**The partition `efex_scorer` is signed off (SIGNOFF PASS, 29 checks) on its fourth-pass layout
(r23 with its rerouting ECO), again at commit `d346062` after the top RTL that its bench reads
changed. The top `efex_top` is not signed off**: its fifth pass (r31) was signed off on its
finish stage, since the top's ECO did not finish its route in this session. See the open items
below.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in `runs/README.rst`). The
fifth pass of the top (r27 to r31, record `r27_fifth_pass`) was built from commit `d346062`
(RTL of `3695140`). Its sign-off ran on the finish stage's database with a copy of the
configuration that names those files in place of the ECO's (run `r31f`). The partition is the
fourth pass's (r23, record `r23_fourth_pass`). The memories have a typical-only timing view, so
every timing figure that crosses them is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| seed interval, sustained workload | at most 9.0 cycles | 8.01 cycles | bench `workload` (b05), commit `e0f1285`; top bench passes again at `3695140` |
| last window tower to TOB, no contention | at most 100 cycles | 79 cycles | bench `latency`, commit `e0f1285` |
| partition size (32 MAC lanes) | about 21,000 cells | 17,125 synthesized, 22,495 after the first ECO | r23, sign-off `size` |
| partition setup at SS, hold at FF | 0 ps or better | +9.0 ps, +5.2 ps (sign-off's own timing) | r23, 8_eco |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `func`, `iso` and `shift` | r23, 8_eco, commit `d346062` |
| partition die area | 8,736 um2 (locked goal) | 8,710.8 um2 | sign-off `goals`, r23 |
| partition clock skew (own script) | 5% of the period, 47.1 ps | 165.2 ps (gated against ungated branches) | `make clock-report`, r23 |
| partition hand-off timing | sign-off's slack within 1 ps | same in all 18 mode and corner pairs | `make handoff-check`, r23 8_eco |
| top flops (own logic, synthesized) | | 14,431 (14,414 at r25; the seed finder keeps 17 comparison bits) | r31 |
| top placed WNS at SS in `func` | within about 47 ps | -50.7 ps, TNS -0.37 ns (-94.1 ps at r25) | r31 (= trial r30) |
| top after the clock tree, `func` | 0 ps | setup -45.8 ps (placement parasitics), hold +7.9 ps at FF in flow mode | r31 |
| top global route | 0 overflow | 25,204 (27,463 at r25); 62 nets over the partitions after mending (170) | r31 |
| top routing | 0 markers | 2,456 router markers after four iterations (5,213 at r25), 1,520 of them over the partitions (4,371); sign-off's routing check counts 2,678 rule markers (6,253) | r31, sign-off `routing` |
| top routed timing, sign-off | 0 ps | setup -231.8 ps at SS on 596 endpoints, hold -86.9 ps at FF on 270; flat timing (own script) the same | r31 finish stage, sign-off `slack`, `make flat-timing` |
| top ECO on the routed database | 0 ps | setup -40.8 ps, hold +5.0 ps in its own session on the finish stage's parasitics; its reroute did not finish | r31 `7_eco` (stopped) |
| top slew at SS | 0.32 ns | 100 pins over, worst 0.549 ns (181 at r25); one output over its capacitance limit | r31 finish stage, sign-off `electrical` |
| top clock skew (own script) | 47.1 ps | 322.0 ps (316.3 at r25) | r31 finish stage, `make clock-report` |
| top port-register skew | 47.1 ps | 89.2 ps at SS, 12 of 907 port registers over (98 at r25); clock slew 140.5 ps at TT at one flop | r31 finish stage, sign-off `clocks` |
| top LVS | clean | 88 shorts (75 at r25), from the unfinished route | r31 finish stage, sign-off `lvs` |
| top static IR drop | 2.4% | VDD_AO 1.34%, VDD_SC 1.36%, VSS 1.75%; with each partition's own drop, worst sum 1.95% (VSS at `u_scorer3`) | r31 finish stage, sign-off `ir` and `make ir-budget`; pictures in `doc/figures` |
| top deck (DRC) | no class beyond a stock block's | 154 markers in 17 rules on the deck's sampled windows (213 in 19 at r25) | r31 finish stage, sign-off `drc` |
| top whole sign-off run | SIGNOFF PASS | not signed off: 23 checks pass, `goals` (die area 72,783 um2) and `levels` among them; routing, drc, lvs, slack, clocks and electrical fail, and `record` errs | r31f, commit `552ec02` |
| SLVT share | at most 32% | partition 1.22%, top 2.89% | r23 8_eco, r31 finish stage, `make slvt-share` |
| RTL coverage (top bench) | 90% lines and branches | passes | sign-off `coverage`, commit `3695140` |

## Closed and open

Closed:

* Specification, interface, review table, reference model, full RTL of both levels, and the
  self-checking testbench written from the specification. RTL freeze is declared at commit
  `0d35a67` (specification, section RTL freeze). Since then the RTL changed where reports called
  for it, and once in its architecture (each gather engine sends a window's words as its towers
  return, read for faults by a reviewer with no part in it: design review, section Review of
  the out-of-order window words). In this pass the seed finder makes its threshold test when a
  row is fetched, which took the placed top from -94.1 ps to -50.7 ps, and the queue of second
  halves became one register vector for sign-off's RTL reader.
* The partition is laid out (r23) and signed off: SIGNOFF PASS with 29 checks, again at commit
  `d346062`. Its hand-off views give sign-off's slack in all 18 mode and corner pairs.
* The top's placement keeps the channel between the upper partitions free of cells, and the
  north-south guides over the partitions are moved to M7 before the detailed route: nets over
  the partitions fell from 170 to 62, router markers from 5,213 to 2,456 (r31).
* Sign-off's `rtl` check passes at the top now that the queue of second halves is one vector,
  and `macros` now that the top is laid out on the partition's final views (r31).
* A scripted ECO on the routed top (`make top-eco`) repairs slew, setup and hold on extracted
  parasitics and moves late port-register clock branches; in its own session it took r31 from
  setup -231.8 ps and hold -86.9 ps to -40.8 ps and +5.0 ps (566 hold buffers, 894 cells).
* IR drop passes at the top (VDD_AO 1.34%, VDD_SC 1.36%, VSS 1.75% against 2.4%), and the IR
  budget script, which adds each partition's own drop at its pins, gives a worst sum of 1.95%
  (r31). The IR pictures are drawn from those maps.
* CI (`make ci`, with the guide mender's unit test) passed on a clean clone of commit `c01e316`
  with an empty HOME, in about 13 minutes.

Open:

* **The top is not signed off.** Five full passes (r16, r19, r21, r25, r31) have missed
  routing, slack, clocks, electrical, drc and lvs, each with its record in `runs/`.
  `signoff/pending` lists every miss with its figure and cause.
* Routing: 62 nets still cross a partition, 54 of them east to west where no layer is free, and
  864 of r31's 2,456 markers lie in one tile where the channel between the lower partitions
  meets the channel below the spine (formatter inputs and the buses to the south strip). The
  next step is to place the formatter beside the spine and the partitions' pins, as the data
  flow asks, and to keep the lower middle channel for the buses.
* Timing: the read request from the gather engines through the banks' combinational grant to
  the banks' read registers crosses the spine and set r31's worst path (-231.8 ps before the
  ECO). On r25's database the halo input registers' clock branch, which the tree stage took
  from a tree net 200 um away, came 115 ps late at FF, and hold repair could not meet their hold
  without breaking their setup; in r31 12 port registers remain over the skew limit. The tree
  stage should buffer such branches or give the edge registers a trunk of their own.
* The top's ECO did not finish its reroute: two runs stopped on DRT-1231 (a pin without an
  access point on an untouched flop beside new cells), and the third, which padded the new cells and retried, passed that point and
  was stopped in the router's iteration 1 (30,444 violations after iteration 0) so that the
  finish stage could be signed off whole within the session. The sign-off figures above are the
  finish stage's; no ECO database of r31 exists.
* `make signoff` from a clean checkout has not been run, so release 1.0 is not made. The
  hand-off views of the top are still of r21, since the hand-off is built only from the final
  (ECO) database; the partition's were built again from r23's 8_eco and match sign-off. The
  integration notes take r31's IR drop and clock arrival.

## Using the repository

Tools that the project needs, installed on the machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs a level off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder outside the checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the unit tests of the reference model and of the guide mender, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make scorer` / `make top` | each level through placement |
| `make scorer-final` / `make top-final` | each level to its routed database, GDS and views |
| `make scorer-eco scorer-eco-views` | the partition's timing ECO on its routed database, and its views for the top |
| `make top-eco` | the top's hold, slew and setup ECO on its routed database, with an incremental route (`7_eco`) |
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
