The top on the final abstract, with its grid kept off the partitions (run 39)
==============================================================================

Run 39 is the top from its synthesis database on, in its own build folder, with the abstract of
the partition's run 38 (pins clear of the M5 straps, port-route.rst). It was built side by side
with run 38, from the abstract that run 38 writes right after its pin placement.

Cause: the core grid's M5 straps over the partitions
----------------------------------------------------

Sign-off of run 32 (runs.rst) found 4,794 V5 spacing errors and 21 LVS shorts, VDD to VSS among
them. The first V5 marker (762.3, 119.5 um) lies inside ``u_port3``, 2.8 um from its east edge, on
two stacked cut arrays of VSS: ``VIA56_7_2_80_64`` of the partitions' grid and ``VIA56_8_2_66_58``
of the core grid. Under them runs a core M5 strap from y 0.5 to 188.5 um, across ``u_port3`` and
``u_port7``. A read of run 32's database found 58 or 59 core M5 straps over each partition, at
partition x 1.968 and 2.160 um plus multiples of 5.4 um, where the partition's own straps lie at
0.672 and 0.864 um: every one crosses the partition's M5 wires and pins, and each gets V5 cuts
where it meets an M6 pair. The partition's abstract has no M5 obstruction (it was taken out so
that the global router keeps M6 over the partitions, grt-m6.rst), so pdngen saw nothing on M5 to
stop at; the top blocks M5 over each partition only at global routing.

Fix: ``flow/top/pdn.tcl`` blocks M5 over each partition's outline while the grid is built, and
``flow/top/post_pdn.tcl`` removes those blockages after it. On run 32's floorplan database the
rebuilt grid has no M5 wire over a partition, and 882 cuts of V5 and V6 over each partition
against 1,694 before.

