# Gwydir-EFEX

Gwydir-EFEX is the electron/photon shower-shape scorer of a Level-1 calorimeter trigger ASIC,
one block per calorimeter region of 8 x 8 towers. Each bunch crossing it stores the region's
towers and a one-tower halo in eight row-buffer banks, finds local maxima of the middle-layer
energy, reads each seed's 3 x 3 window, scores it with an INT8 network (90, 8, 4 and 2 neurons)
in one of four hardened scorer partitions, and sends one 64-bit trigger object (TOB) per seed.
It is built in ASAP7 at 1.0625 GHz (941 ps). The top is on VDD_AO and the four partitions on a
switched VDD_SC.

![Top level after its second route: the bank spine across the middle, two partitions above (MX) and two below (R0), logic in 12 um channels; the route leaves 7,361 markers (r19)](doc/figures/efex_top_route.png)

**The partition `efex_scorer` is signed off (SIGNOFF PASS). The top `efex_top` is not.** See
the open items below.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in `runs/README.rst`). The
partition's figures come from commit `8659228` (its sign-off run, recorded in
`runs/signoff.csv`, and run again whole on the RTL and bench of commit `0491626`); the top's
figures come from its second pass, r17 to r19, built from commit `03a6c04`; the bench figures
come from the RTL of that commit, which changed the RTL of the freeze (`0d35a67`) only where the
top's timing reports called for it, with the same figures.
The memories have a typical-only timing view, so every timing figure that crosses them is an
estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| seed interval, sustained workload | at most 9.0 cycles | 7.60 cycles | bench `workload` (b02) |
| last window tower to TOB, no contention | at most 100 cycles | 81 cycles | bench `latency` |
| partition size (32 MAC lanes) | about 21,000 cells | 17,310 synthesized, 22,718 routed | r01, r14 |
| partition utilization | 54% at placement | 53.8% placed, 57.9% routed | r03, r14 |
| partition setup at SS, hold at FF | 0 ps or better | +10.6 ps, +10.1 ps (sign-off's own timing) | r14 |
| partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on the layout of r14 and the RTL and bench of commit `0491626` | sign-off on r14 |
| partition die area | 8,736 um2 (goal at RTL freeze) | 8,735.4 um2 | sign-off `goals` |
| partition clock skew (own script) | 5% of the period, 47.1 ps | 173.0 ps (report_clock_skew, gated against ungated branches) | `make clock-report` |
| top size (own logic) | 45,000 synthesized (1.5 x 30,000) | 66,275, buffers and ties aside | r17, sign-off `size` |
| top placed WNS at SS in `func` | within about 47 ps | -41.6 ps, TNS -0.30 ns | r17 |
| top after the clock tree, flow mode | 0 ps | setup -78.5 ps; hold +22.5 ps at SS, +5.1 ps at FF after 8,584 hold buffers | r18 |
| top routed, sign-off timing | 0 ps | setup -157.5 ps at SS (1,214 endpoints), hold -71.2 ps at FF (694 endpoints) | r19, sign-off `slack` |
| top routing | 0 markers | 7,361 router markers after four iterations; 75 LVS shorts; 257 deck markers in 19 rules on 152 of 759 windows | r19 |
| top static IR drop | 2.4% | VDD_AO 1.28%, VDD_SC 1.37%, VSS 1.74% | r19, sign-off `ir` |
| VDD_SC and VSS at the partition pins (own script) | 2.0% | VDD_SC 1.37%, VSS 1.74% | r19, `make ir-budget` |
| top whole sign-off run | SIGNOFF PASS | FAIL (second pass) | r19 |
| top channels | at most 12 um | 12.00 um widest gap | r06 |
| scan chains | about 600 flops each | partition 504, top 2,307 | r03, r19 |
| SLVT share | at most 32% | partition 1.86%, top 0.98% (final netlists) | r14, r19, `make slvt-share` |
| RTL coverage (top bench) | 90% lines and branches | 98.9% lines, 98.6% branches | sign-off `coverage` |

## Closed and open

Closed:

* Specification, interface, review table, reference model, full RTL of both levels, and the
  self-checking testbench written from the specification. RTL freeze is declared at commit
  `0d35a67` (specification, section RTL freeze); coverage has run in CI since. Two timing
  changes since then keep every port's behaviour (specification, section RTL freeze).
* The partition: placed, routed, streamed to GDS, closed in timing by a scripted ECO that swaps
  cells to a faster threshold voltage without touching a wire, and signed off: `signoff run`
  gives SIGNOFF PASS with 29 checks passing in `func`, `iso` and `shift` (r14), again on the
  RTL and bench of commit `0491626`. Its own scripts pass for scan shift (four chains), reset
  four-state simulation and SLVT share.
* The top's floorplan, grid, placement and clock tree at full size with all 20 SRAMs. Placed
  WNS in `func` at SS is -41.6 ps (r17), within the bar of about 47 ps, with the port registers
  on legal sites beside their pins. The top's static drop is within its limits on all three
  rails, with each bump feeding the straps under its pad and M8 and M9 straps of 2 um.
* CI (`make ci`) passed on a clean clone of commit `f0ede09` with an empty HOME, in 607 s.
* Mutants at the top: 29 of 30 and 15 of 20 caught; the one survivor that the ports could show
  after the RTL change now fails the bench's `overflow` run.

Open:

* **The top is not signed off.** Its second full pass (r19) ran every check of `signoff run`, in
  two parts (all but the decks, and `drc` and `lvs`), and fails. `signoff/pending` lists every
  miss with its figure.
* The top's own logic is about four times the plan's 15,000 cells, so it exceeds the size
  ceiling, needs 12 um strips on every die edge, and holds chains of about 2,300 flops.
* Top routing: global routing ends with 29,990 of overflow, and the router's four iterations
  leave 7,361 markers, a third of them in the channel between the lower partitions, and 75 LVS
  shorts, among them the supplies (r19).
* Top timing: setup -157.5 ps at SS (link beat count to the write queues) and hold -71.2 ps at
  FF after routing. The clock tree's insertion of about 470 ps at SS, with 5% OCV, leaves every
  input port register short of hold, so the tree's repair spends 8,584 buffers and the halo
  inputs lose setup to them (r18). A shorter tree at the top is the next step.
* Own scripts on the final top: scan shift through 24 chains, both four-state simulations,
  SLVT share and the IR budget at the partition pins pass; flat timing (setup -157.5 ps, hold
  -71.2 ps) and the clock report (345.5 ps of skew) fail. The partition's own clock report
  (173 ps against 47 ps) fails too.
* The AHB inputs reach logic with no port buffer (32 ports), and the TOB registers stand 92 ps
  after the mean clock arrival, against 47 ps (r19).

Static drop at the top in the second pass, VDD_AO and VSS (scale to 2.4%), from sign-off's maps
on M1 (`scripts/ir_picture.py`). VDD_SC is mapped only at the four partition pins: 1.36%, 1.08%,
1.37% and 1.10%.

![VDD_AO drop](doc/figures/ir_efex_top_vdd_ao.png) ![VSS drop](doc/figures/ir_efex_top_vss.png)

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
| `make own-checks` | the project's own sign-off scripts (scan shift, four-state simulations, IR budget, SLVT share, flat timing, clock report) |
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
