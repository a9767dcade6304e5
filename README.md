# Gwydir-EFEX

Gwydir-EFEX is the electron/photon shower-shape scorer of a Level-1 calorimeter trigger ASIC,
one block per calorimeter region of 8 x 8 towers. Each bunch crossing it stores the region's
towers and a one-tower halo in eight row-buffer banks, finds local maxima of the middle-layer
energy, reads each seed's 3 x 3 window, scores it with an INT8 network (90, 8, 4 and 2 neurons)
in one of four hardened scorer partitions, and sends one 64-bit trigger object (TOB) per seed.
It is built in ASAP7 at 1.0625 GHz (941 ps). The top is on VDD_AO and the four partitions on a
switched VDD_SC.

![Top level after its third route: the bank spine across the middle, two partitions above (MX) and two below (R0), logic in 12 um channels; the dark east-west lines over the partitions are the wires that cross them, where the route leaves 6,742 of its 7,259 markers (r21, commit 091e06e)](doc/figures/efex_top_route.png)

**The partition `efex_scorer` is signed off (SIGNOFF PASS). The top `efex_top` is not.** See
the open items below.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in `runs/README.rst`). The
partition's figures come from its layout of r14 (commit `8659228`), whose whole sign-off run was
repeated on the RTL and bench of commit `9f7e688`. The top's figures come from its third pass,
r20 and r21, built from commit `091e06e` and signed off (all checks, in two runs) at commit
`42223f1`. The bench figures come from the RTL of commit `bd0dd8e`, which changed the RTL of
the freeze (`0d35a67`) only where the top's timing reports called for it, with the same figures.
The memories have a typical-only timing view, so every timing figure that crosses them is an
estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| seed interval, sustained workload | at most 9.0 cycles | 7.60 cycles | bench `workload` (b02), commit `bd0dd8e` |
| last window tower to TOB, no contention | at most 100 cycles | 81 cycles | bench `latency`, commit `bd0dd8e` |
| partition size (32 MAC lanes) | about 21,000 cells | 17,310 synthesized, 22,718 routed | r01, r14 |
| partition utilization | 54% at placement | 53.8% placed, 57.9% routed | r03, r14 |
| partition setup at SS, hold at FF | 0 ps or better | +10.6 ps, +10.1 ps (sign-off's own timing) | r14 |
| partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on the layout of r14 and the RTL and bench of commit `9f7e688` | sign-off on r14 |
| partition die area | 8,736 um2 (locked goal) | 8,735.4 um2 | sign-off `goals` |
| partition clock skew (own script) | 5% of the period, 47.1 ps | 173.0 ps (gated against ungated branches) | `make clock-report`, r14 |
| top size (own logic) | 132,000 synthesized (locked) | 66,457, buffers and ties aside | r20, sign-off `size` |
| top die area | 72,903 um2 (locked goal) | 72,903 um2 | sign-off `goals`, r21 |
| top placed WNS at SS in `func` | within about 47 ps | -28.4 ps, TNS -0.25 ns | r20 |
| top after the clock tree, flow mode | 0 ps | setup -34.4 ps; hold +23.1 ps at SS, +8.2 ps at FF after 4,940 hold buffers | r20 |
| top mean register arrival at SS | (shorter tree) | 389 ps after the tree, against about 470 at r18 | r20 |
| top routed, sign-off timing | 0 ps | setup -98.0 ps at SS (489 endpoints, TNS -13.5 ns), hold -64.6 ps at FF (486 endpoints) | r21, sign-off `slack` |
| top routing | 0 markers | 7,259 router markers after four iterations, 6,742 of them over the partitions; 43 LVS shorts; 168 deck markers in 13 rules | r21 |
| top port-register skew | 47.1 ps | 74.9 ps at SS (74 of 907 port registers over, the TOB registers) | r21, sign-off `clocks` |
| top slew at SS | 0.32 ns | 192 pins over, worst 0.575 ns | r21, sign-off `electrical` |
| top static IR drop | 2.4% | VDD_AO 1.31%, VDD_SC 1.37%, VSS 1.74% | r21, sign-off `ir` |
| VDD_SC and VSS at the partition pins, and with the partition's own drop (own script) | 2.0% and 2.4% | VDD_SC 1.37% (sum 1.54%), VSS 1.74% (sum 1.94%) | r21, `make ir-budget` |
| top whole sign-off run | SIGNOFF PASS | not signed off: 23 checks pass, routing, slack, clocks, electrical, drc, lvs and record open | r21 |
| top channels | at most 12 um | 12.00 um widest gap | r20, floorplan check |
| scan chains | about 700 flops or fewer | partition 504, top 674 (24 core chains and a fabric chain of 74) | r03, r20 |
| SLVT share | at most 32% | partition 1.86%, top 2.84% (final netlists) | r14, r21, `make slvt-share` |
| RTL coverage (top bench) | 90% lines and branches | 98.9% lines, 98.6% branches | sign-off `coverage` |

## Closed and open

Closed:

* Specification, interface, review table, reference model, full RTL of both levels, and the
  self-checking testbench written from the specification. RTL freeze is declared at commit
  `0d35a67` (specification, section RTL freeze); coverage has run in CI since. The changes since
  then keep every mission-mode behaviour, and the top's scan ports grew to 41 bits
  (specification, section RTL freeze).
* The partition: placed, routed, streamed to GDS, closed in timing by a scripted ECO that swaps
  cells to a faster threshold voltage without touching a wire, and signed off: `signoff run`
  gives SIGNOFF PASS with 29 checks passing in `func`, `iso` and `shift` (r14), again on the
  RTL and bench of commit `9f7e688`. Its own scripts pass for scan shift (four chains), reset
  four-state simulation and SLVT share.
* The top's floorplan, grid, placement and clock tree at full size with all 20 SRAMs, and its
  floorplan and scan check (25 chains of at most 674 flops). Placed WNS in `func` at SS is
  -28.4 ps (r20). The tree is of SLVT buffers, and each scan chain is ordered by clock leaf.
* At the top's third sign-off run (r21) 23 checks pass, among them structure, crossings, equiv,
  rtl, gatesim, power, grid, ir, macros, exceptions, sdc, constrained, size, goals and levels.
  The top's own scan shift (41 chains, 24,290 flops), reset four-state simulation, SLVT share and
  IR budget pass.
* `make handoff` builds every hand-off view of both levels from their final databases (the
  top's r21, the partition's ECO database of r14), and OpenSTA on the hand-off netlist, SPEF and
  standalone SDC gives sign-off's worst setup and hold slack in all 36 level, mode and corner
  pairs, to 0.0 ps; `make handoff-check-case` refuses an SDC with a changed clock period
  (integration notes, section Hand-off views). The top's views are of an unsigned layout.
* CI (`make ci`) passed on a clean clone of commit `e644757` with an empty HOME, in 542 s.
* Mutants at the top: 29 of 30 and 15 of 20 caught, the same survivors as before the RTL changes
  of this pass.

Open:

* **The top is not signed off.** Three full passes (r16, r19, r21) have missed routing, slack,
  clocks, electrical, drc and lvs, each with its record in `runs/`. `signoff/pending` lists every
  miss with its figure and cause.
* Routing: 6,742 of the 7,259 router markers lie over the partitions, from 219 nets that cross
  one. 158 of them run east to west, where no layer is free over a partition, mostly between the
  channel above the spine and the strip east of `u_scorer3` (bank 4's write data). The default
  global router also assigns north-south crossings to M3 or M5 instead of M7. The channels
  themselves leave 517 markers. The three-dimensional global router keeps the partitions clear
  but detours through the full channels (setup -871 ps at the global route), and a trial that
  held the bank-side flops in the spine band did not place (over 100% utilization).
* The next pass (record r20, section Next): window words written straight into the
  partition's window buffer, so that the gather engines' tower stores leave the band around the
  spine and make room there; then placement that asks for no east-west crossing, and mended
  guides for the north-south ones. The first is an architecture change of the partition, which
  is then reviewed and signed off again.
* Timing after routing: setup -98.0 ps and hold -64.6 ps at FF (r21); own flat timing gives the
  same. The clock report gives 368.3 ps of skew at the top, between the flops and the SRAM and
  partition clock pins that the tree clocks early on purpose; the flops alone arrive over
  171 ps (late 430 to 601 ps at SS). The partition's own report gives 173 ps. The TOB registers stand 74.9 ps after
  the mean arrival, against 47.1 ps.
* The four-state isolation simulation fails on the third pass's netlists: `tob_valid` goes unknown
  and no TOB comes out, so the isolation case (one clamp removed) cannot show its clamp. The old
  and new ingest RTL give equal outputs on every cycle of a 20,000-cycle four-state simulation
  with random inputs and resets, and sign-off's gate-level bench passes from random and all-ones
  starts, so the unknown is gate-level pessimism: bank 0's read-request register, which has no
  reset, meets a valid one cycle before its first load. Not resolved.
* Ten inputs still meet logic with no port buffer (`rst_n`, `fab_rst_n` and the partitions'
  scan inputs), and 192 pins are over the slew limit at SS.
* `make signoff` from a clean checkout has not been run, so release 1.0 is not made. The flow's
  build stamps were not refreshed after the top's stages ran straight from their scripts, so
  `make` here would rebuild from synthesis.

Static drop of the third pass (r21), from sign-off's maps (`make ir-pictures`). VDD_SC is mapped
only at the four partition pins, since sign-off's VDD_SC map holds no other node; the
partition's own maps come from its sign-off on r14.

![VDD_AO drop](doc/figures/ir_efex_top_vdd_ao.png) ![VSS drop](doc/figures/ir_efex_top_vss.png) ![VDD_SC at the partition pins](doc/figures/ir_efex_top_vdd_sc.png)

![Partition VDD_SC drop](doc/figures/ir_efex_scorer_vdd_sc.png) ![Partition VSS drop](doc/figures/ir_efex_scorer_vss.png)

## Using the repository

Tools that the project needs, installed on the machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs a level off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder outside the checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the reference model's self-check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make scorer` / `make top` | each level through placement |
| `make scorer-final` / `make top-final` | each level to its routed database, GDS and views |
| `make scorer-eco scorer-eco-views` | the partition's timing ECO on its routed database, and its views for the top |
| `make signoff` | every level to GDS, `signoff run` at each level, and the own scripts |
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
