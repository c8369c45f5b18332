==================================
Chalcedony-MCRS integration notes
==================================

``mcrs_top`` is one hard block for the line card's chip. It holds eight copies of the hardened
partition ``mcrs_port``, two rows of four around a horizontal spine, and the top's own logic in
the spine, the channels between partitions and two strips at the west and east ends. Everything
you need to place it, feed it, clock it and time it is here. The views themselves and what each
is for are listed in the Hand-off views document.

Figures that will move with the closing runs are marked with the run that gave them (run 41i for
the partition, run 45 for the top, both in the runs table, and older runs where a figure was not
measured again). Figures that rest on the typical-only
views of the SRAM and the register file are marked as estimates.

Outline
=======

===================  ==================  ==================================================
item                 outline             earlier views (runs 12 and 23)
===================  ==================  ==================================================
die (``mcrs_top``)   801.36 x 189 um     813.456 x 189 um
partition            178.416 x 86.4 um   181.44 x 86.4 um
===================  ==================  ==================================================

The outline is the one that 53% utilization of the partition gives (specification, section
Floorplan), and the views of runs 41i and 45 have it. Against the earlier views of runs 12 and 23
the die is 12.096 um narrower (3.024 um for each partition in a row), and the LEF, the GDS and the
positions of the north, south and east pins changed, while the height stayed.

The block is placed as drawn. Inside, ``u_port0`` to ``u_port3`` form the upper row west to east
as drawn, and ``u_port4`` to ``u_port7`` the lower row mirrored about x, so that ports ``k`` and
``k + 4`` face each other across the spine at column ``k``.

Layers and keep-outs
====================

The partitions route on M1 to M5, with their supply pins on M5. The top routes on M1 to M7, and its
M6 and M7 straps cross the partitions. The top's abstract obstructs M1 to M7 over the whole die,
so the chip must not place cells inside the outline and may route over it only on M8 and M9.
The block asks for no keep-out outside its outline. Signal pins sit on the die edge, and the
supply pins are the M7 straps themselves (133 for each rail on the revised grid since run 32, 76
in run 23).

Pins
====

Every functional pin meets a register next to its edge inside the block, except the resets and
the scan chains. The budgets are those of the top's SDC in mode ``func``, the same at every corner.

=========  ====================================================  =====  ==========  =======================
edge       ports                                                 pins   layers      budget (ps)
=========  ====================================================  =====  ==========  =======================
north      ``dec_*`` of ports 0 to 3 (channels 0 to 7)           552    M5          input 424
south      ``dec_*`` of ports 4 to 7 (channels 8 to 15)          552    M5          input 424
west       ``mpcp_*``                                            101    M4, M6      input 376
west       ``s_axi_*``, on ``axi_clk``                           114    M4, M6      input and output 941.18
west       ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``    73     M4, M6      input and output 470.59
west       ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``        4      M4, M6      see Clocks and Resets
east       ``eg_*`` of four streams, stream 0 northmost          712    M4, M6      output 612
east       ``eg_ready[3:0]``                                     4      M4, M6      input 612
=========  ====================================================  =====  ==========  =======================

Each decoder channel's pins lie over its own half of its partition, channel 0 of a port over the
west half. Each egress stream's pins lie in its own band of the east edge, from stream 0 at the
north to stream 3 at the south. The layers are those of run 23.

An input budget is the latest arrival at the pin after the clock edge, and an output budget is the
time that the receiver outside needs before the next edge. Both count from the mean clock arrival
at the block's registers, not from the clock pin (see Clocks). For example, ``eg_block`` must be
valid 612 ps before the next edge at the block's registers, which leaves the block
941.18 - 612 - 30 = 299 ps from its output registers' clock edge to the pin. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to see 4 fF, and the SDC carries
both. In ``shift`` every port has half the 10 ns period.

Clocks
======

``clk`` (1.0625 GHz, 941.18 ps) and ``axi_clk`` (531.25 MHz) both come from the chip's clock
generator, which must divide ``axi_clk`` from the same source by two outside the block. The
rising edges of ``axi_clk`` must fall on alternate rising edges of ``clk`` at the pins, with no
phase offset of its own, because the block defines both clocks from time zero and times every
transfer between them as synchronous. An offset between the two pins adds directly to those
paths, which carry only the block's 30 ps setup and 8 ps hold uncertainty.

Since the budgets count from the registers' mean clock arrival, the chip's clock must reach the
``clk`` pin early by the block's insertion delay, so that the block's registers and the chip's
registers on the same paths are clocked together. The partition's insertion delay to its port
registers comes with its views (``mcrs_port_SS.insertion`` and the others, one figure in ps per
corner). Its Liberty views' own clock tree path is the latest arrival at any of its registers,
about 60 ps more, and a tree balanced to that clocks the partition's port registers early.

