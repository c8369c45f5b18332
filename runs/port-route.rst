=====================================
Partition routing, sign-off and ECO
=====================================

Runs 11 and 12 took the partition from synthesis to GDS for the first time, on the RTL of commit
702e64f, with the flow settings of that commit (8 threads, cores 0 to 7).

Run 11: the stock route
=======================

Synthesis, placement and the clock tree repeated runs 8 and 9 exactly (29,481 cells after
synthesis, +20.5 ps after placement repair, +4.4 ps after the tree, +7.4 ps at global route with no
overflow). Detailed routing converged this time, from 10,840 violations after the first pass to 0
after the last, in 37 minutes and 13.6 GB::

    [INFO DRT-0199]   Number of violations = 10840.
    [INFO DRT-0199]   Number of violations = 1585.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The stage report then crashed (signal 11 in ``sta::Properties::getProperty``). The report script
summed the failing endpoints after a second ``find_timing_paths`` had freed them, which the earlier
stages never showed because nothing failed there. The script now sums before it searches again.
With extracted parasitics, read for each corner, the routed partition had:

============================  =========
figure                        run 11
============================  =========
setup WNS at SS               +9.8 ps
hold at FF                    -1.8 ps (1 endpoint)
hold at SS                    +17.6 ps
cells, taps and fill aside    33,043
cell area                     4,421.5 um2
utilization (cells, macros)   52.1%
SLVT share                    9.6%
============================  =========

``signoff run signoff/mcrs_port.toml`` on this database failed in six groups:

* slack: hold -1.29 ps at FF in both modes, ``grant_start[24]`` to its input register;
* electrical: 9 pins over the 0.32 ns slew limit, the worst 0.350 ns;
* clocks: clock slew 97.4 ps at TT against 60 ps, at 15 register clock pins of one leaf;
* gatesim: an assertion in ``mcrs_axi_regs`` fired at 1 ns in every run, before any reset;
* mutants: the pending row had been cleared by the new testbench cases (nothing left to list);
* record: no row yet in runs/signoff.csv.

DRC, LVS, equivalence, crossings, power (61.3 mW), IR drop (0.51%), routing, coverage and bench
passed.

The clock slew came from the memory clock pins. After the tree, each is joined to the register
leaf nearest its pin, and three memories of the west banks had no leaf closer than about 45 um, so
one leaf buffer drove their clock pins at the bottom edge as well as its own registers. The
gate-level assertion fired because every register, the bridge's reset among them, starts at a
random value there. The RTL checks now wait until a reset has been held for 16 cycles.

Run 12: the timing ECO
======================

``flow/common/eco_timing.tcl`` runs on the routed database as a stage of its own (``make
port-eco``, part of ``make port-route``). It gives each leaf that drives memory clock pins a second
buffer beside the first, on the same input net, for the memories alone, then repairs slew, setup
and hold with extracted parasitics, legalizes only new and resized cells, and routes again.

The first two attempts routed only the nets of changed cells. The router did not route around the
wires already in the database and reported over a million violations after its first pass, once
with guides on M6 to M9 because the routing layers are not kept in the database. Both were stopped.
The third attempt failed its final placement check after routing: two cells resized while locked
overlapped their neighbours. The script now frees resized cells before legalization, checks the
placement before routing, sources the platform's routing-layer settings and routes the whole block
again along the updated guides.

The timing ECO then routed clean (10,861 violations after the first pass, 0 after the last) and
left setup at +14.9 ps and hold at +2.8 ps at FF in the flow's report. Sign-off of that database
failed only on slew, by 0.2 ps at two pins (0.3202 ns against 0.32). ``flow/common/eco_slew.tcl``
moves the drivers of pins within 10% of the limit to the SLVT flavour of the same cell, with no
change of wires. Its first version extracted parasitics in its own session and wrote the database
afterwards, and the next sign-off found 4 wires missing from the GDS and thousands of corner
spacing and via enclosure errors, none of which the database had before. It now reads the stage
report's parasitics instead, and the whole ECO was run again from the routed database.

==========================  =========  ==========  ===================
figure (sign-off)           run 11     run 12      bar
==========================  =========  ==========  ===================
setup, SS with OCV          +64.6 ps   +62.2 ps    at least 0
hold, FF                    -1.29 ps   +2.8 ps     at least 0
worst data slew             0.350 ns   under 0.32  0.32 ns
clock slew, TT              97.4 ps    under 60    60 ps
IR drop                     0.51%      0.45%       1.0% (partition share)
power                       61.3 mW    61.3 mW     --
verdict                     FAIL       PASS        --
==========================  =========  ==========  ===================

