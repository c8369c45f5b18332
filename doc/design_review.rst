====================
Design review record
====================

The plan of Chalcedony-MCRS was read case by case before design work, with the requirements and the
plan as the only input. Each finding below is a case worked through the plan that fails, with its
severity, the fix that is now in the specification, and the test or run that covers it. Serious
findings lose or misorder data, hang an interface or break a limit. Minor ones cost margin or hold
only in a corner case. Results are from the testbench and the Murphi models at commit 45913e9, and from the
placement runs recorded in the runs folder.

Test names in monospace are runs of the top-level testbench. ``make model`` runs the Murphi models
of the reorder protocol.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - An envelope released cut-through loses its tail to a burst-start after block 20 of 64, or
       its ONU falls silent. Egress waits for blocks that never come, the merge cannot switch, and
       the partner port overflows.
     - serious
     - An open envelope is closed on a burst-start, on a full half or at its deadline. Egress then
       sends the missing blocks as error-flagged fillers, the last with the last flag.
     - ``stall`` (burst-start mid-envelope and a silent ONU on a bonded port under a long egress
       stall), ``make model``
     - passes
   * - R2
     - Channel 1 accepts its header at position 100 in the cycle its grant register moves on to
       205, so for one cycle the tracker sees no head and releases channel 0's envelope at 140
       first. A header stamped inside its window can also find its grant retired while it is still
       in the parser.
     - serious
     - An accepted header counts as its channel's head from the edge at which its grant retires.
       A grant is retired as missed only once the time base has passed its window and ``GUARD``.
     - ``make model`` (cycle model of the checker-to-tracker pipeline), ``release`` and ``protocol`` (a lagging
       channel accepting in the release cycle, a header at the end of its window)
     - passes, and both models find no error
   * - R3
     - At time base 2^32 - 100 with a lead of 1,000 EQ, time plus lead wraps to 900, and a head
       at 2^32 - 90 never releases. With both channels busy, a head at 0x10 leaves before one at
       0xFFFFFFF0.
     - serious
     - Every position comparison uses the sign of the 32-bit difference, and live positions stay
       within 2^31 EQ of the time base.
     - ``wrap`` (across the wrap, with one channel idle and with both busy)
     - passes
   * - R4
     - Port 4 sends 64-block and port 0 32-block envelopes at full rate. Each still-arriving port 4
       envelope holds stream 0 for about 206 cycles, and port 0's queues fill in about 2,500
       cycles.
     - serious
     - The merge prefers a port whose next envelope is complete and starts a still-arriving one
       only when the partner has no complete one waiting. ``eg_complete`` is a level for the
       envelope a port is sending, and the merge waits two cycles for a port's next envelope.
     - ``merge`` (unequal envelope lengths on the two ports of one stream at full rate, zero lost
       blocks), ``workload``
     - passes (port 0 at 0.309 and 0.314 blocks per cycle); failed first at 0.149 and 0.160, which led to the level flag and the wait
   * - R5
     - Ports k and k + 4 are separate PONs that can use the same LLID, the broadcast LLID in
       discovery among them, and the merged stream does not say which port a block came from.
     - serious
     - Each egress lane carries its source port in ``eg_port``.
     - the scoreboard in every run, ``merge`` (one LLID on both ports of a stream)
     - passes
   * - R6
     - ``rst_n`` alone during a read of a port counter leaves ``s_axi_rvalid`` low for good.
       ``axi_rst_n`` alone during a read lets the stale response answer the first read after the
       reset.
     - serious
     - A core reset alone ends an outstanding transfer with SLVERR and holds the AXI ready outputs
       low until the core side is out of reset. An AXI reset alone clears the core side of the
       bridge.
     - ``reset_bridge`` and ``reset_traffic`` (each reset alone in each ``clk`` cycle of an ``axi_clk`` period, during a read
       and a write, then an access in the first cycle after), ``registers``
     - passes
   * - R7
     - An east output register that advances on a registered ``eg_ready`` drops or repeats a block
       when ready changes. Between a port and its merge, a four-cycle ready loop without a buffer
       either loses the blocks in flight at an envelope switch or runs at 0.5 blocks per cycle
       against the 1.25 a stream needs.
     - serious
     - Credits on every registered hop, a six-entry receive FIFO per port at the merge, an east
       FIFO per stream sized to its round trip, and an output register that loads on the raw
       ``eg_ready``.
     - ``ready`` (random ``eg_ready`` with one-cycle pulses and long stalls, loss and duplication
       checked), ``workload`` (stream rate)
     - passes
   * - R8
     - Offering 0.3125 blocks per cycle with 32-block envelopes delivers at most
       0.3125 x 32 / 33 = 0.303 data blocks per cycle, and an average over the whole run also counts
       the time the channel skew takes to fill.
     - serious
     - The workload offers 0.3125 data blocks per cycle with the headers on top, and measures the
       lowest channel over a steady-state window.
     - ``workload`` (``channel_rate`` and ``lost_blocks``)
     - passes: ``channel_rate`` 0.3125, ``lost_blocks`` 0
   * - R9
     - A size check at 1.5 times a ceiling of twice the estimate lets a 75,000-cell partition pass,
       and the top's FIFOs and pipelines alone hold several thousand registers against 16,000 cells.
     - serious
     - The cell ceiling is twice the estimate with no further factor. The top's count is taken at
       first synthesis, kept to what the function needs, and the planned size corrected from it.
     - placement run (cell count of both levels)
     - partition 29,427 cells at depth 16 (ceiling 50,000); top count in the runs table
   * - R10
     - The rows face each other across the spine, so a 16 um spine is a gap between partitions
       that breaks the 12 um limit.
     - serious
     - Every gap between partitions, the spine included, is at most 12 um. Top logic also uses the
       strips and the channels within a row.
     - floorplan check (every gap between partitions)
     - spine 11.88 um and channels 10.37 um in the top floorplan; the check's top mode has not run on the placed top
   * - R11
     - Stream 0 crosses three columns, and its latency is 13 cycles, one more than counted.
     - minor
     - Latency is counted per stream.
     - ``latency`` (ports 0 and 4)
     - passes: 13 cycles
   * - R12
     - With equal starts on both channels, channel 0 waits for a channel 1 grant at its own
       position although it goes first on a tie.
     - minor
     - Channel 1 has passed ``P`` for channel 0 at or above ``P``, and channel 0 has passed it for
       channel 1 only above ``P``.
     - ``release`` and ``protocol`` (equal starts on both channels)
     - passes
   * - R13
     - After a lost header, the next envelope arrives inside the old grant's window and is compared
       only with that grant, so it is misplaced. One receive delay for both channels puts the
       channel skew into every window.
     - minor
     - Headers are compared with both prefetched grants, and each channel has its own receive-delay
       register.
     - ``release`` (a lost header followed by the next envelope inside the old window)
     - passes
   * - R14
     - Without the AXI phase on the core side, a one-cycle response can fall between ``axi_clk``
       edges and a clear-on-read can act twice.
     - minor
     - A toggle register on ``axi_clk``, sampled on ``clk``, gives the core side the phase.
     - ``registers`` (accesses in both phases, clear on read)
     - passes
   * - R15
     - A 129th grant wraps a full table. A grant written to a one-entry queue is read from the row
       being written.
     - minor
     - The 129th write is dropped and counted. A grant written to an empty or one-entry queue is
       bypassed into the prefetch registers.
     - ``release`` (a table filled to 128 and one more, a single grant written just before its
       header)
     - passes
   * - R16
     - A grant written with an earlier start than the one before it is never matched.
     - minor
     - It is dropped and counted in ``GRANTS_DROPPED``.
     - ``release``
     - passes
   * - R17
     - Registers behind a clock gate whose enable is low never see the synchronous reset.
     - minor
     - Every clock-gate enable is forced on during reset.
     - four-state reset simulation (``make fourstate``: both resets, each first, each alone;
       no control output and none of about 880 reset registers unknown after reset)
     - passes
   * - R18
     - ``scan_en`` and the chains, taken through the edge registers like functional ports, shift
       wrongly or arrive a cycle late.
     - minor
     - Scan nets are exempt from the registered-boundary rule.
     - scan shift simulation (``make scan-shift-port`` and ``make scan-shift-top``: a pattern
       through every chain from its top pin)
     - passes on the routed partition (4 chains of 1,109 flops) and on a placed top (36 chains)
   * - R19
     - A 10 um east strip is 77% full with the egress FIFOs and output registers.
     - minor
     - The east strip is about 25 um wide.
     - floorplan check (utilization of each region of the placed top)
     - not yet run; the east strip is 25.06 um wide
   * - R20
     - The estimate leaves out the hold buffers on the macro inputs, about 35 ps each at FF on some
       640 pins.
     - minor
     - 1,000 to 2,000 hold buffers are counted in the partition's estimate.
     - placement run (cell count and utilization of the partition)
     - passes: 52.1% utilization of the routed partition (53 +- 2), hold buffers included