==========================================  ================  ===================================
figure                                      value             source
==========================================  ================  ===================================
``clk`` mean arrival at port registers, SS  659.4 ps          ``signoff run``, run 45
``clk`` port register skew, SS / FF         26.6 / 20.0 ps    ``signoff run``, run 45
``axi_clk`` mean port register arrival, SS  640.6 ps          ``signoff run``, run 45
partition pins, SS                          452 to 468 ps     flat timing, runs 41i and 45
partition pins, FF                          336 to 348 ps     flat timing, runs 41i and 45
partition insertion delay, SS / FF          235.3 / 142.1 ps  flat timing, runs 41i and 45
partition port-register insertion, SS / FF  234.2 / 142.5 ps  ``mcrs_port_SS.insertion``, run 41i
==========================================  ================  ===================================

The partitions' port registers meet the spine registers within -19.8 to -0.1 ps at SS and -23.1
to -2.3 ps at FF (``make targets``, runs 41i and 45).

In ``shift`` both clock pins run at 100 MHz (10 ns).

Resets
======

``rst_n`` and ``axi_rst_n`` are asynchronous and active low at the pins, and each reaches only its
own two-flop synchronizer in the west strip. The wire from the pin is bounded to 941.18 ps, and
no hold is checked on it. Both can be asserted and released at any time, alone or together.

===============  ============  ================================  ===================================  ===================================
reset            domain        minimum low time                  in reset at its ports, at most       transfers taken again, at most
===============  ============  ================================  ===================================  ===================================
``rst_n``        ``clk``       32 ``clk`` cycles (30.1 ns)       8 ``clk`` cycles after the fall      8 ``clk`` cycles after the rise
``axi_rst_n``    ``axi_clk``   16 ``axi_clk`` cycles (30.1 ns)   4 ``axi_clk`` cycles after the fall  4 ``axi_clk`` cycles after the rise
===============  ============  ================================  ===================================  ===================================

While a domain is in reset no port behind it takes a transfer (specification, section Resets). A
transfer taken before the domain is in reset at its ports is outstanding when the domain enters
reset. Both clocks must run during reset, since every register inside has a synchronous reset.

Scan
====

The block has 36 chains, each from ``scan_in[i]`` to ``scan_out[i]``, and one ``scan_en``. In
``shift`` ``scan_en`` is held at 1 and both clocks run at 100 MHz. No chain mixes the two clocks.

==========  =====================  ============  =======================
chains      owner                  clock         flops a chain
==========  =====================  ============  =======================
0 to 31     port ``p``, ``4p``     ``clk``       1,197 to 1,199 (run 48)
            to ``4p + 3``
32 to 34    top                    ``clk``       4,807 (run 23)
35          top                    ``axi_clk``   145 (run 23)
==========  =====================  ============  =======================

``scan_en`` reaches every partition and the test enable of every clock gate as a buffered net
without pipeline registers, up to 800 um from its pin. While ``scan_en`` is low the top holds
``scan_out[31:0]`` and the partitions' ``scan_in`` low, so the partitions' chains carry nothing in
``func``. The top's own chains (32 to 35) are not gated. A full load takes 4,807 shift cycles,
48.07 us at 100 MHz. The scan shift simulation of run 23's routed netlist passes 256 of 256
pattern bits on every chain, and so does that of run 41h's partition on its four chains, and run
41i's, with the redrawn clock pin, again. The top's on run 45 with run 41i's partition passes 256
of 256 bits on all 36 chains (32 through the partitions of 1,109 flops, three of 4,807 and one of
145; about an hour in Icarus).

The tester must leave one shift period (10 ns) between a change of ``scan_en`` at the pin and the
first ``clk`` edge that must see it, and between the rise of ``scan_en`` and the first strobe of
``scan_out``. For example, ``scan_en`` falls one shift period before the launch edge of a capture.
In ``func`` the SDC times this with a little to spare. ``scan_en`` is left free, and from its
pin, with the 470.59 ps input delay of Pins, it has ten ``clk`` cycles (9.41 ns) to every
scan-enable pin, clock-gate test enable and partition ``scan_en`` pin, as the partitions' chains
have through the west strip's gates. Hold is checked at the launching edge. The scan shift
simulation keeps to this rule (its clocks start one shift period after ``scan_en`` rises) and
fails on any ``clk`` edge within 9.41 ns of a change of ``scan_en``.

