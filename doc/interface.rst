Gwydir-EFEX interface
=====================

This is what is seen at the ports and registers of ``efex_top`` and of the scorer partition
``efex_scorer``. The formats and rules that it refers to are given in the specification
(``doc/specification.rst``).

Top-level ports
---------------

All ports of ``efex_top`` are active high unless the name ends in ``_n``.

=======================  =====  =====  =======  ===========================================================
port                     dir    width  clock    meaning
=======================  =====  =====  =======  ===========================================================
``clk``                  in     1               core clock, 0.941 ns
``rst_n``                in     1               core reset, asynchronous assert, at least 20 ``clk`` cycles
``fab_clk``              in     1               fabric clock, 4.0 ns, asynchronous to ``clk``
``fab_rst_n``            in     1               fabric reset, asynchronous assert, at least 4 ``fab_clk`` cycles
``link_valid``           in     1      clk      link beat present
``link_first``           in     1      clk      first beat of a crossing
``link_bcid``            in     4      clk      crossing number modulo 16
``link_data``            in     400    clk      four towers, lane ``k`` in bits ``[100k+99:100k]``
``halo_in_valid``        in     1      clk      halo beat present
``halo_in_first``        in     1      clk      first beat of a crossing
``halo_in_bcid``         in     4      clk      crossing number modulo 16
``halo_in_data``         in     200    clk      two halo towers
``halo_out_valid``       out    1      clk      edge-tower beat present
``halo_out_first``       out    1      clk      first beat of a crossing
``halo_out_bcid``        out    4      clk      crossing number modulo 16
``halo_out_data``        out    200    clk      two edge towers
``tob_valid``            out    1      clk      TOB present, one cycle per TOB
``tob_data``             out    64     clk      TOB
``ahb_hsel``             in     1      fab_clk  AHB-Lite slave select
``ahb_haddr``            in     16     fab_clk  byte address
``ahb_htrans``           in     2      fab_clk  transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``           in     1      fab_clk  write
``ahb_hsize``            in     3      fab_clk  must be 2 (32 bits)
``ahb_hburst``           in     3      fab_clk  not used by the slave
``ahb_hprot``            in     4      fab_clk  not used by the slave
``ahb_hmastlock``        in     1      fab_clk  not used by the slave
``ahb_hwdata``           in     32     fab_clk  write data
``ahb_hready``           in     1      fab_clk  previous transfer complete
``ahb_hreadyout``        out    1      fab_clk  this slave's transfer complete (registered)
``ahb_hrdata``           out    32     fab_clk  read data (registered)
``ahb_hresp``            out    1      fab_clk  ERROR (registered)
``scan_en``              in     1      clk      scan shift enable, 0 in mission mode
``test_mode``            in     1               opens the isolation clamps for scan, 0 in mission mode
``scan_in``              in     41     clk      scan chain inputs (chain 24 on ``fab_clk``)
``scan_out``             out    41     clk      scan chain outputs (chain 24 on ``fab_clk``)
=======================  =====  =====  =======  ===========================================================

The link, halo and TOB ports are registered next to their pins. ``tob_data`` is zero while
``tob_valid`` is low, ``halo_out_first``, ``halo_out_bcid`` and ``halo_out_data`` are zero while
``halo_out_valid`` is low, and ``ahb_hrdata`` is zero except in the cycle that completes a read. The AHB outputs are registered.
The AHB inputs reach the slave's response logic directly, because ``ahb_hreadyout`` and ``ahb_hresp``
in a data phase follow from the address phase sampled at the same edge. The three AHB inputs
that the slave does not use are accepted for a full AHB-Lite interface.

Scorer partition ports
----------------------

Every output of ``efex_scorer`` comes from a register and is clamped to zero in the top. Every
input is driven from a register in the top and registered again at the partition's pins, except
``scan_en`` and ``test_mode``. The scores are zero while ``res_valid`` is low. Because ``flush`` is
registered at the pins, the partition empties one cycle after ``iso_k`` rises, and its clamps cover
that cycle. ``flush`` may be high for any number of cycles. A window word may come in any cycle in
which ``flush`` is low at the pins, and a weight lane in every cycle.

