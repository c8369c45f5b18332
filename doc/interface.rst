=====================================
Chalcedony-MCRS interface
=====================================

This is what is seen at the ports of ``mcrs_top`` and ``mcrs_port`` and in the registers. Every
functional port of both levels is registered at the edge of its level.

Top-level ports
===============

Decoder channel ``i = 2p + c`` is channel ``c`` of port ``p``. Egress lane ``j = 2k + l`` is lane
``l`` of stream ``k``. Bit fields of a bus are packed, channel or lane 0 in the low bits.

=========================  =====  ===========  ======  ==============================================
port                       dir    width        clock   description
=========================  =====  ===========  ======  ==============================================
``clk``                    in     1            --      core clock, 1.0625 GHz
``axi_clk``                in     1            --      AXI clock, ``clk`` divided by two
``rst_n``                  in     1            async   core reset, active low
``axi_rst_n``              in     1            async   AXI reset, active low
``dec_valid``              in     16           clk     a block on channel ``i``
``dec_block``              in     16 x 66      clk     the block, bits ``66i+65:66i``
``dec_burst_start``        in     16           clk     first block of a burst
``dec_uncorrectable``      in     16           clk     the decoder could not correct the block
``mpcp_time``              in     32           clk     MPCP time base, EQ
``mpcp_grant_valid``       in     1            clk     a grant write this cycle
``mpcp_grant_port``        in     3            clk     port of the grant
``mpcp_grant_channel``     in     1            clk     channel of the grant
``mpcp_grant_llid``        in     16           clk     LLID of the grant
``mpcp_grant_start``       in     32           clk     start, EQ
``mpcp_grant_length``      in     16           clk     length, EQ of line time
``eg_valid``               out    8            clk     lane ``j`` holds a block
``eg_block``               out    8 x 66       clk     the block
``eg_llid``                out    8 x 16       clk     LLID of the block's envelope
``eg_port``                out    8 x 3        clk     source port of the block
``eg_first``               out    8            clk     first block of an envelope
``eg_last``                out    8            clk     last block of an envelope
``eg_error``               out    8            clk     uncorrectable block or filler
``eg_ready``               in     4            clk     stream ``k`` accepts its lanes this cycle
``s_axi_awvalid``          in     1            axi     write address valid
``s_axi_awready``          out    1            axi     write address ready
``s_axi_awaddr``           in     16           axi     byte address
``s_axi_wvalid``           in     1            axi     write data valid
``s_axi_wready``           out    1            axi     write data ready
``s_axi_wdata``            in     32           axi     write data
``s_axi_wstrb``            in     4            axi     byte strobes
``s_axi_bvalid``           out    1            axi     write response valid
``s_axi_bready``           in     1            axi     write response ready
``s_axi_bresp``            out    2            axi     write response
``s_axi_arvalid``          in     1            axi     read address valid
``s_axi_arready``          out    1            axi     read address ready
``s_axi_araddr``           in     16           axi     byte address
``s_axi_rvalid``           out    1            axi     read data valid
``s_axi_rready``           in     1            axi     read data ready
``s_axi_rdata``            out    32           axi     read data
``s_axi_rresp``            out    2            axi     read response
``scan_en``                in     1            --      scan shift enable
``scan_in``                in     36           --      scan chain inputs
``scan_out``               out    36           --      scan chain outputs
=========================  =====  ===========  ======  ==============================================

Decoder channels
----------------

A channel carries at most one block per cycle, and there is no back-pressure. With both channels of
a port at the full decoded rate (0.3125 blocks per cycle each), the default ``WINDOW``, every header
anywhere inside its window on either channel, and egress held back neither by the partner port's
envelopes nor by ``eg_ready``, the port carries every envelope whole within these bounds:

* an envelope is at most 480 blocks long while the two receive delays (``RX_DELAY``) are equal and
  the other channel's envelopes are at least 34 blocks long, and at most 460 blocks long when the
  other channel's envelopes are 32 blocks long,
