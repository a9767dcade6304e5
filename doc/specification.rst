Gwydir-EFEX specification
=========================

Gwydir-EFEX finds electron and photon candidates in one calorimeter region of 8 x 8 towers.
Every bunch crossing it stores the region's towers and a one-tower halo from the neighboring
regions, marks local maxima of the middle-layer energy as seeds, reads each seed's 3 x 3 tower
window, scores the window with a small INT8 network in one of four scorer partitions, and sends
one trigger object (TOB) per seed. The block runs on the core clock ``clk`` at 1.0625 GHz
(941 ps) in ASAP7. The four scorer partitions sit on the switched supply VDD_SC, and the rest of
the block on VDD_AO.

This document refines the architecture plan and wins where the two differ. Ports and
registers are tabled in the interface specification (``doc/interface.rst``).

Levels and names
----------------

========================  ==============================================
Top level                 ``efex_top``
Scorer partition          ``efex_scorer``, instances ``u_scorer0`` to ``u_scorer3``
Modes                     ``func`` (scorers on), ``iso`` (scorers off and isolated), ``shift`` (scan shift)
Clocks                    ``clk`` 0.941 ns, ``fab_clk`` 4.0 ns, asynchronous to each other, both 10 ns in ``shift``
Resets                    ``rst_n`` (core), ``fab_rst_n`` (fabric), active low, asynchronous at the pin
Sizing parameter          ``MAC_LANES`` of ``efex_scorer``, 24 or 32
========================  ==============================================

Data formats
------------

Tower word
~~~~~~~~~~

A tower word is 100 bits and holds ten unsigned 10-bit supercell ETs. ET ``l`` occupies bits
``[10l+9:10l]``.

=====  ==============  ===========
ET     layer           bits
=====  ==============  ===========
0      presampler      [9:0]
1-4    front           [49:10]
5-8    middle          [89:50]
9      back            [99:90]
=====  ==============  ===========

The middle sum ``M`` of a tower is ET5 + ET6 + ET7 + ET8 (12 bits). The total ET ``T`` of a tower
is the sum of all ten ETs (14 bits).

Tower grid
~~~~~~~~~~

Towers are placed on a 10 x 10 grid with coordinates ``e`` (eta) and ``p`` (phi), both 0 to 9.
The region's own towers have ``e`` and ``p`` from 1 to 8. The halo is the ring with ``e`` or ``p``
equal to 0 or 9 (36 towers). A TOB gives the seed position in region coordinates, ``eta = e - 1``
and ``phi = p - 1``, each 3 bits.

Crossing number
~~~~~~~~~~~~~~~

