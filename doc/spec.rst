================================================
Chalcedony-MCRS receive subsystem: specification
================================================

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

The time base, or a delay-corrected time ``T``, passes a value when it is above that value, not when
it reaches it. Grant expiry, the end of the last grant's validity and the close deadline are all
tested this way.

A core cycle is 941.18 ps, so one EQ is 2.72 cycles. Decoded blocks arrive at most once per cycle
per channel, and at the full decoded rate about 0.3125 per cycle (one every 3.2 cycles, or 1.18 EQ),
because LDPC parity takes line time.

Fixed design constants:

============================  =========  ===================================================
constant                      value      use
============================  =========  ===================================================
``MIN_LEAD``                  64 EQ      least time between a grant's write and its start
``GUARD``                     4 EQ       pipeline allowance in every time comparison
``TRACKER_DEPTH``             16         descriptors per port, shared by both channels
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
* its start is less than ``MIN_LEAD`` after the port's time base,
* its start is 2^30 EQ or more after the time base, or
* its start is not above the start of the channel's last accepted grant, while that last grant is
  still valid. A grant with the same start as the last one is dropped too. The last grant stops
  being valid when the time base passes its start, and after a reset. While it is not valid, the
  lead-time rule alone keeps the queue in order.

The distance from the time base to a start is taken modulo 2^32. A grant is therefore kept only
when its start lies from ``MIN_LEAD`` to 2^30 - 1 EQ ahead of the time base. This horizon keeps
every live position within 2^31 EQ of the time base and any two live positions less than 2^31 EQ
apart, which the signed comparisons of positions need.

The checker (``mcrs_grant_check``) keeps the four oldest grants of each channel in prefetch
registers (``GRANT_PREFETCH``) and the rest in the table. A grant written while the table holds at
most one row goes straight into a free prefetch register in the cycle it is written, so a table read
never races the write of the same row. The registers refill from the table one grant a cycle.

A good header is stamped with ``T = time_base - rx_delay[c]``, the time base less the channel's
receive delay register. It is accepted against a prefetched grant ``g`` when the LLIDs are equal and
``g.start - window <= T <= g.start + window``, with ``window`` from the port's ``WINDOW`` register.
It is compared with all four registers and takes the oldest grant that matches. That grant is
retired, and every older one is retired as skipped and counted in ``GRANTS_MISSED``, up to three
in one cycle. A header that matches none of them is dropped and counted in ``NO_GRANT``.

An accepted envelope takes the grant's start as its position ``P`` and the deadline
``P + grant length + window + GUARD``, both in delay-corrected time. The oldest grant is retired as
missed when ``T`` passes its ``start + window + GUARD`` with no header, and counted in
``GRANTS_MISSED``. The retirement waits only in a cycle in which a header takes a grant, which
retires the oldest grant in any case. A header that takes no grant does not delay it, so a stream
of headers that match nothing cannot hold a stale grant. The expiry test is registered and used
only while the oldest register keeps its grant, so a channel retires at most one expired grant
every two cycles. The time base steps once in 2.72 cycles, which this keeps up with. A time base
that steps every cycle past grants 1 EQ apart leaves expired grants in the registers for a while.

A header therefore finds its grant when at most three older grants that have not expired are queued
ahead of it. Those older grants start no earlier than ``T - window - GUARD`` and before the
header's own grant, which starts by ``T + window``, so they lie within ``2 x window + GUARD`` EQ.
With the default window that span is 36 EQ, and grants that start at least 10 EQ apart never put
four ahead of a header. At a window of 59 EQ the spacing is 31 EQ. For example, grants A, B and C
of three LLIDs at ``X + 100``, ``X + 110`` and ``X + 120``, none of whose ONUs but C's sends, give
C's header stamped anywhere from ``X + 104`` to ``X + 136`` its grant, with A and B counted in
``GRANTS_MISSED``. A fourth older grant in the span, or a header decided within three cycles of one
that retired three or four grants while the registers refill, can leave the header without its
grant, and it is counted in ``NO_GRANT``. The two extra registers of each channel and their
compares cost 6,820 cells a port at synthesis (35,523 against 28,703, run 48). A search of every
queued grant, with each queued LLID held in registers beside its table row, was built and measured
in run 56 (run record "Exact grant search"). It takes the partition to 46,876 cells at synthesis
and to 75.2% utilization at global placement, against the 53% that its outline is drawn for, so the
partition does not carry it.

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

The protocol models (Reorder protocol: Murphi models, in this folder) settled these further points.

* A channel whose head is still being fetched from its index list has passed no position, so the
  other channel waits for that cycle.
* A pending accept counts as head in the cycle it is presented, but it is never released in that
  cycle. If it is then dropped for want of a descriptor, it stops counting.
* When both channels are accepted in one cycle and one descriptor is free, channel 0 takes it and
  channel 1's envelope is counted in ``NO_ENTRY``. At most one head is released per cycle.
* The release rule uses the raw time base. Header stamps, grant expiry and close deadlines use the
  delay-corrected time of their channel. A deadline is held in raw terms from acceptance.
* Blocks of a closed envelope, or of one dropped for want of a descriptor, are discarded. A released
  envelope sends its written blocks, then its fillers, and its descriptor is freed after its last
  block leaves.
* ``WINDOW`` must stay below ``MIN_LEAD - GUARD`` (60 EQ). When ``WINDOW`` and ``RX_DELAY`` may be
  written, and which headers a write applies to, is stated in the interface description (Where
  requests meet).
* The time base advances by at most 1 EQ a cycle while anything is live in a port. A jump is
  allowed only while every port is idle and every last grant has expired.

Egress
------

Egress (``mcrs_egress``) streams the released envelopes cut-through in release order, up to two
blocks per cycle, from an output register at the partition edge. Both lanes of one cycle always
belong to one envelope. It sends a cycle's transfer only with a credit from the merge. Its
``eg_complete`` output leaves in the same register stage as the transfers and tells, in every
cycle, whether the envelope being sent is already whole in the buffer or closed.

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
complete one waiting, and alternates between the ports when both or neither are complete. A port's
next envelope counts as complete when its receive FIFO already holds that envelope's last transfer,
or else when the port's ``eg_complete``, registered beside the FIFO, is high. Every lane carries
the source port in ``eg_port``.

After an envelope ends, the merge waits up to two cycles for the same port before it starts a
still-arriving envelope of the other port. The wait is fixed because the merge cannot tell whether
the port has another envelope released: the partition only reports whether the envelope it is
sending is complete. Two cycles are what a release that is already waiting needs. Egress takes it
in the cycle after it issues the last transfer of the envelope before, so the new envelope's first
transfer reaches the receive FIFO two cycles after that last transfer. Waiting longer would only
leave the stream idle after every envelope of a port that has nothing more released. An envelope
released later than that, for example one that the release rule holds until a grant of the other
channel expires, is treated as absent. The merge starts the other port's still-arriving envelope
after its two cycles, and the late envelope follows once that one has ended. Nothing is lost and
each port keeps its order, but the late envelope can wait for the other envelope's whole arrival
time. The testbench's merge run has a case of each kind.