* the receive delays of the two channels differ by at most 500 EQ while the envelopes of both
  channels are 32 blocks long.

For other lengths, the two limits derived in the specification (Buffer halves) apply: the buffer
half and the 16 descriptors of the port. Past the bounds, a block that finds its channel's buffer
half full closes its envelope (counted in ``CLOSED``), and a header that finds no free descriptor is
dropped whole (counted in ``NO_ENTRY``). The order of the envelopes that remain is kept.

Egress handshake
----------------

A lane's block moves when its ``eg_valid`` and its stream's ``eg_ready`` are both high at a rising
edge of ``clk``. Lane 1 is valid only with lane 0, and its block follows lane 0's. Once valid, a lane
holds its outputs until it moves. ``eg_valid`` never depends on ``eg_ready`` in the same cycle. The
blocks of one envelope leave on one stream in order, from ``eg_first`` to ``eg_last``, with no other
block between them on that stream. Both lanes of one cycle belong to one envelope.

Partition ports
===============

=========================  =====  ======  ==============================================
port                       dir    width   description
=========================  =====  ======  ==============================================
``clk``                    in     1       core clock
``rst_n``                  in     1       synchronous reset from the spine, active low
``dec_valid``              in     2       as at the top, channel ``c``
``dec_block``              in     132     as at the top
``dec_burst_start``        in     2       as at the top
``dec_uncorrectable``      in     2       as at the top
``time_base``              in     32      time base, the same value in every port each cycle
``grant_valid``            in     1       a grant write for this port
``grant_channel``          in     1       channel of the grant
``grant_llid``             in     16      LLID
``grant_start``            in     32      start, EQ
``grant_length``           in     16      length, EQ
``eg_valid``               out    2       lane holds a block
``eg_block``               out    132     blocks, lane 0 in the low bits
``eg_llid``                out    16      LLID of both lanes
``eg_first``               out    1       lane 0 is the first block of its envelope
``eg_last``                out    2       lane is the last block of its envelope
``eg_error``               out    2       lane is uncorrectable or a filler
``eg_complete``            out    1       the envelope being sent is complete in the buffer
``eg_credit``              in     1       one receive-FIFO entry freed at the merge
``reg_valid``              in     1       a register access for this port
``reg_write``              in     1       write when high, read when low
``reg_addr``               in     6       word offset, byte address bits 7:2
``reg_wdata``              in     32      write data
``reg_strb``               in     4       byte strobes of a write
``reg_ack``                out    1       response to an access
``reg_rdata``              out    32      read data, zero for a write
``scan_en``                in     1       scan shift enable
``scan_in``                in     4       scan chain inputs
``scan_out``               out    4       scan chain outputs
=========================  =====  ======  ==============================================

A partition transfer on ``eg_*`` is one cycle with ``eg_valid[0]`` high. The partition sends a
transfer only while it holds a credit. It holds 6 credits after reset, one for each entry of its
receive FIFO at the merge, and gains one for each cycle of ``eg_credit``.

``eg_complete`` is a level that is valid in every cycle. It is registered with the transfers, so it
describes egress at the point where the transfer beside it was issued. It refers to the envelope
that egress is sending, from its release to its last transfer, and is high when every block of
that envelope is in the buffer or the envelope is closed. Once high, it stays high up to and
including the envelope's last transfer. While egress has no envelope, from the last transfer of
one envelope until the next release, ``eg_complete`` is low, and it is low in reset. A consumer may
therefore rely on the following:

* in a cycle with a transfer, ``eg_complete`` tells whether that transfer's envelope is complete,
* in a cycle without one, it tells the same of the envelope still being sent, or is low if there
  is none,
* it is low in the cycle after every last transfer.

The merge acts on ``eg_complete`` only while its receive FIFO holds part of an envelope without
that envelope's last transfer. Its value between envelopes therefore has no effect at the top's
pins, and the top-level testbench cannot observe it.