Both input streams carry ``bcid``, the crossing number modulo 16, on every beat. Inside the
block each crossing has an 8-bit crossing number ``X`` (modulo 256). At the first beat of a
crossing on either stream, ``X`` is the value with ``X[3:0] = bcid`` that lies nearest the newest
crossing number seen so far, ``W``, within ``W - 8`` to ``W + 7``. ``W`` then becomes ``X`` if ``X`` is
newer. After reset ``W`` is 0, and the first crossing takes ``X = {4'b0, bcid}``. On each stream,
``bcid`` advances by one from each crossing to the next.

The age of a crossing ``X`` is ``(W - X) mod 256``.

Link receiver
-------------

The link delivers the region's 64 towers in 16 beats, four towers a beat, on ``link_data[399:0]``
with ``link_valid`` high. Lane ``k`` (``k`` = 0 to 3) occupies bits ``[100k+99:100k]``. Beat ``b`` (0 to
15) carries the towers

    ``p = 1 + (b div 2)``, ``e = 1 + 4 (b mod 2) + k``.

``link_first`` is high on beat 0 only, and ``link_bcid`` is valid on every beat. Beats may be
separated by cycles with ``link_valid`` low. A crossing's beat 0 follows the previous crossing's
beat 0 by at least 26 core cycles, and every beat of a crossing arrives before the next crossing's
beat 0. (At 40.08 MHz crossings come every 26.5 cycles on average.)
A beat with ``link_valid`` high that is not beat 0 and follows no beat 0 since reset is ignored.

The receiver counts beats from ``link_first``, so beat numbers come from the count, not from the
data. A 17th beat in a crossing is ignored.

Halo receiver
-------------

The halo arrives on ``halo_in_data[199:0]``, two towers a beat, 18 beats a crossing, in phi order:

========  ================================================
beats     towers (slot 0 in bits [99:0], slot 1 in [199:100])
========  ================================================
0-4       ``p = 0``: slot 0 ``e = 2j``, slot 1 ``e = 2j + 1``, for beat ``j``
5-12      ``p = j - 4``: slot 0 ``e = 0``, slot 1 ``e = 9``
13-17     ``p = 9``: slot 0 ``e = 2(j - 13)``, slot 1 ``e = 2(j - 13) + 1``
========  ================================================

``halo_in_first`` and ``halo_in_bcid`` follow the link's rules. The two streams of one crossing may
be skewed: the first beat of a crossing on one stream comes at most 8 core cycles before or after
the first beat of the same crossing on the other. The same 26-cycle spacing holds on each stream.

Row buffer
----------

Eight single-port banks (``fakeram_256x128``) hold the last 16 crossings. Tower ``(e, p)`` of crossing
``X`` is stored in

    bank ``B = (e mod 4) + 4 (p mod 2)``, address ``{X[3:0], S}`` with slot ``S = 5 (e div 4) + (p div 2)``.

The four towers of one link beat land in four different banks, and lane ``k`` writes only banks
``(k + 1) mod 4`` and ``(k + 1) mod 4 + 4``, which form bank pair ``k``. A 3 x 3 window touches six banks,
three of them twice.

Bank word
~~~~~~~~~

=========  ==========================================
bits       content
=========  ==========================================
[99:0]     tower word
[113:100]  total ET ``T``, summed by the receiver
[117:114]  epoch, ``X[7:4]``
[127:118]  zero
=========  ==========================================

The epoch tells a read whether the slot still holds the seed's crossing, since crossing ``X + 16``
overwrites the same address.

Write distributor
~~~~~~~~~~~~~~~~~

Each bank has a write queue of three entries that takes up to two writes a cycle, one from its
link lane and one from the halo receiver (link first when both arrive), and writes at most one
entry a cycle. The queue's head takes the bank in every cycle unless a read goes ahead of it. A
read may go ahead only while the head is the queue's one entry and writes another address, so a
read never overtakes a write of its own tower. Writes are never lost, which follows from the
formats above:

* In any ``n`` consecutive cycles a bank receives at most ``(n + 2) / 2`` link writes (two beats in
  a row for each phi row, then two beats for the other bank of its pair, and beat 15 and the next
  crossing's beat 0 have opposite phi parity).
* In any ``n`` consecutive cycles a bank receives at most ``(n + 1) / 2`` halo writes (consecutive
  halo beats, and beat 17 and the next beat 0, write different banks).
* So at most ``n + 1`` writes arrive in any ``n`` cycles. Take the last cycle in which a read went
  ahead of the head. The queue held one entry before it, and in the ``n`` cycles from that one on
  at most ``n + 1`` writes arrive while ``n - 1`` leave, so at most three entries are held.
  Counted from the last cycle in which the queue was empty instead, at most two are held.

The bench checks this bound under the largest allowed skew, with an assertion on the queue's
overflow flag. The flag is also visible in ``STATUS``.

Seed finder
-----------

The receivers write each tower's middle sum into one of two sum arrays (10 x 10 x 12 bits),
chosen by ``X[0]``. An array is cleared and opened for crossing ``X`` at the first beat of ``X`` on
either stream. A sum for a crossing whose array belongs to another crossing is not written (the
tower is still written to the bank), and a missing sum reads as zero.

The finder decides each tower of the region as soon as its own 3 x 3 window has arrived. Beats
come in order on each stream, so the window of tower ``(e, p)`` is complete when the link has
delivered ``2 min(p, 7) + 1`` beats of the crossing for ``e <= 3``, or one more for ``e >= 4``, and the
halo has delivered the largest of the counts below that apply (none for the 36 towers with ``e``
from 2 to 7 and ``p`` from 2 to 7):

==============  ============================
tower           halo beats
==============  ============================
``p = 1``       ``(e + 1) div 2 + 1``
``e = 1 or 8``  ``min(p + 1, 8) + 5``
``p = 8``       ``14 + (e + 1) div 2``
==============  ============================

A beat is counted in the cycle after its towers enter their write queues. A read waits while its
bank's write queue holds a write to its address, so every tower of a chosen window is in its bank
when the seed reads it. Tower ``(e, p)`` is a seed when

* ``M(e, p) >= SEED_THR``, and
* ``M(e, p) > M`` of ``(e-1, p-1)``, ``(e, p-1)``, ``(e+1, p-1)`` and ``(e-1, p)``, and
* ``M(e, p) >= M`` of ``(e+1, p)``, ``(e-1, p+1)``, ``(e, p+1)`` and ``(e+1, p+1)``.

Each cycle the finder chooses the first region row that holds complete towers not yet decided,
with all of them, and in the next cycle fetches that row's three grid rows and ``SEED_THR`` into
registers. The cycle after that compares the chosen towers with their neighbours and writes
their bits into a 64-bit seed mask of the crossing. So no path runs from ``SEED_THR`` through a
comparator to the seed mask, and a write to ``SEED_THR`` applies to the windows fetched after it.

The split of strict and non-strict comparisons makes two neighboring towers never both seeds,
so a row has at most four seeds and a crossing at most 16. The scan runs independently of the
emitter. There are two masks, chosen by ``X[0]``, and crossings are scanned in order of arrival:
the finder turns to the next crossing once every tower of the current one is decided. If
crossing ``X + 2`` starts on either stream before every tower of ``X`` is decided, the rest of ``X``
is abandoned, because its array is reused. With streams inside the allowed skew this never
happens: the last window of ``X`` is complete at most 8 + 25 + 4 cycles after the crossing's first
beat (skew, the last halo beat with idle cycles, the receiver and the count) and decided at most
10 cycles later (eight rows still to choose, then the fetch and the compare), against 52 cycles
before the array is needed again.

An emitter drains the masks, crossing by crossing, one seed a cycle, each time the first of the
mask in order of ``p`` and then ``e``. It pushes each seed into the seed queue as ``{X, eta, phi}`` and
counts it in ``SEEDS``. A crossing's 16 seeds at most take 16 cycles, so the emitter has finished
one mask before the next crossing's first window is complete.

Seed queue
~~~~~~~~~~

A FIFO of 16 seeds, held as a head register and 15 entries behind it. A seed that arrives while the queue holds 16 entries and none leaves in that
cycle is dropped and counted in ``DROP_FULL``. Two seeds never arrive in one cycle. At the head, a
seed whose crossing has age 13 or more is dropped and counted in ``DROP_RING``, one a cycle, since
its TOB could no longer leave before its crossing number is reused.

Gather scheduler
----------------

There are four gather engines, engine ``k`` feeding partition ``k``. The head seed is dispatched to the
lowest-numbered engine ``k`` after the last one dispatched (round robin) that is idle, whose formatter
queue has a free entry, and for which either

* partition ``k`` is isolated (``iso_k`` is 1): the seed is gathered unscored, or
* partition ``k`` has a free window buffer (credit): the seed is gathered scored.

After reset, engine 0 takes the first seed.

Engine ``k`` reads the nine towers of the window, ``t = 0`` to 8, with ``e = e_seed + (t mod 3) - 1``
and ``p = p_seed + (t div 3) - 1``. It requests one tower's bank at a time, at most once a cycle,
while its queue of second halves has room (below). After a grant it requests the lowest-numbered tower not yet granted. When a
request is not granted, it requests the next tower not yet granted after that one, wrapping to
the lowest, so a bank held by its write queue does not stop the reads of other banks. Each bank
grants one read a cycle, to the engine next after its last grant in round-robin order among those
whose reads may go ahead of its write queue (section Write distributor).

Each read word goes through a scale stage beside its bank, the 8-to-4 crossbar in the middle
channel, and a boundary register at the partition's pins. The scale stage turns each ET into
``x = min(255, ET >> SCALE_SHIFT)``. Each tower is scaled with the ``SCALE_SHIFT`` of its read cycle,
so a window read across a write can mix both values. The engine sums the nine stored totals into the window ET
(17 bits), keeps the central tower's total as the seed ET (14 bits), and marks the seed mixed when
any epoch differs from ``X[7:4]``.

Words leave in the order in which their towers return, and the partition writes each word at the
address that it carries. Word ``2t`` leaves in the cycle in which tower ``t`` returns. The second halves
wait in a queue of six entries and leave as words ``2t + 1``, oldest first, in cycles without a
return. The engine makes a request only while its reads in flight and the halves queued after the
current cycle leave an entry free, so the queue never overflows. That room test is a register,
loaded from the next cycle's counts, which the grants in flight give a cycle early. The engine is idle again when the ninth tower's
second word has left, or, for an unscored seed, in the cycle in which it would have left, so an
engine gathers one seed at a time. In-order reads would be cheaper, but a bank held by its write
queue then stalls the other eight reads, and the sustained workload measured a seed every 10.1
cycles.

The queue depth sets the engine's rate. The sustained workload measured a seed every 8.43 cycles
with four entries, 8.01 with six and 7.52 with eight (runs ``b04`` to ``b06``), against 7.60 with a
store of all nine towers sent in window order. Six entries keep the rate inside the 9 cycles a
seed that the block must sustain, in 276 flops an engine with the queue's counts, the room test and
the grants in flight, against 734 for the store with its flags and word count.

Window packing
~~~~~~~~~~~~~~

A window is 90 inputs, ``i = 10 t + l`` for tower ``t`` and ET ``l``. It is sent to the partition as 18
words of 46 bits, one a cycle at most and in any order: word ``2t`` holds inputs ``10t`` to ``10t + 4`` and
word ``2t + 1`` inputs ``10t + 5`` to ``10t + 9``. Input ``j`` of a word occupies bits ``[8j+7:8j]``, bits
``[44:40]`` hold the word's number (0 to 17) and bit 45 is zero. A scored window is always sent
whole, each word once.

Isolation during a gather
~~~~~~~~~~~~~~~~~~~~~~~~~

When ``iso_k`` rises, engine ``k`` stops sending words to its partition but completes its nine
reads, so the window ET is complete. Every seed that partition ``k`` holds or is being sent becomes
unscored. A seed dispatched while ``iso_k`` is 1 stays unscored after it falls.

Scorer partition
----------------

Window buffers
~~~~~~~~~~~~~~

Two ``fakeram_32x46`` buffers alternate. Each incoming word is written to the free buffer at the
address in its bits ``[44:40]``. After the window's 18th word the buffer is full and waits for the
lanes. The partition pulses
``buf_release`` when layer 1 has read a buffer's last word, and the top returns one credit. The top
holds two credits per partition after reset and while the partition is isolated.

Network
~~~~~~~

The network has 90 inputs, layers of 8, 4 and 2 neurons, INT8 weights and 16-bit biases. Inputs
and activations are unsigned 8-bit, weights signed 8-bit. For each neuron ``n`` of layer ``L``:

    ``a = sext(B_L[n]) + sum_j W_L[n][j] x_j`` (24-bit signed accumulator)

    ``y = 0`` if ``a < 0``, else ``min(255, a >> S_L)``

The two neurons of layer 3 give ``score0`` and ``score1``. No accumulator can overflow, since
``90 x 255 x 128 + 2^15 < 2^23``.

Weight store
~~~~~~~~~~~~

One ``fakeram7_64x256`` per partition. With ``IPC = MAC_LANES / 8`` inputs of layer 1 per cycle and
``L1C = ceil(90 / IPC)`` layer-1 cycles, byte ``b`` of a word is bits ``[8b+7:8b]``:

============  =======================================================================
word          content
============  =======================================================================
0 to L1C-1    layer 1: byte ``n IPC + j`` is ``W1[n][IPC w + j]`` (``n`` 0-7, ``j`` 0 to IPC-1); weights past input 89 are ignored
32            layer 2: byte ``8n + j`` is ``W2[n][j]`` (``n`` 0-3, ``j`` 0-7)
33            layer 3: byte ``4n + j`` is ``W3[n][j]`` (``n`` 0-1, ``j`` 0-3)
34            biases: bits ``[16h+15:16h]`` hold ``B1[h]`` for ``h`` 0-7, ``B2[h-8]`` for 8-11, ``B3[h-12]`` for 12-13; bits ``[227:224]`` ``S1``, ``[231:228]`` ``S2``, ``[235:232]`` ``S3``
============  =======================================================================

The block is built with 32 lanes, so ``IPC`` is 4 and ``L1C`` is 23. (With 24 lanes ``IPC`` would be 3
and ``L1C`` 30.) The store is loaded over AHB in 32-bit lanes. The
partition keeps lanes 0 to 6 of a word in a staging register and writes the whole word when lane
7 is written, so lane 7 goes last. The weight store has no reset. Its contents survive ``rst_n`` and
``PART_RST`` while VDD_SC stays on.

MAC schedule
~~~~~~~~~~~~

Each cycle of layer 1 multiplies ``IPC`` inputs by the weights of all eight neurons on the
``MAC_LANES`` lanes and adds each neuron's ``IPC`` products to its accumulator. Layer 1 reads one
weight word a cycle and the window buffer as its inputs require. Layers 2 and 3 depend on the
requantized layer before, so they cannot follow layer 1 in the same window period. The sequencer
runs them in slots taken from layer 1 of the next window: layer 2 takes ``ceil(32 / MAC_LANES)``
cycles (2 at 24 lanes) and layer 3 one cycle, with accumulators of their own and a register for
the eight layer-1 outputs. With 32 lanes a window occupies the lanes for 25 cycles (23 for layer 1,
one each for layers 2 and 3), so the partition takes a window every 25 cycles when windows are
offered, well inside the 36 cycles that the seed rate needs. A partition returns results in window order.

Result port
~~~~~~~~~~~

``res_valid`` is high for one cycle with ``res_score0`` and ``res_score1``, from a register at the
partition's pins. The path from the 18th word of a window at the partition's pins to its result
takes at most 46 cycles when the lanes are free.

Flush and partition reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``flush`` (partition ``k``'s copy of ``iso_en``) holds the sequencer, the window buffer state and the
result port cleared, and the partition's outputs low. The weight port keeps working. When
``flush`` falls the partition starts empty, with both buffers free, in the same cycle as the top's
credits and formatter, since both follow the same register.

The partition's ``rst_n`` is low while the core is in reset, and while ``PART_RST[k]`` is set and
``ISO_EN`` is 1. ``PART_RST`` has no effect while ``ISO_EN`` is 0, so a partition is never reset while
the top waits for its results.

Formatter
---------

Each engine has a formatter queue of four entries in dispatch order. An entry holds ``X``, the
position, the scored and mixed flags, the window and seed ETs once gathered, and the scores once
returned. The head of queue ``k`` is ready when its gather is complete and it is unscored, or when
partition ``k``'s result has arrived (a result always belongs to the head entry, since an engine
gathers one seed at a time and a partition answers in order). An output arbiter takes one ready
head a cycle in round-robin order. Then:

* a mixed seed is dropped and counted in ``DROP_RING``;
* a seed whose crossing has age 16 or more is dropped and counted in ``DROP_RING``;
* otherwise the TOB goes to the TOB register and ``TOBS`` counts it.

TOB
~~~

=========  =============================================
bits       field
=========  =============================================
[63]       scored, 1 when the scores come from a partition
[62:59]    bcid, ``X[3:0]``
[58:56]    eta
[55:53]    phi
[52:36]    window ET, the sum of the nine totals
[35:22]    seed ET, the central tower's total
[21:14]    score0 (zero when unscored)
[13:6]     score1 (zero when unscored)
[5:4]      engine ``k`` that gathered the seed (and partition ``k`` that scored it)
[3:0]      zero
=========  =============================================

``tob_valid`` is high for one cycle per TOB. TOB order is free. Within one engine TOBs leave in
dispatch order, and every TOB leaves the TOB register before crossing ``X + 16`` starts inside the
block, so its bcid is unambiguous. At the ports, a TOB of crossing ``X`` can leave up to 2 cycles
after the first beat of crossing ``X + 16`` arrives.

Halo transmitter
----------------

The transmitter forwards the region's 28 edge towers (``e`` in {1, 8} or ``p`` in {1, 8}) to the
exchange network. It takes them from the link in beat and lane order, queues them in a ten-entry
FIFO at the west end (each entry with its own first flag and bcid), and sends them two a beat, 14 beats a crossing, on ``halo_out_data``
(first tower in bits ``[99:0]``), with ``halo_out_first`` on the first beat and ``halo_out_bcid`` equal
to the link's bcid. Beats may be separated by idle cycles. Each ``halo_out`` beat leaves 4 to 8 core
cycles after the link beat that brings its second tower: 4 through the port register, the
receiver register, the FIFO and the output register, and up to 4 more behind the pairs queued
ahead of it when beats 14 and 15 of one crossing meet beats 0 and 1 of the next.

Control and status
------------------

The AHB-Lite slave runs on ``fab_clk``. An access to the core domain's registers or weights is
passed to the core domain by a four-phase request and acknowledge handshake, with the address,
write data and read data held stable under the request and acknowledge. Each request and
acknowledge passes a two-flop synchronizer. The data phase waits until the acknowledge returns.

Resets
------

Each reset pin asserts asynchronously and is released through a two-flop synchronizer in its own
domain, so the domain's logic leaves reset on the second rising edge after the pin rises. All
other registers reset synchronously, except the handshake's held request (write flag, address,
write data) and held response (error flag, read data). Those load only on their own handshake
step and have no reset, because a reset of one side must never change a value that the other
side may still be sampling.

The synchronized core reset drives the port registers, the control unit and the isolation
copies directly. Every other unit (the ingest logic, the seed queue, the gather unit, each bank,
the formatter and each partition boundary) resets from a registered copy of it, one cycle
later, so that no single net reaches thousands of flops across the die. The partitions therefore
enter and leave reset one cycle after the top's ports. The 20-cycle minimum covers this.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 20 ``clk`` cycles (18.8 ns)
     - the core domain and the partitions, and, through the slave's copy of it, any core access in
       flight, which ends with ERROR
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles (16 ns)
     - the AHB slave. The core side sees the request fall and drops a request that it has not yet
       performed.

The core reset is long enough for the slave's two-flop copy of it (3 ``fab_clk`` cycles, 12 ns)
and for the partitions' pipelines, which reset synchronously in one cycle. A reset of one domain
alone resets only that domain:

* While the core is in reset, the slave answers every access to core registers or weights with
  ERROR, and the link, halo and TOB ports are idle. Until the slave's copy of the core reset
  releases, up to three ``fab_clk`` cycles after the core domain leaves reset, accesses to core
  registers or weights end with ERROR.
* While the fabric is in reset, the core domain runs on, and the core side abandons a request
  that it has not yet performed. A request that it has performed stays performed.

A port takes its first transfer in the cycle after its domain leaves reset: the third rising edge
of its clock after the pin rises.

Power domains and isolation
---------------------------

The partitions are on VDD_SC and everything else on VDD_AO, with VSS shared. ``ISO_EN`` resets to
1. Each partition has its own register copy ``iso_k`` of ``ISO_EN`` beside its clamps, and ``iso_k``
also drives its flush, its credits and its formatter queue, so all change state in the same
cycle. Every partition output is clamped to zero by an AND gate in the top under
``iso_k & ~test_mode``.

In isolation the gather scheduler sends no window to the partition, and each seed still gives a
TOB with its ETs, zero scores and the scored flag clear.

Power-up of VDD_SC:

1. The board switches VDD_SC on while ``ISO_EN`` is 1.
2. Software sets ``PART_RST`` for at least 20 core cycles, then clears it.
3. Software loads the weights of each partition.
4. Software clears ``ISO_EN``. Scoring starts with the next dispatch.

Power-down: software sets ``ISO_EN``, then the board switches VDD_SC off. Weight writes are accepted
only while ``ISO_EN`` is 1 and the partition is out of reset. Any other weight write ends with ERROR.

The four-state isolation simulation checks the clamps on the final top netlist. Every partition
output is driven unknown from time zero, both resets are held for 24 core cycles, and six
crossings of link and halo traffic and three AHB reads follow, 356 core cycles in all. No bit of
any top output may be unknown on any edge of its clock after reset. It covers neither the release
of isolation nor ``test_mode`` high (verification notes, section Isolation simulation).

Latency and throughput
----------------------

Latency runs from the last tower of a window at an input port to its TOB at the output port. No
contention means no other seed in the block. The tower writes of later crossings, which take a
bank ahead of a read, count in the figure. For a window with no later crossing in flight and
aligned, gap-free streams, the bench's ``latency`` run measures 73 to 75 cycles over the 64
positions. The table splits the worst of them (``eta`` 4, ``phi`` 0), with each boundary read
from the units' registers in a probe of the same run:

=====================================================  ======
step                                                   cycles
=====================================================  ======
port register, receiver, write queue, beat counted     3
window chosen, fetched and compared, emitter,
seed queue, dispatch                                   6
nine reads, bank, scale, crossbar,
boundary registers, last word written                  26
layer 1 (23), layers 2 and 3, drains, result           36
clamp, formatter queue, arbiter, TOB register          4
total                                                  75
=====================================================  ======

The window chosen takes 7 or 8 cycles instead of 6 when the scan takes towers of a lower row
first. The reads take 24 cycles when none waits, and in this case two of them wait 2 cycles for
the crossing's own later link and halo beats, which are written while the window is read.

Later crossings at full rate write their towers while the window is read, and a read goes ahead
of those writes only while its bank's queue holds one entry (section Write distributor). The
bench's ``latency`` run sends each seed alone under these stream timings: either stream up to 8
cycles late, a crossing's beats at full rate up to the one that completes the window and the rest
packed at the end, and the following crossings at full rate at every skew. Their worst case is 78
cycles, for the seed at ``eta`` 0, ``phi`` 2 with the link 8 cycles late (the same for ``eta`` 0,
``phi`` 7 with the window's beats first). Other legal timings give more. The run does not sweep
them, and holds two single-tower cases of that kind, each at 82 cycles: ``eta`` 4, ``phi`` 4
with link beats 12 to 15 held until just before the next crossing and the halo 8 cycles late,
and ``eta`` 2, ``phi`` 5 with the halo 8 cycles late, 2 idle halo cycles after its beat 0 and no
crossing after it. The run's worst case, ``tob_latency_cycles``, is 82 cycles against 100
allowed.

Throughput: a partition must take a window at least every 36 cycles, so that four take a seed
every 9 cycles, against three seeds per 26.5-cycle crossing on average. With 32 lanes a partition
takes one every 25 cycles, and the gather engines (one seed per 24 cycles each without contention, since an engine stays
busy until its 18th word leaves) and the bank cycles left by the writes set the rate. The sustained workload offers
more seeds than that and measures ``seed_interval_cycles``.

Test
----

Scan flops replace every flop but the reset synchronizers' (the registered reset copies are
ordinary flops and are scanned). The top has 24 core chains and one
fabric chain on ``scan_in[24:0]`` and ``scan_out[24:0]``, and partition ``k`` four chains on ``scan_in`` and
``scan_out`` bits ``25 + 4k`` to ``28 + 4k``. The top's 16,150 core flops give core chains of about
675 flops, against the partition's 504, since test time follows the longest chain. After the
clock tree each chain is ordered so that the flops of one clock leaf follow one another, which
leaves a shift path between leaves only where a chain moves to its next leaf. Where a chain's
port register would sit more than 5% of the period off the top's mean clock arrival, or its scan
output would miss its budget, the layout adds one stage flop to the chain at its port, clocked
near the mean (integration notes, section Scan); that chain is then one flop longer. In the RTL the scan outputs of both levels are tied low.
``scan_en`` and ``test_mode`` are buffered to their loads and never registered.

Units
-----

Every unit is one module in one file. The top's units and the signals between them:

=======================  ============  ==================================================================
module                   file          job
=======================  ============  ==================================================================
``efex_top``             rtl/top       pins, reset synchronizers, unit instances, partition boundary
``efex_ingest``          rtl/top       link and halo receivers, crossing numbers, write queues, seed finder, halo transmitter
``efex_seed_queue``      rtl/top       16-entry seed FIFO, head age check
``efex_gather``          rtl/top       dispatch, four gather engines, bank read arbitration, crossbar, window packing
``efex_bank``            rtl/top       one bank: write or read select, RAM wrapper, scale stage, read register
``efex_formatter``       rtl/top       formatter queues, result pairing, output arbiter, TOB register
``efex_control``         rtl/top       AHB-Lite slave, fabric-core handshake, CSRs, counters, weight writes
``efex_scorer``          rtl/scorer    the scorer partition
``efex_sync2``           rtl/lib       two-flop synchronizer
``efex_reset_sync``      rtl/lib       reset synchronizer, asynchronous assert
``efex_clock_gate``      rtl/lib       ICG with scan enable
``efex_iso_and``         rtl/lib       one isolation clamp, a kit AND gate
``efex_bank_ram``        rtl/lib       ``fakeram_256x128`` wrapper
``efex_window_ram``      rtl/lib       ``fakeram_32x46`` wrapper
``efex_weight_ram``      rtl/lib       ``fakeram7_64x256`` wrapper
=======================  ============  ==================================================================

Each unit may contain modules of its own, one per file, named ``efex_<unit>_<part>``. Control
registers (valid flags, counters, pointers, state) reset synchronously on the active-low ``rst_n``
of their domain. Data registers that a valid flag qualifies have no reset, because a reset gate on
each of some 10,000 data bits would cost a fifth of the top's cells. Every output that the
interface specification defines while idle (zero data with a low valid) is forced by its valid,
never left to a data register's reset.

Signals between the top's units (all from registers unless noted):

.. list-table::
   :header-rows: 1
   :widths: 38 20 42

   * - signal
     - from and to
     - meaning
   * - ``bank_wr_valid[7:0]``
     - ingest to bank
     - write queue head present; the bank takes it in this cycle unless a read goes ahead
   * - ``bank_wr_addr[8b+7:8b]``
     - ingest to bank
     - write address of bank ``b``, also compared with the read addresses
   * - ``bank_wr_data[128b+127:128b]``
     - ingest to bank
     - bank word of bank ``b``
   * - ``bank_wr_room[7:0]``
     - ingest to bank
     - the write queue of bank ``b`` holds at most its head
   * - ``bank_wr_taken[7:0]``
     - bank to ingest
     - combinational: bank ``b`` writes its queue's head this cycle
   * - ``seed_valid``, ``seed_xing[7:0]``, ``seed_eta[2:0]``, ``seed_phi[2:0]``
     - ingest to seed queue
     - one seed a cycle at most
   * - ``newest_xing[7:0]``
     - ingest to all
     - ``W``, the newest crossing number
   * - ``newest_xing_next[7:0]``
     - ingest to seed queue
     - the value that ``newest_xing`` takes at the next edge
   * - ``wq_overflow``
     - ingest to control
     - pulse, a write queue overflowed
   * - ``seed_thr[11:0]``
     - control to ingest
     - ``SEED_THR``
   * - ``head_valid``, ``head_xing``, ``head_eta``, ``head_phi``
     - seed queue to gather
     - queue head, from the queue's head register; ``head_valid`` also applies the age check
       against ``newest_xing``, from a register that is loaded with the check of the next head
       against ``newest_xing_next``
   * - ``head_pop``
     - gather to seed queue
     - head taken (dispatched); combinational
   * - ``drop_age``
     - seed queue to control
     - pulse, a head seed dropped for age
   * - ``rd_req[3:0]``, ``rd_bank_k[2:0]``, ``rd_addr_k[7:0]``
     - gather to bank
     - engine ``k`` requests a read of bank ``rd_bank_k``, from the AND of two engine flops (its
       request and its room test)
   * - ``rd_grant[b][k]``
     - bank to gather
     - combinational: bank ``b`` takes engine ``k``'s read this cycle, in round-robin order among the reads that may go ahead of its write queue
   * - ``rd_valid``, ``rd_engine[1:0]``, ``rd_data[97:0]``
     - bank to gather
     - scaled read word ``{epoch, T, x9..x0}``, in the third cycle after the grant
   * - ``scale_shift[1:0]``
     - control to bank
     - ``SCALE_SHIFT``
   * - ``win_valid_k``, ``win_data_k``
     - gather to top
     - window words for partition ``k``, before the boundary register
   * - ``fmt_push_k`` and its entry
     - gather to formatter
     - a seed dispatched to engine ``k``, with its scored flag
   * - ``fmt_gathered_k``, ETs, mixed flag
     - gather to formatter
     - the nine reads of engine ``k``'s seed are complete
   * - ``iso[3:0]``
     - top to all
     - the partitions' copies of ``ISO_EN``
   * - ``credit_k``
     - gather
     - two after reset and while ``iso[k]`` is 1, one more per ``buf_release``
   * - ``res_valid_k``, scores, ``buf_release_k``
     - top to gather and formatter
     - clamped partition outputs, registered in the top
   * - ``tob_sent``, ``drop_ring``
     - formatter to control
     - pulses for ``TOBS`` and ``DROP_RING``
   * - ``iso_en``, ``part_reset[3:0]``, ``seed_thr``, ``scale_shift``
     - control to top
     - CSR values; ``part_reset[k]`` is ``PART_RST[k] & ISO_EN``
   * - ``wt_valid``, ``wt_part[1:0]``, ``wt_addr[8:0]``, ``wt_data[31:0]``
     - control to top
     - a weight lane write for partition ``wt_part``

Clocking
--------

``clk`` clocks everything but the AHB slave and the fabric side of the handshake, which run on
``fab_clk``. The two clocks are asynchronous. Every signal between them passes the handshake:
request and acknowledge through ``efex_sync2``, and the held address, write data and read data
qualified by them. The constraints bound each crossing by one core period with
``set_max_delay -ignore_clock_latency`` and remove its hold check.

The core clock tree must balance four kinds of sink: the top's flops, the eight banks' clock
pins, the partitions' clock pins (whose internal latency comes from the partition's timing view)
and the partitions' boundary registers in the top. Every partition pin is registered on both
sides, so a skew between the top and a partition costs one channel crossing of slack and never a
functional hazard. In ``shift`` both clocks run at 10 ns.