Every registered hop uses credits. Each port has a receive FIFO at the merge, sized to its credit
loop, which is also the spine's receive register. The merged stream goes east through at most one
pipeline register per column crossed into a FIFO in the east strip, sized to the stream's round
trip, and then to the output register. The output register loads on the raw ``eg_ready`` through
a multiplexer on each bit. A clock gate there would need its enable before the gate's own clock
edge, which comes earlier than the registers' and leaves too little of the cycle after
``eg_ready``. Each bit's next value is formed twice from registers and the FIFO, once for
``eg_ready`` high and once for it low, and ``eg_ready`` only selects between the two in
``mcrs_ready_select``, which synthesis keeps as a module of its own. Its path to each register is
then the fanout of the pin and one gate. As a load enable it had two gates before the fanout and
two after, 232 ps at SS where 150 to 190 ps are left (design review T1). FIFOs pass data straight
through when empty.

Registers
---------

An AXI4-Lite slave on ``axi_clk`` (``mcrs_axi_regs``) bridges to ``clk`` and drives a pipelined
register bus (``reg_*``) to each partition. ``axi_clk`` is ``clk`` divided by two from the same
source, with its rising edges on alternate rising edges of ``clk``, so every transfer between the
two is synchronous. A toggle register on ``axi_clk``, sampled on ``clk``, gives the core side the
AXI phase, so the bridge acts once per AXI cycle and holds each response for a whole AXI cycle.

The register bus carries one access at a time. An access and its answer each pass a register in
the spine at the port's column, and the bridge sends the next access only once the answer is back.
The partition answers each access with one cycle of ``reg_ack``, two cycles after the access is at
its pins, and ``reg_rdata`` is valid with it (zero for a write). The bridge raises ``bus_valid`` only at the
``clk`` edge between two ``axi_clk`` edges, so the spine registers take a request with
``reg_valid`` two ``clk`` cycles after the AXI side set it. The top's constraints time the request
registers into the spine registers over those two cycles (a multicycle path), which gives the
request 1.88 ns to cross from the west strip to column 3. In one cycle that path missed setup by
137.7 ps at SS on the routed top (run 39). The bridge's ``request_two_cycles`` assertion checks
that ``bus_valid`` is high only at ``axi_clk`` edges; it fails on a bridge that raises it a cycle
early (``make tb-bridge-bad``). An answer is back at the bridge
within 8 ``clk`` cycles (4 ``axi_clk`` cycles) of the access leaving it. The top's own registers
(``ID``, ``SCRATCH`` and ``STATUS``) are held in the AXI slave and do not use the bus.

``STATUS`` bit 0 says that the core side is out of reset, and it reads 1 in every answer with OKAY.
It cannot read 0, because the AXI side takes no transfer while the core side is in reset (see
Resets) and ends a transfer caught by the start of a core reset with SLVERR and zero read data. A
read that would see the core side in reset therefore waits for its ready signal or ends with SLVERR,
and that is how software sees a core reset. We keep the bit so that a read of 1 confirms that the
bridge and the core side are both up. The testbench's reset_bridge run reads ``STATUS`` with a core
reset that starts in each of 25 cycles around the read, and sees OKAY with 1, SLVERR with zero data,
and reads that wait through the reset and then read 1.

Latency
=======

Latency is counted from the cycle an envelope's first data block is at a ``dec_`` pin to the cycle
it is valid at an ``eg_`` pin, with the other channel of the port idle and no contention at the
merge. Stream ``k`` crosses ``c = 3 - k`` columns on its way east.

==============  =============================================
cycle           stage
==============  =============================================
1               partition input register
2               parser tag
3               buffer write arbitration
4               SRAM write
5, 6            SRAM read
7               partition egress register
8               merge receive FIFO
9               merge output register
10 to 9 + c     east registers, one per column crossed
10 + c          east output register
==============  =============================================

The header is one block ahead of its first data block and passes CRC, grant check and tracker entry
in the meantime. The release is therefore decided by cycle 5, in time for the first read. The east
FIFO passes a transfer straight through when it is empty. Against the bound of 16 cycles, the
streams come out as follows.

======  =======  ===============  ======  ======
stream  ports    columns crossed  cycles  margin
======  =======  ===============  ======  ======
0       0 and 4  3                13      3
1       1 and 5  2                12      4
2       2 and 6  1                11      5
3       3 and 7  0                10      6
======  =======  ===============  ======  ======

The testbench measures ports 0 and 4, the longest case. A buffer write that takes the bank of the
first read delays the read by one cycle, which still leaves stream 0 two cycles in hand.

Sizes and margins
=================

The figures below take the full decoded rate of 0.3125 blocks per channel per cycle, which is one
block every 3.2 cycles or 0.85 blocks per EQ. Figures that depend on RTL or layout not yet built are
marked as estimates.

Tracker depth
-------------

A descriptor is held from the cycle its header is accepted until egress has read the envelope's
last block. The pool must therefore hold all the envelopes that arrive while egress is held up. The
longest hold in normal operation comes from the merge, which sends a still-arriving envelope of the
partner port at that envelope's arrival rate and cannot switch before its end. A low ``eg_ready``
holds egress in the same way.

At full rate an envelope of ``W`` blocks and its header take ``W + 1`` slots of 3.2 cycles, so each
channel brings a 32-block envelope every 33 x 3.2 = 105.6 cycles. When a hold starts, each channel
already has an envelope with a descriptor, the one that is arriving, and it keeps that descriptor
until egress has sent the envelope after the hold. With both channels busy, each channel then has
``TRACKER_DEPTH / 2 - 1`` descriptors for the envelopes that arrive in the hold. The pool is
fullest just after the hold, until egress has sent the first of the waiting envelopes, which takes
``W / 2`` cycles at two blocks a cycle. A port therefore rides out a hold of
``(TRACKER_DEPTH / 2 - 1) x 3.2 (W + 1) - W / 2`` cycles.

With 24 descriptors and 32-block envelopes that is 11 x 105.6 - 16 = 1,146 cycles (1.08 us,
421 EQ), the arrival time of a 357-block envelope and its header on the partner port. For that
hold, the shortest envelope that both channels can carry at full rate falls nearly inversely with
``TRACKER_DEPTH - 2``, the descriptors left for arrivals. It is
``(1,146 - 1.6 (TRACKER_DEPTH - 2)) / (1.6 (TRACKER_DEPTH - 2) - 0.5)`` blocks, rounded up.

=================  =======================  =====================================
``TRACKER_DEPTH``  descriptors per channel  shortest envelope at full rate (blocks)
=================  =======================  =====================================
16                 8                        52
20                 10                       40
24                 12                       32
28                 14                       27
=================  =======================  =====================================