================  =====  =====  ===========================================================
port              dir    width  meaning
================  =====  =====  ===========================================================
``clk``           in     1      core clock
``rst_n``         in     1      synchronous reset, low while the core or ``PART_RST[k]`` (under ``ISO_EN``) is in reset
``flush``         in     1      isolation copy ``iso_k``: holds the scoring logic empty
``win_valid``     in     1      window word present
``win_data``      in     46     window word with its number in ``[44:40]``, 18 per window in any order
``wt_valid``      in     1      weight lane write
``wt_addr``       in     9      ``{word[5:0], lane[2:0]}``
``wt_data``       in     32     weight lane
``res_valid``     out    1      result present, one cycle per window, in window order
``res_score0``    out    8      score of layer-3 neuron 0
``res_score1``    out    8      score of layer-3 neuron 1
``buf_release``   out    1      a window buffer became free (layer 1 read its last word)
``scan_en``       in     1      scan shift enable
``test_mode``     in     1      test mode
``scan_in``       in     4      scan chain inputs
``scan_out``      out    4      scan chain outputs
================  =====  =====  ===========================================================

The top gives partition ``k`` the scan ports ``scan_in[25+4k+3:25+4k]`` and ``scan_out[25+4k+3:25+4k]``.

AHB-Lite slave
--------------

The slave accepts a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high at a
rising edge of ``fab_clk``. IDLE and BUSY transfers get a zero-wait OKAY. Every register access
goes to the core domain through the handshake and takes three to five wait states of
``fab_clk``. The first transfer after a fabric reset waits until the slave's synchronizers have
settled, and still completes in three to five wait states. The slave answers with the two-cycle ERROR response, and performs nothing, when

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
* the address is not mapped, or a read targets the weight window,
* the core domain is in reset,
* a weight write arrives while ``ISO_EN`` is 0 or the partition is in reset.

The first three ERROR cases answer without wait states. A refused weight write answers after the
handshake, in three to five wait states.

A read returns the register's value at the cycle in which the core domain performs it.

Address map
-----------

================  =============  ====  ===========  ==========================================================================
address           register       type  reset        content
================  =============  ====  ===========  ==========================================================================
0x0000            ``CTRL``       RW    0x0000_0201  [0] ``ISO_EN``; [7:4] ``PART_RST[3:0]``; [9:8] ``SCALE_SHIFT``
0x0004            ``SEED_THR``   RW    0x0000_0010  [11:0] seed threshold on the middle sum
0x0008            ``STATUS``     RO    0x0000_000F  [3:0] ``iso_k`` copies; [4] write queue overflow (sticky until core reset)
0x0010            ``SEEDS``      RC    0            [15:0] seeds found, saturating
0x0014            ``DROP_FULL``  RC    0            [15:0] seeds dropped at a full seed queue, saturating
0x0018            ``DROP_RING``  RC    0            [15:0] seeds dropped for age or a mixed window, saturating
0x001C            ``TOBS``       RC    0            [15:0] TOBs sent, saturating
0x4000 + 0x800 k  weights k      WO    none         word ``w``, lane ``L`` at offset ``32 w + 4 L`` (``w`` 0-63, ``L`` 0-7)
================  =============  ====  ===========  ==========================================================================

RW bits not listed read as zero and are ignored on write. A write to ``STATUS`` completes with
OKAY and changes nothing. A write to an RC counter clears it, and a read leaves it unchanged. ``k`` is
0 to 3, so the weight windows are 0x4000 to 0x5FFF.

Where requests meet
-------------------

====================================================  ================================================================
case                                                  outcome
====================================================  ================================================================
a bank write and a read of one bank in one cycle      the write goes, the read waits for the next cycle with an empty write queue
link and halo writes to one bank in one cycle         both are queued, the link's first
two engines request one bank in one cycle             the engine next after the bank's last grant wins, the other waits
a weight write while that partition scores            ERROR, nothing written (``ISO_EN`` is 0)
any AHB access while the core domain is in reset      ERROR, nothing performed
an AHB access whose handshake is in flight when the
core domain enters reset                              ERROR
a fabric reset while a request is in flight           the core domain performs it only if it saw the request before it fell
``ISO_EN`` set while a window is in flight            the gather completes its reads, the partition is flushed, the seed leaves as an unscored TOB with its full ETs
``ISO_EN`` cleared while an unscored gather runs      that seed stays unscored, later seeds are scored
``PART_RST`` set while ``ISO_EN`` is 0                no effect until ``ISO_EN`` is set
a seed arrives at a full seed queue                   dropped and counted in ``DROP_FULL``, unless a seed leaves in the same cycle
a queued seed's crossing ages past the ring           dropped at the queue head (age 13 or more) and counted in ``DROP_RING``
crossing ``X + 16`` overwrites a window being read     the seed is marked mixed, its TOB is dropped and counted in ``DROP_RING``
two seeds found in one compare                        both are queued, in order of eta, one a cycle
a counter increments in the cycle that it is cleared  the clear wins and the count is 0
a CSR write and a partition result in one cycle       independent; a write of ``ISO_EN`` takes effect for ``iso_k`` one cycle later
====================================================  ================================================================