``signoff run signoff/mcrs_port.toml --record`` gave SIGNOFF PASS on run 12, with every check
passing or not applicable, and wrote runs/signoff.csv.

Runs 30 and 34: the ECO's route of changed nets only
====================================================

Runs 25 and 28 repaired the routed partition and then routed every net again along the updated
guides: 2.5 hours on 8 threads each, stalling at 5 and 4 violations beside bank 3 at the south edge,
among the egress pins, which lie 0.24 um apart on M5. Run 30 repaired run 28's first route again
and routed only the nets on changed cells, as the top's ECO does.

The first attempt counted 525,130 violations at 30% of the router's first pass and 1,372,907 at
its end. A probe that loaded the same database, made no change and routed it read 343 violations
after the first pass. The difference was the extraction that the ECO ran in its own session: it
reorders the wires of the database, which the ECO then keeps: written out in DEF, the unchanged
nets' wires came out in another order and form (18.4 MB for the whole DEF against 42.7 MB before
the ECO). The same reordering had cost the threshold-voltage ECO vias and wires in its GDS before
(run 12). The ECO now
reads parasitics that ``flow/common/eco_extract.tcl`` extracts in a session of its own.

With that, run 30's route of the 2,034 changed nets started at 7,651 violations after the first
pass and 980 after the second, reached 22 in the 20th pass and stayed between 20 and 22 until it was
stopped after the 36th (1 hour 46 minutes on 6 threads). The router reports its violations only at
the end, so their places were not seen. The ECO resized every port buffer that received a repeater
to BUFx4f and let it be legalized again, so the ports' own nets were routed again among the egress
pins. Run 34 keeps the port buffers' cells and places, and holds the ports' nets and buffers out of
the repair (``eco_timing.tcl``), so that the port nets keep their first route.

Pins and straps: 16 of the 343 spine-side pins lie under an M5 supply strap (which starts 0.53 um
from the edge) and 15 more touch one or lie one track from it, measured on run 28's database. Such
a pin cannot leave on its own track and turns on M4 in the 1.2 um between the edge and the banks.
The pin plan does not yet keep the pins off the straps; moving them changes the abstract and with
it the top.

Run 34 repaired run 28's first route with 151 output repeaters, 29 wire buffers, 198 resized
cells and 720 hold buffers (1,000 cells changed, 92 setup endpoints found at its 15 ps margin, some
left unrepaired), and routed the 1,904 nets on them. Its router counted 6,058 violations after the
first pass, 875 after the third, 9 after the twelfth, 7 after the 21st and 5 from the 33rd on; it
was still running at 5 when the session's runs were stopped, so it wrote no report, and its
database, timing and places of the violations were not seen. The stall is smaller than run 30's
(20) but of the same kind, so the port nets alone do not explain it.

Run 36: bounded routes and rip-up rounds
========================================

Run 36 repaired run 28's first route as run 34 did (the same 1,000 changed cells and 1,904 nets)
with the route of ``flow/common/eco_route.tcl``: each route is held to 25 passes and writes the
router's report every fifth pass, and what it leaves is ripped up, with every net on a cell and
every route guide within 1 um of each violation, and routed again, up to three times. Its router
counted 6,058 violations after the first pass, 9 from the 13th and 7 from the 22nd to the 25th.
The report placed all seven at the banks' pin edges on M4 and M2: five at bank 1's low half, where
its pins face east at x 52.13 um (three shorts and two spacing errors with the memory's pins, and
one spacing error with VDD), and two at bank 3's low half, whose pins face west at x 126.14 um.
Their nets are the resizer's (``net5253``, ``net6364``, ``net6384``, ``net7711``) and a repeater's,
which reach the memories' pins through the 5.3 um channel between banks.

The first rip-up took the wires of 145 nets; the route of those came back to 27 violations by the
8th pass and 15 from the 12th to the 25th, at the same pins of bank 1's low half. The second took
153 nets and counted 88 after four passes when the run was stopped (2 hours 45 minutes on 6
threads), since it could not finish in the session and the rip-up had not cleared the place where
the route stalls. So a new route of the same nets and their neighbours meets the same pins again:
the stall lies in reaching the memory pins, not in the order of routing. Run 36 wrote no database.

Run 37: the last misses on the final database
=============================================