The register bus carries one access at a time. The partition answers each access with exactly one
cycle of ``reg_ack``, two cycles after the access is at its pins. The next access may be at the
pins from the cycle of the previous access's ``reg_ack`` on.

Register map
============

Addresses are byte addresses on 32-bit words. ``0x0000`` to ``0x00FF`` are the top's registers, and
port ``p`` has ``0x1000 + 0x100 p`` to ``0x10FF + 0x100 p``. Any other address, or an offset that
is not listed, answers DECERR, reads as zero and ignores writes. Address bits 1:0 are ignored, so an
access goes to the word that holds the addressed byte, with the byte strobes as given. Byte strobes
are honoured on writes to RW registers. RC registers clear on read. Every counter saturates at 0xFFFF.

Top registers
-------------

=======  ===========  ====  ==========  ==============================================================
offset   name         type  reset       description
=======  ===========  ====  ==========  ==============================================================
0x00     ``ID``       RO    0x4D435253  design identifier
0x04     ``SCRATCH``  RW    0x00000000  no function
0x08     ``STATUS``   RO    0x00000001  bit 0: the core side is out of reset, 1 in every OKAY answer
=======  ===========  ====  ==========  ==============================================================

Port registers
--------------

Counters of channel 0 are in bits 15:0 and of channel 1 in bits 31:16.

=======  ==================  ====  ==========  ====================================================================
offset   name                type  reset       description
=======  ==================  ====  ==========  ====================================================================
0x00     ``WINDOW``          RW    0x00000010  bits 15:0, arrival window in EQ. Bits 31:16
                                               read as zero and ignore writes
0x04     ``RX_DELAY``        RW    0x00000000  receive delay in EQ, channel 0 and channel 1
0x08     ``HDR_ERRORS``      RC    0           headers dropped: CRC, zero length or uncorrectable
0x0C     ``NO_GRANT``        RC    0           headers that matched no grant
0x10     ``NO_ENTRY``        RC    0           envelopes dropped for want of a descriptor
0x14     ``GRANTS_MISSED``   RC    0           grants retired with no header, skipped ones too
0x18     ``GRANTS_DROPPED``  RC    0           grant writes dropped: full, late, out of order or beyond the horizon
0x1C     ``CLOSED``          RC    0           envelopes closed before their last block
0x20     ``ACCEPTED``        RC    0           envelopes that took a descriptor (one counted in
                                               ``NO_ENTRY`` is not counted here)
0x24     ``LEVEL``           RO    0           bits 7:0 and 15:8: grants queued per channel;
                                               bits 20:16: descriptors in use
=======  ==================  ====  ==========  ====================================================================

Where requests meet
===================

* A counter read in the cycle it counts returns the old value, and the counter then holds that
  cycle's count.
* ``CLOSED`` counts accepted envelopes only. A burst-start inside an envelope whose header was
  dropped closes nothing that is counted.
* ``WINDOW`` and ``RX_DELAY`` are written only while the port holds no grant and no envelope. A
  write applies to headers that leave the port's input register two or more cycles after it.
  Writes to RC and RO registers are ignored.
* An AXI write and read that arrive in the same AXI cycle: the write is done first, so the read
  returns the written value.
* Two channels writing one bank cannot happen, because each channel owns its banks. A write and an
  egress read of one bank in one cycle: the write wins and the read waits a cycle.
* A grant write and a header comparison on one table row in one cycle: the new grant is bypassed
  into the prefetch registers, so the header sees it.
* Grants for one channel written in two consecutive cycles are both kept, in order.

Responses
=========

=========  ========================================================================
response   when
=========  ========================================================================
OKAY       a listed register
SLVERR     a transfer outstanding when the core side entered reset, read data zero
DECERR     any other address
=========  ========================================================================

A write that ends with SLVERR has no effect.
