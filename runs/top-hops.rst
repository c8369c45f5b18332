Hop drivers and scan chains after the moves (run 29)
====================================================

Run 29 is the top of run 27 from global placement on, with two changes in the hook after global
placement (``flow/top/post_global_place.tcl``). It starts from run 27's floorplan and first
placement, places with the views of run 24's tree and builds its tree with those of run 25's
routed partition after its first ECO, in its own build folder.

Cause
-----

In round 40 of run 27's global route, 298 of the 345 GCell tracks of overflow lay in the four rows
between the upper partitions and the die's north edge over columns 2 and 3. Those rows held 2,197
cells after placement, 1,423 of them design repair's wire buffers. Traced from their sources, 1,151
of these buffers sat on nets from a hop register's output and 200 on nets from a merge output
register, and most of the rest on scan links:

* A hop register crosses a partition to the next hop, 188.8 um on M6. The specification's hop
  delay takes it with a BUFx4 beside the register (Floorplan, band hops), but the netlist has the
  register's SDFHx1 drive the wire alone. Design repair found 1,699 slew violations, cut those nets
  into segments with 8,939 buffers, and the legalizer put the segments' buffers over the upper
  partitions into the nearest rows, which are those at the north edge.
* The scan chains are stitched after the first global placement, before the script moves the
  column registers and puts the hops in their channels. The chains then jumped between old and
  new places: 850 links longer than 50 um and 106 mm of chain in all after placement.

Fix
---

* Every hop register and merge output register with a load more than 40 um away drives its far
  loads through a BUFx4f beside it (``flow/top/hop_drivers.tcl``, 969 drivers).
* The chains are stitched again once the registers have moved. The first stitching stays: without
  it, the region placers of merges 0 and 1 ran to their 500-step limit and spread the merges over
  their columns, and design repair then inserted 29,650 buffers (the first attempt of run 29,
  stopped after its design repair).

Results
-------

=============================================  ===========  ===========
after placement                                run 27       run 29
=============================================  ===========  ===========
slew and capacitance violations before repair  1,699, 573   795, 102
buffers from design repair                     8,939        2,506
cells in the rows at the north edge            2,197        867
of them wire buffers                           1,423        70
scan chain length                              106 mm       50 mm
scan links over 50 um                          850          62
setup at SS (placement parasitics)             -46.2 ps     -47.6 ps
cells                                          43,353       37,857
=============================================  ===========  ===========

Global routing overflow in GCell tracks, from the router's congestion reports:

=====  ========  ========  ========  ============================================
run    round 10  round 20  round 30  final
=====  ========  ========  ========  ============================================
27     834       748       336       345 in round 40, stopped
29     223       45        16        0 after 33 rounds (GRT-0096)
=====  ========  ========  ========  ============================================

What was left after round 20 lay where merge 3's write data enter the east strip (x 763 to 784).
The router's final report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             3275821        614651           18.76%             0 /  0 /  0
   M7             2871330        212260            7.39%             0 /  0 /  0
   Total          9280784       1855855           20.00%             0 /  0 /  0

The T2 probe (``flow/check/spine_cuts.py``) on this global route counts the nets across each cut
within 40 um of the spine. The route that was kept comes from a probe session with the same
inputs and settings, which wrote no congestion report, so the probe's overflow verdict was given
an empty report; the overflow figure itself is the router's own line above.

==========================  ==========  =========  ====  ====  ====
cut                         spine nets  band nets  M2    M4    M6
==========================  ==========  =========  ====  ====  ====
west strip, column 0        300         309        104   136   87
middle of column 0          297         330        100   101   145
column 0, column 1          332         1,003      541   211   340
middle of column 1          359         442        136   145   206
column 1, column 2          316         1,158      639   294   356
middle of column 2          339         436        127   123   202
column 2, column 3          391         1,463      810   592   422
middle of column 3          262         366        80    106   188
column 3, east strip        480         1,078      190   371   685
==========================  ==========  =========  ====  ====  ====

Clock wires after global routing
--------------------------------

After the tree the top held -106.3 ps of setup (627 endpoints, behind ``eg_ready``, T1) and
-14.6 ps of hold at FF, with placement parasitics and the clock wires taken on M5. With the global
route's parasitics, before any repair, it reads -816.2 ps and -287.9 ps. The repair after global
routing brought setup to -243.9 ps (723 endpoints) and then found 6,765 hold endpoints. It was
stopped in its first hold iteration, after about 40 minutes without a result.

The worst hold path runs from ``u_port3``'s ``eg_block[2]`` into merge 3's receive FIFO. Its
capture clock, stage by stage at FF:

=======================================================  =========  ==============
stage                                                    placement  global route
=======================================================  =========  ==============
``clk_gate_east`` (BUFx24, 36 loads over 140 um)         19.2 ps    17.4 ps
delay stage of the entry's gate, wire from the tap in    35.4 ps    203.7 ps
leaf buffer of the entry's local tree                    17.9 ps    99.0 ps
capture clock at the register                            507.3 ps   846.9 ps
slack                                                    +18.9 ps   -287.9 ps
=======================================================  =========  ==============

The east gate tap's net is a star: one BUFx24 at y 95 drives the first delay stage of 36 clock
gates spread from y 16 to y 155 over the east strip and merge 3's corner. Its wire capacitance is
38.6 fF by the placement estimate and 51.6 fF routed, so the difference lies in the resistance
along the routed tree, whose guides climb in staircases of M4 to M6 steps between the loads. About
half of all clock guide length lies on M2 and M3. A second global route with the clock nets held
to M4 to M7 (``set_routing_layers -clock``) gave the same guides and the same slacks to the
0.01 ps, so that setting did not reach the router as used here. The tree's balance
(``flow/top/post_cts.tcl``) is made with the placement estimate, so the branches with long star
nets come out late once routed. This is the same -287 ps that run 23 showed after routing. No fix
is in yet. The next step is to build each tap's net as a tree (the first delay stage of each gate
beside its tap, or a buffered tree under the tap), so that the placement estimate holds, and to
check the balance again with global-route parasitics before detailed routing.

A probe (not in the flow) built the tree again on run 29's placement with every delay stage of a
clock gate placed beside its gate tap instead of beside the gate, so that the tap's net is short
and each gate is reached by one point-to-point wire from its last stage. After the tree it read
-107.4 ps setup and -43.8 ps hold with the placement estimate. Its global route again converged
with no overflow (16 minutes on 8 threads), and with global-route parasitics, before repair:

========================================  ==============  ==============
global-route parasitics, before repair    run 29          probe
========================================  ==============  ==============
worst setup at SS                         -816.2 ps       -67.2 ps
worst hold at FF                          -287.9 ps       -143.6 ps
wire into the worst path's clock gate     204 ps (star)   97 ps (one wire)
========================================  ==============  ==============

The star nets account for about half of the hold miss. The rest is the wire from the tap to the
gate, up to 140 um, which the placement estimate still takes too short. The tree should place
repeated stages along that wire, or balance with global-route parasitics.

The detailed route was started from the global route without repair, to see the routing and
extracted timing of the revised floorplan. Its first round had reached 90% with 31,532 violations
after 31 minutes on 7 threads when it was stopped, since it could not have converged within the
session, and the tree must change before the top is routed for sign-off.
