Verification
============

The block is verified at its ports by one self-checking testbench (``efex_tb``), written from
the specification and the interface specification, and by the sign-off command's function checks.
The expected TOBs come from the reference model (``model/efex_model.py``), which writes the vector
sets in ``tests/cases`` with ``model/make_vectors.py``. The partition is tested where it stands,
inside the top, on all four copies.

Bench runs
----------

Each run is selected by ``+test=NAME``. The ``latency`` run takes about 8 s of simulation, and the
sign-off bench check takes about 37 s with its Verilator build.

==============  ==================================================================================
run             what it drives and checks
==============  ==================================================================================
``workload``    the sustained workload at full link rate, 40 crossings with four to six seeds each,
                more than the block can take; prints ``seed_interval_cycles`` and gives the
                activity for power
``latency``     a lone seed at a time at each of the 64 positions, with aligned and late
                streams (below); prints ``tob_latency_cycles`` and fails above 100
``resets``      a core reset in mid-traffic (one of minimum length, one ending on a first beat)
                and a fabric reset in mid-traffic, each with an access in the first cycle after it
``reset_min``   minimum-length resets alone and together, started in every cycle of an AHB
                register write and read
``isolation``   ``ISO_EN`` set and cleared at 140 offsets around a window in flight, then steady
                isolation and steady scoring; stale scores never reach a later seed
``powerup``     the power-up sequence of the specification, refused weight writes, ``PART_RST``
                under ``ISO_EN`` 0, reload with the partitions' weights swapped, scoring at
                ``SCALE_SHIFT`` 0 against the bench's own network
``ahb``         every register's reset value, reads and writes, reserved bits, counters cleared on
                write, every ERROR case, back-to-back, IDLE- and BUSY-separated and waited
                transfers
``overflow``    the dense set, 16 seeds a crossing, with ``DROP_FULL`` and ``DROP_RING`` both
                required to count
``skew``        link and halo skewed from -8 to +8 cycles, idle cycles inside crossings, ignored
                extra beats, a halo stream that runs past the opening of crossing ``X + 2``, and
                a window of ``X`` compared around the reopening of its array (below)
``edges``       the tie rule, the threshold, saturation and edge maxima, at ``SEED_THR`` 0x12C and
                ``SCALE_SHIFT`` 1
==============  ==================================================================================

The scoreboard matches every TOB to one expected seed of a crossing sent within the last 16
crossings with that bcid, and at the end requires ``SEEDS`` to equal the seeds sent and
``TOBS + DROP_FULL + DROP_RING`` to equal ``SEEDS``. A seed of a crossing that the bench lets
``X + 2`` abandon is counted only when it gave its TOB.

TOB order
~~~~~~~~~

TOB order is free across engines, but each engine's TOBs leave in dispatch order, and seeds are
dispatched in queue order. The emitter pushes every seed of one crossing before any of the next,
so on each engine the crossing of a TOB must never be older than that of the TOB before it.

Within a crossing the emitter pushes, each cycle, the first decided seed in order of phi and eta,
and the finder decides a tower no later than any tower after it in that order whose window was
complete at the same edge or later. The bench takes a window's completion edge from the beat times that it
drove, as the latest edge at which the block samples one of its nine towers. Of two seeds of one
crossing on one engine, the one earlier in order of phi and eta must leave first when its window
was complete no later than the other's. Any other pair may leave in either order.

In the ``latency`` and ``isolation`` runs every engine is free again before its turn comes, and the
bench requires the TOBs to come from engines 0, 1, 2 and 3 in turn. The n-th TOB is then the n-th
seed dispatched, so both rules are also applied over all TOBs of the run. Each run prints how many
pairs of one crossing it found in a fixed order and how many in either order. The ``overflow`` run
checks 120 pairs, ``resets`` 14, ``workload`` 8 (one more may come either way) and ``edges`` 2.

Latency run
~~~~~~~~~~~

