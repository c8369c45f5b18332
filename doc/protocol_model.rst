====================================
Reorder protocol: Murphi models
====================================

The reorder protocol of a port (grants, header arrivals, retirement, the two channel queues in one
descriptor pool, release by position and the closing of open envelopes) is checked with two
explicit-state models in ``model/``. ``reorder_messages.m`` treats the units as agents that pass
messages, and ``checker_pipeline.m`` follows the grant checker and the tracker cycle by cycle with
their registers and tables. Both are written for Rumur (the Debian package ``rumur``), and
``make model`` generates, compiles and runs them outside CI. A run that finds an error, or that
runs past five minutes, fails the target.

Time is scaled down. The time base counts modulo a small range that stands for 2^32, and every
comparison of two times uses the sign of their modular difference, as the RTL does. No rule looks
at a time except through such a difference, so after each step of the time base both models move
every stored time back one and keep the time base at zero. This folds the rotations of a state
into one and leaves every comparison as it was.

Message model
=============

The MPCP writes grants for either channel at any time, from one EQ short of ``MIN_LEAD`` to one
EQ beyond the horizon, so that each drop rule is met and missed. Headers arrive with a granted or
an unknown LLID at any time. A header is compared with its channel's grants oldest first, as far as
the four prefetch registers reach, and is accepted against the first one it matches or dropped.
Grants are retired as matched, skipped or missed. A channel holds two grants here, so a header
skips at most one. An accepted envelope travels to the tracker as a message, which takes a
descriptor from the shared pool or drops the envelope. Its blocks follow in order, and a
burst-start can close it. The ONU may also leave its grant, after which its blocks
come late or never. The tracker writes blocks into the channel's half of the buffer, closes an
envelope on a burst-start, a full half or its deadline, and releases heads by the rule of the
specification (Tracker). Egress sends released envelopes in release order, written blocks first
and then fillers, and frees the descriptor after the last block.

A message that the receiving state does not expect is an error: an accept while an envelope still
takes blocks, a block or a burst-start close with no envelope, and egress reading a block of
another envelope. The model checks these properties:

===============  ==================================================================================
property         check
===============  ==================================================================================
ownership        every descriptor is free, in exactly one channel queue, or in the release order
data             every buffer entry belongs to a live envelope of its own channel, the entries of an
                 envelope are exactly its blocks written and not yet sent, egress reads only its own
                 envelope's blocks, and no entry outlives its descriptor
order            when a head is released, no envelope or grant of either channel that can still be
                 sent (queued, on its way to the tracker, granted, or granted later at
                 ``time_base + MIN_LEAD`` or above) lies before it, with channel 0 first on a tie
range            every live position lies within ``BEHIND`` before and ``AHEAD`` after the time
                 base, and every open deadline within ``DEADLINE_AHEAD`` after its channel's time,
                 with ``AHEAD + BEHIND`` below half the range
close            a deadline never closes an envelope whose ONU is still sending inside its grant
deadlock         from every state a state with empty queues, links and release order is reachable
                 (a Rumur liveness property)
===============  ==================================================================================

The tracker takes one message a cycle and decides a release every cycle, while the time base
moves every 2.72 cycles. The model therefore lets time pass only when no message is on its way and
no release is due.

Cycle model
===========

Each step is one clock cycle. Its inputs are a step of the time base (at most one every two
cycles), a grant write at the input register, and a header at each channel's input register, in
every combination. The model holds the grant write register, the last-grant registers, three
prefetch registers for each channel, the 1R1W grant table with its read-ahead port (a row read at
the edge that writes it comes out old) and bypass register, the header stamp register, the
``env_valid`` register, and on the tracker side the head register, the head fetch register and the
index list of each channel in a shared pool.