Clock tree
~~~~~~~~~~

The core clock pin lies on the south edge, 14 um from the west corner, and a trunk with two
repeaters takes the clock about 260 um to the root buffer at the centre of the die (110, 163 um).
Below the root, SLVT ``BUFx12`` buffers branch over the spine and the channels, and leaf
buffers drive clusters of at most 12 sinks within 20 um, which fit a 12 um strip. The tree is
estimated with the resistance of M5 (19 ohm/um) rather than the platform's 51 ohm/um.

The insertion delay at SS follows from this structure: about 190 ps to the root's output (the
trunk), about 33 ps for each of the eight buffer levels from the root to a leaf, and a few ps of
leaf wire, so about 460 ps. CRPR removes the OCV of the common trunk. Below the root, 5% OCV on
about 270 ps of branch costs up to 27 ps of hold on a path between two branches, which the hold
margin and repair cover.

Each kind of sink has a target arrival at SS about the mean of the top's flops:

=====================================  ===============================  ================================
sink                                   target                           reason
=====================================  ===============================  ================================
top flops                              the mean, about 460 ps
link, halo and TOB registers           30 ps ahead of the mean          input hold with OCV on the
                                                                        insertion
bank SRAM clock pins                   60 ps ahead of the mean          a fakeram input needs about
                                                                        50 ps of hold