The ``latency`` run measures the time from the last tower of a seed's window at an input port to
its TOB, with no other seed in the block. It loads the ``positions`` set, in which crossing
``8 (p - 1) + (e - 1)`` holds one seed at ``(e, p)``, and sends one case at a time. A case starts
only after the previous case's TOB has left, and each TOB is checked like any other. Three blank
crossings follow the seed's, at full rate and 26-cycle spacing, so the writes of later crossings
are counted. The groups are:

==========================================  =======  =====================================================
group                                       cases    seed's crossing, then the crossings after it
==========================================  =======  =====================================================
aligned streams                             64       every position, skew 0, then skew 0
halo 8 cycles late                          1,088    every position, 8 idle halo cycles after beat 0, then
                                                     each skew from -8 to +8
link 8 cycles late                          1,088    every position, 10 idle link cycles after beat 0, then
                                                     each skew from -8 to +8
window beats first, ``eta`` 0 and 7         4,624    seeds at ``e`` 1 and 8: each stream sends the beats that
                                                     complete the window (section Seed finder) at full rate
                                                     and the rest just before the next crossing's beat 0, at
                                                     each skew from -8 to +8, then each skew from -8 to +8
same, short tail                            3,944    the same where the two skews differ, with the rest
                                                     ending 25 cycles after the stream's own beat 0
single-tower crossings                      5        one tower with a middle sum of 3000, at ``(8, 1)``,
                                                     ``(1, 1)``, ``(8, 2)`` and ``(5, 5)`` with split
                                                     beats, and at ``(3, 6)`` with the halo 8 cycles late,
                                                     2 idle halo cycles after beat 0 and nothing after it
no later crossing in flight                 64       every position, aligned streams, no crossing after it
==========================================  =======  =====================================================

A window tower's time is the edge at which the block samples its beat, taken from the beat maps
of the link and halo receivers with held and idle-separated beats included. The run checks that
each case was scheduled as intended, prints the worst case of each group with its position and
skews, and fails above 100 cycles. The figure is the worst over all cases, and the last group's
worst case is printed on a line of its own as the latency table's total (specification, Latency
and throughput).