A header is stamped in its input cycle and decided against the prefetch registers in the next
cycle. It takes the oldest register whose grant it matches, and every older grant is retired as
skipped. The registers that are left move down. The first free one takes the oldest table row, and
the grant being written goes into the next free one if that leaves the table empty, so the
registers refill from the table one grant a cycle. A grant is checked in its input cycle and
reaches the prefetch registers two cycles later.
The oldest grant expires once the previous cycle's delay-corrected time, less ``WINDOW`` and
``GUARD``, is beyond its start. The grant retires at the edge at which ``env_valid`` rises (R2).
The release decision reads the head registers, the pending accepts (``env_valid``), the oldest
grant of each channel and ``time_base + MIN_LEAD - GUARD``. A second run replaces the pending
accepts by the head grant and the lead limit registered one cycle late, which is the other way to
keep an accepted envelope visible.

Besides the order and range properties of the message model, and a count of the descriptors in
use, the cycle model checks these properties of the grant checker. The grants each channel holds
are kept in a separate list, oldest first, to compare with.

==========  ==========================================================================================
property    check
==========  ==========================================================================================
prefetch    the valid prefetch registers hold the oldest grants of the list in order, the oldest register
            is valid whenever the list is not empty, and the level equals the length of the list
register    a header whose grant is in a register, and so has at most two older grants ahead of it, is
            accepted against that grant, the older ones retired as skipped
held        a header whose grant is anywhere in the list is accepted, so an envelope is dropped only
            when its channel holds no grant for it
oldest      a header takes no grant other than the oldest one in the list that it matches
refill      a cycle that retires r grants leaves the registers at most r - 1 further short of the oldest
            grants, and a cycle that retires none makes up one
expiry      no grant expires under a header stamped inside its window
==========  ==========================================================================================

Three cover statements make a run fail unless it reaches a header that takes the grant in the
last register, a header that skips grants in a cycle with a grant write to its channel, and a
grant written straight into the last register.

Sizes and runs
==============

The sizes are the smallest at which the requests meet. The figures are from
``make model MODEL_THREADS=1`` pinned to one core that another job was also using, which took
10 minutes 24 seconds with compilation. On one core the registered run comes within 6 seconds of
the five-minute limit.

================  ===========================================================  =========  ==========  =====
model             sizes                                                        states     rules       time
================  ===========================================================  =========  ==========  =====
message           time range 10, ``MIN_LEAD`` 2, ``GUARD`` 1, ``WINDOW`` 0,    1,332,082  15,229,356  147 s
                  grant length 2, horizon 3, 2 grants and 2 LLIDs per
                  channel (one never granted), 2 descriptors, channel 0
                  envelopes of 1 or 2 blocks in a 2-entry half, channel 1
                  envelopes of one block in a 1-entry half
cycle             time range 14, ``MIN_LEAD`` 2, ``GUARD`` 1, ``WINDOW`` 0,    249,392    4,848,096   160 s
                  ``RX_DELAY`` 0 and 1, 3 prefetch registers per channel,
                  channel 0 with a 2-row table, channel 1 with at most 2
                  grants, one LLID, 2 descriptors
cycle, grant      as above                                                     429,408    8,286,720   294 s
view registered
================  ===========================================================  =========  ==========  =====

The design has four prefetch registers per channel and the cycle model three. With ``WINDOW`` 0
and ``GUARD`` 1, a header is decided with at most two older grants of its channel still queued,
one just before its window and one that expires in that same cycle. Three registers are therefore
the smallest count at which a header takes its grant from the last register. With four registers
the run finishes (122,552 states in 74 s), but no header reaches the fourth register and its cover
fails, so the runs use three. Channel 0 then holds at most four grants, and its table at most one
row.

``make model-bad`` runs the cycle model with headers compared with the oldest two registers only
(C5 below), and passes when that run stops on the register property. It stopped after 9 cycles
(15,792 states, 4 s).

Three more runs of the cycle model were made once by hand, with ``WINDOW`` 1, a time range of 20
and ``OTHER_LLID_GRANTS`` set, so that channel 0 can also be granted an LLID that no header
carries:

* The held property fails after 9 cycles (259,388 states, 62 s). Channel 0 holds a grant of the
  header's LLID 2 EQ before its stamp, grants of the other LLID 1 EQ before and at the stamp, and
  the header's own grant 1 EQ after it. That grant waits in the table behind three grants that
  have not expired, and the header is dropped (L1 below).
* With the held property left out and a check added that a grant with at most two older grants
  ahead of it is in a register when its header is decided, the check fails after 11 cycles
  (1,350,380 states, 464 s). A header takes the grant in the second register and skips one. A
  header decided in the next cycle, whose grant has two grants of the other LLID ahead of it,
  finds the third register not yet refilled and is dropped (L2 below).
* With the held property left out and nothing added, the run went past 28 minutes and 3,080,000
  states, with about 1,310,000 states still queued and no error, so that size was not completed.

What the models leave out
=========================

* In the runs of ``make model`` both models have a single granted LLID. Every header in the cycle
  model carries it, so headers there differ only by time, and a header skips only grants that lie
  before its window. Grants inside a header's window that it skips, because their LLID is another
  one, were run only by hand with ``OTHER_LLID_GRANTS``.
* The window is 0 in every run of ``make model``. Window overlap between grants was checked only
  in the hand runs with ``WINDOW`` 1, and none of them explored its whole state space without
  finding an error.
* The cycle model has three prefetch registers per channel where the design has four, and channel
  0 never holds more than four grants, so the full-queue drop is met on channel 1 only.
* The cycle model lets a grant expire from its first cycle in the oldest register. The RTL
  registers the expiry test and uses it only while the oldest register kept its grant at the last
  edge, so a grant that has just moved into the oldest register expires a cycle later, and one
  channel retires at most one expired grant every two cycles.
* Headers of one channel can be decided in consecutive cycles in the cycle model, where the parser
  puts at least one block between them. In the design a header therefore meets registers still
  being refilled (L2) only after a header that retired three or four grants.
* The message model has no receive delay. Channel 1 carries one-block envelopes from ONUs that keep
  to their grants, so burst-start closes, late blocks and partial envelopes occur on channel 0 only.
* The message model sends every available block of an envelope in one egress step, and has no
  credits, merge or back-pressure at egress.
* The cycle model has no blocks, buffer, closing or egress. A descriptor returns to the pool at
  release, so the pool runs short only on envelopes that wait for release.
* The cycle model writes every grant at exactly ``MIN_LEAD`` after the time base, so the lead check
  never drops one there. The message model covers the drop rules.
* Neither model covers resets, writes to ``WINDOW`` or ``RX_DELAY``, or a time base that moves by
  more than one EQ at a time.

Findings
========

Each rule of the specification and each stall or bypass of the pipeline is a constant at the top
of its model. Setting it to false brings back the earlier or simpler version, and the model then
fails as listed. The testbench case for each is given under `Testbench cases`_.

=====  =======  ================================  ==========================================================
case   model    constant set to false             what fails
=====  =======  ================================  ==========================================================
M1     both     ``PENDING_ACCEPT_IS_HEAD``        channel 1's head is released while channel 0's accept at
                                                  the same or a lower position is on its way to the tracker,
                                                  because channel 0 shows neither a head nor a grant (R2)
M2     message  ``CHANNEL_0_FIRST_ON_TIE``        two heads at one position wait for each other for ever,
                                                  and fall out of range (R12)
M3     message  ``LAST_GRANT_EXPIRES``            the last grant's start stays in the order check after the
                                                  time base has passed it, and falls out of range
M4     message  ``HORIZON_CHECK``                 a grant accepted by the lead check alone can start almost
                                                  2^31 EQ ahead, so it lies 2^31 or more from a head behind
                                                  the time base, and the sign comparison reverses
M5     message  ``DEADLINE_FROM_GRANT``           a deadline of position plus blocks plus window, in raw
                                                  time, closes an envelope whose ONU is still sending inside
                                                  its grant