partition clock pins                   the mean less the partition's    the partition's flops arrive
                                       internal latency (230.2 ps)      with the top's
=====================================  ===============================  ================================

The skew limit is 5% of the period (47.1 ps) between the clock pins of a launch and capture
pair, with a partition's flops taken at its pin's arrival plus the internal latency of its
timing view. Sign-off holds every port register within 47.05 ps of the mean. The project's clock
report measures the skew of every timed pair, so the two leads count in it as skew, and the
60 ps lead of the banks alone exceeds the limit on a path between a flop and a bank.

The final top (``r37b``, with the clock report of ``r38``) misses the limit for another reason.
Its flops arrive from 381.5 ps (early) to 634.7 ps (late) at SS, and the worst pair is
``u_ingest.sums[252]`` (634.2 ps) into ``u_ingest.u_finder.upper_q[12]`` (397.0 ps), 215.2 ps
with CRPR. 1,037 of the 2,400 sum registers arrive after 520 ps, about the north end of the west
strip (their mean position is 14, 296 um). The latest hang on one branch from the spine
(``clkbuf_7_95__f_clk`` at 140.6, 216.5 um) whose wire runs about 150 um past the upper
partitions to a single repeater in the north strip (89.0, 314.8 um), 60.7 ps at SS, and arrive
up to 175 ps after the mean. In the partition the
flops arrive within 50.7 ps of each other (248.9 to 299.6 ps at SS, ``r23``), gated and ungated
alike, and the report's worst pair (165.2 ps) is a flop and the clock pin of the clock gate whose
enable it drives, which stands ahead of its gated subtree. A trial on the partition's tree stage
(``r44``) shows how near this plan's gates can come. With each gate moved to the leaves of its
subtree, so that a gate drives 4 to 12 registers, the measure falls from 170.4 to 85.1 ps with
placement parasitics, for the same setup and hold after the tree stage's repairs. It stays over
the limit for two reasons: a gate's clock pin leads its own registers by the gate's delay, 27 to
36 ps at SS with the kit's largest gates, and the pairs into the gates add the registers' spread
of about 50 ps. The next pass of the partition should take the gates at the leaves.

