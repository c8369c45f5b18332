Top level from placement to layout
==================================

These runs took ``mcrs_top`` past global placement for the first time, with
``make top-place``, ``top-cts``, ``top-route`` and ``top-gds`` on the synthesized
netlist of the working tree (29,926 cells at synthesis, 14,566 flip-flops). Each
section below is one finding, in the order they came up.

Partition views
---------------

The first abstract of the partition was written from its placed database, which
has no clock tree. Its views give the ``clk`` pin the whole register load and
the delay of one unbuffered net as the insertion delay, and every input a hold
time of that size::

    pin("clk")  capacitance : 1934.9032;  max_clock_tree_path  2659.49390   (slow)
    pin("scan_en")  hold_rising  2537.92383                                 (fast)

The top cannot be timed or balanced against that, so we wrote the views again
with the partition's own ``flow/port/abstract.tcl`` from its global-routed
database (``5_1_grt``, tree built, placement parasitics), in a folder of our own.
Those give ``clk`` 8.2 fF and an insertion delay of 181 to 289 ps at SS (113 to
200 ps at FF), and hold times of at most 102 ps. All top figures below rest on
these views and are estimates until the top is run on the routed partition's.

``flow/top/post_cts.tcl`` reads the insertion delay from the slow view and
stops if it is above half the period, because such a view has no tree.
``PORT_CLOCK_INSERTION`` can then stand in for it.

OpenSTA already moves a macro's clock pin early by its clock tree path while
clocks are ideal (``macro clock tree delay`` in its path reports), so no
latency is set on the partition pins before the tree.

Pin constraints
---------------

``flow/top/pins.tcl`` runs in the floorplan step, before macro placement, so it
read every partition at the origin. All 16 channels' decoder pins went to the
two halves of the first column, and a decoder input of ``u_port7`` crossed
600 um to reach it::

    [INFO PPL-0067] Restrict pins [ dec_block[0] ... ] to region 2.00u-88.72u at the TOP edge.
    [INFO PPL-0067] Restrict pins [ dec_block[528] ... ] to region 2.00u-88.72u at the BOTTOM edge.

The script now places the partitions first with ``macros.tcl``, which gives
each of the 16 channels its own region (``22.30u-109.02u`` to
``688.45u-775.17u`` on both edges).

scan_en
-------

The resizer buffered ``scan_en`` (14,642 SE pins, 71 clock-gate test enables
and 8 partition pins) as one chain of about 80 repeaters along the net's
Steiner tree, 6.6 ns from the pin to the last SE pin at SS::

    470.6  470.6 ^ input external delay
     15   28.4   46.4   39.4  514.4 ^ input1304/Y (BUFx12_ASAP7_75t_R)
     49   63.5   79.7  103.6  618.0 ^ load_slew3966/Y (BUFx16f_ASAP7_75t_R)
     ...
     60   70.2   70.1   78.9 7055.1 ^ load_slew3798/Y (BUFx24_ASAP7_75t_R)
                                -6222.4   slack (VIOLATED)

``flow/top/scan_enable.tcl`` (before the resizer) now builds the tree itself. It
splits the loads four ways by location until a group has at most 24 pins, with
a buffer at each group's centre: 1,364 buffers, about five levels. From the pin
to a partition's ``scan_en`` this is about 390 ps at SS.

The flow's SDC leaves ``scan_en`` free so that shift paths get hold repair, and
so it also times ``scan_en`` itself against the 941 ps clock. With a 470 ps
input budget and the partition's own 156 ps setup on that pin this cannot be
met, and it never has to be, since both sign-off modes hold ``scan_en``
constant. Timing repair after placement spent itself on those endpoints
(16,086 failing, 14,642 of them SE pins) and took WNS from -1,126 to -6,356 ps
by removing buffers of the tree. ``flow/top/flow_exceptions.tcl`` therefore
drops setup from ``scan_en`` in the flow's repair steps (placement, after the
tree, global route), and keeps its hold. The written stage SDCs carry that
line, the committed constraints do not.

The top's own chains were stitched in vertical strips with both ends at the
south, as in the partition, which left chain 34 ending in the east strip with
an 800 um wire to ``scan_out[34]`` on the west edge (-1,126 ps). With
``SCAN_PORT_EDGE = west`` the shared stitch script lays the chains out on
their side, in horizontal stripes that start and end at the west.