Because the pool is shared, a channel with long envelopes leaves descriptors to the other.
Back-to-back 256-block envelopes hold at most two descriptors, the one that the other channel waits
for and the next, whose header follows its last block at once. While the other channel waits for
each of them it can take the other 14, which is enough for envelopes of 20 blocks at full rate.
Its wait of ``D + GUARD`` and 1.18 x 256 EQ, 36 + 301 = 337 EQ at equal receive delays, stays
below 14 x 1.18 x 21 = 346 EQ (see Buffer halves). An egress hold on top of that wait needs longer
envelopes on that channel.

We build with 16, the lowest depth allowed, because it brings the partition nearest its planned
25,000 cells: the first synthesis gave 29,427 cells at 16, 31,507 at 20, 33,547 at 24 and 35,217 at
28, about 520 cells a descriptor. At 16 the port still carries both channels at full rate with
32-block envelopes through a hold of 7 x 105.6 - 16 = 723 cycles, the arrival time of a 225-block
envelope and its header on the partner port, and the workload and long runs of the testbench pass
at this depth. A partner port that sends longer envelopes at full rate can make a port drop
32-block envelopes for want of a descriptor, which ``NO_ENTRY`` counts. Back-to-back 256-block
envelopes on the partner port take 257 x 3.2 = 822 cycles each with their headers, past the 723,
so the port can then drop one, depending on the alignment of the two ports.

Buffer halves
-------------

A half holds 512 blocks, which is 1,638 cycles (602 EQ) of one channel at full rate. It must hold
whatever its channel brings while the envelope ahead of it in release order is still arriving.
Envelopes leave in position order and a released envelope streams out as it arrives. A channel
therefore waits for the whole line time of an envelope of the other channel with a lower position.
At the merge it can also wait for a still-arriving envelope of the partner port. At full rate both
arrive at the same rate, and the waiting half gains one block for each block of the envelope it
waits for.

The waiting channel can also start ahead of that envelope. A header may arrive anywhere within
``WINDOW`` of its grant's start on either channel, so the waiting channel's first header can come
up to ``2 x WINDOW`` before the header of the envelope it waits for (its own up to ``WINDOW`` early,
the other up to ``WINDOW`` late). The skew ``S`` between the two channels' receive delays adds to
that lead, which we call ``D``, at most ``S + 2 x WINDOW``. The sums below also add ``GUARD``. It
covers the few cycles from a block at the pins to its read from the half, and it is what the
release waits out beyond the window behind a missed grant. The half gains 0.85 blocks for each EQ of
``D + GUARD``.

At full rate a half therefore overflows when ``L + 0.85 (D + GUARD)`` exceeds 512, with ``L`` the
length in blocks of the envelope waited for. These are examples with ``D`` at its largest, which is
``S + 32`` EQ at the default window.

========================  ========  ===========  ======
envelope waited for       skew      blocks held  spare
========================  ========  ===========  ======
32 blocks                 0         63           449
32 blocks                 500 EQ    488          24
300 blocks                0         331          181
460 blocks                0         491          21
481 blocks                0         512          0
========================  ========  ===========  ======

The half is not the only limit, because the waiting channel also takes a descriptor for every
envelope that it receives. It waits for ``D + GUARD`` and for the ``L`` blocks behind the header of
the envelope ahead of it, 1.18 L EQ, and every envelope that it receives in that time, with the one
it waits for, needs a descriptor from the pool of 16. Its own envelopes of ``W`` blocks take
1.18 (W + 1) EQ each with their headers, so the wait must stay below 15 of them:
``D + GUARD + 1.18 L < 15 x 1.18 (W + 1)``. For 32-block envelopes (38.8 EQ each) that is 582 EQ,
and this binds before the half does.

Both limits together give the bounds that the interface description states for the decoder side,
at the default window, with both channels at full rate and every header anywhere in its window.
Each bound is the limit of its sum rounded down: 481 blocks from the half, and 464 blocks and
508 EQ from the descriptors.

=================  ===========================  ==========  =============  ==============  ==========
case               waiting channel's envelopes  bound       binding limit  testbench case  held
=================  ===========================  ==========  =============  ==============  ==========
longest envelope   34 blocks or more            480 blocks  half           495 blocks      496 blocks
longest envelope   32 blocks                    460 blocks  descriptors    480 blocks      479 blocks
channel skew       32 blocks, as the other's    500 EQ      descriptors    520 EQ          475 blocks
=================  ===========================  ==========  =============  ==============  ==========

The testbench's long run has a case beside each bound, in which every block is checked. Its later
channel's headers come one EQ inside the late edge of their windows and the waiting channel's on
time, so ``D`` is about 10 EQ in the two longest-envelope cases (the first with 40-block envelopes
waiting) and ``S + 13`` EQ in the skew case. At those leads the sums hold the bench's figures,
which lie past the bounds: 495 + 0.85 x 14 = 507 blocks of the half, and waits of
14 + 1.18 x 480 = 579 EQ and 537 + 1.18 x 32 = 575 EQ against 582 EQ. The figure held is the
model's count of blocks that have arrived on the waiting channel and not yet reached the egress
pins, which includes the few already in egress.

The half alone would allow a skew of about 528 EQ with 32-block envelopes. Past the bounds a block
that finds its half full closes its envelope (counted in ``CLOSED``), and a header that finds no descriptor is dropped whole (counted in ``NO_ENTRY``). The order is kept in both
cases. Below the full rate a half drains faster and the bounds grow.

With 32-block envelopes the tracker binds first in an egress hold, since at 16 a channel's 8
descriptors cover at most 256 of its 512 entries. Up to 64 blocks (512 / 8) the descriptors bind
first, and from there the buffer.

Egress credits and FIFOs
------------------------

Each registered hop of egress runs on credits. A FIFO with as many entries as its credit loop has
cycles lets the sender move one transfer every cycle, and a smaller one throttles the sender to
that fraction of the full rate. A stream carries 1.25 blocks per cycle on average at full rate,
more than one lane. Both lanes must therefore be usable in each cycle after a hold.

Between a port and its merge, the egress spends a credit when it requests the buffer read for a
transfer, and it can spend a returned credit in the cycle after it reaches its input register.
The loop then passes six registers.

===========================================  ==========================
register                                     place
===========================================  ==========================
buffer read, two cycles                      partition
egress output register                       partition
receive FIFO, which is the receive register  spine at the port's column
credit register, loaded as the entry leaves  spine at the port's column
``eg_credit`` input register                 partition
===========================================  ==========================

Six entries (``EGRESS_CREDITS``) thus give a port one transfer, two blocks, per cycle. The hops are
the same at each column, and all eight ports have the same depth. A register added anywhere in the
loop costs one more entry.