A trial on the top's bare tree (``r39``) shows where the late flops come from and how far this
plan can bring them in. The tree builder puts every branch point in the spine, so the leaves at
the far ends of the strips hang on its last level over 100 to 150 um of wire and arrive up to
110 ps after the mean. Hanging each such group of leaves behind one new buffer on a net higher
on its path, at that net's driver, brings the flops within 83.7 ps (433.8 to 517.5 ps at SS with
placement parasitics, 151.9 ps before) and the clock report's measure from 192.8 to 129.8 ps,
for about the same hold repair. The limit still cannot be met in this plan: the banks' 60 ps
lead, the spread of the partition view's internal latency (204.5 to 263.5 ps) and 5% OCV below
the common trunk each count in the report's pairs. The flow does not take the trial yet, since
it rebuilds the top from its tree stage.

Floorplan
---------

The partition is a rectangle at 54% utilization, routed on M1 to M6 with its power pins on M6.
Its pins sit on the north edge, centred. The two window buffers are placed by the pins, and the
weight store on the east side with its pins (all on its west edge) facing the MAC array.

The top has a horizontal spine across the middle of the die, 84 um tall, holding the eight banks
as four pairs with their pins facing outward. Bank pair ``k`` holds banks ``(k + 1) mod 4`` and
``(k + 1) mod 4 + 4`` and is placed ``k``-th from the west, next to link lane ``k``. 12 um logic
channels separate the pairs and the spine's ends, and a gap of about 6 um, which the partition
width leaves, separates the two banks of a pair. ``u_scorer0`` and ``u_scorer1`` sit below the spine
(R0) and ``u_scorer2`` and ``u_scorer3`` above it (MX), so every partition's pin edge faces the
spine across a 12 um channel, and a 12 um channel separates the two partitions of each row.