East FIFOs
----------

Without timing-driven placement, which diverged on this floorplan before (see
the record of the top's global placement), nothing holds a stream's pipeline
where the architecture puts it. Stream 0's east FIFO and output registers were
placed at x = 121 um, 680 um from their pins (``eg_block[74]`` -952 ps). The
east FIFOs and output registers are now an inclusive region over the east
strip (4,448 registers). Regions for the hop registers at their columns as
well made the global placer diverge (``GPL-0307``) at step limits of both 1.05
and 1.02, so only the east region is kept, with ``MAX_PLACE_STEP_COEF = 1.02``.

The detailed placer then failed on 715 cells (``DPL-0034``), repeaters and
``scan_en`` buffers among them: it keeps every cell that is not in a group out
of a region, while the global placer had let the FIFOs' unnamed logic in with
them. ``flow/top/post_global_place.tcl`` releases the region once global
placement is done, and the later legalizations start from there.

Placement
---------

With these changes the top placed and repaired (``make top-place``):

=========================================  ============================
figure                                     3_6 (ideal clocks)
=========================================  ============================
setup WNS at SS, no setup from scan_en     -331.6 ps (35 endpoints)
setup TNS                                  -4,791.6 ps
hold at FF                                 +0.4 ps
cells, taps and fill aside                 37,826
cell area                                  8,259.0 um2
SLVT share                                 9.8%
=========================================  ============================

The failing endpoints are the partitions' ``scan_out`` pins on the west edge,
up to 700 um from the eastern partitions (``scan_out[27]`` worst). While clocks
are ideal the partition's clock-to-output arcs start at its pin, not early by
its insertion delay, so these improve after the tree.

Clock trunk
-----------

``flow/top/clock_trunk.tcl`` builds the trunk before the tree builder runs: a
root buffer at the ``clk`` pin, repeaters (BUFx12) at most 96 um apart along
the spine, and at each column a BUFx24 for each of the two partitions' ``clk``
pins, a register tap and a clock-gate tap. The east strip has its own taps,
and the west strip would, but no ``clk`` register was placed nearer to it than
to column 0. The tree builder grows trees only below the taps, the gated clocks
and ``axi_clk`` (``clock_tree_synthesis -clk_nets``).

``flow/top/post_cts.tcl`` then balances by inserting BUFx2 stages ahead of a
branch, in rounds with one timing update each: the partition pins to the
latest of them, and every tap and ``axi_clk`` to that arrival plus the
partition's insertion delay (269.1 ps from the routed partition's slow view),
so that the partitions' registers and the top's are clocked together. The
first attempt took one stage at a time and needed 25 s of timing update per
stage. On one tap for registers and gates together, the gated registers came
about 100 ps after the free ones, since the tree builder does not balance the
gated trees against the free tree, and 13,019 scan paths failed hold by up to
110 ps. Hold repair stopped at 9,683 buffers (``RSZ-0060``). The gates now
have taps of their own.