The abstract's obstructions now cover the partition's whole outline on M1 to M4 and the implant
layers (``flow/port/abstract.tcl``). They had been bounded by the block's shapes: 177.984 um in x
in the abstract that the top's synthesis database was made with, 178.121 um in run 28's final one
(the macros miss of run 32's sign-off), and the top's router laid M2 to M4 wires of 26 to 78 nets
into that strip. The abstract written from run 38's pin placement and the final one are then the
same file, as long as the pins do not move. The top's synthesis database holds the LEF it was
made with (ORFS's ``1_synth`` step reads it), so run 39 starts there.

Global placement: the step limit
--------------------------------

Run 39's first placement (with ``-max_phi_coef 1.02``, as run 32) diverged: the top-level region's
overflow went from 49% at iteration 600 to 65% at 620 while its wirelength doubled, with no event
in the log, and the placer fell back to its snapshot at 23% overflow. Design repair then inserted
20,509 buffers (run 32: 2,496), and detailed placement left 431 of them unplaced. Run 32's placement
had passed the same iterations at 48% to 47%. A probe of the same step at 1.01 converged to 10% in
1,580 iterations, and run 39 placed with it:

==========================================  ==========  ==========
figure                                      run 32      run 39
==========================================  ==========  ==========
global placement, iterations                1,069       1,587
design repair buffers                       2,496       2,465
placed setup (ideal clocks), SS             -86.7 ps    -1.9 ps
placed hold, FF                             +0.1 ps     +0.4 ps
setup after the tree                        -155.4 ps   -47.9 ps
hold after the tree, FF                     -46.8 ps    -74.5 ps
global overflow                             0           0
==========================================  ==========  ==========

Tree and global route
---------------------

``post_cts.tcl``'s partition target ran in a tree for the first time: the partition pins at
422.0 ps with the views' insertion of 289.9 ps, against a register target of 753.1 ps set by
column 2's clock gate. With global-route parasitics the pins come at 473.9 to 478.3 ps and the
registers' means at 771.0 to 795.4 ps at SS (``5_1_report_top.log``).

The global route repaired slew, capacitance and hold (``GRT_REPAIR = hold``): 90 buffers on 75
nets for 115 slew and 6 capacitance violations. Hold repair found 1,121 endpoints and inserted
nothing ("Unable to repair all hold checks within margin"): its worst endpoint is stream 3's
``u_east.ready_q`` behind ``eg_ready[3]``, at -93.5 ps at SS. That path is the port, its input
buffer and the register's D pin, 27.3 ps; the input delay of 0 ps counts from the mean clock
arrival, which the early derate puts at 686.4 ps, while the register's clock comes at 794.3 ps
with the late one. The register itself has 154.3 ps of setup slack, but the input buffer's net
also feeds ``_29165_``, through which ``eg_block[13]`` misses setup by 57.6 ps and ``eg_block[0]``
misses hold by 21.9 ps at SS: T1's window, too narrow for both. The repair put no buffer on that
net, not even on the register's own pin (a probe on the global-route database). Before detailed routing the top read
-88.9 ps setup (627 endpoints) and -76.9 ps hold at FF, -93.5 ps at SS; the spine-cut check passes
with no overflow.

Detailed route
--------------

The detailed route converged to no violation after 14 passes (29,958 after the first, 2,532 after
the fourth, 31 after the eleventh), in 74 minutes on 8 threads (run 32: 16 passes, 85 minutes).
With extracted parasitics the routed top read -137.7 ps of setup (632 endpoints) and -71.9 ps of
hold at FF, -85.2 ps at SS (``5_3_report.log``); run 32 read -155.1 ps and -45.5 ps.

Run 40: the post-route ECO
--------------------------

Run 40 is ``make top-eco`` on a copy of run 39's routed database. Design repair inserted 207
buffers on 186 nets and resized 4 cells; setup repair took the worst slack from -137.7 ps to
-62.3 ps by the resizer's estimate (566 endpoints at its end, the worst at stream 2's
``u_east.eg_block[119]``), with 683 resized cells, 56 clones and 387 pin swaps; hold repair put in
82 buffers and stopped at -68.5 ps at stream 0's ``ready_q``. 3,115 cells changed, on 5,917 nets,
and 6,599 nets were left to route. The route was stopped in its first pass, to give its cores to
the sign-off runs; it wrote no database.

Sign-off of run 39
------------------

``signoff run --record`` on run 39's routed top, before any post-route repair, with run 38's GDS
and views (the partition's route before its ECO, port-route.rst): 22 checks pass. LVS finds no
short (run 32: 21, VDD to VSS among them), the macros check finds the abstract that the top was
built with (run 32: 10 obstructions differ), and DRC, in the 308 of 1,539 windows that the deck
runs on, finds 4 M5 width errors (M5.W.3) at partition edges, at (487.07, 88.56), (487.07, 88.18)
and (109.50, 100.82) um and one more, where run 32 had 4,898 (4,794 V5 spacing). IR drop is 0.94%
on VDD and 0.98% on VSS (run 32: 1.11% and 1.09%, with its M5 straps over the partitions), and the
port register skew 30.9 ps. It misses setup (-137.7 ps, register bus), output setup (-58.7 ps,
one output), hold (-84.4 ps at SS at ``ready_q``), slew (189 pins at SS, worst 0.652 ns), clock
slew at TT (96.9 ps at 130 pins) and levels (signoff/pending).

``make targets`` on the same databases reads the partitions' port registers 44.1 to 87.6 ps before
the spine registers they meet at SS, and 40.0 to 56.2 ps at FF (run 32: up to 125.8 and 89.1 ps).
The tree set the partition pins' target from the insertion delay in the partition's views, 289.9
ps at SS (``post_cts.tcl``'s FLW-0975 line), while flat timing measures 234.6 ps from the clk pin
to the port registers of run 38's partition (237.4 ps for run 28's, ``make targets`` of run 32).
The views overstate the insertion by about 55 ps in both runs, about the skew that remains; why
they do was not found this session.

Run 42: the tree balanced to the port registers, the register bus over two cycles
-----------------------------------------------------------------------------------

Three causes from run 39 were mended before run 42, which starts from run 39's placement
(``3_6_place_repair_timing.odb``, in its own build folder) with run 38's final views.

* The views overstate the insertion delay because the tree read it from the Liberty view's
  ``max_clock_tree_path``, which ``write_timing_model`` gives as the latest arrival at any of the
  partition's registers (298.1 ps at SS for run 38), while the top's registers meet only the
  partition's port registers. The abstract now writes the mean late arrival at the port
  registers beside each view, measured as flat timing measures it
  (``flow/common/port_registers.tcl``): 233.7 ps at SS and 142.2 ps at FF over 477 registers,
  against 234.6 ps in flat timing. The tree put the partition pins at 511 to 523 ps and the top's
  register groups at 746 to 760 ps (placement parasitics, ``4_2_report_top``), so the partitions'
  port registers come with them (run 39: pins at 422 ps for 289.9 ps of insertion).
* The register bus (``u_axi_regs.reg_addr[18]``, -137.7 ps) runs from the AXI side's request
  registers to the spine registers at each column, 650 um to column 3, with the ``axi_clk`` tree
  150 ps later than column 3's ``clk`` tap. The spine registers take a request only with
  ``reg_valid``, two ``clk`` cycles after the AXI side set it, so the top's constraints now time
  those paths over two cycles. The bridge's ``request_two_cycles`` assertion holds in all 12 bench
  runs and fails on a bridge that raises ``bus_valid`` a cycle early (``make tb-bridge-bad``).
* Each stream's ``ready_q`` gets a delay chain at global route and in the ECO
  (``flow/common/hold_chains.tcl``), since the hold repair leaves it (T1).

The tree stage read -49.5 ps of setup (602 endpoints) and -72.8 ps of hold at FF (run 39: -47.9 ps
and -74.5 ps). At global route the repair inserted 95 slew buffers and the chains 14 buffers, which
took ``ready_q`` from -65.6 to -79.7 ps of hold to -4.7 to -17.3 ps, each chain stopping where its
setup slack (-2.2 to 17.5 ps) would fall below its hold slack: ``ready_q``'s window for both is
closed by about 20 ps. Global routing had no overflow near the spine, and the spine-cut check
passes. The detailed route converged to no violation in 83 minutes on 8 threads. Extracted, before
its ECO:

============================  ==================  ==================
figure                        run 39              run 42
============================  ==================  ==================
setup, SS                     -137.7 ps (637)     -91.9 ps (629)
worst setup endpoint          register bus        ``eg_block`` load enables (T1)
hold, FF                      -45.5 ps            -12.0 ps (7)
hold, SS                      -84.4 ps            -5.3 ps (1)
============================  ==================  ==================

The setup misses are now T1's other half: ``eg_ready`` reaches the 155 output registers of its
stream through its load enable, 232 ps of logic at SS (``input1130``, NOR2, AOI21, two buffers,
OA21, OA211, AOI22), and the input delay of 612 ps counts from a register at 808.7 ps (late) while
the east output registers are clocked at 693.1 ps (early). The ECO's setup repair took it only to
-80.4 ps by its estimate. At its 15 ps hold margin the same ECO put in 2,556 hold buffers for the 7
endpoints that missed, leaving 5,744 nets to route; it was stopped, and runs again at 5 ps
margins (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``).

The ECO at 5 ps margins resized 301 cells and cloned 21 for setup (-91.9 to -80.4 ps by its
estimate), inserted 16 hold buffers and changed 375 cells on 692 nets. Its route of 906 nets met
DRT-1231 on three D pins of stream 0's and stream 1's east storage (``entry[130]``, ``[131]``,
``[153]``), each cleared by the retry that removes the pin's net's wires, and then counted 16,710
violations after its first pass and 11,782 at 70% of its second, about 20 minutes a pass; it was
stopped for the sign-off runs and wrote no database.

Sign-off of run 42
------------------

``signoff run --record`` on run 42's routed top before its ECO, with run 41's partition views and
GDS. LVS, macros, routing, IR drop, power, equivalence, gatesim and mutants pass, and the port
register skew holds. It misses setup by 71.7 ps at SS at 624 endpoints, every one an east output
register behind ``eg_ready`` (run 39: 137.7 ps, register bus), output setup by 4.4 ps at one
output, hold by 7.4 ps at SS (``scan_in[35]``), 17.2 ps at TT and 25.4 ps at FF at
``eg_valid[1]`` behind ``eg_ready`` (run 39: 84.4 ps at SS at ``ready_q``), the slew limit at 150
pins at SS and the clock slew limit at TT (95.3 ps at 167 pins), which the ECO would repair.

Run 43: the output registers selected by eg_ready
--------------------------------------------------

Run 42's setup misses were the east output registers' load enable: ``eg_ready`` went through two
gates, a fanout of about 160 and two more gates to each register, 232 ps at SS where a path from
``eg_ready`` has about 150 to 190 ps. The RTL now forms each output bit's next value twice ahead of
``eg_ready``, for it high and for it low, and ``eg_ready`` only selects between the two in
``mcrs_ready_select``, which synthesis keeps as a module of its own. Written as a multiplexer or as
AND-OR inside ``mcrs_egress_east`` the selection was folded back into a shared enable (the synthesized
netlist again had NOR2 and OA21 on ``eg_ready``); kept whole it maps to one AO21 a bit, with an
AND2 on the low side. The top's bench, coverage and mutants pass on it (19 of 20 control mutants,
the same survivor).

Run 43 is the top from synthesis on that RTL with run 41e's views, in its own build folder, with
setup repaired at global route (10 ps margin), slew aimed 30% under its limit there, and leaf
clusters of at most 25 um. The synthesized top has 34,079 cells (run 42: 30,951), about 3,100 of them the second next value and the selection. Placement
read -1.2 ps, the tree -10.1 ps at 11 endpoints (run 42: -49.5 ps at 602). At global route the
setup repair reached +10.2 ps; the hold repair put in no buffer against 984 endpoints, since the
misses behind ``eg_ready`` have no setup room at the global-route estimate. The detailed route
converged to no violation after 22 passes (about 95 minutes on 8 threads); its last three
errors, M3 spacing to the east strip's rails, held for three passes.

Sign-off of the routed run 43 (stopped once the figures below were in) found setup met behind
``eg_ready``; the worst setup was now the distributor's bus into ``time_base[4]``, -38.8 ps at 18
endpoints, through eleven LVT BUFx6f repeaters. Run 43e is ``make top-eco-slew`` on it: the
threshold-voltage ECO alone, which moved 85 slew drivers and 147 cells on paths within 5 ps to a
faster flavour and 158 hold drivers to a slower one, with no cell moved and no wire changed, then
``make top-gds`` with run 41h's partition layout.

``signoff run --record`` on run 43e, with run 41h's views and GDS:

==============================  ==================  ==================
figure                          run 42              run 43e
==============================  ==================  ==================
setup, SS                       -71.7 ps (624)      met
output setup, SS                -4.4 ps (1)         met
hold, FF                        -25.4 ps (40)       -19.2 ps (246)
hold, TT                        -17.2 ps (3)        -8.5 ps (32)
hold, shift FF                  -25.4 ps            -33.5 ps (273)
slew pins over, SS              150                 37
clock slew, TT                  95.3 ps (167)       117.0 ps (162)
==============================  ==================  ==================

Every hold miss in ``func`` is an east output register behind ``eg_ready``; ``shift`` adds the
register bus's two-cycle paths into ``reg_wdata``. At FF the reference register of the port
budgets is an east storage register on the gated branch, clocked 68 ps before the output
registers with the derates, and the path from ``eg_ready`` takes 63.5 ps: ``eg_block[0]`` of stream
3 misses hold by 19.2 ps with +42.1 ps of setup at SS, so a hold buffer at its input would fit,
while stream 2's worst output register keeps only +5.3 ps of setup. The clock slew limit is still
missed at the merges' receive FIFOs (stream 1 now) and at the register bus's return registers
(117.0 ps at ``u_axi_regs.return_rdata[5]``): the smaller leaf clusters did not cure it.

``signoff run --release`` on run 43e afterwards: SIGNOFF FAIL, 26 checks passed, levels among
them; drc, slack, clocks and electrical failed with the figures above, each on its pending row
(runs/data/top_signoff_run43e.txt).

The causes of run 43e's misses
------------------------------

Read from run 43e's sign-off reports and from probes of its routed database with the project's
SDC and the routed extraction (``flow/common/eco_load.tcl``):

* Clock slew. The tree stage builds each tap's tree with BUFx12 levels whose nets reach leaf
  buffers and registers up to 115 um away: ``clknet_2_3_0_clk_tap_column1_out`` reaches seven
  leaf buffers 78 to 99 um from its driver, with 183 to 205 ps at their inputs at SS, and
  ``clknet_2_2_0_clk_tap_column1_out`` reaches ``u_axi_regs.return_rdata[5]`` 103 um away
  (124 ps at SS, 117.0 ps at TT). The edge is set by the wire, so it reads about the same at TT
  as at SS, and a leaf buffer with a slow input edge slows its own registers' edges too (the
  merges' receive FIFOs of stream 1). Smaller leaf clusters (run 43) could not touch it, since
  the long nets are the levels above the leaves.
* Slew. The 37 pins are the inputs at the far end of hop nets, each driven by a BUFx4f
  (``hop_driver_242`` into ``_28153_``, 0.430 ns at SS): global-route parasitics had put them
  under the limit with its 30% margin.
* ``scan_out[33]``: the port sits on the net of its chain's last flop
  (``u_distributor.west_time[6]``), since run 43 was placed before the scan stitch kept the
  port buffer.
* M5.W.3. All four markers are the partition's clock pin: an M5 rectangle 0.048 um wide and
  0.384 um long at x 89.196 um of the partition's south edge (u_port6 mirrored, u_port0 as
  drawn). 0.048 um is twice M5's minimum width, which the rule forbids;
  ``flow/port/pins.tcl`` had drawn it so. The same pin is in every instance; the deck ran on
  308 of the die's 1,539 windows and met it twice.