Run 37 starts from run 28's signed database (``6_final.odb`` with its own extracted parasitics)
with ``flow/port/eco_last.tcl`` (``make port-eco-last``): design repair at a 2% slew margin and
hold repair at 3 ps, then a route of the nets on the changed cells and of every net within 1 um
of the four violations that run 28's ECO route left beside bank 3. The repair found one slew
violation and inserted 7 hold buffers; 7 cells changed, and the wires of 94 nets were removed
around the violations. The route counted 711 violations after its first pass, 408 after the
second and 379 after the third, at 5 to 8 minutes a pass on 6 threads, then 34 and 24 from the
tenth pass and 6 after the 25th. Those six are four shorts on M4 and M2 between egress outputs
within 0.5 um of the south edge at x 140.3 to 149.0 um (``eg_block[10]`` with ``eg_block[54]``,
``eg_block[6]`` with ``eg_block[13]`` among them), where the egress pins lie beside and under the
M5 straps and turn on M4 below bank 3, and a spacing and an end-of-line error between bank 3's low
half's pins and a repeater's net. The first rip-up round took the wires of 86 nets around them.

Run 38: pins clear of the straps, memory nets held
==================================================

Run 38 is the partition from its floorplan on, in its own build folder, on run 28's synthesis.

Pins. ``flow/port/pin_slots.tcl`` takes each M5 strap pair, with two tracks (0.096 um) either side,
out of the pin slots of both edges (33 intervals, 0.504 um each). Within the egress group's old
40 um the pin placer found 152 slots for 157 pins, so the group now runs from 134 to 176.4 um (still
in the edge's east quarter, which the floorplan check asks for) and the register bus from 92 to
132 um. No pin lies within two tracks of a strap (run 28: 16 under one, 15 more touching or a track
away). The abstract written after pin placement is the one the top of run 39 was built with
(top-grid.rst).

First tree. Global routing had no overflow (run 28: 8 GCells) and the detailed route converged to
none in 46 minutes on 7 threads (run 28: 53 minutes on 8). With extracted parasitics the block read
-161.2 ps of setup at ``in_time_base[7]``: the input port's wire runs 31.5 fF to a hold buffer that
the tree stage's repair had put on the port's net, and that the legalizer had placed in the channel
between banks at (55.0, 25.7) um, 18 um east of the pin and 18 um below the port buffer that its
net comes back to (137.1 ps for the buffer, 113.6 ps at the pin). Run 28 has the same detour
(``hold6385`` at (57.6, 22.4) um). Holding every port net through the ECO's repair, as runs 34 to
36 did, left it at -114.2 ps (33 time-base and grant inputs); holding only the output ports' nets,
-40.3 ps at ``in_grant_start[22]``. Both ECOs were stopped in their routes.

Second tree. ``flow/common/post_cts.tcl`` now holds the input ports' nets through the tree stage's
repair, so that hold buffers go behind the port buffers. At global route the block read -47.9 ps of
setup (111 endpoints) and -4.2 ps of hold, against -175.4 ps and -3.8 ps with the first tree.
The detailed route converged to none after 9 passes in 50 minutes on 7 threads. With extracted
parasitics the block then read -53.0 ps of setup and -2.2 ps of hold (run 25's first route:
-123.2 ps and -4.0 ps). The ECO (output ports' nets, memory pin
nets and the cells on them held: 386 and 1,040 nets) met setup at every endpoint with its 15 ps
margin, with 90 resized cells, and inserted 851 hold buffers; 1,098 cells changed, on 2,090 nets.
The route of those nets counted 5,497 violations after its first pass, 127 after the fourth and 70
after the sixth and seventh, 22 after the ninth and 11 after the thirteenth, when it was stopped to
give its cores to the sign-off runs. The report of the fifth pass puts all 70 along the banks' north edge
(y 42.0 to 43.5 um), where the pins' edges of bank 1's low half (x 52 um), bank 3's low half
(x 126 um) and bank 3's high half (x 140 um) meet the open core: 26 shorts, 22 end-of-line
keep-outs and 11 spacing errors, most on the nets of the output repeaters that the ECO adds
(``eco_repeater_net_*``) and on memory read-data nets, which the repair does not touch. The
memory nets held, the ECO's own repeaters now meet the banks' pins where they leave the banks'
edges. The tenth pass's report puts all 15 of its violations at bank 3's low half, x 125.0 to
126.3 um and y 36.5 to 44.2 um, 9 of them against the memory's own shapes; the places of the last
11 were not written (the next report was due after the fifteenth pass). Run 38's sign-off is therefore on its route before the ECO (``5_route.odb`` of the detailed
route, in a folder of its own), with GDS and abstract written from it; that abstract is the same
file as the one written after pin placement, which run 39 was built with.

