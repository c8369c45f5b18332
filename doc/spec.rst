=========================================
Chalcedony-MCRS receive subsystem: specification
=========================================

Chalcedony-MCRS is the bonded upstream receive subsystem of an 8-port 50G-EPON OLT line card.
Each of its eight ports takes two 25G channels of decoded 66-bit blocks, keeps the envelopes that
match the channel's grants, and sends them on in start-position order so that a bonded link comes
back together. The design is one hardened partition, ``mcrs_port``, placed eight times, and a top
level, ``mcrs_top``, that holds the grant and time-base distributor, four egress streams and the
AXI4-Lite registers. It runs at 1.0625 GHz in ASAP7.

This document is the specification. Ports and registers are listed in the interface description
(Chalcedony-MCRS interface, in this folder); the findings of the plan review and the tests that
cover them are in the design review record.

Units and terms
===============

An envelope quantum (EQ) is 2.56 ns, the time of one 66-bit block on a 25.78125 GBd line. The
MPCP time base counts EQ. All positions, grant starts and deadlines are 32-bit EQ values, and every
comparison between two of them uses the sign of their 32-bit difference: ``a`` is at or above
``b`` when ``a - b`` (modulo 2^32) has its top bit clear. Every live position lies within 2^31 EQ
of the time base, so the comparison is exact across the wrap of the time base.

A core cycle is 941.18 ps, so one EQ is 2.72 cycles. Decoded blocks arrive at most once per cycle
per channel, and at the full decoded rate about 0.3125 per cycle (one every 3.2 cycles, or 1.18 EQ),
because LDPC parity takes line time.

Fixed design constants:

============================  =========  ===================================================
constant                      value      use
============================  =========  ===================================================
``MIN_LEAD``                  64 EQ      least time between a grant's write and its start
``GUARD``                     4 EQ       pipeline allowance in every time comparison
``TRACKER_DEPTH``             24         descriptors per port, shared by both channels
``GRANT_QUEUE``               128        grants per channel (one 128x64 grant table)
``HALF_BLOCKS``               512        buffer entries per channel
============================  =========  ===================================================

Block formats
=============

``dec_block[65:64]`` is the sync header: ``2'b01`` for a data block and ``2'b10`` for a control
block. ``dec_block[63:56]`` of a control block is its block type.

An envelope header is a control block of type ``8'hE1`` laid out as follows.

===========  ==========================================================
bits         field
===========  ==========================================================
65:64        sync header, ``2'b10``
63:56        block type, ``8'hE1``
55:40        LLID
39:24        length: the number of blocks that follow the header, 1 to 65535
23:8         reserved, sent as zero, covered by the CRC and otherwise ignored
7:0          CRC-8
===========  ==========================================================

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), starts from zero, and runs over
``dec_block[63:8]`` most significant bit first, with no final inversion. A header is good when its
CRC matches, its length is not zero, and ``dec_uncorrectable`` is low with it.

Every block behind a good header, whatever its sync header or type, belongs to the envelope until
its length runs out. Filler blocks that egress sends for missing data are all zeros with the
error flag set.

Port operation
==============

Input register
--------------

Every ``dec_*`` input is registered at the partition edge. There is no back-pressure to the
decoder. ``dec_valid`` qualifies the other three inputs of its channel.

Parser
------

Each channel has its own parser (``mcrs_parser``) with two states. In the hunt state it looks for
a good header and discards every other block. A good header opens an envelope of the given length
and passes on its LLID, its length and the cycle it arrived in. A header that is not good is
dropped and counted in ``HDR_ERRORS``, and the parser stays in the hunt state.

In the open state every block is a data block of the envelope. It is tagged with the envelope and
carries ``dec_uncorrectable`` as its error flag to egress. The block that brings the length to zero
is the last one, and the parser returns to hunt.

``dec_burst_start`` marks the first block of a burst. If an envelope is open, it is closed at once
(its missing blocks become fillers, and the close is counted in ``CLOSED``), and the block is then
parsed in the hunt state.

Grant table and grant checker
-----------------------------

Grants arrive from the distributor one per cycle at most, each with channel, LLID, start (EQ) and
length (EQ of line time, parity included). Each channel keeps its grants in start order in a
128-entry circular queue held in its 128x64 grant table (``mcrs_regfile_128x64``): LLID 16 bits,
start 32 bits, length 16 bits. A grant write is dropped and counted in ``GRANTS_DROPPED`` when

* the channel's queue holds 128 grants,
* its start is less than ``MIN_LEAD`` after the port's time base, or
* its start is below the start of the channel's last accepted grant, while that last grant is
  still valid. The last grant stops being valid when the time base passes its start, and after a
  reset. While it is not valid, the lead-time rule alone keeps the queue in order.

The checker (``mcrs_grant_check``) keeps the two oldest grants of each channel in prefetch
registers. A grant written to an empty or one-entry queue is bypassed into the prefetch registers
in the cycle it is written, so a table read never races the write of the same row.

A good header is stamped with ``T = time_base - rx_delay[c]``, the time base less the channel's
receive delay register. It is accepted against a prefetched grant ``g`` when the LLIDs are equal and
``g.start - window <= T <= g.start + window``, with ``window`` from the port's ``WINDOW`` register.
It is compared with the oldest grant first and then the next one. If it matches the next one, the
oldest grant is retired as skipped (counted in ``GRANTS_MISSED``). A matched grant is retired. A
header that matches neither is dropped and counted in ``NO_GRANT``.