The same reading found these parts of the plan to hold: the buffer banking against the rate, the
time-plus-lead release rule, the release decided by cycle 5, the partition and macro areas, the
pin counts on every edge, the 424, 376 and 612 ps budgets at the planned distances, and equal spine
hops for the mirrored row. The die-wide clock balance and the IR-drop split could not be checked
without a tree and a grid. Flat timing and the IR-drop check of both levels cover them.

Second reading
==============

The plan was read again against the first version of the specification. These cases failed, and
the resolution of each is now in the specification. S5 was found later, on the RTL after its
freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - case
     - failing case
     - severity
     - resolution
     - covered by
     - result
   * - S1
     - Blocks arrive at the decoded rate, 1.18 EQ apart, but the close deadline counted one EQ per
       block on the raw time base. A 300-block envelope takes 353 EQ of line time against a
       deadline of 316 EQ, and lost its tail although nothing was wrong with it.
     - serious
     - The deadline is ``P`` plus the grant's length (line time, parity included) plus the window
       and ``GUARD``, compared with the delay-corrected time base.
     - ``long`` and ``protocol`` (a 300-block envelope at the decoded rate with a grant that covers its line
       time), ``make model``
     - passes
   * - S2
     - Each envelope reserved its whole length on acceptance. With back-to-back 300-block
       envelopes on both channels at full rate, the next envelope of channel 1 could not reserve
       300 entries while the one before it waited, and was dropped, although the blocks in the
       half never came near 512.
     - serious
     - Entries are taken as blocks are written and freed as they are read. A block that finds its
       half full closes its envelope, which is counted in ``CLOSED``.
     - ``long`` (aligned 300-block envelopes on both channels at full rate, none dropped)
     - passes
   * - S3
     - The order check compared a new grant with the channel's last grant. After the channel was
       idle for 2^31 EQ, the time base was more than half the number range past that grant, and
       every new grant compared as earlier and was dropped.
     - serious
     - The last grant carries a valid flag, cleared by reset and when the time base passes its
       start. Without it, the lead-time rule alone keeps the queue in order.
     - ``wrap`` (a channel idle for more than 2^31 EQ, then new grants accepted), ``make model``
     - passes
   * - S4
     - With 12 descriptors fixed to each channel, back-to-back 32-block envelopes on one channel
       behind a 480-block envelope on the other needed about 15 descriptors while the other channel
       used one, so short envelopes were dropped with half the tracker idle.
     - serious
     - One pool of ``TRACKER_DEPTH`` descriptors is shared by both channels, with an ordered list
       of indices for each channel.
     - ``long`` (a 480-block envelope on one channel and 32-block envelopes on the other, none
       dropped for want of a descriptor), ``make model`` (ownership of the shared pool)
     - passes at a depth of 16
   * - S5
     - Grants A, B and C of three LLIDs, 10 EQ long, start at X+100, X+110 and X+120 on one
       channel, and the ONUs of A and B send nothing. C's header, stamped at X+120 or 4 to 7 EQ
       early, is compared only with the two oldest grants, A and B, which have not yet expired.
       It is dropped and counted in ``NO_GRANT`` although its grant is queued, and all three
       grants are later counted missed.
     - serious
     - Four prefetch registers per channel (``GRANT_PREFETCH``). A header takes the first grant
       that matches, oldest first, and every older one is retired as skipped and counted in
       ``GRANTS_MISSED``. A header finds its grant with up to three older unexpired grants ahead
       of it. With four, or while the registers refill after a header that retired three or four
       grants, it is still counted in ``NO_GRANT``, which requirement 1 does not allow. A search of
       every queued grant takes the partition to 75.2% utilization at global placement against
       its 53% (run 56; specification, Grant table and grant checker), so it is not built.
     - ``protocol`` (the case on time and 4 to 7 EQ early on both channels, and three and four
       older grants ahead), ``make model`` and ``make model-bad`` (C5), hand runs of the cycle
       model (L1, L2)
     - passes for up to three grants ahead. On the RTL before the change each of its 12 cases
       with a grant to find failed: the envelope never left, ``NO_GRANT`` read 1 and
       ``GRANTS_MISSED`` one more than the grants ahead. Open for four or more grants ahead (L1)
       and for the refill gap (L2)