* Hold in ``shift`` at ``reg_wdata``. The register bus's two-cycle requests set their hold
  count on the launching clock, the SDC's default for ``-hold``: with ``axi_clk`` at twice the
  period, that moved the hold edge in ``func`` to -941 ps (+907.6 ps at ``reg_wdata[8]``), where
  the intended edge is the launching one. In ``shift`` both clocks run at 10 ns and the same
  count lands on the launching edge, which shows the true miss: -33.5 ps at FF, with
  ``axi_clk``'s tree reaching ``w_data`` 127 ps before ``clk`` reaches the spine register. The
  count is now in ``clk`` cycles (``-end``), so ``func`` times the same edge.
* T1's hold side. Every east output register behind ``eg_ready`` has its own path, and the
  misses and setup slacks per register give the window. At FF the budgets' reference register
  (``g_stream[1].u_east.u_storage.g_entry[0].entry[99]``, the register nearest the mean arrival)
  is clocked at 433.5 ps early and ``eg_block[0]`` of stream 3 at 501.3 ps late; 39 ps of the
  68 ps between them lie on the trunk that both share as far as ``clk_trunk_east``, which an
  input's reference pin earns no common-path credit for. Per register, the hold miss at FF
  and the setup slack at SS are -19.7 and +40.7 ps for stream 3's worst, -10.8 and +21.9 ps for
  stream 1's; a cell's delay is 2.2 to 2.5 times as long at SS as at FF, so a delay that ends the
  hold miss of 74 of stream 3's and 24 of stream 1's registers takes all of their setup slack
  or more.

