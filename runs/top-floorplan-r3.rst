Merge corners at half density (runs 26 and 27)
==============================================

Runs 26 and 27 are the top of the second floorplan revision with the merge corners placed at about
half their density. Run 26 ran from commit a4e1f0a with the revised grid (commit 15b0a7e); run 27
is run 26 from global placement on with stream 1's hops moved out of the spine. Both placed with
the partition views of run 24's tree and built the tree with the views of run 25's routed database
after its first ECO (``PORT_ABSTRACT_DIR`` pointed at copies), in their own build folders.

Cause
-----

Run 24's global routing overflowed by about 69,000 GCell tracks, 99.8% of them at the merge
corners. Its placement explains it. Density of cells over the column 1 spine (``flow/top``
probe on each stage's database, 10 um bins, cells over the 11.88 um spine):

=========================  ====================  ===================  ===================
stage (run 24)             spine x 330 to 350    spine x 350 to 400   channel, y 70 to 120
=========================  ====================  ===================  ===================
global placement           1%                    36 to 62%            5 to 37%
placed and repaired        89 to 91%             90 to 96%            56 to 75%
after the tree             90 to 91%             90 to 96%            68 to 78%
=========================  ====================  ===================  ===================

Two things packed the merge into the spine beside its egress pins:

* The placer of a region sees no fixed cell outside its own group and treats the region's bounding
  box as free. The merge's region is T-shaped (east part of the spine and the channel), so its
  bounding box holds the column's two partitions, and the placer laid most of merge 1 over them,
  up to 30 um in. Legalization then pulled those cells into the spine beside the pins.
* Design repair added 8,130 buffers in 1,626 nets (20% of the cell area), which legalization put
  in the same corner.

Fix
---

Before global placement (``flow/top/merge_screen.tcl``, from ``PRE_GLOBAL_PLACE_TCL``):

* the column's two partitions join the merge's region, each under a fixed copy of the partition in
  the merge's group, so that the region's placer keeps the merge off them;
* fixed spacer cells (DECAPx10) cover half the free sites of each corner (the east two thirds of
  the column's spine and 70 um of the channel either side of it; not the east strip), also in the
  merge's group (``MERGE_CORNER_DENSITY = 50``);
* the merge's region takes in the east five sixths of the spine and the channel's full height.

Copies and spacers are removed after global placement, so that legalization, repair and the tree
use every site.

Attempts that failed, each at global placement or legalization of run 26:

=====================================================  ============================================
attempt                                                result
=====================================================  ============================================
partial placement blockage over each corner            the east bands' placers counted the whole
                                                       die outside their band as fixed (overflow
                                                       stuck at 1.3 to 2.3) and diverged
                                                       (GPL-0307)
no region for the merges                               merges scattered over the die, the top's
                                                       placement did not converge in 5,000
                                                       iterations (overflow 0.71)
partition copies without their outlines in the         fixed area counted against the region's
region                                                 own area (utilization -51%), diverged
                                                       (GPL-0305)
spacers kept through legalization                      324 merge cells found no site (DPL-0036)
=====================================================  ============================================

Placement
---------

After legalization the column 1 corner is at 43 to 57% in the spine and 40 to 54% in the channel
(the hop band at 78 to 80%), against 90% in run 24. Placed and clocked figures
(``3_7_placed_figures.rpt``, ``4_cts_figures.rpt``; setup at SS without scan_en, hold at FF):

=====  ======================  ===================  =======================  ===================  ======
run    placed setup            placed hold          tree setup               tree hold            cells
=====  ======================  ===================  =======================  ===================  ======
24     -3.8 ps (4)             -0.2 ps              -121.2 ps                -63.8 ps             49,972
26     -61.1 ps (15)           0.0 ps               -121.7 ps (654)          -13.1 ps             49,613
27     -46.2 ps (11)           +0.1 ps              -90.4 ps (642)           -46.5 ps             50,579
=====  ======================  ===================  =======================  ===================  ======

The setup misses are the register bus's read data from ``clk`` into ``axi_clk`` (ten bits, down to
-61.1 ps): the top's other cells may not enter a region during global placement, so the larger
merge regions leave them the spine's west sixth, the strips and the channels' ends.

Clock tree
----------

Failing setup by group after run 26's tree (probe on the tree's database, placement parasitics):

=========================================================  =========  ==========
group                                                      worst ps   endpoints
=========================================================  =========  ==========
``eg_ready`` to the east output registers                  -121.7     610
register bus read data, ``clk`` to ``axi_clk``             -120.5     11
east output registers to ``eg_block``, ``eg_llid``         -42.9      19
distributor west registers to the column registers         -23.6      4
=========================================================  =========  ==========

The ``eg_ready`` path is T1 of the design review. The input counts from the late arrival at the
mean register (732.5 ps at SS) and the capture from the early one at the east register
(647.9 ps), so the 5% derates take 85 ps of the 329 ps that the budget leaves; at FF the same
derates put the capture 64 to 70 ps after the launch (449.8 against 514.2 ps). With 30 ps of
setup uncertainty and 33 ps of setup time, a path from ``eg_ready`` to an east register must take
at most about 197 ps at SS and, for hold at FF (8 ps uncertainty, 5 ps hold time), at least
about 61 ps there, about 111 ps at SS: a window of about 86 ps. The tree step's hold repair put
four BUFx2 (130 ps at SS) on the ``eg_ready`` branch of ``eg_valid``, whose own logic already
takes about 114 ps, which took that path out of the window. Hold delay belongs only on the
branches that are faster than the window's lower edge; this is not done.

Global routing
--------------

Overflow in GCell tracks, from the router's congestion reports (``congestion-N.rpt``), against
run 24's:

=====  ========  ========  ========  ========  ===================================================
run    round 10  round 20  round 30  round 40  where
=====  ========  ========  ========  ========  ===================================================
24     69,446    stopped   --        --        merge corners of columns 1 to 3 and the east strip,
                                               99.8% within 40 um of the spine
26     1,750     1,315     stopped   --        column 3's east end at the spine (x 755 to 765):
                                               stream 1's hop registers, at band 1's middle,
                                               which lies in the spine
27     834       748       336       345       round 10: x 762 to 764, column 3's east edge at
                                               the spine, merge 3's write data into the east
                                               strip; round 40: 298 of 345 at the die's north
                                               edge, 12 at column 3's east edge
=====  ========  ========  ========  ========  ===================================================

Run 26 was stopped in round 27 and run 27 in round 41, where its overflow no longer fell. In run 26 stream 1 ran along the spine: its band of the east strip
takes in the spine's height, and the hops were placed at the band's middle, 94.5 um, inside the
spine (88.56 to 100.44 um), in channel 2 and in the east strip. The specification has stream 1
over the partitions beside the spine. Run 27 puts a band's hops in its larger part beside the
spine when the band takes it in (``post_global_place.tcl``): stream 1's at 110.9 um.

In round 10 of run 27 most of what is left lies at column 3's east edge, where merge 3's receive
FIFOs sit in the east strip, so that the 308 write-data nets from ports 3 and 7 cross into the
strip within the spine's 11.88 um. By round 30 the router has cleared all but 13 there, and by
round 40 298 of the 345 lie in the 2.16 um between the upper partitions and the die's north edge
over columns 2 and 3 (mostly vertical, x 440 to 760, y 180 to 189), where the decoder ports and
their buffers are. That is the next cause to work on. No repair with global-route parasitics, cut
count (``spine_cuts.py``) or detailed route was reached. The merges
of channels 0 to 2 spread along their channels and no longer overflow.