On the present RTL the run passes at 82 cycles, which two single-tower cases reach: ``eta`` 4,
``phi`` 4 with link beats 12 to 15 held until just before the next crossing and the halo 8 cycles
late, and ``eta`` 2, ``phi`` 5 with no crossing after it. The other groups' worst is 78 cycles
(``eta`` 0, ``phi`` 2 with the link late and the next crossings at skew -5, and ``eta`` 0,
``phi`` 7 with the window's beats first). With no later crossing in flight and aligned streams the
worst is 75 cycles (``eta`` 4, ``phi`` 0). On the bank arbitration of release 1.0, where a read
waited for an empty write queue, the run fails at 113 cycles. Seven cases of the packed group and
the three single-tower cases with split beats at ``(8, 1)``, ``(1, 1)`` and ``(8, 2)`` are then
over 100, while the cases at ``(5, 5)`` and ``(3, 6)`` give 84 and 82 cycles and the last group 80.
The run takes about 8 s of the bench's 40 s.

Reopened array
~~~~~~~~~~~~~~

The finder must not write a window of crossing ``X`` into a seed mask once ``X + 2`` has reopened
the array, and it kills a window compared in the cycle of the reopening or in the two cycles
after. Streams inside the specification never get there, so the ``skew`` run skips ``X + 1``. In
each case ``X`` holds one seed at eta 7 and phi 7, whose window completes at a late beat 33
cycles after the first beat of ``X``. That beat is halo beat 17 in one sweep (halo 8 cycles late
with 8 idle cycles after beat 0) and link beat 15 in the other (link 8 cycles late with 10 idle
cycles). ``X + 2`` holds one seed at eta 0 and phi 0 and starts on the leading stream 32 to 41
cycles after ``X``.

Either outcome is accepted for the seed of ``X``, but each sweep must give it at some spacings and
lose it at others, or it no longer straddles the reopening. On the present RTL it is given at the
last four spacings with the halo late and at the last three with the link late, and in both sweeps
the window's compare falls in every cycle from three before the reopening to two after it. A
window written into the mask of ``X + 2`` instead becomes a seed of ``X + 2`` that no crossing
expects. With the kill of the cycle after the reopening removed, that seed is read before
``X + 2`` has written its slots and is dropped as mixed, and the run fails with
``SEEDS 55, expected 53`` and ``seeds dropped without overload``.

Mutants
-------

The sign-off mutant check draws 50 mutants at the top. On the RTL with the registered age check
the draw left one survivor that could be seen at the ports: bit 1 of the newest crossing forced
high in the age check of a head that stays, which drops a seed of age 11 or 12 as if it were 13.
The ``overflow`` run now holds one dense crossing's seeds in the queue while the newest crossing
steps to ages 7, 11 and 12, and requires that none is dropped and that all 16 give their TOBs.
It fails with that mutant (8 of the 16 seeds dropped). The seed finder's kill of a window
compared one cycle after its array reopens is caught by the ``skew`` run's reopened-array sweeps.

In the present run 29 of 30 over all modules and 15 of 20 in control logic were caught (the bars
are 26 and 14), after three and one mutants proved equivalent were replaced. The six survivors
cannot be seen at the ports under this specification:

* the clamp on partition 3's ``scan_out[1]``, whose input the RTL ties low;
* ``buf_release`` of partition 3 pulsing on words other than the last, which with a 2-bit credit
  count only changes when a window is sent, and which never overwrites a word before it is read;
* the reset value of the TOB arbiter's pointer, since TOB order is free;
* the round-robin pointer of bank 5, which only changes which engine waits a cycle;
* the clear of one sum entry (e 8, p 7) on opening, which 14 counted link beats always rewrite
  before a scan can read it;
* partition 2's isolation copy ignoring the core reset. It then follows ``ISO_EN``, which resets
  to 1, one cycle later, while the formatter, the gather unit and the partitions stay in reset
  for at least 20 cycles, so no port sees the difference. The run with the mutant, with the
  bench's per-partition check below, passes all ten runs.

The ``workload`` run also counts scored TOBs by partition (TOB bits [5:4]) and fails when a
partition scores fewer than one eighth of the run's TOBs, since round robin gives each about a
quarter. It gives 36, 37, 37 and 36 of 146. With partition 2 held isolated it fails with
``partition 2 scored 0 TOBs, fewer than 19 of the 155 in the workload``.

Known weaknesses
----------------

* The mixed-window drop (a window read while crossing ``X + 16`` overwrites its slot) cannot be
  reached by traffic inside the specification, because the seed queue drops seeds of age 13 or
  more first. It was exercised only by a unit test of the gather path outside this testbench.
* The write-queue bound rests on the arrival argument in the specification and on the
  overflow flag staying clear in the ``skew`` and ``workload`` runs, not on a formal proof.
* The abandonment of a crossing's rows when crossing ``X + 2`` starts early is outside the
  allowed skew. Only the ``skew`` run reaches it, with a blank crossing in the late-halo case and
  with one seed at eta 7 and phi 7 in the reopened-array sweeps.
* The order of one crossing's seeds is checked only where the specification fixes it, which is
  weaker than the raster order that the bench required while the finder scanned whole rows in
  turn. When a seed later in order of phi and eta has its window complete strictly earlier, for
  example one that needs no halo tower ahead of an earlier-row seed that waits for a late halo
  beat, either order is accepted, because the specification gives no cycle count from a window's
  last beat to its seed's push. The order across engines is checked only in the two runs with one
  seed per crossing, so the order of one crossing's seeds on different engines is never checked.
* The latency run sweeps chosen shapes of legal input, not all of it: one hold after beat 0 of a
  late stream, and one split after the beat that completes the window for seeds at ``e`` 1 and 8.
  Other split points, several idle gaps in one crossing and spacings above 26 cycles are not
  swept. Two of the three single-tower cases (link beat 0 alone, then the rest) are not of a
  swept shape and are sent as cases of their own.
* A read waits for a queued write to its own address (specification, Write distributor). With
  that comparison taken out of the bank's arbiter by hand, the whole bench still passes: no run
  makes a window's read meet its own tower still in the queue, which needs a head held by other
  engines' reads of the same bank for several cycles. With the queue's room test forced true,
  the ``isolation`` and ``overflow`` runs fail (a queue overflow and a wrong window ET).

Coverage has run in CI at both levels since RTL freeze (commit ``0d35a67``). The top bench
reaches 99.0% of lines and 98.6% of branches (CI at commit ``f7d2b5d``).

Gate-level runs
---------------

The bench passes on the synthesized and final netlists of both levels, from three random starts
and from all ones, and the top's final netlist is proved equal to its synthesized netlist and
matched to the RTL (sign-off's ``gatesim``, ``equiv`` and ``rtl`` on ``r21``, with the banks' own
write-enable registers and 41 scan ports).

Own scripts
-----------

``make own-checks`` runs the checks that the sign-off command does not make. Each prints one
PASS or FAIL line and fails when its input is missing.

================  ==================================================================================
target            check
================  ==================================================================================
``scan-shift``    a pattern shifted through every chain of a level (both clocks at 10 ns), each
                  flop inverting, with the partitions' chains through the open clamps at the top
``iso-xsim``      four-state simulation of the final top netlist with every partition output
                  unknown and isolation on: no top output is unknown after reset
``reset-xsim``    four-state simulation of each level: no control output is unknown after reset
``ir-budget``     VDD_SC and VSS at the partition pins within 2.0% in the top's drop maps, and
                  with each partition's own worst drop added, within 2.4%
``slvt-share``    SLVT cells at most 32% at each level
``flat-timing``   setup and hold across the hierarchy, both final netlists and SPEFs, every mode at
                  SS and FF
``clock-report``  clock skew and insertion delay per clock on a routed database, a partition's
                  flops at its clock pin's arrival plus its timing view's internal latency
================  ==================================================================================

Each own check is seen to fail on a bad input: ``ir-budget-case`` gives the budget script maps
over the top's share and maps whose sum over both levels is over 2.4%, and ``iso-xsim-case``
removes one clamp from a copy of the final top netlist (u_scorer0's first scan output). On the
second pass's netlist (r19) that left ``scan_out[8]`` unknown on every edge after reset, and the
case passed. On the third pass's netlist (r21) the isolation simulation itself fails, with
``tob_valid`` unknown from core edge 60, so the case fails as well; the cause is open (README,
open items).

Isolation simulation
~~~~~~~~~~~~~~~~~~~~

The isolation simulation runs Icarus on the top's final netlist, with each partition replaced
by a model that drives every output unknown from time zero. The cells are the kit's typical
Verilog models without their specify blocks, with 10 ps on register outputs and no gate delay,
and the memories are their behavioural models. The core clock runs at 941 ps and the fabric
clock at 4 ns. Both resets are held low for 24 core cycles, with ``test_mode``, ``scan_en`` and
``scan_in`` low. Six crossings of 16 link beats and 18 halo beats then follow at 28-cycle
spacing, and a drain of 160 cycles, 356 core cycles in all. Three AHB reads follow reset, and the
status register must show all four partitions isolated. Every bit of every top output is sampled
on each rising edge of its own clock from the 27th core edge and the third fabric edge after
release, and an unknown or floating bit fails the run.

The simulation does not cover:

* release of isolation, power-up, weight reload or isolation entry during traffic;
* ``test_mode`` high, where the clamps pass their inputs;
* timing, and power-aware simulation of the UPF;
* clamps whose output the top ignores while a partition is isolated. The formatter and the
  credit logic ignore an isolated partition, so removing a result, score or credit clamp leaves
  the ports known, and only the four scan-output clamps of each partition are proved by removal.

