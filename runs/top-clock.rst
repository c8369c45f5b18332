Gate feeds and merge 3's screen (runs 31 and 32)
================================================

Runs 31 and 32 are tops on the revised floorplan, each in its own build folder, with the views of
the partition's run 28. Run 31 builds the tree again on run 29's placement; run 32 places again
from run 31's floorplan and first placement.

Cause: the wires from the gate taps
-----------------------------------

Run 29's tree was balanced with the placement estimate and came out up to 340 ps late at global
route on the branches behind the gate taps (top-hops.rst). A gate tap sits on the spine and drives
the clock gates of its column or strip, which the tree builder moves to the middle of their
registers. Measured on run 29's tree, 53 of the 72 clock gates had a wire of more than 40 um from
the last buffer ahead of them, up to 137 um (column 1's gates in merge 1's receive FIFOs, 125 to
133 um from their tap). A net into a clock gate ends on a leaf, so the global router gives it no
clock layer range, and about half of the clock wiring lay on M2 and M3, while the balance times
clock wires on M5.

Fix: ``flow/top/gate_feeds.tcl``, called by ``post_cts.tcl`` before the balance. Each group of
clock gates within 10 um of each other that lies more than ``CLOCK_FEED_SPACING`` (30 um) from its
tap gets a chain of repeaters (the delay stages' BUFx4f) from the tap, along the spine and then up
or down to the group, one at each step of at most 30 um, the last at the group's middle. A 30 um
wire is timed nearly alike on any layer.

Run 31: the tree again on run 29's placement
--------------------------------------------

The feeds took 24 repeaters for 8 groups. The latest branch, column 1's gates, now sets the
registers' target at 765.0 ps at SS (run 29: 729.5 ps), and the balance added 547 delay buffers
(409).

=========================================  ============  ============
figure                                     run 29        run 31
=========================================  ============  ============
setup after the tree (placement estimate)  -106.3 ps     -122.4 ps
hold after the tree, FF                    -14.6 ps      -48.1 ps
hold at global route, before repair        -287.9 ps     -73.0 ps
setup at global route, before repair       -816.2 ps     -1,273.8 ps
global-routing overflow                    0, 33 rounds  431, stopped
=========================================  ============  ============

With global-route parasitics the register branches' mean arrivals now lie within 53 ps of each
other (832 to 885 ps at SS), against 758 to 786 ps by the placement estimate: the whole tree is
later by its trunk, but the branches stay together, and the hold miss falls to a quarter.

The global route did not converge. After 50 rounds it dropped the trunk's double spacing on
``clk_trunk_east_1_out`` and ran 50 more, 77 minutes in all, and ended with 431 GCell tracks of
overflow (M6 167, M4 124). All 70 congested GCells lie in the east strip, 37 of them at x 760 to
780 um and y 80 to 100 um, where the strip meets the spine. The 27 x 26 um there held 584 um2 of
cells (83%), against 47% for the whole strip: 222 um2 of stream 1's east FIFO, whose band lies at
the spine's height, and 253 um2 of merge 3's two receive FIFOs. Run 29 had 579 um2 there and
converged, with no margin. The setup figure comes from the router's detours around that corner:
in merge 3, an OR4x1 drives 92.4 fF to a single load (2.1 ns of slew), on a path from
``current_source`` to ``out_entry``.

Merge 3's region takes in the east strip 70 um either side of the spine, and its placer sees no
cell of the east FIFOs' groups, and they none of its. The merge screens (``merge_screen.tcl``)
held merges 0 to 2 to half the sites of their channels, but the east strip was left without one,
so that its bands kept every site.

Run 32: merge 3's screen over the east strip
--------------------------------------------

Merge 3's screen now also covers the east strip 70 um either side of the spine, as the channels'
screens do (20,091 spacer cells, against 12,185). The spacers are in merge 3's group only and go
after global placement, so the bands keep every site.

=================================================  ===========  ===========
figure                                             run 31       run 32
=================================================  ===========  ===========
east strip's fullest 10 um band, legalized          79%          66%
cells in the 27 x 26 um corner, legalized           567 um2      523 um2
setup after placement (ideal clocks)                -47.6 ps     -86.7 ps
setup after the tree (placement estimate)           -122.4 ps    -155.4 ps
hold after the tree, FF                             -48.1 ps     -46.8 ps
global-routing overflow                             431          0, 9 rounds
global route's run time (8 threads)                 77 min       3 min 19 s
global route's total demand (GCell tracks)          1,939,405    1,692,767
setup at global route, before repair                -1,273.8 ps  -161.8 ps
hold at global route, before repair, FF             -73.0 ps     -38.4 ps
=================================================  ===========  ===========

The feeds took 33 repeaters for 10 groups, the target is 766.1 ps and the balance added 539 delay
buffers. At global route, before repair, the setup misses are T1 (``eg_ready`` into the east
output registers, -161.8 ps at 528 endpoints) and register-bus paths into ``s_axi_rdata``
(-118.6 ps); hold misses by -38.4 ps at one scan input and up to -25.1 ps on 156 partition outputs
into merge 3's receive FIFOs (712 endpoints in all).

The spine-cut check (``flow/check/spine_cuts.py``) passes on run 32: no overflow within 40 um of
the spine, and within that band 236 to 366 nets cross the middle of each column and 316 to 458
each channel. The router wrote no congestion report, since it ended without overflow, and the
check reads its final table from the log.

Detailed route
--------------

Run 32 went on to detailed routing from this global route, with no repair before it: the
post-route ECO repairs with extracted parasitics and routes only the nets it changes. The router
converged to no violation in 16 passes (30,080 after the first, 578 after the sixth, 2 after the
fifteenth), in 85 minutes on 8 threads, with 977,921 um of wire and 676,887 vias. Run 23, the last
routed top before the revision, had stopped at 10,483 violations after six bounded passes.

==========================================  ==============  ============
routed, extracted, no post-route repair     run 23          run 32
==========================================  ==============  ============
setup, SS                                   -694.6 ps       -155.1 ps
hold, FF                                    -287.4 ps       -45.5 ps
endpoints failing setup / hold              2,163 / 8,019   658 / 517
router violations                           10,483          0
==========================================  ==============  ============

Clock arrivals at SS on the routed top, extracted (``report_top.tcl``, whose routed-stage report
now reads the extracted parasitics for each corner; before, it had left the slow corner's clock
wires out):

===============================  ============================
branch                           mean arrival at SS
===============================  ============================
top registers, by tap or gate    743.9 to 774.1 ps
partition ``clk`` pins           388.3 to 417.2 ps
``axi_clk`` registers            751.1 ps
===============================  ============================

With the partition's insertion delay of 289.9 ps from its views, the partitions' registers come at
about 678 to 707 ps, some 55 ps before the top's: the gate feeds made column 1's clock gates the
latest branch, the registers' target rose to 766.1 ps, and the partition pins stayed balanced to
the latest pin. ``post_cts.tcl`` now moves the partition pins' target with the registers' when a
tap, a clock gate or ``axi_clk`` sets it; that change is written but has not yet run.

Run 23's figures are from its sign-off run, run 32's from the flow's report of the routed stage
(``5_route``, extracted, SS and FF). The ECO's setup repair starts from the east output registers
(``g_stream[2].u_east.eg_block[12]`` is its worst endpoint), behind ``eg_ready`` (T1).

Post-route ECO
--------------

Run 32's ECO (``make top-eco``) read parasitics extracted in a session of their own
(``eco_extract.tcl``) and repaired with them. Design repair inserted 311 buffers on 264 nets
(298 slew and 3 capacitance violations). Setup repair took the worst setup from -155.1 ps to
-75.6 ps by the resizer's own estimate (630 endpoints still failing, the worst at
``g_stream[2].u_east.eg_block[122]``, T1). Hold repair found 6,550 endpoints within its 15 ps
margin and inserted 6 buffers: the worst, -37.3 ps at ``g_stream[3].u_east.ready_q`` behind
``eg_ready``, lies on paths that also miss setup (T1's window). 5,734 cells changed, and the
detailed route of the 11,162 nets on them counted 47,341 violations after its first pass and
13,610 after its second. In its third pass it stopped with DRT-1231: the scan-enable pin of
``g_stream[1].u_merge.read_pointer[10]``, on a net that the ECO had not changed, had no access
point left. The ECO wrote no database. The known remedy is to remove that net's wires too and route
again; the ECO does not do so yet, and the top's ECO has to run again with it.

Run 35: the ECO again, with the route's retry
---------------------------------------------

Run 35 is run 32's ECO again on the same routed database and extracted parasitics, in its own build
folder, with the route of ``flow/common/eco_route.tcl``: on DRT-1231 it removes the wires of the
named pin's net and routes again. Its repair came out as run 32's (5,734 cells changed). The
route of the changed nets stopped with DRT-1231 at the same pin in its third pass, and the retry,
with ``scan_enable_1_0_1_1_0_net`` unrouted, counted 59,599 violations after its first pass and
25,864 after its second (run 32: 47,341 and 13,610), and stopped in its third with DRT-1231 on the
scan-enable pin of another of merge 1's registers (``g_stream[1].u_merge.g_receive[1]``), on
``scan_enable_1_0_1_1_2_net``, which the ECO had not changed either. Each retry routes from the
start, about 25 minutes to the place where it stopped.

Both pins are scan-enable pins in merge 1, on nets whose wires run among the changed cells. The run
was stopped and started again with every signal wire removed (``ECO_REROUTE = all``), so that the
router finds every pin's access anew. That route counted 47,334, 20,891, 20,477 and 9,711
violations after its first four passes (run 32's first detailed route: 30,080, 10,022, 9,627 and
2,283), at 11 to 24 minutes a pass on 8 threads, and was stopped in its fifth pass, about 75
minutes into the route, to give its cores to the sign-off runs of the session. It wrote no database. The top's routed
database is therefore still run 32's, without the ECO: its sign-off run is in runs/runs.rst.
