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

Each figure names the run that made it (records in `runs/`). Figures come from commit
`HEAD` of this README unless a row names another.

| target | limit | measured | run |
| --- | --- | --- | --- |
| seed interval, sustained workload | at most 9.0 cycles | 7.60 cycles | bench `workload` (b02) |
| last window tower to TOB, no contention | at most 100 cycles | 81 cycles | bench `latency` |
| partition size (32 MAC lanes) | about 21,000 cells | 17,313 synthesized, 19,025 placed | r01, r03 |
| partition utilization | 54% | 53.8% | r03 |
| partition placed WNS at SS, `func` | within about 47 ps | -6.7 ps | r03 |
| partition routed (trial, 24 lanes) | setup and hold met, no DRC | +0.8 ps, +2.1 ps hold, 0 markers | r04 |
| top size (own logic) | 45,000 synthesized (1.5 x 30,000) | about 66,000 | r05 |
| top placed WNS at SS, `func` | within about 47 ps | -938 ps | r05 |
| top channels | at most 12 um | 12.06 um widest gap | r05 |
| scan chains | about 600 flops each | partition 504, top 2,307 | r03, r05 |
| SLVT share | at most 32% | partition 0.5%, top 0.2% | r03, r05 |
| sign-off function group | pass | lock, design, bench, mutants pass at both levels | CI |

## Closed and open

Closed:

* Specification, interface, review table, reference model, full RTL of both levels and the
  self-checking testbench. `signoff run --only lock,design,bench,mutants` passes at both levels
  (29 of 30 mutants caught over all modules, 16 of 20 in control logic).
* The partition floorplan, grid and placement, held to its targets by the floorplan and scan
  check, and the early constraint check at both levels in every mode.
* Throughput and latency targets.

Open:

* The top's own logic is about four times the plan's 15,000 cells (write queues, sum arrays,
  tower stores and port registers alone hold about 12,000 flops), so it exceeds the size
  ceiling and fills its channels at about 84%. Its placed timing misses by about 940 ps, and its
  scan chains are four times the planned length.
* Routing, GDS and the full sign-off run of the top, and the full sign-off run of the partition,
  are in progress. Every miss is listed in `signoff/pending`.
* Coverage, gate-level simulation and equivalence have not been run yet.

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
