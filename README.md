# Gwydir-EFEX

Gwydir-EFEX is the electron/photon shower-shape scorer of a Level-1 calorimeter trigger ASIC,
one block per calorimeter region of 8 x 8 towers. Each bunch crossing it stores the region's
towers and a one-tower halo in eight row-buffer banks, finds local maxima of the middle-layer
energy, reads each seed's 3 x 3 window, scores it with an INT8 network (90, 8, 4 and 2 neurons)
in one of four hardened scorer partitions, and sends one 64-bit trigger object (TOB) per seed.
It is built in ASAP7 at 1.0625 GHz (941 ps). The top is on VDD_AO and the four partitions on a
switched VDD_SC.

![Top level after its sixth route: the bank spine across the middle, two partitions above (MX) and two below (R0), logic in 12 um channels, the channel between the upper partitions kept free of cells; no top wire crosses a partition except north to south on M7 (r33 finish stage, 1,073 router markers, commit b1ad545)](doc/figures/efex_top_route.png)

**The partition `efex_scorer` is signed off (SIGNOFF PASS, 29 checks) on its fourth-pass layout
(r23 with its rerouting ECO), again at commit `d346062` after the top RTL that its bench reads
changed. The top `efex_top` is not signed off**: its sixth pass (r33) was signed off on its
finish stage, since the top's ECO did not finish its route. See the open items below.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in `runs/README.rst`). The
sixth pass of the top (r32 and r33, record `r32_sixth_pass`) reran the fifth pass's route stage
(r31, from commit `d346062`, RTL of `3695140`) with the guide mender of commit `b1ad545`, on r31's
placement and clock tree. Its sign-off ran on the finish stage's database with a copy of the
configuration that names those files in place of the ECO's (run `r33f`). The partition is the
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
| top flops (own logic, synthesized) | | 14,431 | r31 (= r33) |
| top placed WNS at SS in `func` | within about 47 ps | -50.7 ps, TNS -0.37 ns | r31 (= r33) |
| top after the clock tree, `func` | 0 ps | setup -45.8 ps (placement parasitics), hold +7.9 ps at FF in flow mode | r31 (= r33) |
| top global route | 0 overflow | 25,204; after the mender no net has a guide on M1 to M6 over a partition (58 at r31) | r33 |
| top routing | 0 markers | 1,073 router markers after four iterations (2,456 at r31), 88 of them over the partitions (1,520); sign-off's routing check counts the same 1,073 rule markers (2,678 at r31) | r33, sign-off `routing` |
| top routed timing, sign-off | 0 ps | setup -79.9 ps at SS on 544 endpoints (halo input to its register), hold -34.0 ps at FF on 264; flat timing (own script) -78.22 ps and -33.97 ps | r33 finish stage, sign-off `slack`, `make flat-timing` |
| top ECO on the routed database | 0 ps | setup -8.0 ps, hold +5.0 ps in its own session on the finish stage's parasitics; its reroute did not finish | r33 `7_eco` (stopped) |
| top slew at SS | 0.32 ns | 124 pins over, worst 0.500 ns; one output over its capacitance limit by 0.02 fF | r33 finish stage, sign-off `electrical` |
| top clock skew (own script) | 47.1 ps | 323.3 ps (322.0 at r31) | r33 finish stage, `make clock-report` |
| top port-register skew | 47.1 ps | 91.5 ps at SS, 8 of 907 port registers over (12 at r31); clock slew 137.8 ps at TT at one flop | r33 finish stage, sign-off `clocks` |
| top LVS | clean | 88 shorts (88 at r31) | r33 finish stage, sign-off `lvs` |
| top static IR drop | 2.4% | VDD_AO 1.34%, VDD_SC 1.36%, VSS 1.75%; with each partition's own drop, worst sum 1.95% (VSS at `u_scorer3`) | r33 finish stage, sign-off `ir` and `make ir-budget`; pictures in `doc/figures` |
| top deck (DRC) | no class beyond a stock block's | 107 markers in 11 rules on the deck's sampled windows (154 in 17 at r31), most of them in the channel junction below the spine | r33 finish stage, sign-off `drc` |
| top whole sign-off run | SIGNOFF PASS | not signed off: 22 checks pass, `goals` (die area 72,783 um2), `levels`, `rtl`, `equiv`, `ir` and `gatesim` among them; routing, drc, lvs, slack, clocks and electrical fail, and `record` errs (the copy has no recorded row) | r33f, commit `bdfc177` |
| SLVT share | at most 32% | partition 1.22%, top 2.89% | r23 8_eco, r33 finish stage, `make slvt-share` |
| RTL coverage (top bench) | 90% lines and branches | passes | sign-off `coverage`, commit `3695140`; again in r33f |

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
  partitions fell from 1,520 to 88, all markers from 2,456 to 1,073, and the finish stage's
  setup from -231.8 ps to -78.2 ps, since the nets that had cut the partitions' corners no
  longer detour in the detailed route.
* Sign-off's `rtl`, `macros`, `ir`, `gatesim`, `equiv`, `goals` and `levels` checks pass at the
  top (r33f), with the project's scan shift through all 41 chains (22,479 flops), both
  four-state simulations and the isolation case, the IR budget (worst sum 1.95%) and the SLVT
  share on r33's finish stage.
* The scripted ECO on the routed top (`make top-eco`) takes r33 from setup -78.2 ps and hold
  -34.0 ps to -8.0 ps and +5.0 ps in its own session (488 hold buffers, 758 cells), and moves
  the port registers that sit far off the mean to nearer tree nets.
* CI (`make ci`, with the guide mender's unit tests) passed on a clean clone of commit `8c83af1`
  with an empty HOME, in 11 minutes.

Open:

* **The top is not signed off.** Six full passes (r16, r19, r21, r25, r31, r33) have missed
  routing, slack, clocks, electrical, drc and lvs, each with its record in `runs/`.
  `signoff/pending` lists every miss with its figure and cause.
* Routing: 468 of r33's 1,073 markers lie in the 40 um tile where the channel between the lower
  partitions meets the channel below the spine (formatter inputs, the partitions' result pins
  and the buses to the south strip), and 215 shorts involve a supply net. The next step is to
  place the formatter beside the spine and the partitions' pins, as the data flow asks.
* Timing: before the ECO, the halo inputs miss their setup budget (-79.9 ps) and the halo sum
  registers' hold at FF (-34.0 ps). The ECO's repairs meet hold and leave -8.0 ps of setup, but
  its reroute does not finish: in r33 it stopped twice on DRT-1231 at untouched flops, each
  retry starts again from the router's iteration 0, and its iterations 0 and 1 gave back 33,623
  and 15,862 violations against the finish stage's 1,073. The repairs belong before the detailed
  route, or the ECO's route needs the routing stage's iterations.
* Clocks: 8 of 907 port registers (the halo sum registers) sit 72 to 92 ps after the mean, on
  leaves behind a wire repeater, and every tree net near them is late; the tree stage should
  balance them with the other port registers. The project's clock report gives 323.3 ps of skew.
* `make signoff` from a clean checkout has not been run, so release 1.0 is not made. The
  hand-off views of the top are still of r21, since the hand-off is built only from the final
  (ECO) database; the partition's were built again from r23's 8_eco and match sign-off.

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