An accepted envelope takes the grant's start as its position ``P`` and the deadline
``P + grant length + window + GUARD``, both in delay-corrected time. The oldest grant is retired as
missed when ``T`` passes its ``start + window + GUARD`` with no header, and counted in
``GRANTS_MISSED``.

Reorder buffer
--------------

The buffer (``mcrs_buffer``) has four banks of 256 entries of 68 bits, each bank two 256x34 SRAMs
(``mcrs_sram_256x34``) side by side. An entry holds the 66-bit block, its error flag and a spare
bit. Channel 0 owns banks 0 and 1 and channel 1 banks 2 and 3, so each channel has a circular half
of 512 entries, interleaved between its two banks by the address LSB.

Each channel's half is a FIFO in arrival order. Entries are taken as blocks are written and freed as
egress reads them, so an envelope holds only the blocks that have arrived and not left. A block
that finds its half full is not written. Its envelope is closed at that point (counted in
``CLOSED``), the rest of its blocks are discarded, and egress sends fillers in their place.

Each bank does one access per cycle. A write always wins, because the decoder cannot be stalled.
Egress reads two consecutive entries per cycle (one from each bank of a half) and loses a bank for
that cycle where a write takes it.

Tracker
-------

The tracker (``mcrs_tracker``) holds ``TRACKER_DEPTH`` envelope descriptors in one pool shared by
both channels (position, LLID, length, deadline, buffer start, blocks written, closed). Each
channel keeps the pool indices of its envelopes in arrival order, which is also start order. An
accepted header whose descriptor cannot be written because the pool is full is dropped whole and
counted in ``NO_ENTRY``.

A channel's head is its oldest envelope not yet released. An accepted header counts as the
channel's head from the cycle its grant is retired, before its descriptor is written.

Release rule, for channel 0's head at position ``P``: channel 1 has passed ``P`` when

1. channel 1 has a head at or above ``P``, or
2. channel 1 has no head and its oldest unretired grant starts at or above ``P``, or
3. channel 1 has neither, and ``P`` is below ``time_base + MIN_LEAD - GUARD``, because every
   later grant of channel 1 must start after that.

For channel 1's head the same rule applies with "above" in place of "at or above", so channel 0
goes first on a tie. A head is released once the other channel has passed it. Released envelopes
go to egress in the order of release.

An envelope is open until all its blocks are written. It is closed early by a burst-start on its
channel, by a full half, or when the delay-corrected time base passes its deadline. Egress then
sends its missing blocks as fillers, the last with the last flag, without reading the buffer.

Egress
------

Egress (``mcrs_egress``) streams the released envelopes cut-through in release order, up to two
blocks per cycle, from an output register at the partition edge. Both lanes of one cycle always
belong to one envelope. It sends a cycle's transfer only with a credit from the merge, and marks
the first transfer of each envelope with ``eg_complete`` when every block of that envelope is
already in the buffer or the envelope is closed.

Top level operation
===================

Distributor
-----------

The MPCP inputs are registered at the west edge. Each grant write and the time base then pass a
west register, a spine register at the port's column and the partition's input register, so the
time base reaches every port in the same cycle and a grant reaches its port in step with it. The
MPCP engine must write every grant at least ``MIN_LEAD`` before its start.

Egress streams
--------------

Stream ``k`` (``mcrs_egress_merge``) merges ports ``k`` and ``k+4``, which face each other across
the spine at column ``k``. It switches only at envelope boundaries. At a boundary it prefers a port
whose next envelope is complete, takes a still-arriving envelope only when the other port has no
complete one waiting, and alternates between the ports when both or neither are complete. Every
lane carries the source port in ``eg_port``.

Every registered hop uses credits. Each port has a receive FIFO at the merge, sized to its credit
loop, which is also the spine's receive register. The merged stream goes east through at most one
pipeline register per column crossed into a FIFO in the east strip, sized to the stream's round
trip, and then to the output register. The output register loads on the raw ``eg_ready``. FIFOs
pass data straight through when empty.

Registers
---------

An AXI4-Lite slave on ``axi_clk`` (``mcrs_axi_regs``) bridges to ``clk`` and drives a pipelined
register bus (``reg_*``) to each partition. ``axi_clk`` is ``clk`` divided by two from the same
source, with its rising edges on alternate rising edges of ``clk``, so every transfer between the
two is synchronous. A toggle register on ``axi_clk``, sampled on ``clk``, gives the core side the
AXI phase, so the bridge acts once per AXI cycle and holds each response for a whole AXI cycle.

Resets
======

``rst_n`` and ``axi_rst_n`` are asynchronous and active low at the pins, and are synchronized in the
west strip. Every register inside uses a synchronous reset. ``rst_n`` must be held low for at least
32 ``clk`` cycles and ``axi_rst_n`` for at least 16 ``axi_clk`` cycles.

While a domain is in reset, no port behind it accepts a transfer: ``s_axi_*ready`` are low,
``eg_valid`` is low, and decoder blocks and grant writes are ignored. A core reset alone ends any
outstanding AXI transfer with SLVERR, and the AXI side keeps its ready outputs low until the core
side is out of reset. An AXI reset alone clears the core side of the bridge, which discards any
response still in flight. Every clock-gate enable is forced on during reset.