C1     cycle    ``REFILL_BLOCKS_RELEASE``         while channel 1's next head is fetched from its list,
                                                  channel 1 shows no head, and channel 0's head is released
                                                  ahead of it
C2     cycle    ``READ_BYPASS``                   a grant pushed into the table row that the read port reads
                                                  at the same edge comes out old, and the prefetch register
                                                  that a header's skip frees in the next cycle is loaded with
                                                  the stale row
C3     cycle    ``STRICT_GRANT_ORDER``            with grants of one start allowed on a channel, three grants
                                                  at one start fill the prefetch registers, and a header for
                                                  the next grant, which waits in the table, is dropped
C4     cycle    ``EXPIRY_BESIDE_DROPPED_HEADER``  an expiry held back by every header decision never
                                                  happens under a header in every cycle, and the stale grant
                                                  holds back the other channel
C5     cycle    ``COMPARE_ALL_REGISTERS``         a header whose grant is in the third prefetch register,
                                                  behind two older grants that are still queued, is
                                                  compared with the oldest two only and dropped as
                                                  ``NO_GRANT``
=====  =======  ================================  ==========================================================

C3 and C4 are new. C1 and C2 describe what the tracker and the grant checker must keep. M4 is new
as well: the specification keeps every live position within 2^31 EQ of the time base, but two live
positions on either side of it can still be 2^31 or more apart.

``GUARD`` set to 0, with the range bound kept as for 1, broke no property of the cycle model
(81,064 states, 42 s). No header then reached the third register, so that run failed on its
cover. Expiry compares with the previous cycle's time base, and a header needs three cycles from
its stamp to a head register while a grant is visible two cycles after its input register.
``GUARD`` is therefore margin in this pipeline, and it is still needed by the deadline and by any
slower pipeline.

Decisions for the specification
================================

The models needed these rules, which the specification does not yet state.

1. A grant write is dropped and counted in ``GRANTS_DROPPED`` when its start is not above the start
   of the channel's last grant while that grant is valid, so equal starts are dropped too (C3).
2. A grant write is dropped and counted in ``GRANTS_DROPPED`` when its start is 2^30 EQ or more after
   the time base. Then every two live positions lie less than 2^31 EQ apart (M4).
3. The expiry of the oldest grant waits only for a header decision that takes a grant, which
   retires the oldest grant anyway. A header that takes no grant does not delay it, and at most one
   grant expires per cycle (C4). A header adds the grants it skips instead, so ``GRANTS_MISSED`` of
   a channel can grow by one less than the number of prefetch registers in a cycle.
4. A grant written into a table row that is read at the same edge is bypassed into the prefetch
   registers, whatever the number of grants queued (C2). The prefetch registers hold as many of the
   oldest grants as they can, except after a header skips. A header that retires r grants leaves
   them up to r - 1 short, and each later cycle that retires no grant makes up one. A header decided
   in that time can be dropped although it has fewer older grants ahead than there are registers
   (L2).
5. A channel has an unretired grant whenever its queue is not empty. The oldest prefetch register is
   valid whenever the queue is not empty.
6. While a channel's head register is empty and its list is not, that channel has passed no
   position (C1).
7. An accepted header counts as its channel's head in the cycle ``env_valid`` is high, but is never
   released in that cycle. If the pool is empty it is dropped, and stops counting. Reading the head
   grant and ``time_base + MIN_LEAD - GUARD`` registered one cycle late, instead of the pending
   accept, is equivalent (both runs pass).
8. When both channels are accepted in one cycle and one descriptor is free, channel 0 takes it and
   channel 1's envelope is dropped and counted in ``NO_ENTRY``. At most one head is released per
   cycle.
9. The release rule compares with ``time_base``, the raw time base. Stamps, expiries and deadlines
   use the delay-corrected time base. The deadline is kept in raw terms from acceptance, so a later
   change of ``RX_DELAY`` does not move it.
