# Gwydir-EFEX

Gwydir-EFEX is the electron/photon shower-shape scorer of a Level-1 calorimeter trigger ASIC,
one block per calorimeter region of 8 x 8 towers. Each bunch crossing it stores the region's
towers and a one-tower halo in eight row-buffer banks, finds local maxima of the middle-layer
energy, reads each seed's 3 x 3 window, scores it with an INT8 network (90, 8, 4 and 2 neurons)
in one of four hardened scorer partitions, and sends one 64-bit trigger object (TOB) per seed.
It is built in ASAP7 at 1.0625 GHz (941 ps). The top is on VDD_AO and the four partitions on a
switched VDD_SC.

![Top level after placement: the bank spine across the middle, two partitions above (MX) and two below (R0), logic in 12 um channels](doc/figures/efex_top_place.png)

**Not signed off.** See the open items below.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in `runs/README.rst`). The
partition's figures come from the RTL and flow of commit `0f8c6c6`, the top's placement figures
from commit `c98730e`, and the bench figures from the RTL of commit `0d35a67` onwards. The
memories have a typical-only timing view, so every timing figure that crosses them is an
estimate.

| target | limit | measured | run |
| --- | --- | --- | --- |
| seed interval, sustained workload | at most 9.0 cycles | 7.60 cycles | bench `workload` (b02) |
| last window tower to TOB, no contention | at most 100 cycles | 81 cycles | bench `latency` |
| partition size (32 MAC lanes) | about 21,000 cells | 17,310 synthesized, 22,782 routed | r01, r12 |
| partition utilization | 54% at placement | 53.8% placed, 57.9% routed | r03, r12 |
| partition setup at SS, hold at FF, routed | 0 ps or better | +3.6 ps, +11.5 ps after the ECO | r12 |
| partition DRC markers | 0 | 0 | r12 |
| partition IR drop (own grid) | 0.4% | passes in sign-off on the new grid (1.59% before it) | sign-off, r10 |
| partition whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, electrical open on one slew pin (0.375 ns against 0.32) | sign-off on r12 |
| top size (own logic) | 45,000 synthesized (1.5 x 30,000) | 66,223 | sign-off `size` |
| top placed WNS at SS | within about 47 ps | -104 ps | r06 |
| top channels | at most 12 um | 12.00 um widest gap | r06 |
| scan chains | about 600 flops each | partition 504, top 2,307 | r03, r06 |
| SLVT share | at most 32% | partition 0.5%, top 0.2% | r03, r06 |
| RTL coverage (top bench) | 90% lines and branches | 98.9% lines, 98.6% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 15 of 20 | sign-off `mutants` |

## Closed and open

Closed:

* Specification, interface, review table, reference model, full RTL of both levels, and the
  self-checking testbench written from the specification. `signoff run --only
  lock,design,bench,mutants` passes at both levels, and at the top coverage and gate-level
  simulation of the synthesized netlist pass too.
* The partition is placed, routed, streamed to GDS and closed in timing by a scripted ECO. Its
  whole sign-off run on the ECO database gives SIGNOFF OPEN: 27 checks pass, among them slack in every mode and
  corner, IR drop, equivalence, crossings, gate-level simulation, coverage, mutants, DRC and
  LVS. Only one pin over the slew limit is left (listed in `signoff/pending`), so the
  partition is not signed off yet.
* The top's floorplan, grid and placement at full size with all 20 SRAMs, and the early
  constraint check at both levels in every mode.

Open:

* **The design is not signed off.** No level has given SIGNOFF PASS. `signoff/pending` lists
  every miss.
* The top's own logic is about four times the plan's 15,000 cells, so it exceeds the size
  ceiling, needs 12 um strips on every die edge, and holds chains of about 2,300 flops.
* The top's placed timing misses by 104 ps. Its clock tree ran once with three partitions on the
  clock root (r09); the fix is in the flow, and routing, GDS and sign-off of the top are not
  done.
* The own scripts that need the final top (scan shift, isolation and reset simulations, IR
  budget, flat timing, clock report) have run only on the partition and on synthesized or
  scratch netlists.
* RTL freeze is not declared.
## Using the repository

Tools that the project needs, installed on the machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs a level off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder outside the checkout.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the reference model's self-check, `signoff run --only lock,design,bench,mutants` at both levels, the partition through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make scorer` / `make top` | each level through placement |
| `make scorer-final` / `make top-final` | each level to its routed database, GDS and views |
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