Between a merge and the east strip, stream ``k`` crosses ``c = 3 - k`` columns, with one register
per column on the way east and one per column for the returning credits. The loop passes the merge
output register, ``c`` east registers, the east output register (the FIFO passes straight through
when empty), the FIFO's credit register and ``c`` return registers. The raw ``eg_ready`` comes too
late in the cycle for the FIFO, so the FIFO frees an entry from a registered copy of the move, and
its credit register loads one cycle after the output register. The merge can spend a credit in the
cycle it arrives. The loop is then ``2c + 3`` cycles, and the FIFO has as many entries.

======  ===============  ==================
stream  columns crossed  east FIFO entries
======  ===============  ==================
0       3                9
1       2                7
2       1                5
3       0                3
======  ===============  ==================

When ``eg_ready`` is low the output register holds, and the FIFO takes the transfers still in
flight, for which the credits have kept room.

These FIFOs and pipelines are most of the top. With about 154 bits in a receive entry (two lanes of
block, error and last, then first, LLID and lane valid bits) and about 159 bits east of
the merge (with the port number), the top holds the following registers (estimate).

============================================  =======  ======
item                                          entries  bits
============================================  =======  ======
receive FIFOs, 6 for each of 8 ports          48       7,390
east FIFOs                                    24       3,820
east pipeline registers                       6        950
merge output registers                        4        640
east output registers                         4        710
distributor, register bus, bridge, credits             1,700
total                                                  15,200
============================================  =======  ======

Counting two cells for a bit with a load enable, one for a plain register, and the FIFO read
multiplexers, this comes to 31,000 to 36,000 cells. That is about twice the planned 16,000 and
close to the top's cell ceiling of 32,000 (estimate). The top's size is taken again from its first
synthesis.

Grant lead time
---------------

A grant must be in its channel's prefetch registers before the first header that can match it is
compared. With a receive delay of zero, that header is stamped ``start - WINDOW`` at the earliest. A
grant and the time base pass the same registers from the MPCP pins to the partition, and only the
grant's path inside the partition counts: the input register, the write checks, and the table write
with its bypass into the prefetch registers. That path is a few cycles and lies within ``GUARD``.
The lead must therefore be at least ``WINDOW + GUARD``, which is 20 EQ at the default window.

``MIN_LEAD`` is 64 EQ (164 ns, 174 cycles). It leaves 44 EQ in hand at the default window and lets
``WINDOW`` be raised to 60 EQ (``MIN_LEAD - GUARD``). A larger window is outside the specification,
because a header can then arrive before its grant and is dropped as ``NO_GRANT``. The MPCP engine
schedules a grant at least a round trip to its ONU ahead, which is many microseconds, and the lead
costs it nothing. ``MIN_LEAD`` also lets the release rule pass an idle channel, since no later
grant can start below ``time_base + MIN_LEAD - GUARD``.

Window and GUARD
----------------

``GUARD`` covers the pipeline between the cycle a time-base value is sampled and the cycle a
decision taken on it has effect. Three decisions depend on it. A grant is retired as missed while
a header stamped inside its window may still be on its way to the checker. An envelope is closed at
its deadline while its last block may still be ahead of the buffer write. The release rule assumes
that a grant written now is visible to the tracker. The time base also steps only once in 2.72
cycles, and a sampled value can be one EQ old. 4 EQ is 10.9 cycles, and after that one EQ it leaves
8 cycles. Each of these pipelines in the port must be 8 cycles or shorter. The longest planned
is the header's, from its stamp to its tracker entry, at about 4 cycles (estimate).

``WINDOW`` (default 16 EQ, 41 ns) is the half width of the interval in which a header matches a
grant. It must take in the stamp's own uncertainty of one EQ, the decoder's uneven delivery and the
ONU's timing error. The port cannot measure the last two, and the default leaves 15 EQ for them.
The window has two upper limits.

* It must not exceed ``MIN_LEAD - GUARD``, 60 EQ, as shown above.
* The windows of two grants of one LLID on one channel must not overlap, or a header can match the
  wrong grant. The shortest envelope at full rate, 32 data blocks and a header, takes
  33 x 1.18 = 38.8 EQ of line time, and windows of up to 19 EQ keep such grants apart.

A wider window also delays the release behind a missed grant and the close deadline by one EQ for
each EQ added.

Receive delays
--------------

``RX_DELAY`` holds, for each channel, the time in EQ from a grant's start on the MPCP time base to
the arrival of its envelope header at the partition's decoder pins. This is the receive path ahead
of this design (optics, the burst overhead before the first envelope, and the LDPC decoder), and
software sets it for each channel. Inside the design the time base reaches the port four cycles
after it is at the ``mpcp_time`` pins, and a header is stamped about two cycles after it is at the
``dec_`` pins. The stamp thus sees a time base about two cycles, under one EQ, older than the
header's arrival. The window takes that in, and ``RX_DELAY`` leaves it out.

The two channels' delays differ by the channel skew. The channel with the smaller delay waits for
the other, and at full rate its half takes 0.85 blocks for each EQ of skew and a descriptor for each
envelope (each 38.8 EQ of line time at 32 blocks). Together these limit the skew to 500 EQ with
32-block envelopes and headers anywhere in their windows (see Buffer halves). A 16-bit field takes delays up to 65,535 EQ (168 us). Only
the difference between the channels costs buffer space and descriptors.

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

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset
     - cleared
     - kept
     - seen afterwards
   * - ``rst_n``
     - All ports (parsers, grant queues, buffers, trackers, counters, ``WINDOW`` and
       ``RX_DELAY``), the distributor, the merges, the east FIFOs and output registers, and the
       core side of the bridge. An outstanding AXI transfer ends with SLVERR.
     - The AXI slave and the top's registers (``SCRATCH`` keeps its value). SRAM and grant-table
       contents are kept but are not read again before they are written.
     - The grant queues are empty, and grants must be written again. An envelope cut by the reset
       has no last block, and the next block on each stream is a first block.
   * - ``axi_rst_n``
     - The AXI slave, the top's registers and the core side of the bridge. A response still in
       flight is discarded.
     - All core state. Traffic, counting and egress go on.
     - A clear-on-read register whose read answer was discarded has still been cleared.

With both resets asserted, everything in the first two rows is cleared, and the later release
decides when the AXI side is ready again.

A domain is in reset at its ports from at most 8 ``clk`` cycles (core) or 4 ``axi_clk`` cycles (AXI)
after its reset pin falls. A transfer taken before then is outstanding when the domain enters reset.
As built, ``eg_valid`` is low 5 to 6 ``clk`` cycles after ``rst_n`` falls, and the AXI ready outputs
are low 5 to 6 ``clk`` cycles after either pin falls.

A domain takes transfers again at most 8 ``clk`` cycles (core) or 4 ``axi_clk`` cycles (AXI) after
its reset pin rises. Until then decoder blocks and grant writes are ignored and the AXI ready
outputs stay low. An AXI access offered in the first cycle after either reset ends waits on its
ready signal and is then carried out as usual.

Minimum lengths
---------------

