Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and who worked concrete cases through it. A second reading of the plan and the
requirements gave five more cases. Each row below names the failing case, its severity, what
the design does about it, and the test or run that covers it. Bench runs are named by their
``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Layers 2 and 3 cannot follow layer 1 inside a 36-cycle window, so a window takes 40 cycles and the block a seed every 10.
     - serious
     - Layers 2 and 3 of a window run in slots of the next window's layer 1, with their own accumulators. A buffer is released when layer 1 has read it.
     - ``workload``, held to ``bench_seed_interval_cycles`` of at most 9.0
   * - 2
     - The latency table understated scoring and the window load.
     - minor
     - The table is reworked stage by stage in the specification (78 cycles at 32 lanes, with a row-by-row seed scan).
     - ``latency``, held to ``bench_tob_latency_cycles`` of at most 100
   * - 3
     - Registered AHB inputs give stale HREADYOUT and HRDATA, and no ERROR during a core reset.
     - serious
     - The AHB inputs feed the response logic directly. The outputs stay registered.
     - ``ahb``, ``reset_core``, ``reset_min``
   * - 4
     - ``iso_en_q`` was timed in no mode, so a far clamp could open a cycle after the flush.
     - serious
     - It is timed as an ordinary register in ``func``. One copy per partition drives that partition's clamps, flush, credits and formatter queue.
     - setup and hold in ``func`` at sign-off; ``iso_sweep``
   * - 5
     - ``scan_en`` held at 1 in ``shift`` leaves the gated registers untimed.
     - serious
     - ``shift`` holds only ``test_mode``, and ``scan_en`` is a timed input. The flow's SDC leaves both free.
     - hold in ``shift`` at FF at sign-off; the scan shift simulation
   * - 6
     - Registered ``scan_en`` and ``test_mode`` would join a chain.
     - minor
     - Both are buffered to their loads and never registered.
     - the scan shift simulation; the floorplan and scan target check
   * - 7
     - Only M6 runs east to west over the banks, against about 1,000 nets at the middle bank column.
     - serious
     - Link lane k stays in bank pair k, the halo transmitter sits at the west end, the halo input runs in the channels, towers are scaled beside each bank, and the crossbar sits in the middle channel.
     - global-route overflow at the first top placement; the track budget in the specification
   * - 8
     - The IR split starved VDD_AO.
     - serious
     - The top holds VDD_AO to 2.4% and the partition its grid to 0.4%. An own script holds VDD_SC at the partition pins to 2.0%.
     - ``ir`` at both levels with the bumps as sources; the IR budget script
   * - 9
     - 16 MAC lanes give a seed every 12 cycles.
     - minor
     - ``MAC_LANES`` is 24 or 32. The block is built with 32.
     - ``workload``
   * - 10
     - A 210 x 300 um outline leaves 16 to 28 um channels.
     - minor
     - The outline is derived from the parts, with no gap over 12 um.
     - the floorplan and scan target check

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - failing case
     - severity
     - what the design does
     - covered by
   * - 11
     - Clearing isolation without a partition reset pairs a flushed seed's late result with the next seed.
     - serious
     - The partition's copy of ``ISO_EN`` flushes its scoring logic and result port, and the same copy resets the top's credits and formatter queue. ``PART_RST`` acts only under ``ISO_EN``.
     - ``iso_sweep``, which sets and clears isolation without a partition reset
   * - 12
     - Crossing ``X + 16`` can overwrite a ring slot while a seed's window is being read, so the TOB mixes two crossings.
     - serious
     - Each bank word carries the epoch ``X[7:4]``. A window read with another epoch is dropped and counted. A seed of age 13 or more is dropped at the seed queue head.
     - ``overflow`` for the age drops; the mixed-window path is not reached by traffic inside the specification
   * - 13
     - A TOB does not say which crossing it belongs to.
     - serious
     - Every TOB carries ``bcid``. A TOB whose crossing has age 16 or more is dropped, so the bcid is unambiguous. TOB order is free.
     - ``workload`` and ``overflow``, whose scoreboards map each bcid to the crossing sent within the last 16
   * - 14
     - A half-gathered seed at isolation could leave with a partial ET.
     - serious
     - The engine completes its nine reads, and only the partition writes stop. The TOB is unscored with both ETs complete.
     - ``iso_sweep``, which checks the full ETs of every unscored TOB
   * - 15
     - The IR budget left out the partition's share of the shared VSS drop.
     - serious
     - VSS at the partition pins is held to 2.0% at the top with both domains' current, beside the partition's own 0.4%.
     - the IR budget script
