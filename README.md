# Gwydir-EFEX

Gwydir-EFEX is the electron/photon shower-shape scorer of a Level-1 calorimeter trigger ASIC,
one block per calorimeter region of 8 x 8 towers. Each bunch crossing it stores the region's
towers and a one-tower halo in eight row-buffer banks, finds local maxima of the middle-layer
energy, reads each seed's 3 x 3 window, scores it with an INT8 network (90, 8, 4 and 2 neurons)
in one of four hardened scorer partitions, and sends one 64-bit trigger object (TOB) per seed.
It is built in ASAP7 at 1.0625 GHz (941 ps). The top is on VDD_AO and the four partitions on a
switched VDD_SC.

![Top level after its fourth route: the bank spine across the middle, two partitions above (MX) and two below (R0), logic in 12 um channels; the dark lines over the partitions are the wires that still cross them, where the route leaves 4,371 of its 5,213 markers (r25, commit 0db904e)](doc/figures/efex_top_route.png)

**The partition `efex_scorer` is signed off (SIGNOFF PASS, 29 checks) on its fourth-pass layout
(r23 with its rerouting ECO), at commit `45c9375`. The top `efex_top` is not.** See the open
items below.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in `runs/README.rst`). The
fourth pass (r23 to r25) was built from commit `0db904e` (RTL of `e0f1285`, flow of `0db904e`),
and the top's sign-off ran on it in three parts (function group, layout checks, the rest). The
memories have a typical-only timing view, so every timing figure that crosses them is an
estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| seed interval, sustained workload | at most 9.0 cycles | 8.01 cycles | bench `workload` (b05), commit `e0f1285` |
| last window tower to TOB, no contention | at most 100 cycles | 79 cycles | bench `latency`, commit `e0f1285` |
| partition size (32 MAC lanes) | about 21,000 cells | 17,125 synthesized, 22,495 after the first ECO | r23, sign-off `size` |
| partition setup at SS, hold at FF | 0 ps or better | +9.0 ps, +5.2 ps (sign-off's own timing) | r23, 8_eco |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `func`, `iso` and `shift` | r23, 8_eco, commit `45c9375` |
| partition die area | 8,736 um2 (locked goal) | 8,710.8 um2 | sign-off `goals`, r23 |
| partition clock skew (own script) | 5% of the period, 47.1 ps | 165.2 ps (gated against ungated branches) | `make clock-report`, r23 |
| top flops (own logic, synthesized) | | 14,414, from 16,242 before the tower stores left | r25 |
| top placed WNS at SS in `func` | within about 47 ps | -94.1 ps, TNS -0.77 ns (the seed finder's emitter) | r25 |
| top after the clock tree, flow mode | 0 ps | setup -63.9 ps; hold +6.9 ps at FF after 5,511 hold buffers | r25 |
| top global route | 0 overflow | 27,463 (39,545 at r21); 170 nets over the partitions (233) | r25 |
| top routing | 0 markers | 5,213 router markers after four iterations (7,259 at r21), 4,371 of them over the partitions | r25 |
| top routed timing, flat (own script) | 0 ps | setup -113.3 ps at SS, hold -60.5 ps at FF | r25, `make flat-timing` |
| top clock skew (own script) | 47.1 ps | 316.3 ps (368.3 at r21) | r25, `make clock-report` |
| top port-register skew | 47.1 ps | 85.6 ps at SS, 98 of 907 port registers over (the TOB groups now come within 14.7 ps of their branch target) | r25, sign-off `clocks` |
| top static IR drop | 2.4% | VDD_AO 1.45%, VDD_SC 1.36%, VSS 1.75% | r25, sign-off `ir`, commit `5a2e963` |
| top slew at SS | 0.32 ns | 181 pins over, worst 0.479 ns; no port meets logic unbuffered | r25, sign-off `electrical` |
| top whole sign-off run | SIGNOFF PASS | not signed off: in three parts, 19 checks pass (levels in a run of its own after the partition's); slack, clocks, electrical, routing, lvs (75 shorts), rtl, macros and record open; drc 213 markers in 19 rules; `goals` reads no figure in a part run and needs one whole run | r25, commit `45c9375` |
| SLVT share | at most 32% | partition 1.22%, top 3.44% (final netlists) | r23, r25, `make slvt-share` |
| RTL coverage (top bench) | 90% lines and branches | passes | sign-off `coverage`, commit `e0f1285` |

## Closed and open

Closed:

* Specification, interface, review table, reference model, full RTL of both levels, and the
  self-checking testbench written from the specification. RTL freeze is declared at commit
  `0d35a67` (specification, section RTL freeze). Since then the RTL changed where reports called
  for it, and once in its architecture: each gather engine now sends a window's words as its
  towers return, each with its number, and the partition writes each word at that address.
  The change was read for faults by a reviewer who had no part in it (design review, section
  Review of the out-of-order window words), and one fault it found (a combinational read request)
  was fixed. The tower stores' 1,828 flops left the band around the spine.
* The partition was laid out again on that RTL (r23). A rerouting ECO after the threshold-voltage
  ECO mends the slew drivers that are already SLVT, the unbuffered `scan_en` and the weight
  store's clock leaf. The whole sign-off run gives SIGNOFF PASS with 29 checks (commit
  `45c9375`), and its own scan shift, reset simulation and SLVT share pass.
* The partition's ECO had read stale parasitics of an older layout, and a clean checkout could
  not have built it; the views' rule now names those files (record r23).
* The four-state isolation simulation passes on the synthesized netlist of the changed RTL, and
  its clamp case fails as it must, once the engines' bank selects have a reset.
* CI (`make ci`) passed on a clean clone of commit `6012b2a` with an empty HOME, in 627 s.

Open:

* **The top is not signed off.** Four full passes (r16, r19, r21, r25) have missed routing,
  slack, clocks, electrical, drc and lvs, each with its record in `runs/`. `signoff/pending`
  lists every miss with its figure and cause.
* Routing: the removed tower stores took a quarter of the crossing nets and of the overflow, but
  170 nets still cross a partition, 112 of them east to west where no layer is free: write data
  and the halo transmitter's inputs between the channel between the upper partitions and the
  strips beside them, and logic that the placer left in those strips. The next step is placement
  that keeps the strips beside the partitions for what reaches the die edge, and mended guides for
  the north-south crossings.
* Sign-off's `rtl` check fails on the new queue of second halves (528 registers, named otherwise
  by its RTL reader than by synthesis; `equiv` passes), and `macros` because the top was laid out
  on the partition's first-ECO LEF. The `ir` check first stopped on a bump file of the third pass's grid;
  generated again (commit `5a2e963`), it passes: VDD_AO 1.45%, VDD_SC 1.36%, VSS 1.75% against
  2.4%. The own IR budget script and the IR pictures were not run on r25. The deck finds 213
  markers in 19 rules (168 in 13 at r21).
* Timing: setup -113.3 ps at SS (the seed finder's emitter leads from placement on) and hold
  -60.5 ps at FF on the routed top; no ECO has run at the top.
* `make signoff` from a clean checkout has not been run, so release 1.0 is not made. The top's
  stages of this pass ran straight from their scripts on a copy of the partition's views of
  r23's first ECO; the partition's final views (8_eco) differ in timing, so `make` would lay the
  top out again. The hand-off views and the integration notes still describe the third pass (r21).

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
| `make signoff` | every level to GDS and through its ECOs, `signoff run` at each level, and the own scripts |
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
