r05: the top's logic against its channels
=========================================

The first top floorplan had the plan's channels only: five 12 um channels across the spine, one
on each side of it, the south strip and one between the partitions of each row, about
14,000 um2 in all. The top synthesized to 56,859 cells with 14,024 flops, against the plan's
15,000 cells. Global placement filled the channels to 88%, ``repair_design`` added 8,915
buffers, and detailed placement failed::

    [ERROR DPL-0036] Detailed placement failed.

A timing run on the globally placed database (placement parasitics) gave WNS -865 ps. The worst
groups were the middle-sum array writes (1,301 of the first 2,000 endpoints, the ownership
compare and beat decode in the write cycle), the seed queue's read pointer decoded into every
entry write, and the synchronized reset reaching thousands of flops across the die.

Fixes:

* RTL: the sum-array write is registered a cycle before the array, the seed queue has a head
  register, and every unit resets from a local copy of the synchronized reset.
* Floorplan: 12 um strips along all four die edges. The die grew to 222.0 x 328.3 um and the
  rows in the channels to 20,961 um2, with no gap over 12 um.

====================  =============  =============  ============
figure                first          after RTL fix  after repair
====================  =============  =============  ============
synthesized cells     56,859         66,283         66,283
channel rows (um2)    about 14,000   20,961         20,961
detailed placement    failed         legal          legal
WNS at SS, func (ps)  -865 (global)  -207.9         -104.3
TNS at SS, func (ns)  -5,578         -82.1          -2.18
====================  =============  =============  ============

The cell count after the RTL fix includes the gather's tower stores (b02). The remaining worst
paths run from ``newest_xing`` into the banks' read addresses (-104 ps) and from the finder's
emitter (-55 ps). The seven core scan chains hold about 2,300 flops each against the plan's 600,
since the top has 16,221 flops. The top size ceiling of 45,000 synthesized cells is missed.