10. Once an envelope is closed (burst-start, full half or deadline) or dropped for want of a
    descriptor, its remaining blocks are discarded and never written, and its count of written
    blocks is final. A released envelope sends its written blocks, then fillers, and its descriptor
    is freed after its last block leaves.
11. ``WINDOW`` must be less than ``MIN_LEAD - GUARD`` (60 EQ). A larger window lets a header arrive
    before its grant can have reached the prefetch registers.
12. The time base must advance by at most one EQ per cycle while any grant or envelope is live. A
    jump (as at start-up) is allowed only while the port holds no grant and no envelope, and after
    the time base has passed the start of each channel's last grant, so that no last grant is
    still valid.
13. ``WINDOW`` and ``RX_DELAY`` are changed only while the port holds no grant and no envelope. The
    models do not cover a change under traffic.
14. A header is compared with every prefetch register of its channel and takes the oldest grant it
    matches, and the grants before that one are retired as skipped (C5). A header whose grant has as
    many older grants queued ahead of it as there are registers is dropped as ``NO_GRANT`` although
    its channel holds the grant (L1).

Testbench cases
===============

Each finding gives a directed case for the top-level testbench. The figures use the reset
``WINDOW`` of 16 EQ, ``GUARD`` of 4 EQ and ``MIN_LEAD`` of 64 EQ, a time base value ``X``, and port 0.
Every grant is written at least ``MIN_LEAD`` before its start unless the case says otherwise.

=====  ============================================================================================
case   stimulus and expected result
=====  ============================================================================================
M1     Channel 0 grant LLID 0x101 at ``X+100``, channel 1 grant LLID 0x201 at ``X+100``. Headers of
       8 blocks on both channels reach the ``dec_`` pins in the same cycle at time base ``X+100``.
       Repeat with channel 1's grant at ``X+99``, ``RX_DELAY`` of channel 1 set to 1, and channel 1's
       header one cycle after channel 0's. Channel 0's envelope leaves first in the first run and
       channel 1's in the second.
M2     As the first run of M1. Both envelopes leave within 30 cycles of their last block, channel 0
       first.
M3     Channel 0 grant at ``X+100`` and its envelope. Let the time base run on to ``X+110``, so the
       grant is no longer valid, then jump it to ``X+110+2^31+1000`` with the port idle. Write a
       channel 0 grant 100 EQ ahead and send its envelope. The grant is kept and the envelope
       accepted.
M4     Channel 0 grant LLID 0x101 at ``X`` written at ``X-100``. At time base ``X`` write a channel 1
       grant at ``X+2^31+63``, then send channel 0's header at ``X``. The channel 1 grant is dropped
       and counted in ``GRANTS_DROPPED``, and channel 0's envelope leaves within 30 cycles.
M5     One channel, ``RX_DELAY`` 1000 EQ, a grant at ``X+100`` whose length covers 300 blocks at the
       decoded rate (354 EQ), and a 300-block envelope arriving at one block per 1.18 EQ with its
       header 16 EQ late. No block is replaced by a filler and ``CLOSED`` stays 0.
C1     Channel 1 grants at ``X+98`` and ``X+99``, ``RX_DELAY`` of channel 1 set to 1, channel 0 grant
       at ``X+100``. Channel 0 first sends an earlier envelope that ends in the cycle before its
       next header, which keeps egress busy until channel 1's second header has queued. At time
       base ``X+99`` channel 1's header (length 2) arrives, in the next cycle a second channel 1
       header with ``dec_burst_start``, and one to three cycles later (one run each) channel 0's
       header. The first channel 1 envelope leaves with both fillers in one cycle, so egress is
       ready again while the second is fetched from its list. The envelopes leave as channel 0's
       earlier one, channel 1 ``X+98`` (closed, 2 fillers), channel 1 ``X+99``, channel 0.
C2     Channel 0 grants at ``X+100`` and ``X+110`` written at ``X``. A third grant at ``X+500`` is
       written so that it reaches the port between three cycles before and three cycles after the
       header for ``X+100``, one run per cycle. The headers for ``X+110`` and ``X+500`` are later
       accepted with those positions, and ``NO_GRANT`` stays 0.