Switching ``scan_en`` within one ``clk`` cycle, as its budget in Pins would allow, is not
supported, and no check holds it to that. At placement of both levels (an estimate with placement
parasitics and ideal clocks), flat timing misses one cycle by 925.4 ps at SS and 527.0 ps at FF,
at ``u_port3``, and meets the ten cycles by 7,545.2 ps at SS. The partition alone meets its own
part of the budget at its pin by 52.6 ps at SS when placed, and misses it by 2.6 ps at one
scan-enable pin when routed (run 49b's sign-off; run 48: 9.9 ps at 50), while the top's tree takes 0.83 to 1.11 ns at SS
from the pin to ``u_port7``'s ``scan_en`` pin.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. The
chip's grid above must feed the top from seven M8 rows, 24.57 um apart from y = 20.79 um, each
dropping onto every M7 strap of its rail that it crosses. The top's M7 straps are 0.544 um wide and
run the whole height of the die, a VDD and a VSS strap every 6 um (VDD at x = 3.432 + 6 i, VSS 3 um
east of it). ``flow/top/supply_points.py`` writes the points into the top's sign-off
configuration, 931 a rail. Run 32 is the first top routed on this grid.

=====  =====================================  ===========================  ======
rail   x (um)                                 y (um)                       points
=====  =====================================  ===========================  ======
VDD    3.432 + 6 i, for i = 0 to 132          20.79 + 24.57 j, j = 0 to 6  931
VSS    6.432 + 6 i, for i = 0 to 132          20.79 + 24.57 j, j = 0 to 6  931
=====  =====================================  ===========================  ======

================================================  ===========  =====================================
figure                                            value        source
================================================  ===========  =====================================
one partition, SS, ``func``, workload activity    61.6 mW      ``signoff run``, run 41i (estimate)
top's own logic                                   23.5 mW      ``signoff run``, run 32
block                                             516.3 mW     8 x 61.6 + 23.5 (estimate)
block, as the top's sign-off takes it             514.9 mW     ``signoff run``, run 45 (estimate)
block current at 0.63 V                           819.5 mA     516.3 / 0.63 (estimate)
mean current a point                              0.88 mA      819.5 / 931 (estimate)
================================================  ===========  =====================================

These are means. How the current shares between the points depends on the grid. An OpenROAD
estimate of the revised grid with these points gives 6.0 mV on VDD (0.96%) in sign-off's model,
where each partition draws its current at the middle of its M5 straps, and 11.5 mV (1.8%) with the
current spread evenly along the straps (specification, Top power grid).

The static drop limit of 2.5% a rail (15.75 mV) is shared between the levels, 1.0% (6.3 mV) inside
a partition and 1.5% (9.45 mV) in the top's grid from the points to the partitions' M5 pins. The
drop in the chip's grid up to the points is outside both shares and is the chip's own. A partition
measures 0.42% on VDD and 0.56% on VSS in run 41i (estimate). The top measures 1.09% on VDD
(6.85 mV at ``u_port5``, 296.4, 45.4 um) and 1.01% on VSS in run 45's sign-off, 1.64% on the
worse rail with the partition's share added (``make targets``); run 23's grid had read 10.58% and
51.04%.

Estimates
=========

The SRAM (``fakeram7_256x34``) and the register file (``fakeregfile_128x64``) have a typical view
only, which serves at every corner with a 10% derate each way. Every figure that depends on them
is therefore an estimate: the partition's timing at SS and FF and its Liberty views, the power of
the partition and the block, the currents a point, and the partition's IR drop.

Open items
==========

The partition is signed off (run 41i, ``signoff run --release``: SIGNOFF PASS). The top is not
(run 45, SIGNOFF OPEN: its misses are on pending rows), and the chip should take these views for
floorplanning and timing with its open items in mind. As
``signoff/pending`` held them when the views were written:

========================  ====================================================================
item                      figure (run 45 top, run 41i partition)
========================  ====================================================================
top hold                  -20.7 ps at FF (78 endpoints), -14.6 ps at TT (6) and -6.2 ps at SS
                          (1): scan paths between registers whose clock nets the ECO split,
                          and east output registers behind ``eg_ready`` (about -8 ps)
top electrical            1 pin over 0.32 ns slew at SS (0.393 ns)
top clocks                clock slew 84.7 ps at TT against 60 ps at 21 register pins (one
                          receive FIFO entry of stream 1)
flat timing               hold: -20.7 ps at FF and -6.2 ps at SS in the top, -2.6 and -1.4 ps
                          at the decoder inputs of ``u_port1`` and ``u_port5``, -6.8 ps from
                          ``u_port1``'s egress outputs; setup met (runs 41i and 45)
partition utilization     52.9% routed, 50.0% at global placement where CI measures it,
                          against 53 +- 2%
========================  ====================================================================

Setup is met at both levels, and so is every output budget. An ``eg_ready`` that arrives at the
earliest allowed time (0 ps after the mean clock arrival) can reach some east output registers
about 8 ps too early at FF, so the chip should not drive ``eg_ready`` faster than its budget
assumes until the hold side of design review T1 is closed.