The next attempt balanced every branch's mean to within 12 ps, yet register
latencies still ran from 314 to 1,006 ps and 11,124 endpoints failed hold. The
setup repair after the tree had cloned a gate tap buffer
(``clone_2_clk_gate_column1``) and fed the clone from the trunk ahead of its
19 delay stages, so the clock gates on it came about 200 ps early::

     6   32.7   21.4   37.4  176.5 ^ clk_trunk_column1/Y (BUFx12_ASAP7_75t_L)
     2   23.4    9.5   19.5  196.0 ^ wire6584/Y (BUFx12f_ASAP7_75t_SL)
     7   18.7   17.9   53.8  274.2 ^ clone_2_clk_gate_column1/Y (BUFx12_ASAP7_75t_L)
     1    1.6   12.5   17.3  291.5 ^ g_stream[2]...g_entry[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

Marking every trunk, tap and delay buffer dont_touch before the repair gave
exactly the same figures, so the clones come from the tree builder's own clock
net repair, before our script runs. ``post_cts.tcl`` now moves each clone of a
tap buffer onto the tap's input, so that the tap's delay stages drive it too.
That change has not been run yet. The figures below are from the run before
it, with 11,171 hold buffers inserted and hold still failing:

=========================================  ============================
figure (``4_cts``, clock wires on M5)      value
=========================================  ============================
setup WNS at SS                            -373.5 ps (275 endpoints)
hold at FF                                 -218.8 ps (1,671 endpoints)
hold at SS                                 -423.3 ps (1,355 endpoints)
cells, taps and fill aside                 52,298
cell area                                  9,654.5 um2
delay stages added by the balance          283
register latency by branch (SS mean)       908 to 1,002 ps
partition ``clk`` pins (SS)                645 to 734 ps
``axi_clk`` registers (SS mean)            982.0 ps
``scan_en`` tree                           1,370 buffers, 11 levels, worst slew 207 ps
=========================================  ============================

The balance held each branch's mean within 12 ps of its target when it ran,
and the hold buffers and legalization afterwards spread the means over 94 ps.
The latency itself is large: the trunk reaches column 3 in about 400 ps and
the partitions' 269 ps come on top, so a register sits about 900 ps from the
pin and the 5% derates take up to 90 ps from paths between columns. A faster
trunk (wider buffers on M6 and M7) is the next change to try.

Power sources
-------------

The points in ``signoff/mcrs_top.toml`` under ``[power.sources]`` were laid out
for straps that restart over each partition. The grid of ``flow/top/pdn.tcl``
runs its M7 straps the whole height of the die at one 10.8 um pitch (VDD
centred at 2.104 + 10.8 n um, VSS at 1.432 + 10.8 n um), so 56 of the 87
points stood on no strap. They now use the spine row's x positions in all
three rows, and all 87 stand on a strap of their own net in the floorplan of
these runs.

Routing
-------

Global routing of the ``4_cts`` database (with its 11,171 hold buffers, about
59,700 instances with taps) ran with the stock 30 rounds of congestion
iterations on a shared machine at about two minutes a round. We stopped it
after 8 rounds, and ran it again with 4 rounds and ``-allow_congestion`` to
judge the congestion, without the repairs that follow global routing. Pin
access alone took about 10 minutes. The router also dropped the non-default
rule of about 30 gated clock nets in the FIFOs to relieve congestion
(``GRT-0273``). Neither run finished. The congestion report written after the
second round already held its limit of 20,000 overflowing gcells, 98.8% of
them over the partitions and the rest in the east strip, nearly all of them
horizontal, for example::

    violation type: Horizontal congestion
        srcs: net:_15114_ net:_15125_ net:_15130_ net:g_stream\[1\].u_merge.port_valid\[0\] net:scan_out[12] ...
        comment: capacity:0 usage:9 overflow:9
        bbox = (312.9300, 114.0000) - (313.5000, 114.5700) on Layer -

A horizontal capacity of 0 to 3 over a partition means the top has little
besides M6 there, and the spine and channels cannot carry what crosses the
columns. That has to be understood (the abstract's obstructions and the M6
straps) before detailed routing is worth its time, so the run was stopped
there.

The picture of run 14's clock-tree database (doc/images/mcrs_top_cts.png, drawn by
``flow/common/picture.py``) shows where the demand comes from. Nearly all of the top's 52,000
cells sit in the 11.88 um spine, packed along its whole length, and in the east strip, while the
channels within the rows hold almost nothing. The merge FIFOs and the eastward pipeline of all
four streams run along the spine, so their horizontal wiring has only the spine's tracks and M6
over the partitions. The next run should spread the merge receive FIFOs into the channels of
their columns and judge the result at global route before detailed routing.

Not done
--------

* Detailed routing, antenna repair, fill, ``6_final.odb`` and the GDS merge
  were not reached. ``make top-gds`` merges the partition's ``6_final.gds``
  (``ADDITIONAL_GDS``, from ``TOP_PORT_GDS``) but has not run.
* The balance with the clones moved behind their delay stages has not run,
  so the hold figures above are of a tree with a known fault.
* The partitions' ``scan_in`` and ``scan_out`` go straight between the west
  pins and their partitions, up to 700 um, within the 470 ps scan budget of
  the ``func`` constraints. At placement they missed by up to 332 ps.
* No sign-off check was run on the top.