Run 45: the post-route ECO on run 43
------------------------------------

Run 45 is ``make top-eco`` on a copy of run 43's routed top, with run 41h's views for the ECO's
timing, then ``make top-gds`` with run 41i's partition (its clock pin redrawn, runs/runs.rst)
and ``make top-relink``. The ECO stage gained what the causes above call for: clock nets split
at their far loads (``flow/common/clock_split.tcl``, 45 buffers), a port buffer for each output
that a register drives (``scan_out[33]``), and hold chains at the register bus's spine
registers (67 buffers), with the SDC's hold count in ``clk`` cycles. Its slew repair put 74
buffers on 73 nets, the hop nets among them, and the setup repair resized 49 cells. The
resizer's hold repair found 457 endpoints and inserted no buffer (RSZ-0064), as in run 42's
first attempt; the chains did that work. 578 cells changed on 1,073 nets, and the route of their
1,105 nets converged to no violation in 11 passes (47 minutes on 10 threads; run 42's ECO route,
with 906 nets, had been stopped at 11,782 violations in its second pass). After it the stage
read -20.6 ps of setup at 218 endpoints and -20.7 ps of hold at FF; the threshold-voltage ECO
then moved 622 cells faster for setup, 150 slower along hold paths, and 1,104 into the
partitions' decoder inputs slower.