A reset must reach all the registers it clears, hold each of them for at least one edge, and outlast
the handshakes that cross it. We add up the stages and round up to leave room for the reset trees,
which are not known before placement.

For ``rst_n``, counted in ``clk`` cycles:

=====================================================================  ======
stage                                                                  cycles
=====================================================================  ======
sampling of the asynchronous pin edge                                  1
two-flop synchronizer in the west strip                                2
west register and spine register, then the partition's reset register  3
forced enable through the clock gates                                  1
core side of the bridge to the AXI side, on the next ``axi_clk`` edge  2
longest credit loop held in reset as a whole (stream 0 east loop)      9
total                                                                  18
=====================================================================  ======

The credit loop is on the list because both ends of a loop must be in reset together for longer
than the loop, so that no transfer or credit launched before the reset lands after it. 32 cycles
leave 14 for the reset trees inside the partition and the top.

For ``axi_rst_n``, counted in ``axi_clk`` cycles:

=================================================================  ======
stage                                                              cycles
=================================================================  ======
sampling of the asynchronous pin edge                              1
two-flop synchronizer on ``axi_clk``                               2
core side of the bridge takes the reset                            1
register-bus round trip whose answer must be discarded             4
total                                                              8
=================================================================  ======

16 ``axi_clk`` cycles double that, and equal the 32 ``clk`` cycles of the core reset.

Floorplan
=========

Partition
---------

The partition's area is estimated from the planned cell count and its ten macros.

================================================  ===============  ============
item                                              count            area (um2)
================================================  ===============  ============
standard cells at about 0.14 um2                  25,000           3,500
hold buffers on the SRAM and grant-table inputs   1,000 to 2,000   140 to 280
256x34 SRAMs, 8.93 x 42 um                        8                3,000
128x64 grant tables, 8.36 x 33.6 um               2                562
total                                                              7,200 to 7,340
core at 53% utilization                                            13,600 to 13,850
================================================  ===============  ============

The hold buffers are for the 512 macro inputs that carry signals (the grant tables' write masks
are tied), at two to four buffers of about 35 ps each. Utilization counts cells and macros over the
core. We take an outline of about 170 x 80 um (13,600 um2), rounded by the floorplan script to
whole rows and tracks. These figures are estimates until the first synthesis.

As built, the first synthesis gave 31,500 cells and 3,935 um2 of cells. Adding scan, repair, hold
buffers, the clock tree and taps gives about 4,660 um2, and with the macros at 53% the core needs
15,500 um2. The first outline was therefore 181.44 x 86.4 um (core 180.576 x 85.32 um), a
multiple of the 0.432 um placement pitch in x and of the 2.16 um row pair in y, so that mirrored
copies stay on the grids. The grant tables sit in the north corners above the outer banks, because beside the
inner banks they cut the core above the banks off from the middle, and global routing could not
detour below them. The channels between banks hold no rows, only the buffers that carry each bank
pin out to the open core.

The routed partition (run 12 of the runs table) has 4,432 um2 of cells and 37 um2 of taps, which
with the macros' 3,562 um2 make 8,031 um2, or 52.1% of the 15,407 um2 core. At exactly 53% the core
would be 15,153 um2. We keep the height, which the banks, the grant tables above them and the
top's rows fix, so the core narrows to 15,153 / 85.32 = 177.60 um, or 177.552 um on the 0.432 um
grid (15,149 um2, 53.0%). That gives the outline below, which the partition now has. The die
shrinks by the four partitions' 3.024 um each, with the strips and channels as built (see Die
below).

=====================  ======================  ============  ======================  ============
level                  as built (um)           area (um2)    at 53% (um)             area (um2)
=====================  ======================  ============  ======================  ============
partition core         180.576 x 85.32         15,407        177.552 x 85.32         15,149
partition outline      181.44 x 86.4           15,676        178.416 x 86.4          15,415
die                    813.456 x 189.0         153,743       801.360 x 189.0         151,457
=====================  ======================  ============  ======================  ============

Channel 0 runs in the west half and channel 1 in the east half. Each half's two banks are four
SRAMs in a row, because two 42 um SRAMs cannot stack in 80 um. They sit at the outer end of the
half, flush with the spine-side edge, with their pin edges toward the centre (the SRAM pins are all
on one side, so the west SRAMs are mirrored). Each SRAM leaves room in front of its pins for their
wiring and hold buffers. The channel's grant table sits beside its SRAMs toward the middle. The
macros of a half take about 44 um of its 85 um, plus those gaps. The tracker and egress sit in the
middle. The decoder pins of each channel lie over its half of the outer edge.

The spine-side pins were first packed into the middle third of the edge. In the first routed top
that put every top net to a partition into one 57 um stretch of each column, and the spine around
it overflowed. The pins are now spread over the whole edge in groups, each group facing the top
logic that it meets (see Top floorplan below). In the partition's own frame the spine side is the
south edge, and the groups run west to east as in the table. The mirrored lower row keeps east as
east, so the order holds for every port.

=======================  =========================================  ====  ================  ===========
group                    signals                                    pins  x (um)            um a pin
=======================  =========================================  ====  ================  ===========
time base and grants     ``time_base``, ``grant_*``                 98    2 to 62           0.61
reset and scan           ``rst_n``, ``scan_en``, ``scan_in``,       10    64 to 86          2.2
                         ``scan_out``
clock                    ``clk``                                    1     89.196 (middle)
register bus             ``reg_*``                                  77    92 to 132         0.52
egress and credit        ``eg_*``, ``eg_complete``, ``eg_credit``   157   134 to 176.4      0.27
decoder (outer edge)     ``dec_*`` of both channels                 138   each its half
=======================  =========================================  ====  ================  ===========

Every pin is on M5, at least five M5 tracks (0.24 um) from the next, and none lies under an M5
supply strap or within two tracks of one. The clock pin is drawn at M5's minimum width, 0.024 um by
0.384 um; drawn 0.048 um wide, twice the minimum, it broke M5.W.3 in every instance (runs 39 to
43e). The straps come in VSS and VDD pairs 0.312 um wide every
5.4 um, so each pair with its clearance takes 0.504 um, 9.3% of the edge, out of the pin slots. A
pin under a strap cannot leave on M5 and jogs on M4 along the banks' edge, where the routes of
runs 28 and 37 left shorts between egress outputs (runs/port-route.rst). The egress group faces
the corner where the top merges ports ``k`` and ``k + 4``. There it lies in front of channel 1's
banks, which block M1 to M4 inside the partition, so those pins and their wires to the middle stay
on M5 (design review T4). At five tracks a pin, its 157 pins need 37.7 um of slots and, with the
straps taken out, 41.5 um of edge; its 42.4 um, in the edge's east quarter, hold 883 M5 tracks,
5.6 a pin.

Die
---

