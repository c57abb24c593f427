.. ============================================================================
.. interface.rst : rodeo-rfc ports and registers
.. ============================================================================

=========================
rodeo-rfc interface
=========================

1 Ports
=======

The ports of ``rodeo_rfc`` are listed in the following table. Complex values
are packed with the real part in the low half. Every input and output is
registered at the pins except the clocks, resets and scan inputs.

===================  =====  =====  ========  ====================================================
Port                 Dir    Width  Clock     Description
===================  =====  =====  ========  ====================================================
``clk``              in     1                core clock
``rst_n``            in     1                core reset, active low
``pclk``             in     1                APB clock
``presetn``          in     1                APB reset, active low
``fft_tvalid``       in     1      clk       tone valid
``fft_tdata``        in     84     clk       ``y0`` in 27:0, ``y1`` in 55:28, ``y2`` in 83:56;
                                             each re in 13:0 and im in 27:14 of its field
``fft_tuser``        in     14     clk       tone index
``fft_tready``       out    1      clk       low from core reset until the memory sweep ends
``feq_tvalid``       out    1      clk       output tone valid (no TREADY)
``feq_tdata``        out    32     clk       ``z``, re in 15:0, im in 31:16
``feq_tuser``        out    14     clk       tone index
``dec_tvalid``       in     1      clk       decision valid
``dec_tdata``        in     24     clk       ``d``, re in 11:0, im in 23:12
``dec_tuser``        in     14     clk       tone index of the decision
``dec_tready``       out    1      clk       low only while the core is in reset
``apb_paddr``        in     12     pclk      byte address; bits 1:0 are ignored
``apb_psel``         in     1      pclk
``apb_penable``      in     1      pclk
``apb_pwrite``       in     1      pclk
``apb_pwdata``       in     32     pclk
``apb_prdata``       out    32     pclk      0 outside a read's last access cycle
``apb_pready``       out    1      pclk
``apb_pslverr``      out    1      pclk
``scan_en``          in     1                shift enable, 0 in functional mode
``scan_mode``        in     1                test mode, 0 in functional mode
``scan_in``          in     16               chain inputs
``scan_out``         out    16               chain outputs; chain 15 is the ``pclk`` domain
===================  =====  =====  ========  ====================================================

``fft_tready`` and ``dec_tready`` are registered. ``fft_tready`` rises in the
cycle after the last sweep write. A tone offered in the first cycle with
``fft_tready = 1`` is accepted.

2 APB transfers
===============

The bridge is an APB4 slave without ``PPROT`` and ``PSTRB``. A transfer takes
the usual setup and access phases and ends in the first access cycle with
``apb_pready = 1``. A transfer that ends with ``apb_pslverr = 1`` reads 0.

- Registers kept in the ``pclk`` domain (the channel staging words) end in
  the first access cycle, and a read returns the words as they are staged.
  A write made while a request abandoned by an APB reset is still open in
  the crossing waits until the core has answered that request, so an open
  channel write never takes a mix of old and new words.
- Registers kept in the core domain end after a request and acknowledge
  crossing. A register read ends in its fourth access cycle, four ``pclk``
  edges after the edge that samples the setup phase. A write of ``CTRL``,
  ``STATUS`` or a counter ends likewise, and a write of ``WT_CMD`` or
  ``CH_CMD`` once its memory access is done, in its fifth access cycle at
  the earliest. The core has done the access when the transfer ends.
- An address outside the map ends in the first access cycle with
  ``apb_pslverr = 1``. A write there changes nothing, and a read returns 0.
- While the core is in reset or sweeping, every transfer ends with
  ``apb_pslverr = 1`` and changes nothing, a transfer already waiting for the
  core included. A transfer that the core answered just before its reset
  can instead end with that answer, which is then complete: a read returns
  the value with ``apb_pslverr = 0``, and a channel read-back loads all three
  staging words. The first transfer whose setup phase comes after the core
  ready level has crossed back is served normally. The level crosses within
  three ``pclk`` edges, so a transfer whose setup phase is sampled three
  ``pclk`` edges or more after ``fft_tready`` rises is served.
- An APB reset in the middle of a transfer abandons it. The core completes an
  access that it has already received, and the bridge ignores its
  acknowledge, so an abandoned channel read leaves the staging words
  unchanged. A setup phase sampled while the bridge is in reset has no
  effect, so the first transfer after the reset is served normally.

3 Register map
==============

The registers are listed in the following table. Reset values are those after
a core reset. Counters are 16-bit and stop at 65,535. A write of any value
clears a counter, but an increment in the cycle of the write is kept
(section 4).