``signoff run --record`` on run 45, with run 41i's views and GDS (runs/data/top_signoff_run45.txt):

==============================  ==================  ==================
figure                          run 43e             run 45
==============================  ==================  ==================
setup, SS                       +5.3 ps             +1.8 ps
hold, FF                        -19.2 ps (246)      -20.7 ps (78)
hold, TT                        -8.5 ps (32)        -14.6 ps (6)
hold, SS                        met                 -6.2 ps (1)
slew pins over, SS              37                  1 (0.393 ns)
clock slew, TT                  117.0 ps (162)      84.7 ps (21)
``scan_out[33]`` buffer         missing             in place
DRC                             4 (M5.W.3)          none
IR drop, VDD and VSS            1.09% and 1.01%     1.09% and 1.01%
==============================  ==================  ==================

LVS passes on the redrawn clock pin, so the top's wires still meet it. The macros check failed
until ``make top-relink``, since the top's database held the partition as it had been read before
run 41i. ``signoff run`` on the relinked database then gives SIGNOFF OPEN: 27 checks pass, macros
and drc among them, and slack, clocks and electrical fail on their pending rows
(runs/data/top_signoff_run45_final.txt). The worst hold misses are now scan paths
(``QN`` to ``SI``) between registers whose clocks the split moved apart, such as
``g_stream[1].u_merge.out_entry[40]`` into the receive FIFO of stream 1 (-20.7 ps), each with over
750 ps of setup. Behind ``eg_ready`` the ECO's own timing puts the worst east output register at
-7.7 ps (stream 3, with +3.6 ps of setup) and ``ready_q`` of stream 3 at -12.5 ps (+30.5 ps),
against -19.7 ps at run 43e. The clock slew left is the leaf net of one receive FIFO entry of
stream 1, whose registers 45 to 60 um from their leaf buffer read 82 to 87 ps at SS.

Run 46, a second ECO for hold, stopped
--------------------------------------

Run 46 is ``make top-eco-hold`` on a copy of run 45: the ECO stage again from run 45's routed
database, with chains at every endpoint that the resizer's hold repair leaves under 5 ps where
setup allows (``ECO_HOLD_CHAIN_FAILING``). Its first attempt also repaired setup at a 5 ps margin:
13 cells resized and one cloned on stream 2's paths behind ``eg_ready`` took its worst setup from
-1.4 to +4.2 ps by the ECO's estimate (sign-off had read +1.8 ps) and its east output registers'
hold from met to -17.5 ps; at a zero margin the one clone alone did the same (+0.2 ps), so setup
repair was taken out of the second ECO and set to a zero margin in the first. The
hold-only attempt split two more clock nets (the receive FIFO entries of stream 1), put in 15
chain buffers and changed 181 cells on 348 nets. By its own timing, the four scan paths still
under 5 ps got chains and ended at 7.7 ps or more, and what stayed under it were east output
registers behind ``eg_ready`` (-9.4 ps at stream 1), which have no setup room. Its route counted 4,377 violations after the first pass and 876
after the eighth, nearly all within 40 um of (780, 50) um, in stream 2's east storage, where
the chains went into the east strip's densest rows; at about four minutes a pass it would not
have converged and been signed in this session, and it was stopped. It wrote no database; run
45 stays the top's.