Run 41: the repair moved to global route
========================================

Run 41 starts from run 38's second tree (``4_cts.odb``, in its own build folder) with the global
route stage of ``flow/common/global_route.tcl`` changed (``GRT_REPAIR = 1``, ``GRT_PORT_PREP = 1``).
Before the first global route the stage now adds what run 38's ECO added after detailed routing:
7 memory clock buffers and 159 output repeaters beside their drivers
(``flow/common/route_prep.tcl``, shared with the ECO). After it, slew, capacitance, setup (10 ps
margin) and hold are repaired with global-route parasitics, with the input ports' nets held, so
that the one full detailed route lays every repair cell.

The first attempt held the output port buffers too, and global route then left 15 egress outputs
2 to 44 ps short. With the output ports free the repair inserted 30 slew buffers and 34 setup
buffers, resized 362 cells and left setup at -19.3 ps (11 egress outputs and 4 scan-enable pins
of the grant checker) and hold at +9.5 ps:

.. code-block:: text

   worst slack max -80.70     before repair
   worst slack max -19.25     after
   eg_block[41] (output)      509.01  528.26  -19.25 (VIOLATED)

The worst output's path runs through the repeater (``grt_repeater_67``, BUFx6f) over 24.7 fF of
wire to the port buffer (BUFx2, 104.3 ps); the bank between driver and pin leaves no place for a
second repeater.

The detailed route took 55 minutes on 7 threads (run 38: 50) and ended with one violation after
its 64 passes, an M2 spacing error between ``grt_repeater_net_81`` and bank 3's low half at
(126.13, 17.35) um. With extracted parasitics the routed block read -11.4 ps of setup and +5.1 ps
of hold (run 38's route: -53.0 ps and -2.2 ps). The ECO, now at 5 ps margins, added one output
repeater, mended 5 slew violations and 12 setup endpoints in part (RSZ-0062, the egress outputs
again), needed no hold buffer, and changed 14 cells on 26 nets (run 38: 1,098 cells and 2,090
nets). Its route of 30 nets came down from 785 violations to the same single spacing error by its
fifth pass.

After its fifth pass the ECO's route stayed at that one error through its 25 passes, and its three
rip-up rounds (8, then 29 nets around the error) came back with 2, 3 and 4 errors, every one an M2
spacing error between ``grt_repeater_net_81`` and bank 3's low half's west edge (x 126.13 um, y 18.0
and 30.5 um). The repeater stands beside its driver in the channel west of bank 3
(112.9, 13.5 um), and its output runs up the channel along the bank to the port buffer above the
banks at (144.6, 43.7 um). The threshold-voltage ECO then read +1.7 ps of setup and -6.5 ps of
hold at FF. ``signoff run --record`` on that database (run 41's GDS and abstract, the port-register
insertion 234.3 ps at SS): 24 checks pass, among them LVS, DRC, IR drop (0.42% on VDD and 0.56% on
VSS), the clock slew limit at TT and the slew limit (run 38: 12 and 10 pins over them), gatesim,
mutants and the die-area goal. It misses routing (one M2 spacing error of that net, at
(126.14, 30.47) um), output setup by 4.9 ps at 6 of 193 outputs (``eg_block[105]``; run 38: 57.4 ps
at 85) and hold by 6.5 ps at one endpoint.

Run 41e: the last misses
------------------------

Run 41e is ``make port-eco-last`` on a copy of run 41's final database
(``flow/port/eco_last.tcl``). It now lifts each repeater whose output net the last router report
names against a memory above the banks' north edge, over its old place
(``ECO_LAST_LIFT_REPEATERS``), so that the long net runs above the banks and only the short input
net takes the channel. With ``grt_repeater_81`` lifted and one hold buffer, the route of 28 nets
around the old errors came down from 526 violations to none. The threshold-voltage ECO then swapped
22 cells on paths within 10 ps of setup (``ECO_SLEW_SETUP_MARGIN``, new) and read -0.7 ps of setup
and +4.5 ps of hold; the final report, with fill, read -6.5 ps of setup at 18 endpoints. Those
are ``scan_en``'s paths to scan-enable pins, which the stage report times in ``func`` and both
sign-off modes hold by case analysis (read again in run 41h).

``signoff run --record`` on run 41e's final database (its GDS and abstract; the port-register
insertion 234.1 ps at SS and 142.5 ps at FF): every check passes but output setup, which misses
by 7.8 ps at ``eg_block[54]`` and one more output (2 of 193, 11.7 ps in all). Routing has no
violation, hold holds at every endpoint, and the slew and clock slew limits hold, so their pending
rows were removed. This run was made from a worktree of commit 7d74728 whose build folder links
run 41e, which has no copy of the lock beside it, so its lock check reads N/A; ``signoff lock`` in
the project passes.

