Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and who worked concrete cases through it. A second reading of the plan and the
requirements gave five more cases. Each row below names the failing case, its severity, what
the design does about it, and the test or run that covers it. Bench runs are named by their
``+test=`` argument.

First review
------------

==  ===================================================  ========  =================================================  ==========================================
#   failing case                                         severity  fix                                                covered by
==  ===================================================  ========  =================================================  ==========================================
1   Layers 2 and 3 cannot follow layer 1 inside a        serious   layers 2 and 3 of a window run in slots of the     ``workload``, ``bench_seed_interval_cycles``
    36-cycle window, so a window takes 40 cycles and              next window's layer 1, with own accumulators;      at most 9.0
    the block a seed every 10                                     a buffer is released when layer 1 has read it
2   The latency table understated scoring and the        minor     table reworked stage by stage in the               ``latency``, ``bench_tob_latency_cycles``
    window load                                                   specification (84 cycles with a row-by-row seed    at most 100
                                                                  scan)
3   Registered AHB inputs give stale HREADYOUT and       serious   AHB inputs feed the response logic directly,       ``ahb``, ``reset_core``, ``reset_min``
    HRDATA and no ERROR during a core reset                       outputs stay registered
4   ``iso_en_q`` was timed in no mode, so a far clamp    serious   timed as an ordinary register in ``func``; one     setup and hold in ``func`` at sign-off;
    could open a cycle after the flush                            copy per partition drives its clamps, flush,       ``iso_sweep``
                                                                  credits and formatter queue
5   ``scan_en`` held at 1 in ``shift`` leaves gated      serious   ``shift`` holds only ``test_mode``; ``scan_en``    hold in ``shift`` at FF at sign-off; the
    registers untimed                                             is a timed input; the flow's SDC leaves both free  scan shift simulation
6   Registered ``scan_en`` and ``test_mode`` would join  minor     both are buffered to their loads, never            the scan shift simulation; the floorplan
    a chain                                                       registered                                         and scan target check
7   Only M6 runs east to west over the banks, against    serious   link lane k stays in bank pair k, the halo         global-route overflow at the first top
    about 1,000 nets at the middle bank column                    transmitter sits at the west end, halo input       placement; track budget in the
                                                                  runs in the channels, towers are scaled beside     specification
                                                                  each bank, the crossbar sits in the middle
8   The IR split starved VDD_AO                          serious   top 2.4% on VDD_AO, partition 0.4%, VDD_SC held    ``ir`` at both levels with bumps as
                                                                  to 2.0% at the partition pins by an own script     sources; the IR budget script
9   16 MAC lanes give a seed every 12 cycles             minor     ``MAC_LANES`` is 24 or 32                          ``workload``
10  A 210 x 300 um outline leaves 16 to 28 um channels   minor     outline derived from the parts, no gap over 12 um  the floorplan and scan target check
==  ===================================================  ========  =================================================  ==========================================

Second reading
--------------

==  ===================================================  ========  =================================================  ==========================================
#   failing case                                         severity  what the design does                               covered by
==  ===================================================  ========  =================================================  ==========================================
11  Clearing isolation without a partition reset pairs   serious   the partition's copy of ``ISO_EN`` flushes its     ``iso_sweep``, which sets and clears
    a flushed seed's late result with the next seed               scoring logic and result port, and the same copy   isolation without a partition reset
                                                                  resets the top's credits and queue; ``PART_RST``
                                                                  acts only under ``ISO_EN``
12  Crossing ``X + 16`` can overwrite a ring slot while  serious   each bank word carries the epoch ``X[7:4]``; a     ``overflow`` for the age drops; the mixed
    a seed's window is being read, so the TOB mixes               window with another epoch is dropped and counted;  path itself is not reached by traffic
    two crossings                                                 a seed of age 13 or more is dropped at the queue   inside the specification
                                                                  head
13  A TOB does not say which crossing it belongs to      serious   every TOB carries ``bcid``; a TOB whose crossing   ``workload`` and ``overflow``, whose
                                                                  has age 16 or more is dropped, so the bcid is      scoreboards map each bcid to the crossing
                                                                  unambiguous; TOB order is free                     sent within the last 16
14  A half-gathered seed at isolation could leave with   serious   the engine completes its nine reads and only the   ``iso_sweep``, which checks the full ETs
    a partial ET                                                  partition writes stop; the TOB is unscored with    of every unscored TOB
                                                                  both ETs complete
15  The IR budget left out the partition's share of the  serious   VSS at the partition pins is held to 2.0% at the   the IR budget script (not built yet)
    shared VSS drop                                               top with both domains' current, beside the
                                                                  partition's own 0.4%
==  ===================================================  ========  =================================================  ==========================================