Run 47, the last-violation ECO
------------------------------

Run 45's misses, read from sign-off's own reports of it, have three causes:

* The ECO's clock split put a buffer in front of the far loads of a clock net, one stage more
  than the loads it left: 37 to 41 ps at FF (``clock_split_34`` in front of stream 1's receive
  FIFO entry 4, ``clock_split_0`` in front of four leaf buffers of stream 2's east storage
  entry 0). The scan paths from unsplit to split registers, and the 40 paths from stream 2's
  second hop into that entry (up to -20.1 ps, with over 700 ps of setup), miss hold by it.
* The slew pin ``_30927_/A`` ends a hop net that the ECO's route laid 178 um on M2
  (``hop_driver_net_501``, from the gap west of ``u_port3`` along the spine to the east strip).
* The 21 clock-slew pins are six registers of stream 1's receive FIFO entry 3, 45 to 60 um
  west of their leaf buffer, and their neighbours; that leaf net also drove a split buffer, so
  the split's leaf pass, which took only nets with registers alone, left it out.

``make top-eco-last`` (``flow/top/eco_last.tcl``) works on the final database with parasitics
extracted in a session of their own. It makes each split buffer whose loads are registers a
sibling of the buffer it hangs from (its input moves to that buffer's input net), takes back the
split on stream 2's entry 0 root, whose driver is the clock gate (ICGx1, too weak for a sibling),
splits the nets whose register pins read over 62 ps at SS with sibling buffers, mixed nets
included, repairs slew, and puts chains of BUFx2 at the endpoints under a 5 ps hold margin where
setup keeps 100 ps and no clock edit reaches the register. In run 47 on a copy of run 45 it
took back one split (four leaf buffers), made 27 splits siblings, added 6 sibling buffers for
clock slew (worst 87.1 ps at SS before), 2 slew buffers and 20 chain buffers: 28 cells and 101
nets to route. Its first timing read +5.35 ps of setup and -27.1 ps of hold: the two-corner
session takes another reference register for the port budgets than sign-off's one-corner runs
(design review T1), so its worst are stream 2's east output registers, which sign-off finds met.

Its route did not converge. Pass 0 of the detailed route left 1,078 violations and pass 3 left 79,
where the count stood; the first attempt, held to 30 passes, was killed for memory in pass 5,
the first on stubborn tiles (45.6 GB on 10 threads, half way through it), and the second was
stopped as that pass began. The third attempt routes passes 0 to 4 and then rips up the nets
around what is left (``ECO_LAST_ROUTE_PASSES``, ``ECO_LAST_RIPUP_ROUNDS``): after its first
route 79 violations, after the rip-up of 1,741 nets and a second route 80, of the same kinds at
the same places (runs/data/top_eco_last_run47.txt). 45 of them lie in the east strip at x over
740 um and y 30 to 80 um, 28 name the root net that the stage gave back its four leaf buffers
(``clknet_0`` of stream 2's east storage entry 0: V2 cut shorts, V3 cut spacing and M4
end-of-line keep-outs against the storage's data nets), and others name a chain buffer's net
(``last_hold_chain_net_014``) beside it; eight are M2 spacings between ``VDD`` and the clock
trunk's column nets in the spine, whose wires the stage did not change. The run was stopped in
its third route at about 06:00, with no time left in the session to sign a database, and wrote
none; run 45 stays the top's. What was not done: the split on stream 2's entry 0 kept as it
is, with chains on that entry's 40 data pins placed out of the east strip's densest rows, or a
sibling at the clock gate's output with a stronger gate; and the trunk's M2 spacings read from
the route guides before another route.

Run 47b is the same stage with every split a sibling (``ECO_LAST_CLOCK_SIBLINGS = 2``), the
split on stream 2's entry 0 root hung from its clock gate's output, and none taken back: 45
siblings, 6 sibling buffers for clock slew, 19 chain buffers, 27 cells and 107 nets. Its first
route left 1,131 violations after pass 0 and 71 after pass 4, then the rip-up took 1,688 nets
(runs/data/top_eco_last_run47b.txt). 22 name entry 0's gated clock and root nets, 37 lie in the
east strip, and the rest repeat run 47's at the same coordinates: the M2 spacings between
``VDD`` and the trunk's column nets, which neither stage changed, and the nets beside chain
buffer 14 and ``_00565_`` at about (780, 62) um. It was stopped in its second route, with no time
left to sign a database, and wrote none. That the same violations come back on nets that no
edit touched points at the incremental route itself, which also lays the trunk again (the
closing guide's ECO notes say so), more than at the edits; it was not looked into further.

Run 50: the top on the four-register grant checker, stopped in its route
-------------------------------------------------------------------------

Run 50 is the top from synthesis on commit ba5c1ae (the top's RTL and flow as at run 45, with the
``scan_en`` constraints of commit 5e97ade), built against run 48's partition views (the
partition on commit b044b77's RTL, runs/port-route.rst), eight threads, in a worktree of its own
beside the partition's run 49. Its figures are the flow's own reports:

==============================  ===================  ===================================
stage                           setup, SS            hold
==============================  ===================  ===================================
placement (ideal clocks)        -2.7 ps (1)          +0.6 ps at FF
tree                            -22.1 ps (225)       -49.5 ps at FF (194)
global route                    -14.2 ps (7)         -25.8 ps at FF (460), +6.6 ps at SS
==============================  ===================  ===================================

Synthesis gave 34,087 cells (run 45: 34,079) and placement 41,133 (17.5% SLVT). At
global route the repair put 518 slew buffers on 295 nets, took setup from -38.9 to +10.1 ps over
611 endpoints by its own timing, and inserted 5 hold buffers against 1,046 endpoints before it
stopped at -68.2 ps at stream 3's ``ready_q`` (RSZ-0064, as in runs 42 to 45); the chains added
18. Global routing had no overflow, and the spine-cut check passes (``5_1_spine_cuts.rpt``).

The detailed route left 31,451 violations after its first pass, which took 59 minutes (run 39's
whole route took 74), and stood at 15,048 at 80% of its second after 50 more, while the
partition's route and post-route ECO ran on the other seven cores. It was stopped then, since it
could not have been routed, taken through its ECO and signed off in the session, and its cores
went to the partition's sign-off. It wrote no routed database. Why its first pass took so much
longer than run 39's was not looked into.

The detailed route was started again from run 50's global route (the same ``5_1_grt.odb``, run
48's views, eight threads) beside the partition's run 51 on the other seven cores. Its passes
gave 31,451 violations after the first (59 minutes, the same count as before), 11,155 after the
second (66 minutes), and 10,244 at 40% of the third, which ran much faster (8 minutes to that
point). It was stopped there, 2 hours 41 minutes in, on a misreading of its log: the second
pass's count was missed, and the third's progress was read as the second's. It wrote no routed
database. Its first three passes were converging; why each of its first two took over an hour
(run 39's whole route took 74 minutes) was not found.

Run 53: run 50's detailed route again
=====================================

Run 53 is run 50's detailed route started once more from its global route (the same
``5_1_grt.odb``, run 48's views, eight threads, commit ba5c1ae), beside the partition's run 52 on
the other seven cores. Its counts after each pass were 31,451, 11,155, 9,885, 2,919, 1,939, 986,
849, 697, 557, 378, 228 and 228, then down to 177, 22, 4, 3 and 2 after its 43rd pass, where it
stood when the session's record was written. Its first two passes took 54 and 55 minutes; the later
ones took 8 to 15 minutes each, on about two of their eight threads. The violations left after its
tenth pass all lay in the east strip (x 750 to 800 um, y 30 to 120 um), where the east output
storage stands: end-of-line keep-outs, shorts and spacings on M2 to M4. The post-route ECO (``make
top-eco``, on run 52's views) was set to follow the route in the same build folder; it had not run
when this was written, and no routed top database is recorded.

Run 53 went on to its 45th pass, where the router's report held one violation (an M3 spacing
between net ``_27512_`` and VDD at (778.38, 55.37) um, in the east strip), and was then ended
with the session, before its last pass had written a database.

Run 54: run 50's detailed route on fourteen threads, stopped
============================================================

Run 54 is run 50's detailed route started once more from its global route (the same
``5_1_grt.odb``, run 48's views, commit ba5c1ae), on fourteen threads with the rest of the machine
idle. Its counts after each pass were those of run 53 pass for pass (31,451, 11,155, 9,885,
2,919, 1,939 and on to 228, 228 and 224 after the 14th). Its first two passes took 29 and 34
minutes (run 53: 54 and 55 on eight threads); the later ones took 5 to 15 minutes each, as in run
53, since the violations then lie in a few of the router's windows. Run 53 had taken 2 hours 53
minutes more from its 14th pass to its 45th and still held a violation, so run 54 could not have
been routed, taken through its post-route ECO and signed off in the session. It was stopped in
its 15th pass, 3 hours 16 minutes in, and wrote no database.

Run 52's views at the global route
----------------------------------

The flow's stage report on a copy of run 50's ``5_1_grt.odb`` with run 52's partition views
(``report_stage.tcl``, one thread) gives the same figures as with run 48's: -14.2 ps setup at SS
(7 endpoints), -25.8 ps hold at FF (460 endpoints), +6.6 ps hold at SS. Run 52's port-register
insertion is about 10 ps later than run 48's, and the worst paths do not pass a partition pin.

The east strip
--------------

Every violation left after run 53's tenth pass lay in the east strip. ``flow/top/east_density.tcl``
prints the share of each 3 um column of the strip under standard cells, by band and by class
(runs/data/top_east_density_run50.txt, on run 50's global placement and global route). At global
route, bands 1 and 2 (stream 1's band at the spine's height and stream 2's under it) are 86% to
99% full from x 768 to 789 um, while the strip's east 12 um holds 0% to 27% of cells in bands 0
to 2; band 3 spreads over the full width (35% to 77%). Over the strip's full height the columns
read 92% at x 768 and 12% at x 798. The skew is there at global placement already (band 1: 116%
in the westmost column, 23% to 29% east of x 789), and the tree and global route add about
4 points west of x 789.

In bands 0 to 2 the east FIFOs' own cells stop at x 789 (0% to 2% east of it), though each band's
region reaches the core's east edge (800.928 um), rows and taps fill that edge, and no blockage
stands there. Merge 3's cells are the only ones spread evenly across the strip (5% to 27%). The
cause of the empty east edge was not found. The strip's mean fill at global route is 58%, about
the flow's placement density, so spread evenly it would stand where the rest of the die routes.
Spreading the strip before the detailed route is the next step for the top ("East band screens",
below).

East band screens
=================

The share of its band that each east FIFO's placer fills follows from its own cells alone: at the
flow's density of 0.6, stream 1's 738 um2 need 64% of its band's 1,925 um2, stream 2's 602 um2
69% of 1,444, and the placer keeps them to the band's west part, nearest the merges and hops
that feed them, where merge 3 and the top's own cells, which it does not see, stack on them. So
``merge_screen.tcl`` now puts fixed spacers into each east FIFO's group as well, on 25% of the
sites where merge 3's corner (the strip 70 um either side of the spine) covers its band
(``EAST_BAND_DENSITY = 75``). Each band's placer then needs 75% to 93% of its band's width. The
spacers go with the merge screens after global placement.

A probe of global placement alone (stages 3_1 to 3_3 of run 50's floorplan, run 48's views,
eight threads, the working tree of this change) placed 3,932 such spacers; every region
converged to 10% overflow, and the wire length rose 0.6% (744,898 against 740,559). The strip at
global placement (``east_density.tcl``; first run 50, then the probe,
runs/data/top_east_density_screens.txt):

==========  ==========================================  ==========================================
band        x 768 to 789 um                             x 789 to 801 um
==========  ==========================================  ==========================================
band 1      104, 98, 88, 88, 82, 77, 63%                29, 24, 23, 24%
            89, 82, 72, 75, 72, 69, 66%                 65, 57, 30, 23%
band 2      98, 83, 71, 69, 74, 72, 61%                 35, 10, 6, 5%
            85, 67, 56, 63, 58, 54, 57%                 57, 48, 34, 8%
==========  ==========================================  ==========================================

The middle of bands 1 and 2 falls by up to 18 points and the cells reach 6 to 9 um further
east; the westmost 3 um column, against partition 3's edge, stays at 101% to 113% before
legalization, and the last 3 to 6 um at the core's edge stay under 35%. Whether this shortens the
detailed route is for run 55 to show.

Run 55: the top with the east band screens, to global route
===========================================================

Run 55 is the top from synthesis on commit d9f9f8f with run 52's partition views, fourteen
threads (``make top-synth top-floorplan top-gp top-place top-cts top-grt``). Its global placement
gave the probe's table to the digit. After placement repair the strip stands (runs 55 and 50,
runs/data/top_east_density_screens.txt) from x 768 to 789 um at 97, 92, 89, 81, 80, 72, 66%
against 99, 97, 98, 97, 93, 86, 70% in band 1, and at 93, 82, 77, 68, 63, 60, 55% against 97, 91,
88, 83, 84, 78, 63% in band 2; the column at x 768 stays over 90%.

==============================  ===================  ===================================
stage (flow's report)           setup at SS          hold
==============================  ===================  ===================================
placement (ideal clocks)        -5.3 ps (2)          +0.1 ps at FF
tree                            -2.0 ps (2)          -64.4 ps at FF (321)
global route                    -1.2 ps (15)         -20.9 ps at FF (518), +1.9 ps at SS
==============================  ===================  ===================================

Run 50 read -2.7, -22.1 and -14.2 ps of setup at the same stages, and -25.8 ps of hold at FF at
global route. Global routing had no overflow, and the spine-cut check passes. The run ended at
global route; its detailed route was not started in the session, so whether the screens shorten
it is not known.