The die holds two rows of four partitions. ``u_port0`` to ``u_port3`` form the upper row, west to
east, placed as drawn (R0) with their decoder pins on the die's north edge. ``u_port4`` to
``u_port7`` form the lower row, placed mirrored about the x axis (MX), so their decoder pins face
south and their spine-side pins face north. Ports ``k`` and ``k + 4`` face each other across the
spine at column ``k``, and the hop from a spine register to a partition pin is the same in all
eight places.

=======================================================  ==============
item                                                     size (um)
=======================================================  ==============
west strip (distributor, registers, resets)              about 25
four partitions                                          680
three channels within a row, at most 12 each             about 20
east strip (egress FIFOs and output registers)           about 25
die width                                                about 750
two partitions                                           160
spine, at most 12                                        12
die height                                               172
=======================================================  ==============

Every gap between two partitions, the spine included, is at most 12 um. At that limit in all three
channels the die would be 766 um wide. Top logic uses the strips, the spine and the channels within
a row. The die is about 750 x 172 um, close to 4.4:1.

With the partition at 53%, the die is 801.36 x 189 um (4.24:1). Every size is a whole number of
placement sites (0.432 um) across and of row pairs (0.54 um) up, so the mirrored row and every
partition pin stay on the grids.

=======================================================  ==================
item                                                     size (um)
=======================================================  ==================
west strip                                               20.304
four partitions                                          4 x 178.416
three channels within a row                              3 x 10.368
east strip                                               36.288
die width                                                801.36
rows between a partition row and the die edge            2 x 2.16
two partition rows                                       2 x 86.4
spine (44 rows)                                          11.88
die height                                               189.0
=======================================================  ==================

The east strip was first 25.06 um. Its four FIFOs, their read logic and output registers then took
54% of it after placement, and with repair's buffers they spilled up to 190 um west, so it was
widened. Each stream has a band of the strip, from stream 0 at the north edge to stream 3 at the
south, with heights in proportion to the FIFO depths plus the output register (10, 8, 6 and 4 parts
of 28), and its pins face its band.

=====  ==================================================================  ====
edge   signals                                                             pins
=====  ==================================================================  ====
west   ``mpcp_*`` (101), ``s_axi_*`` (114), scan (73), clocks, resets (4)  292
north  ``dec_*`` of ports 0 to 3, over each channel's half of its port     552
south  ``dec_*`` of ports 4 to 7, likewise                                 552
east   ``eg_*`` (712) and ``eg_ready`` (4)                                 716
=====  ==================================================================  ====

Partitions route on M1 to M5, with their power pins on M5. The top routes up to M7, and its M6 and
M7 straps cross the partitions and reach their M5 pins through a macro grid.

Top floorplan
-------------

The first routed top (run 23) kept 82,375 gcell-tracks of global-routing overflow, nearly all on M6
within 40 um of the spine. The spine then carried every stream that crossed a column on top of its
own traffic, and every top net to a partition ended at the middle third of a column. The revised
top puts each part of the top where its pins are and takes the streams out of the spine. The RTL is
unchanged.

The spine carries what every column needs: the distributor, the core reset, the register bus,
``scan_en`` and the clock trunk. Each distributor bit leaves the west strip from one west register
on one buffered net along the spine, and each column's register is a load on that net, placed at
its partitions' pins. A cut through the spine therefore crosses each distributor bit once, however
many columns lie east of it (design review T2). The clock trunk is routed first, in the spine, with
its non-default rule. The partitions' register bus, reset and scan pins face the same stretch of
the spine at every column, since the pin groups are the same in both rows.

Stream ``k`` is merged at the corner where the spine meets the channel east of column ``k`` (the
east strip for stream 3), because the egress pins of ports ``k`` and ``k + 4`` are there. Its merge
(``mcrs_egress_merge``) and the two receive FIFOs use the east end of the spine at column ``k`` and
that channel. From the corner the stream rises in the channel to the height of its band of the east
strip and runs east over the partitions on M6. Hop ``h`` (``mcrs_egress_hop``) sits in the channel
east of column ``k + h``, at the band's height, and the last one in the east strip. The east FIFO and
output register sit in the stream's band of the east strip. For example stream 1 merges ports 1 and
5 at the corner of channel 1, runs over column 2 to its first hop in channel 2, and over column 3 to
its second hop in the east strip.

Stream bands
^^^^^^^^^^^^

Each hop carries the 155-bit entry and its valid bit east and a credit west, 157 nets. Over column
``j`` there are therefore ``j`` streams. A band's M6 tracks are counted at the 0.064 um pitch, and a
track is free when it lies at least the wide-wire spacing (0.072 um) from every power strap of the
top grid below. The global router takes 5% of the free M6 tracks away.

======  ===============  ===========  ===========  ===========  ===========  ======================
band    y (um)           height (um)  M6 tracks    free         run 23 grid  nets over columns 0-3
======  ===============  ===========  ===========  ===========  ===========  ======================
0       121.35 - 188.46  67.11        1,049        931          890          0, 157, 157, 157
1       67.65 - 121.35   53.69        839          734          706          0, 0, 157, 157
2       27.39 - 67.65    40.27        629          569          523          0, 0, 0, 157
3       0.54 - 27.39     26.85        419          364          353          none
======  ===============  ===========  ===========  ===========  ===========  ======================

The narrowest band keeps 569 free tracks for 157 nets. Band 1 contains the spine (88.56 to
100.44 um), whose M6 belongs to the spine's own traffic, so stream 1 runs over the partitions on
either side of it.

Area of the stream logic
^^^^^^^^^^^^^^^^^^^^^^^^

The cells of each group come from the synthesized netlist of run 23. Registers keep their module's
name, and the logic that feeds a group's registers is counted with that group. The areas are the
cells' LEF outlines, plus 0.073 um2 a flop for the scan swap. Repair and the clock tree come on top.
The placeable width is the channel or strip less the 1 um row halo beside a partition, 8.368 um in a
channel and 34.856 um in the east strip. The placer aims at 60% density.

=============================================  ======  =====  =========  ======================================  =========  ===========
group (run 23)                                 cells   flops  area       place                                   area       utilization
                                                              (um2)                                              (um2)
=============================================  ======  =====  =========  ======================================  =========  ===========
merge ``k`` and its receive FIFOs, k = 0 to 2  3,967   2,064  975        east 100 um of the spine at column k,   1,749      56%
                                                                         and channel k within 40 um of it
hop, stream 0 or 1 in a channel                315     157    64         the channel's height of the band        449 - 562  11 - 14%
east band 0: east FIFO 0, hop 3 of stream 0    3,786   1,743  849        band 0 of the east strip                2,339      36%
east band 1: east FIFO 1, hop 2 of stream 1,   7,039   3,488  1,668      band 1 of the east strip                1,871      89%
merge 3 and its receive FIFOs
east band 2: east FIFO 2, hop 1 of stream 2    2,573   1,110  543        band 2 of the east strip                1,404      39%
east band 3: east FIFO 3                       1,718   636    333        band 3 of the east strip                936        36%
=============================================  ======  =====  =========  ======================================  =========  ===========

