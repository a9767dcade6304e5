# Gwydir-EFEX

Gwydir-EFEX is the electron/photon shower-shape scorer of a Level-1 calorimeter trigger ASIC,
one block per calorimeter region of 8 x 8 towers. Each bunch crossing it stores the region's
towers and a one-tower halo in eight row-buffer banks, finds local maxima of the middle-layer
energy, reads each seed's 3 x 3 window, scores it with an INT8 network (90, 8, 4 and 2 neurons)
in one of four hardened scorer partitions, and sends one 64-bit trigger object (TOB) per seed.
It is built in ASAP7 at 1.0625 GHz (941 ps). The top is on VDD_AO and the four partitions on a
switched VDD_SC.

![Top level after its first route: the bank spine across the middle, two partitions above (MX) and two below (R0), logic in 12 um channels; the route leaves 26,174 markers (r16)](doc/figures/efex_top_route.png)

**The partition `efex_scorer` is signed off (SIGNOFF PASS). The top `efex_top` is not.** See
the open items below.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in `runs/README.rst`). The
partition's figures come from commit `8659228` (its sign-off run, recorded in
`runs/signoff.csv`), the top's placement and clock-tree figures from commit `a155fba`, its
routed and sign-off figures from commit `b15e29a`, and the
bench figures from the RTL of commit `0d35a67`, at which the RTL is frozen. The memories have a
typical-only timing view, so every timing figure that crosses them is an estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| seed interval, sustained workload | at most 9.0 cycles | 7.60 cycles | bench `workload` (b02) |
| last window tower to TOB, no contention | at most 100 cycles | 81 cycles | bench `latency` |
| partition size (32 MAC lanes) | about 21,000 cells | 17,310 synthesized, 22,718 routed | r01, r14 |
| partition utilization | 54% at placement | 53.8% placed, 57.9% routed | r03, r14 |
| partition setup at SS, hold at FF | 0 ps or better | +10.6 ps, +10.1 ps (sign-off's own timing) | r14 |
| partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off on r14 |
| partition die area | 8,736 um2 (goal at RTL freeze) | 8,735.4 um2 | sign-off `goals` |
| partition clock skew (own script) | 5% of the period, 47.1 ps | 173.0 ps (report_clock_skew, gated against ungated branches) | `make clock-report` |
| top size (own logic) | 45,000 synthesized (1.5 x 30,000) | 66,223 | sign-off `size` |
| top placed WNS at SS in `func` | within about 47 ps | -80.0 ps, TNS -5.16 ns | r13 |
| top after the clock tree, flow mode | 0 ps | setup -95.0 ps; hold -119.0 ps at FF, not repaired | r15 |
| top routed, sign-off timing | 0 ps | setup -198 ps at SS, hold -166 ps at FF (not repaired) | r16, sign-off `slack` |
| top routing | 0 markers | 26,174 markers after two router iterations; 312 LVS shorts | r16 |
| top static IR drop | 2.4% | VDD_AO 4.41%, VSS 7.80%, VDD_SC 2.48% at the partition pins | sign-off `ir`, r16 |
| top whole sign-off run | SIGNOFF PASS | FAIL (first full pass; `drc` unfinished) | r16 |
| top channels | at most 12 um | 12.00 um widest gap | r06 |
| scan chains | about 600 flops each | partition 504, top 2,307 | r03, r06 |
| SLVT share | at most 32% | partition 1.86%, top 2.54% (final netlists) | `make slvt-share` |
| RTL coverage (top bench) | 90% lines and branches | 98.9% lines, 98.6% branches | sign-off `coverage` |

## Closed and open

Closed:

* Specification, interface, review table, reference model, full RTL of both levels, and the
  self-checking testbench written from the specification. RTL freeze is declared at commit
  `0d35a67` (specification, section RTL freeze); coverage has run in CI since.
* The partition: placed, routed, streamed to GDS, closed in timing by a scripted ECO that swaps
  cells to a faster threshold voltage without touching a wire, and signed off: `signoff run`
  gives SIGNOFF PASS with 28 checks passing in `func`, `iso` and `shift` (r14). Its own scripts
  pass for scan shift (four chains), reset four-state simulation and SLVT share.
* The top's floorplan, grid, placement and clock tree at full size with all 20 SRAMs (r13,
  r15). CI (`make ci`) passed on a clean clone of commit `59367be` with an empty HOME, in 13
  minutes.

Open:

* **The top is not signed off.** Its first full pass (r16) ran every check of `signoff run` in
  two parts; it fails, and `drc` did not finish. `signoff/pending` lists every miss with its
  figure.
* The top's own logic is about four times the plan's 15,000 cells, so it exceeds the size
  ceiling, needs 12 um strips on every die edge, and holds chains of about 2,300 flops.
* Top timing: placed WNS -80 ps in `func` against the bar of about -47 ps (r13). After the
  clock tree the link and halo input registers, which sit at the die edges, miss hold by up to
  119 ps at FF, and hold repair's 12,000 buffers did not legalize (r15), so hold is unrepaired at
  the top. Routed, sign-off reads setup -198 ps and hold -166 ps.
* Top routing: global routing ends with 46,561 of overflow, and the router's two iterations
  leave 26,174 markers and 312 LVS shorts, among them the supplies (r16).
* Top IR drop over the bank spine (pictures below): the spine's VDD_AO and VSS bumps and straps
  must be strengthened.
* Own scripts on the final top: isolation four-state simulation (`scan_out` unknown), clock
  report (351.8 ps of skew), flat timing and IR budget fail; scan shift, reset simulation and
  SLVT share pass. The partition's own clock report (173 ps against 47 ps) fails too.

Static drop at the top in the first full pass, VDD_AO (scale to 4.5%) and VSS (scale to 8%),
from sign-off's maps on M1 (`scripts/ir_picture.py`). VDD_SC is mapped only at the four
partition pins: 2.45%, 2.03%, 2.48% and 2.05%.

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