C3     Channel 0 grants A at ``X+100``, B at ``X+101``, C at ``X+101`` and D at ``X+118``, with no
       header for A. B's header arrives in the last cycle of time base ``X+117``, outside A's window
       while A has not yet expired, and a header for D with ``dec_burst_start`` in the next cycle, at
       ``X+118``. C is dropped at its write and counted in ``GRANTS_DROPPED``, A is counted in
       ``GRANTS_MISSED``, B and D are accepted, and ``NO_GRANT`` stays 0.
C4     Channel 0 grant at ``X+100`` with no header. From time base ``X+110`` to ``X+400`` channel 0
       receives in every cycle a good one-block header of LLID 0x1FF, each with
       ``dec_burst_start``. Channel 1 has an envelope at ``X+150``. The channel 0 grant is counted in
       ``GRANTS_MISSED`` by time base ``X+125``, and channel 1's envelope leaves within 30 cycles of
       its last block, long before ``X+400``.
C5     Channel 0 grants A (LLID 0x0900) at ``X+100``, B (0x0901) at ``X+110`` and C (0x0A00) at
       ``X+120``, each 10 EQ long and written in consecutive cycles. The ONUs of A and B send
       nothing. The time base rises one EQ a cycle to ``X+120`` and holds there, and in the third
       cycle of the hold C's header of 5 blocks reaches the ``dec_`` pins. Repeat with the time base
       held at each of ``X+113`` to ``X+116`` instead, and on channel 1. C's envelope is accepted at
       ``X+120`` and leaves whole, ``GRANTS_MISSED`` counts A and B, and ``NO_GRANT`` stays 0.
L1     Channel 0 grants A to D of LLIDs 0x0900 to 0x0903 at ``X+100``, ``X+104``, ``X+108`` and
       ``X+112``, each 4 EQ long, whose ONUs send nothing, and E (0x0A00) at ``X+116``, 10 EQ long.
       E's header of 5 blocks arrives at time base ``X+116``. Requirement 1 would accept E's
       envelope at ``X+116``. With four prefetch registers E's header has four unexpired grants ahead
       of it and is dropped as ``NO_GRANT``, as the specification (Grant table and grant checker)
       states. The testbench's protocol run has this case with its own starts and checks for the
       drop.
L2     Channel 0 grants A, B and C (0x0900 to 0x0902) at ``X+100`` to ``X+102``, D (0x0A00) at
       ``X+103``, E and F (0x0903, 0x0904) at ``X+104`` and ``X+105``, and G (0x0B00) at ``X+106``,
       each 1 EQ long. Only the ONUs of D and G send. At time base ``X+104`` D's header of one block
       reaches the ``dec_`` pins, and G's header of one block follows two cycles after it, in a
       second run three cycles and in a third four cycles after it. Both envelopes are accepted at
       their grants' starts, ``GRANTS_MISSED`` counts A, B, C, E and F, and ``NO_GRANT`` stays 0.
       With four prefetch registers G's header in the first run is decided while only E and F are
       back in the registers, and is dropped. The testbench has no such case, because its reference
       model treats a header decided while the registers refill as ambiguous.
=====  ============================================================================================

Running the models
==================

``make model`` needs ``rumur`` on the path and installs nothing. It writes the generated C, the
verifiers and their logs to ``build/model/``. ``MODEL_THREADS`` (4) and ``MODEL_TIME_LIMIT`` (300
seconds) can be set on the command line. To see a counterexample, copy a model, set one of the
constants above to false, and run ``rumur`` and the compiler on it as ``mk/model.mk`` does. The
verifier prints the trace. ``make model-bad`` does this for C5. The hand runs with a second LLID set
``TIME_RANGE`` to 20, ``HALF_RANGE`` to 10, ``WINDOW`` to 1 and ``OTHER_LLID_GRANTS`` to true.