The top's own logic turned out about four times the plan's 15,000 cells, so 12 um strips run
along all four die edges as well. No gap is wider than 12 um. The outline is the sum of its parts:
the width is 12 + 90.88 + 12 + 90.88 + 12 um (strips, two partitions and the channel between them)
and the height 12 + 96.12 + 12 + 84 + 12 + 96.12 + 12 um, rounded down to whole sites and rows,
which gives a die of 222.0 x 328.3 um. The channels hold 20,961 um2 of rows, of which placement
uses 58% after repair.

The link pins are on the west edge, the halo pins on the east edge, and the TOB, AHB, test,
clock and reset pins on the south edge. Top signals use M1 to M7, with M7 only north to
south over the partitions. M8 and M9 carry power.

Cell budget
~~~~~~~~~~~

The requirements give about 99,000 cells in all. The plan gave the top's own logic about 15,000
cells, which left out the write queues, the middle-sum arrays, the gather engines' tower stores
and the port registers. The first synthesis of the full RTL gave the top about 66,000 cells
(66,275 at the second pass, buffers and ties aside), and the sign-off size limit of the top is
set to that measure with twice it as the ceiling, 132,000 cells. With the partition's 17,310
synthesized cells four times over, the design holds about 135,000 synthesized cells, and about
187,000 after layout (95,679 at the top's second route, 22,718 in each routed partition).

East-west track budget
~~~~~~~~~~~~~~~~~~~~~~

Over a bank only M6 runs east to west (M5 and M7 are vertical and the banks block M1 to M4). At
a pitch of 64 nm the 84 um spine has 1,312 M6 tracks, about 800 of them usable after the power
straps and a 70% routing limit. The nets that cross the middle bank column, between pairs 1 and 2:

=============================================  ====
nets                                           bits
=============================================  ====
halo transmitter output, west to east          206
halo towers to the western banks' queues       252
middle sums to the seed finder                 48
read words of pairs 0 and 1 to the crossbar    0 (they end in the middle channel)
control, counters and engine requests          about 60
total, against about 800                       about 570
=============================================  ====

Halo input towers also run in the horizontal channels beside the spine, on M2, M4 and M6.

Power
-----

Estimated power at the typical corner for the sustained workload:

======================  ===================================  ===========
rail                    load                                 estimate
======================  ===================================  ===========
VDD_AO                  eight banks at 3.0 mW                24 mW
VDD_AO                  top logic and clock                  about 20 mW
VDD_SC, each partition  logic and clock                      about 12 mW
VDD_SC, each partition  weight store 2.0, buffers 2 x 0.5    3 mW
======================  ===================================  ===========

The memory figures are the requirements' estimates. Bumps form a 50 um array on M9. Each bump
is VDD_AO, VDD_SC or VSS: VDD_SC and VSS alternate over the partitions, and VDD_AO and VSS over
the spine and the strips. Each grid feeds only its own domain, and VSS is shared and joined in
metal. A bump's pad is taken as a 16 um square, which lands on every M9 strap of its net under
it, and the M8 and M9 straps are 2 um wide, the widest that the rules allow.

IR drop budget
~~~~~~~~~~~~~~

The requirements allow 3% of static drop at 1.25 times the peak workload, which is 2.4% at the
workload's power. The drops of the two levels add for VDD_SC and for VSS, since both pass
through the top's grid and then the partition's.

======  ==========================  ==========================  ===========
rail    top, at the partition pins  partition, its own grid     sum
======  ==========================  ==========================  ===========
VDD_AO  2.4% (top only)             none                        2.4%
VDD_SC  2.0%                        0.4%                        2.4%
VSS     2.0%, with both domains'    0.4%                        2.4%
        current
======  ==========================  ==========================  ===========

The sign-off limit of each level holds every rail to its level's own figure (2.4% at the top,
0.4% in the partition). The IR budget script reads the drop maps of both levels. It holds
VDD_SC and VSS at the partition pins to 2.0%, and their sum with each partition's own worst drop
to 2.4%.