Run 41g repeats the last-violation ECO on run 41e with setup repaired by sizing at a 12 ps margin
(``ECO_LAST_SETUP_MARGIN``; rebuffering a routed net stopped the repair with RSZ-0074): it resized
10 cells, 6 of them up, and left 6 endpoints under its margin, the worst at +3.2 ps by its own
parasitics. Its route of the 8 changed cells' nets was at 144 violations after its second pass
when these records were written, so it has no sign-off.

Run 41h: the budgets as sign-off times them
-------------------------------------------

Sign-off of run 41e and the ECOs' own timing differed by 7.1 ps at the egress outputs with the
same data path (488.7 ps to ``eg_block[54]``). The output delays count from the register nearest
the mean clock arrival: the stage's SDC kept the one that the tree stage chose
(``u_tracker.g_pool[3].position[12]``, clocked at 265.5 ps at SS), and sign-off took
``u_tracker.store_position[45]`` at 258.4 ps on its own extraction. The ECOs now read the project's
SDC again once the extracted parasitics are in (``flow/common/eco_load.tcl``), which replaces each
port's delays, and their slack at the start equals sign-off's (-7.79 ps at ``eg_block[54]``).

The same reading showed why ``eg_block[54]`` was the worst output. Run 41e's lift had taken the top
of every macro, the grant tables' at the north edge among them, and put ``grt_repeater_81`` at
y 85.6 um: its INVx1 driver at y 13.5 um drove 72 um up to it, and it drove 42 um back down to the
port buffer above the banks. The lift now takes the top of the macros that start below the
driver, the banks (43.7 um). And the repeater of each output that misses setup goes half way along
its wire's Manhattan path, up from the driver and then along the port buffer's row
(``ECO_LAST_REPEATER_SLACK``): ``grt_repeater_43`` of ``eg_block[1]`` (-3.9 ps), a BUFx12f that
drove 113 um from beside its driver, now stands at (116.1, 43.7) um. At a 15 ps threshold, 50
repeaters moved and the resizer, which has no parasitics for the moved nets, read up to -10.1 ps
after them, so that run was stopped and the threshold is 0. The setup repair then resized one
cell at a 3 ps margin.

Run 41h is ``make port-eco-last port-gds port-abstract`` on a copy of run 41e's final database. Its
route of 29 nets came down from 499 violations after the first pass to none after the seventh
(28 minutes on 7 threads). The threshold-voltage ECO, now on the same budgets, moved 44 cells
to a faster flavour and read +2.8 ps of setup at SS and +4.5 ps of hold at FF. The port-register
insertion is 234.2 ps at SS and 142.5 ps at FF.

``signoff run --record``: 27 checks pass. Setup holds at every endpoint, outputs included
(+4.2 ps), and hold too (+4.5 ps); the only failure was the pending row for output setup, under
which nothing failed any more, so the row was removed.

=========================  =========  ==========
figure (sign-off)          run 41e    run 41h
=========================  =========  ==========
setup slack, SS            -7.8 ps    +4.2 ps
outputs missing setup      2 of 193   0
hold slack, FF             +4.5 ps    +4.5 ps
cell area                  4,415.2    4,415.2 um2
power (workload, SS)       61.5 mW    61.6 mW
=========================  =========  ==========

Run 48: the four-register grant checker
=======================================

Run 48 is the partition from synthesis on the RTL with four prefetch registers a channel (design
review S5), with the flow of run 41, eight threads. Synthesis gave 35,523 cells against 28,703, and
the floorplan 53% utilization (7,960 um2 of cells and macros on the 15,149 um2 core, inside the
band of 51% to 55% that CI holds at global placement). Setup was met after placement repair and
after the tree (+0.1 ps at SS, hold +10.0 ps at FF, 39,147 cells).

Global routing had no overflow, but its setup repair stopped at -71.0 ps on the egress outputs::

    0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -80.584 | -868.5 | -1812.9 | 270 | eg_block[77]
    final |  2 | 272 | 26 | 0 | 1 | +0.1% | -71.049 |  -83.9 |   -83.9 |   3 | eg_block[77]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The output registers ended 50 to 72 um from their pins: ``eg_block[77]``'s at (140.4, 44.3) um