A merge with its FIFOs needs 1,626 um2 at 60%, more than a corner of the channel alone gives, so it
also takes the spine's last 100 um of its column. Its storage is wiring-dense (each of 154 bits
has 12 entries and a 12-way read multiplexer), so a merge's corner is placed at about half density:
through global placement spacer cells take half the free sites of the spine's east two thirds and
of the channel within 70 um of the spine (of the east strip for merge 3), and the merge may spread
over the spine's east five sixths and the channel's full height (runs/top-floorplan-r3.rst,
runs/top-clock.rst). The hops of stream 1 sit in band
1's part above the spine, clear of merge 2's corner and of the east strip's spine height. Merge 3
falls in band 1 of the east strip,
which then reaches 89% of the area that the placer's 60% target allows. The two middle bands
together are 68% full (design review T3). Band weights of 8, 12, 5 and 3 parts instead of 10, 8, 6
and 4 would bring every band to 45 to 59% and still leave the narrowest stream band 472 free M6
tracks. The flow keeps 10, 8, 6 and 4: placed in run 24, band 1 holds cells over 59.9% of its box
and legalizes, and the overflow of that run lies at the merge corners, not in the bands. Without
merge 3's screen over the strip, the 27 x 26 um where band 1 meets the spine held 83% of cells and
global routing overflowed there (run 31); with it the strip's fullest 10 um is 66% (run 32).
Each east FIFO is screened too, on a quarter of the sites where merge 3's corner covers its band:
unscreened, it needs only 64% to 69% of its band at the placer's target and keeps to the band's
west part, where merge 3 and the top's own cells stack on it, and run 50's bands 1 and 2 stood
86% to 99% full from x 768 to 789 um at global route, with the east 12 um nearly empty
(runs/top-grid.rst, "East band screens").

Band hops
^^^^^^^^^

A hop spans one column pitch, 178.416 + 10.368 = 188.784 um. We took its delay at SS from a
placement estimate in OpenROAD with the kit's M6 values (``setRC.tcl``: 11.86 ohm and 0.176 fF a um),
an RVT ``DFFHQNx2`` launching through a ``BUFx4`` and an ideal clock.

=====================================  =========  ===========  ==========  ================  ==========
hop                                    wire (fF)  buffer (ps)  wire (ps)   clock to D (ps)   slack (ps)
=====================================  =========  ===========  ==========  ================  ==========
hop to hop, 188.8 um on M6             33.2       82.0         36.7        190.8             707.5
merge to first hop, with a 94.5 um     49.9       97.0         76.9        246.1             639.4
rise in the channel
=====================================  =========  ===========  ==========  ================  ==========

A hop leaves more than 600 ps of the 941 ps period before clock skew, so one register a column is
enough and stream 0 keeps its 13 cycles of latency. The flow places a BUFx4f beside every hop and
merge output register whose loads lie more than 40 um away, as in this estimate. Without it, design
repair cut each hop into segments whose buffers could only sit in the rows at the die's edges, and
global routing overflowed there (run 29, runs/top-hops.rst).

Top power grid
--------------

The top's grid carries the current of all eight partitions from the chip's grid above down to the
partitions' M5 straps. A partition draws 61.3 mW at SS (run 12), 97.3 mA at 0.63 V, and the top's own
logic 25.9 mW (run 23), 41.1 mA, so each rail carries 819.5 mA. Its share of the static drop is 1.5%,
9.45 mV (see Power).

Two rules of the kit bound the grid. M6 and M7 wires can be at most 0.544 um wide (the widths of the
technology LEF's width table, and the DRC deck's 0.64 um limit), so wide straps must be built from
several of that width. The top's supplies stop at M7, so the chip's grid reaches it only through
vias onto the M7 straps.

The run 23 grid had one VDD and one VSS M6 strap of 0.288 um every 5.4 um and M7 straps of 0.544 um
every 10.8 um, fed at single points on a 54 um lattice in three rows. It dropped 66.6 mV on VDD
(10.58%, at ``u_port2``). The analysis draws each partition's current at the middle of its M5
straps, so a point's current, about 21.5 mA in the partition rows, spreads from one 0.544 um square
of M7 into a few M6 straps and through two-cut V5 arrays into the partition straps near the point.
Split by where the power is lost, the drop lay about 36% in the M7 straps near the points, 24% along
the partitions' M5 straps to their middle, 23% in the M6 straps, 12% in V5 and 3% in V6. VSS dropped
51% because the top's M5 straps stopped at the edge of the rows beside each partition, on the outer
rail of the first row. That rail, a VSS rail in the spine and beside both die edges, had no vias and
its cells stood up to 0.32 V above ground.

A point lattice that sparse cannot meet the share with straps of 0.544 um. With VDD and VSS pairs
every 2.16 um on both M6 and M7, a quarter of each layer for each rail, the same points still drop
26.9 mV (estimate). With each point widened to a 40 um square of M7, close to an ideal feed, the
same grid drops 4.9 mV, so the points, not the straps, set the drop. The grid is therefore designed for a chip grid that
crosses the top along rows and feeds every M7 strap of its rail there.

=========  ============================================================  ===========  =====================
layer      straps                                                        pitch (um)   layer a rail
=========  ============================================================  ===========  =====================
M7         VDD and VSS, 0.544 um, 3 um apart, VDD at x = 3.432 + 6 i     6.0          9%
M6         VDD and VSS pairs, 0.544 um, 0.072 um apart, straddling each  12.285       4%
           partition row's middle (45.36 and 143.64 um), 15 pairs from
           y = 8.197 um
M6         a 0.288 um pair in the rows by each die edge                  -            -
M5         the top's own straps, 0.12 um, stopping 0.52 um (VSS) and     5.4          -
           0.79 um (VDD) from a partition
V5         two columns of cuts at 0.064 x 0.08 um on every partition     -            -
           strap, 14 cuts a crossing
V6         cuts at 0.08 x 0.08 um, 49 at a crossing of two 0.544 um      -            -
           straps
=========  ============================================================  ===========  =====================

The M6 pitch is an eighth of the 98.28 um between the two row middles, so one pair also falls in the
middle of the spine, and no pair lies over a partition's spine-side edge, where its pins are. A pair
straddles each row's middle because that is where the drop analysis takes the partition's current.
The top's M5 straps stop where the partition's outline begins, less their spacing, which still
takes them over the outer rail (VSS) of the row beside each partition, so that every rail has its
vias. M5 is blocked over each partition while the grid is built, because the copy of the
partition's abstract that the top's flow reads has no M5 obstruction. Without the blockage, run
32's straps ran on across the partitions, over their M5 wires and pins (runs/top-grid.rst).

We checked the grid with OpenROAD's own analysis (PDNSim) on a floorplan of the revised top, with
each partition a 61.3 mW sink at its M5 straps and the top's 25.9 mW shared over the tap cells of
each region. The resistances are the kit's per-um values at each layer's minimum width. The same
setup with run 23's grid and points gave 66.8 mV at ``u_port2``, against the sign-off figure of
66.6 mV. These are estimates. Sign-off's drop check judges the routed top.