Top floorplan review
====================

The top floorplan was revised after the first routed top (run 23), and the revision was read again
against the requirements, the plan and the figures of that run. The reading reported two faults,
one of which does not hold (T1), and two minor ones. The revision is in the specification's
Floorplan chapter.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - T1
     - ``eg_block`` must reach its pin 299 ps after the clock edge at the ``clk`` pin, but the
       balanced tree clocks the east output registers 628 to 695 ps after it, so every east
       output misses by about 400 ps, and ``eg_ready`` and ``dec_*`` miss hold.
     - reported serious; the case does not hold, but the runs found a fault behind it
     - Port budgets count from the mean clock arrival at the registers (the constraints'
       ``at_mean_arrival``, which is sign-off's convention), because the classifier's and the
       decoders' registers sit on the same chip tree, and the east registers are held by the
       skew limit between port registers, 47.1 ps (5% of the period). What the runs found is the
       load enable: with the 5% derates on about 700 ps of latency, a path from ``eg_ready`` has
       about 150 to 190 ps at SS, and its enable took 232 ps. RTL change after freeze:
       ``eg_ready`` only selects between next values formed ahead of it (``mcrs_ready_select``,
       kept whole in synthesis), so its path is its fanout and one gate.
     - top sign-off ``clocks`` and ``slack`` on the routed top, flat timing
     - open. After the tree the east output registers miss by 124.3 ps (run 24), 90.4 to
       121.7 ps (runs 26 and 27) and 106.3 ps (run 29) behind ``eg_ready``. The 5%
       derates leave a window of about 111 to 197 ps at SS for a path from ``eg_ready``, and the
       tree step's hold repair put 130 ps of buffers on a branch whose logic already takes
       114 ps (runs/top-floorplan-r3.rst). With global-route parasitics, before repair, they
       miss by 161.8 ps at 528 endpoints (run 32, runs/top-clock.rst), and by 155.5 ps at 648
       endpoints in sign-off of run 32's routed top, extracted, before any post-route repair.
       In sign-off of run 39's routed top the window shows as hold: each stream's
       ``u_east.ready_q`` behind ``eg_ready`` misses by up to 84.4 ps at SS, and the hold repair
       at global route put no buffer there, since the same input buffer feeds paths that miss
       both setup and hold (runs/top-grid.rst). In run 42, with the tree balanced to the
       partition's port registers and a delay chain in front of each ``ready_q``
       (``flow/common/hold_chains.tcl``), ``ready_q`` misses hold by 4.7 to 17.3 ps at global route
       and its chains stop where setup would fall below hold, since its window is closed by about
       20 ps. The routed top misses hold by 12.0 ps at FF and setup by 91.9 ps at SS, at the output
       registers' load enables behind ``eg_ready`` (232 ps of logic against about 150 ps). With
       the RTL change, run 43e meets setup at every endpoint at SS (the worst behind
       ``eg_ready`` +5.3 ps) and misses hold by up to 19.2 ps at FF at 246 east output registers,
       whose path from ``eg_ready`` (63.5 ps) is shorter than the derated skew to the budgets'
       reference register (68 ps); run 42 missed setup by 71.7 ps (runs/top-grid.rst). Per
       register the window is closed: 39 of those 68 ps lie on the trunk that the reference
       register shares with the output registers, for which an input's reference pin earns no
       common-path credit, and a cell's delay costs 2.2 to 2.5 times as much setup at SS as it
       gives hold at FF, so the delay that would end stream 3's worst miss (-19.7 ps with
       +40.7 ps of setup) takes all its setup. The third attempt, threshold-voltage swaps along
       whole hold paths with setup restored after them (runs 43f and 45, after hold chains and
       buffers at global route in runs 42 and 43), brought the worst east output register to
       -7.7 ps and ``ready_q`` of stream 3 to -12.5 ps by the ECO's timing, with setup at
       +1.8 ps in sign-off of run 45; a setup repair in a second ECO that sped stream 2's
       ``eg_ready`` paths by 5.6 ps took its registers' hold from met to -17.5 ps. Read one
       corner a session, as sign-off reads it (run 45's extraction, a probe with sign-off's
       parasitics; the budgets' reference at FF is ``g_stream[3].u_merge.write_pointer[3]``),
       23 registers miss hold behind ``eg_ready``: stream 3's (``ready_q`` -11.5 ps with
       +33.7 ps of setup at SS, ``eg_valid[0]`` -6.7 ps with +6.7 ps), stream 0's
       ``eg_error[0]`` (-3.5 ps) and four of stream 1's (-0.4 ps at most). For 7 of them the
       setup at SS is less than 2.3 times the hold deficit, so no cell delay mends them. The
       ECOs time both corners in one session, where the constraints' ``at_mean_arrival`` takes
       the register nearest the mean at both corners at once: there stream 2's east output
       registers read -27.1 ps (run 47's first timing) where sign-off finds them met, so the
       threshold-voltage hold swaps of runs 43f and 45 worked on another reference than
       sign-off's
   * - T2
     - With the streams out of the spine, the distributor's star still carries about 100 nets for
       each column that it has not reached. The cut at the west strip holds about 589 nets against
       580 tracks (523 as the global router models them), and the cut between columns 0 and 1
       holds 489 before merge 0 adds its own wiring.
     - serious
     - One bus along the spine: each bit leaves one west register on one buffered net, and each
       column's register is a load on it at its partitions' pins. The longest net is about 710 um,
       400 to 500 ps at SS against about 760 ps.
     - a global-routing probe of the revised top that counts the nets across each cut and reports
       overflow by layer within 40 um of the spine, to pass at zero overflow
     - not met. Run 24 (runs/top-floorplan-r2.rst): crossing nets within 40 um of the spine fall
       from 805 to 851 (run 23) to 410 to 705 in the middle of each column, but global routing
       keeps 69,446 of overflow after ten rounds, at the merge corners. With the merge corners
       at half density and stream 1 off the spine (run 27, runs/top-floorplan-r3.rst) it keeps
       834 after ten rounds and 345 after forty, most of it at the die's north edge over columns 2
       and 3. Met in run 29 (runs/top-hops.rst), with a driver beside each hop register and the
       scan chains stitched after the registers move: no overflow after 33 rounds, and 330 to 442
       nets cross the middle of each column within 40 um of the spine. Met again in run 32
       (runs/top-clock.rst): no overflow after 9 rounds, 236 to 366 nets across the column
       middles
   * - T3
     - The east strip holds about 5,900 flops in 6,861 um2, and its middle bands also take merge
       3, which brings them to 65 to 75%.
     - minor
     - Band heights derived with merge 3 counted, and the west strip gives up width before the die
       grows. With run 23's cells, band 1 reaches 89% at weights of 10, 8, 6 and 4, and every band
       stays within 45 to 59% at 8, 12, 5 and 3.
     - the placed top's density by band, and its global-routing probe
     - partly: run 24 placed the bands at 37.7, 59.9, 42.5 and 41.5% of their boxes and run 27
       at 38.5, 68.7, 46.8 and 41.8%; run 27's remaining global overflow lies where merge 3 meets
       the east strip. Run 31 kept 431 GCell tracks of overflow there, all in the strip, where
       27 x 26 um at the spine held 83% of cells (stream 1's east FIFO and merge 3's receive
       FIFOs) against the strip's 47%. With merge 3's screen over the strip (run 32) the
       strip's fullest 10 um band is 66% after legalization and global routing has no overflow
       (runs/top-clock.rst)
   * - T4
     - The egress pins at the east end of the partition's spine-side edge face channel 1's banks,
       which block M1 to M4.
     - minor
     - Those pins and their wires stay on M5, 833 tracks for 157 pins.
     - the partition's floorplan check (pin sides and layers), and its global route
     - partly: run 24 passes the pin check and routes with no violation (11 GCells of global
       overflow at the bank edges, cleared by the detailed router), but three egress outputs miss
       setup by up to 12.3 ps through port buffers left beside the banks. Run 25 moves the
       buffers of pins under a bank above it; one output whose pin lies in a gap between two
       banks still misses by 26.1 to 28.0 ps. Run 28 moves the buffers of the gap pins too, and
       every output meets setup at sign-off, but its ECO's detailed route leaves 4 violations at
       bank 3's south edge, one a short between two egress outputs

The same reading found these to hold: the die and gap arithmetic on the site grid (801.36 x 189 um,
a spine of 44 rows, every gap at most 12 um), the M6 tracks of the narrowest stream band, the delay
of a band hop over a partition, stream 0's latency of 13 cycles, the pin order of the mirrored row,
and the area of a merge at its corner. The specification gives each of these figures. The reading
did not check the top grid's drop, which the specification derives under Top power grid. Sign-off
of run 32's routed top measured it at 1.11% on VDD and 1.09% on VSS, against 1.5%.