RTL freeze
----------

The RTL is frozen at commit ``0d35a67``: the files under ``rtl/`` as that commit left them. The
runs of the first full pass call for no functional change, and the review table's cases all
stand on that RTL. From the freeze on, an RTL change needs a reason from a timing or sign-off
report, a review finding or a failing test, and its commit message gives it; the top bench's
coverage runs in CI at both levels. The die areas at the freeze are sign-off goals: 8,736 um2
for the partition (the 54% outline, 90.880 x 96.120 um) and 72,903 um2 for the top (222.048 x
328.320 um, built from the parts and 12 um channels).

Since the freeze, the RTL has changed only where a report called for it, without changing what
any port sees in any cycle:

* The seed queue's age check is a register, loaded from the next head and ``newest_xing_next``,
  and the emitter's last-seed test reads each row of the mask alone. The top's placement of
  ``r13``, timed again in ``func`` (``r17``), had ``newest_xing`` through the age check to the
  banks' read addresses at -68 ps, and the emitter's priority chain to ``emit_xing_q`` at -54 ps.
* Each bank registers its own link and halo write enables beside its write queue, one cycle
  ahead of the beat, from the receivers' next beat count. The second pass's sign-off timing had
  one beat-count register driving the entry selects of all eight queues (3,024 loads across the
  spine) at -155 ps.