=================================================================  ========  ========  ===================
feed (every strap of the rail, unless stated)                      VDD (mV)  VSS (mV)  spread along
                                                                                       the straps, worse rail
=================================================================  ========  ========  ===================
points on a 54 um lattice in rows at 39.96, 93.96 and 147.96 um    65.9      68.2      not run
rows at 39.96, 93.96 and 147.96 um                                 15.5      15.6      not run
rows at the partition middles and the spine (45.36, 94.5, 143.64)  6.3       5.8       28.4
seven rows, y = 20.79 + 24.57 j (the three above among them)       6.0       5.5       11.5
=================================================================  ========  ========  ===================

With seven rows the top takes 0.96% of the 1.5%, 3.4 mV to spare. The last column draws each
partition's current evenly along its straps instead of at their middle, which the drop analysis
does not do. It is 1.8% with seven rows, by our estimate about 2.5 mV of it along the partitions'
own M5 straps between the M6 pairs. Three rows leave the far ends of each partition 43 um from a feed row, and
they reach 4.5% that way, although the drop analysis sees 1.0%. Sign-off of run 32, the first top
routed on this grid, measures 1.11% on VDD (6.99 mV) and 1.09% on VSS with the partitions' own
activity, against the 0.96% estimate.

Clocks, modes and scan
======================

``clk`` and ``axi_clk`` both enter at the west edge from the chip's clock generator, which divides
``axi_clk`` from the same source. The constraints define both with aligned waveforms, and transfers
between them are timed as synchronous. The two trees are balanced to one latency at the west strip,
where all the logic on ``axi_clk`` sits.

The top's ``clk`` runs as a trunk along the spine with a tap at each column. Each tap feeds the
``clk`` pins of the two partitions at that column and the spine registers there, and the trunk
ends in the east strip. Each partition builds its own tree from its pin. The top tree is built to
arrive at each partition pin early by the partition's insertion delay, so that a partition's
registers and the top's registers are clocked together. The insertion delay is taken from the
partition's abstract, and it is the same for all eight places. It is the mean late arrival at the
partition's port registers, the first behind an input and the last ahead of an output, which the
abstract writes beside each timing view (``mcrs_port_slow.insertion`` and so on) and measures as
flat timing does: 233.7 ps at SS on run 38, where flat timing read 234.6 ps. The views' own clock
tree path is the latest arrival at any register (298.1 ps), and a top balanced to it (run 39)
clocked the partitions' port registers 44 to 88 ps before the spine registers they meet.

As built (``flow/top/clock_trunk.tcl`` and ``flow/top/post_cts.tcl``), the trunk has repeaters at
most 100 um apart, and each column has one buffer for each partition pin, a tap for the registers
and a tap for the clock gates, since the tree builder does not balance gated branches against free
ones. A gate tap reaches each group of clock gates more than 30 um away through repeaters at most
30 um apart (``flow/top/gate_feeds.tcl``): a longer wire into a clock gate is routed on any layer,
M2 and M3 among them, and the balance, which takes clock wires on M5, timed one of 140 um at 35 ps
where global routing gave 204 ps (runs/top-hops.rst, runs/top-clock.rst). After the tree, delay stages bring the partition pins to the latest of them and every
register tap and ``axi_clk`` to that arrival plus the insertion delay. In the first run the
partition's port registers and the spine registers they meet were still -63 to +148 ps apart
(runs/flat-timing.rst), so the balance is not finished.

Clock gates are ``mcrs_clock_gate`` instances in the RTL. Their test enable is ``scan_en``, so
every gated register shifts, and their enable is forced on during reset.

=====  =========================  =========================  ===========
mode   ``clk``                    ``axi_clk``                ``scan_en``
=====  =========================  =========================  ===========
func   941.18 ps (1.0625 GHz)     1,882.35 ps (531.25 MHz)   free
shift  10 ns (100 MHz)            10 ns (100 MHz)            1
=====  =========================  =========================  ===========

Registers use synchronous resets, because the scan flops of the kit have no asynchronous reset.
Each partition has four scan chains and the top four of its own, 36 in all, and each chain reaches
a top pin.

=============================  ===========================================
chains                         ``scan_in`` and ``scan_out`` bits
=============================  ===========================================
four of port ``p``             ``4p`` to ``4p + 3``
four of the top                32 to 35, split by clock
=============================  ===========================================

Scan nets are exempt from the rule that a partition port is registered at the edge (design
review R18). ``scan_en`` reaches the partitions and the clock gates as a buffered net, and chains
pass between the levels without pipeline registers. In ``shift``, ``scan_en`` is held at 1, both
clock ports run at 100 MHz, and no chain mixes ``clk`` and ``axi_clk``.

The partitions' chains run up to 700 um between the west pins and their partitions, which the
50% scan budget of ``func`` cannot carry. They carry nothing in functional operation, so the top
gates them with ``scan_en`` in the west strip. While ``scan_en`` is low, ``scan_out[31:0]`` is low
and every partition's ``scan_in`` is low. ``func`` gives these wires, like ``scan_en`` itself, ten
``clk`` cycles, and the tester leaves one shift period after a change of ``scan_en`` (integration
notes, Scan). The top's own chains (bits 32 to 35) start and end beside the pins and are not gated.

Power
=====

The static IR drop limit of 2.5% per rail is shared between the levels, because a partition draws
its current through the top's straps and the two drops add.

=====================================  =====  =================
grid                                   share  drop at 0.63 V
=====================================  =====  =================
partition, M1 to M5                    1.0%   6.3 mV
top, M6 and M7                         1.5%   9.45 mV
per rail                               2.5%   15.75 mV
=====================================  =====  =================

The top gets the larger share because its straps carry the current of all eight partitions over
up to half the die's width between feed points. The chip grid above feeds the top from seven M8
rows, 24.57 um apart, each dropping onto every M7 strap of its rail that it crosses (Floorplan, Top
power grid). A partition's current travels at most a few tens of um
from its M5 pins. Its macros draw 8 x 1.8 + 2 x 2.2 = 18.8 mW, 30 mA at 0.63 V, and half of that
sits at each outer end in about 1,800 um2 (four SRAMs and a grant table), which is where the
partition's drop will peak (estimate). Power and drop are taken at SS in ``func``, with the
activity of the testbench's workload.

At most 28% of cells may be SLVT, which is 7,000 cells of a 25,000-cell partition. SLVT is meant
for the paths with the least room:

* the east edge, where ``eg_*`` and ``eg_ready`` at 612 ps leave 941 - 612 - 30 = 299 ps for the
  output register's launch and its load enable,
* the decoder inputs, which leave 941 - 424 - 30 = 487 ps to the input registers,
* the release decision behind the grant-table and buffer reads.

The share is taken from the flow's report.