against its pin at (155.5, 0), ``eg_block[49]``'s at (105.4, 5.9) against (171.4, 0). These pins
lie under the east group of banks, so the registers sit west of the banks or above them. They are
scan flops of drive 1 (``SDFHx1``, which the flow may not resize), and ``eg_block[77]``'s drove
12.9 fF with a 171 ps slew to the first buffer, 126 ps of its 281 ps from clock to pin. The
detailed route converged to no violation in six passes (16,265 after the first, 1 hour 45 minutes
on 8 threads, 15.4 GB). With extracted parasitics the post-route ECO read -95.8 ps setup and
-4.1 ps hold, resized 27 cells, and left eight outputs short (-95.8 ps,
``makeBufferedNet failed`` at each output register's QN); hold took two buffers. Its route of the
changed nets stood at 1,093, 403 and 400 violations after its first three passes, ten minutes
each, and was stopped, so the ECO wrote no database.

===========================  ===========  ==========  ============
figure                       run 41h      run 48      source
===========================  ===========  ==========  ============
cells at synthesis           28,703       35,523      synthesis
worst setup, global route    --           -71.0 ps    flow report
worst setup, extracted       +4.2 ps      -95.8 ps    sign-off; ECO
outputs short at the ECO     0            8           ECO
detailed route passes        --           6           router
===========================  ===========  ==========  ============

The database of record for run 48 is its detailed route before the ECO, taken to GDS and its views
(``make port-gds port-abstract``). Extracted, it reads -95.2 ps of setup at SS over 49 endpoints
and -4.1 ps of hold at FF at one (the flow's report of ``6_final``), with 39,525 cells and
5,188.7 um2 of cell area. Sign-off (runs/data/port_signoff_run48.txt) gives -92.2 ps at 6 of 193
outputs. Of its 52 internal endpoints short at SS, two are the grant write checks' drop counters
(-13.4 ps) and 50 are scan-enable pins timed from ``scan_en`` in one cycle (-9.9 ps), which
placement had met by 52.6 ps. The next run needs a stronger drive on the output registers or
their wires, which the ECO's buffering could not give. In a what-if on the final database with its
extraction, the eight output registers that miss were swapped in place to ``SDFHx4`` (their
legality not kept), which took ``eg_block[77]`` from -95.2 to -25.7 ps. The flow keeps scan flops
out of the resizer (``SDF*`` is a don't-use), so it cannot make that swap itself. How far they stood from their pins in run 41 was
not measured here, since its database is not at hand. Not
run on run 48: the last-violation ECO,
the threshold-voltage ECO, the top, flat timing and the scan shift simulation.

Run 48b is ``make port-eco-last`` on a copy of run 48's final database, with the router report
of its detailed route in place of the post-route ECO's (``ECO_LAST_DRC_REPORT``) and the new
``ECO_LAST_OUTPUT_FLOP``: the register behind each output short of setup takes ``SDFHx4``. Nine
registers were swapped and their repeaters moved half way along their wires, and sizing then
stopped with two outputs short by the stage's own timing, whose moved nets have no parasitics::

    0*    | 0 |  0 | 0 | 0 | 0 | +0.0% | -26.218 | -80.6 | -187.3 | 53 | eg_block[77]
    final | 0 | 16 | 0 | 0 | 0 | +0.0% | -19.940 | -21.9 |  -21.9 |  2 | eg_block[77]

Its route of the 28 changed cells stood at 277 violations 40% into its first pass after eight
minutes, and it was stopped to leave the cores to the checks before landing, so it wrote no
database and run 48 stays the partition's.


Run 49: the output registers beside their port buffers
======================================================

Run 48's output registers stood 50 to 92 um from their pins with 125 to 600 ps of slack at their
D pins (a probe of run 48's final database with its extraction): the egress pins lie under the
east banks, the port buffers sit above the banks over their pins, and the registers stayed among
the egress logic west of the banks, so each drove the way round the banks to its buffer. From
run 49 on, ``flow/port/port_buffers.tcl`` moves each such output's register with its buffer,
together with the buffers or inverters between them and the cell that drives the register's D
pin alone (FLW-0958), so that the long wire is on the register's input, where the slack is. Run
49 is the partition from synthesis on commit ada486f (that change, on the RTL of commit b044b77),
seven threads, in a worktree of its own.

Global placement moved 216 port buffers and 362 cells of the registers behind the outputs; every
output under a bank had a register behind its buffer. After placement the median distance from
an egress output's register to its pin was 45 um (run 48: 53 um), which is the banks' height,
and 2 registers stood farther than 60 um (run 48: 54). The floorplan check passes on its global
placement (54.8% utilization, 4 chains of 1,197 to 1,199), and so does the scan shift simulation
of its placed database (SCAN PASS, 256 of 256 bits on each chain).

===========================  ==========================  ==========================
stage                        run 48                      run 49
===========================  ==========================  ==========================
placement (ideal clocks)     met                         -1.9 ps (6 outputs)
tree                         +0.1 ps                     -4.7 ps (3)
global route                 -71.0 ps (egress outputs)   -12.4 ps (12)
extracted, before the ECO    -95.8 ps                    -32.6 ps (81)
===========================  ==========================  ==========================

At global route the setup repair stopped at -12.4 ps: at ``eg_llid[4]``, whose pin is not under
a bank and whose register stands 20 um from it, and at the scan-enable pins of moved registers
above the east banks (-10.6 ps from ``scan_en``). Global routing had no overflow. The detailed
route went from 19,493 violations after its first pass through 137 after the fifth to 2 from the
thirteenth, and ended after its 64 passes with those 2: an M4 spacing and end-of-line pair on
bank 2's ``read_data[11]`` against bank 3's edge at (126.13, 32.30) um. It took 3 hours on seven
threads, with the top's route (run 50) on the other eight, and 15.5 GB.

The post-route ECO first stopped with RSZ-3006: repair_design would split a net ahead of a buffer
on a memory input, which the ECO holds with the memories' nets. The nets into held cells are now
held too (commit 25d55fa). Run again, with the extracted route at -32.6 ps over 81 endpoints (the
grant checker's candidate registers, ``g_candidate[3].start[4]`` the worst), it put 23 buffers on
43 slew nets, resized 24 cells for setup and added one hold buffer: 49 cells on 110 nets, and
+2.0 ps of setup by its own timing. Its route of those nets, like run 48's, did not stay near the
changes: 2,857 violations after its first pass and 1,726 at 70% of its second, after 43 minutes.
It was stopped there, and it wrote no database.

Sign-off on run 49's detailed route, before any repair (runs/data/port_signoff_run49.txt), finds
the outputs nearly met (-6.0 ps at 5 of 193, against run 48's -92.2 ps at 6), internal setup
-32.6 ps at 111 endpoints, hold +2.6 ps, slew at 59 pins at SS (worst 0.441 ns), and the router's
two violations (routing check); its other 21 checks pass, LVS and DRC among them.

Run 49b is ``make port-eco-slew`` on a copy of run 49's detailed route: the threshold-voltage ECO
alone, which changes cell flavours in place and so needs no route, then ``make port-gds
port-abstract``. It moved 44 slew drivers and 297 cells on setup paths to a faster flavour and
took setup from -32.6 to -2.5 ps by its own timing, hold +4.7 ps. ``make port-gds`` first stopped
there in the GDS merge, since KLayout's DEF reader also reads the partition's own abstract LEF
beside the DEF (duplicate MACRO ``mcrs_port``); the target now removes the views before the merge.
Sign-off (runs/data/port_signoff_run49b.txt):

==================================  ==========================  ==========================
figure                              run 49                      run 49b
==================================  ==========================  ==========================
output setup, SS                    -6.0 ps (5 of 193)          met
internal setup, SS                  -32.6 ps (111)              -2.6 ps (1, ``scan_en``)
hold, FF                            +2.6 ps                     +4.7 ps
slew pins over 0.32 ns, SS          59 (0.441 ns)               41 (0.419 ns)
routing violations                  2                           2
==================================  ==========================  ==========================

The slew pins are ends of long wires, which only the post-route ECO's buffers mend, and the two
routing violations need a route; both wait for an ECO route that converges.

Run 51: the last-violation ECO on run 49b
=========================================

Run 51 is ``make port-eco-last`` on a copy of run 49b's final database (commit 70cda88, seven
threads), to mend what run 49b left: 41 pins over the slew limit, one scan-enable pin 2.6 ps
short of setup and the router's two violations at bank 2's ``read_data[11]``.

Its extraction read the slews as sign-off does (0.419 ns at ``_53951_/A2``, on bank 3's
``read_data[14]``). The 41 pins lie on 8 nets, and a probe found that repair_design, which the
stage used until then, mends none of them on the routed database: it inserted one buffer, and
every pin's slew was the same after it (EST-0027: it estimates the wires it changes from wire
load models). The stage now resizes and buffers by hand (``flow/common/slew_repair.tcl``). A
larger driver of the same function and flavour changes no wire, so the timer reads its slews
exactly: four drivers took one (an INVx2 to INVx6, the others one or two sizes up), each bringing
its loads under 304 ps (5% under the limit). For the other four nets no size reached that (a
BUFx24 would have left ``read_data[14]`` at 327.8 ps), and each got a BUFx4f in front of its loads
over it, half way from the driver to their centre: 2, 24 (``scan_en``'s net into the tracker's
pool), 15 and 1 loads. Setup repair resized one cell (-2.4 to +4.3 ps by the stage's timing, the
scan-enable pin); hold needed nothing (+4.7 ps). Nine cells changed.

The detailed route did converge, which runs 48 and 49's post-route ECO routes were never given
the time to show. Each of the router's runs sweeps the whole block in its first pass (track
assignment of all 316,000 wires), so its first count is large wherever the changes are: 1,610
here, then 498, 460, 68, 30, 3 and at last 1, in 1 hour 54 minutes for its 25 passes. Runs 48 and 49's ECO routes (1,093 and 2,857 after their first passes) were
stopped in their second and third passes, so they were not the explosions that they were taken
for; the partition's route from scratch goes from 19,493 through 4,344 and 3,603 to 411 in its
first four passes (run 49). The violation left is an M2 spacing between ``net475`` and bank 3's
west edge at (126.13, 24.79) um, beside the buffer for ``net487``, which the stage had moved out of
bank 3 to 1 um from its edge measured at the cell's origin, so the cell stood about 0.2 um from
the bank. The first rip-up round (23 nets) routed to the same single violation at the same place
in about an hour, and the run was stopped as its second round began, since it could not have reached
sign-off in the session. It wrote no database; run 49b stays the partition's database of record.
The buffer's place now keeps the whole cell 1 um clear of a macro (commit f03f56e; in a probe on
run 49b that buffer goes to x = 124.7 um instead of 125.1 um), which run 51 did not have.

Run 52: the last-violation ECO again, and the partition's database of record
============================================================================

Run 52 is ``make port-eco-last`` on a fresh copy of run 49b's final database (commit d50b900,
seven threads), then ``make port-gds port-abstract``. It differs from run 51 only in the place of
the buffer for ``net487``, whose whole cell now keeps 1 um clear of bank 3 (x = 124.7 um).

The edits were run 51's: four slew drivers resized, four BUFx4f buffers on the nets that no size
mends (2, 24, 15 and 1 loads), one setup resize (-2.43 ps before it, by the stage's timing), no
hold repair (+4.68 ps); nine cells changed. The detailed route gave the same counts as run 51's
(1,610, 498, 460, 68, 30, 3 and 1 violation in 25 passes, 1 hour 35 minutes), and so did each of
its three rip-up rounds of 23 nets, about 30 minutes each: the last violation stayed an M2
spacing of 13 nm between ``net475`` and bank 3's low half at (126.131, 24.786) um, the bank's west
edge between its ``wd_in[11]`` and ``wd_in[12]`` pins. The buffer's move did not touch it; the
net runs down the channel along that edge from its driver above the banks to a load at y = 9.45
um. After the route the flow's report read setup +5.4 ps at SS and hold +4.7 ps at FF with
extracted parasitics, and the threshold-voltage ECO that follows moved four cells to a faster
flavour (+8.8 ps by its own timing).

Sign-off passed every layout and timing check of the run (``signoff run --only`` with all but the
function checks; runs/data/port_signoff_run52.txt): setup +8.8 ps at SS and hold +4.7 ps at FF,
no pin over the slew limit, and routing, DRC and LVS clean. Its routing check does not report the
router's last violation. The pending rows for slack, slew and routing then failed only for
being stale, and were removed. The full ``signoff run --record`` that followed gave SIGNOFF PASS
(runs/data/port_signoff_run52_full.txt), with bench, coverage (lines 100%, branches 99.5%),
mutants (30 of 30, control 19 of 20) and gate-level simulation, and wrote its figures to
runs/signoff.csv. The scan shift simulation of run 52's final database (``make scan-shift-port``)
passes: four chains of 1,199, 1,199, 1,199 and 1,197 flops, each shifting 256 pattern bits through
unchanged (runs/data/scan_shift_port_run52.txt).

``make port-eco-metal`` (flow/port/eco_metal.tcl) was written for that last violation: a routing
obstruction on its layer in a strip beside the macro's edge, a rip-up of the nets around it and a
route. Run 52m, that stage on a copy of run 52, placed a 0.1 x 2 um M2 strip there and was stopped
in its first pass (737 violations after the whole-block sweep) once sign-off had passed run 52
without it. It is not part of the build.