* The seed finder makes a chosen row's threshold test and its comparisons from registers, into
  which it fetches the row's grid rows and ``SEED_THR`` the cycle before (section Seed finder),
  and the gather engines' queue of second halves is one register vector rather than an array.
  The fourth pass's sign-off timing (``r25``) had ``seed_thr`` through its buffer tree and a
  12-bit comparator to the seed masks at -113.3 ps on 428 endpoints, and sign-off's RTL check
  could not match the array's 528 registers to the netlist. Only the cycle in which a ``SEED_THR`` write takes effect moves.

Two changes after the freeze alter what the ports see, both for the latency limit:

* The seed finder decides each tower as soon as its own 3 x 3 window has arrived, choosing one
  region row a cycle (section Seed finder), where it had waited for the window's grid rows to be
  complete on both streams and then four cycles more. The latency run's cases with a late stream
  had a lone seed's TOB leave up to 118 cycles after its last window tower. The change moves the
  cycle in which a TOB leaves, the dispatch order of the seeds of one crossing, and the windows
  to which a ``SEED_THR`` write applies.
* A read may go ahead of its bank's write queue (section Write distributor), where it had waited
  until the queue was empty. With both streams at full rate a window's reads had waited out a
  whole crossing of tower writes, and a lone seed at ``eta`` 0 or 7 took up to 113 cycles. The
  change moves the cycle in which a TOB leaves, and under load which engine's read a bank grants
  first.

One change after the freeze alters the architecture of the gather and the partition's window
buffer. The third pass's detailed route (``r21``) left 6,742 of its 7,259 markers over the
partitions, from nets that the band around the spine could not hold, and the gather engines'
tower stores (about 2,900 flops with their 18-way word selection) stood in that band. Each
engine now sends a window's words in the order in which its towers return, each with its number
in bits ``[44:40]``, and the partition writes each word at that address and counts 18 words to a
full buffer (sections Gather scheduler, Window packing and Window buffers). The engines keep only
a queue of six second halves, and the top bench passes on the changed RTL at both levels. The
partition's ports keep their names and widths, and bits ``[44:40]`` of ``win_data``, tied low before,
now carry the word number. The partition is therefore hardened and signed off again, and the top
is laid out again on its new views. The change was read for faults against this specification,
with concrete cases, by a reviewer who had no part in it (Design review, section Review of the
out-of-order window words), and the room test became a register after that reading. The same
change resets the engines' bank selects, since the
four-state isolation simulation of the third pass's netlist found an unknown there.

One change alters the ports: the top's scan ports grow from 24 to 41 bits, for 24 core chains
instead of seven (section Test). It changes no mission-mode behaviour, since scan outputs are
tied low in the RTL and the chains are stitched in the layout.

The top's timing is not closed at the freeze. After the changes above, its placement (``r17``)
misses by at most 41.6 ps in ``func`` at SS, on the partitions' scan outputs through their clamps,
the halo transmitter's FIFO writes and the banks' read addresses. The routed top's misses are
listed in the sign-off configuration's open items, and a change for them would cite the report
that shows it.