=======  ===============  ======  ==========  ====================================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  ====================================================
0x000    ``ID``           RO      0x52464331  block identifier
0x004    ``CONFIG``       RO      LANES       1:0 ``LANES``; other bits read 0
0x008    ``CTRL``         RW      0           0 ``ADAPT_EN``, 6:4 ``FORGET``, 31:16 ``LOAD``;
                                              other bits read 0. A read returns the shadow.
0x00C    ``STATUS``       RO/W1C  0           0 ``READY`` (RO, reads 1), 1 ``CORE_RESET``,
                                              2 ``MISSING``, 3 ``DROPPED``, 4 ``PIVOT``,
                                              5 ``STALE``, 6 ``OVERRUN``; sticky, write 1 to clear
0x010    ``MISSING_CNT``  RO/WC   0           15:0 entries retired as missing
0x014    ``DROPPED_CNT``  RO/WC   0           15:0 decisions dropped
0x018    ``PIVOT_CNT``    RO/WC   0           15:0 solves skipped on a pivot
0x01C    ``STALE_CNT``    RO/WC   0           15:0 stale weight reads
0x020    ``OVERRUN_CNT``  RO/WC   0           15:0 group sums dropped by the merge or the queue
0x040    ``CH_DATA0``     RW      none        ``h0`` staged for a write, or read back
0x044    ``CH_DATA1``     RW      none        ``h1``
0x048    ``CH_DATA2``     RW      none        ``h2``
0x04C    ``CH_CMD``       WO      none        8:0 group, 31 read (1) or write (0); other
                                              bits are ignored
0x060    ``WT_CMD``       WO      none        8:0 group; reads the group's weight word;
                                              other bits are ignored
0x064    ``WT_DATA0``     RO      0           ``m0``
0x068    ``WT_DATA1``     RO      0           ``m1``
0x06C    ``WT_DATA2``     RO      0           ``m2``
0x070    ``WT_DATA3``     RO      0           4:0 ``E``, 6:5 tag
=======  ===============  ======  ==========  ====================================================

``CORE_RESET`` is set at the end of every memory sweep, the one after the
first reset included, and tells firmware that the channel vectors must be
written again. The other sticky bits are set at every event that their
counter counts, also when the counter stands at its limit. A bit that is set
and written with 1 in the same cycle stays set. Writes to read-only registers
are ignored, and reads of ``CH_CMD`` and ``WT_CMD`` return 0, both with
``apb_pslverr = 0``.

The channel staging words are kept in the ``pclk`` domain and have no reset.
A write of ``CH_CMD`` with bit 31 = 0 copies the three staged words into the
channel memory of the group, as one transfer, and ends when the memory holds
the new vector. A write with bit 31 = 1 reads the group's vector into the
three staging words, and ends when they hold it. ``WT_CMD`` reads the weight
word of the group into ``WT_DATA0`` to ``WT_DATA3``, which are kept in the
core domain.

4 Requests that meet
====================

The outcome of each pair of requests that can meet on one address or
resource is given in the following table.

=================================================  ================================================================
Requests                                           Outcome
=================================================  ================================================================
Weight unit read and lane write, same bank         The read is served. The write waits in the holding register
                                                   beside the macro for the first cycle in which the weight
                                                   unit does not read the bank, which is the next cycle in
                                                   traffic that keeps to section 3 of the specification. The
                                                   tones of the group use the set read.
Firmware weight read and lane write, same group    Order is free: ``WT_DATA`` holds the old or the new word,
                                                   never a mix.
Firmware weight read during traffic                The tone path's weight register is not touched.
Channel write and residual read, same group        Defined when the write ends in the group's idle window, from
                                                   its solve (at most 4,608 cycles after the retire of the last
                                                   entry of its previous run, its decision or its time-out) to
                                                   its next tone: the next run uses the new vector. Free within
                                                   the busy window, old or new vector, never a mix.
Channel write and lane read, same group            As above.
``CTRL`` write and a symbol's first tone           Defined when the tone is accepted before the access starts or
                                                   after it ends. Free during the access.
``CTRL`` write and a merge or solve                The merge uses the setting of its own symbol (section 6 of the
                                                   specification), never the shadow. A solve uses ``LOAD`` of the
                                                   group's last merge before the lane read its covariance.
APB access during a core reset or sweep            Ends with ``apb_pslverr = 1``; nothing changes.
Decisions during the sweep                         Discarded, not counted.
Counter write and an increment, same cycle         The counter holds that cycle's increment instead of 0: 1, or
                                                   for ``PIVOT_CNT`` the number of lanes that skipped a solve.
                                                   The event stays counted, as it stays flagged in ``STATUS``.
=================================================  ================================================================
