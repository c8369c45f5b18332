====
Runs
====

Every flow run that decided something, oldest first. Setup is at SS with the 5% derates (10% on the
memories) and 30 ps uncertainty, hold at FF. Placement figures use placement parasitics and ideal
clocks. Cells count everything placed but taps and fill. A dash means the stage did not produce the
figure; "stop" under a DRC count means the route was stopped there, and an asterisk marks a figure
that is the stage's own timing rather than sign-off's.

====  ======  ===========================  =========  =========  =====  ======  ========  ======  ======  ===========
run   level   source                       stage      setup WNS  TNS    hold    overflow  DRC     cells   cell area
                                                      (ps)       (ps)   (ps)                              (um2)
====  ======  ===========================  =========  =========  =====  ======  ========  ======  ======  ===========
1     port    working tree 17:30           placed     +54.0      0      --      --        --      30,728  4,258.2
2     port    working tree 18:10           placed     +49.7      0      --      --        --      29,506  4,106.9
3     port    working tree 19:00           placed     +40.2      0      --      --        --      32,624  4,571.2
4     top     working tree 18:30           global     --         --     --      0.193     --      29,656  --
                                           placement
5     top     working tree 18:40           global     --         --     --      0.099     --      29,656  --
                                           placement
6     port    working tree 19:50           global     --         --     --      4,700     --      --      --
                                           route
7     port    working tree 20:50           placed     +20.5      0      --      --        --      29,229  4,046.4
8     port    run 7 continued              clock      +4.4       0      +7.2    --        --      32,901  4,410.2
                                           tree
9     port    run 7 continued              global     +7.4       0      +9.0    0         --      33,043  4,421.5
                                           route
10    port    commit 7cd41cd (CI)          placed     +20.5      0      --      --        --      30,513  4,083.9
11    port    commit 702e64f               routed     +9.8       0      -1.8    0         0       33,043  4,421.5
12    port    run 11 and ECO (a5eac2b)     routed     +14.9      0      +2.8    0         0       33,131  4,431.6
13    top     working tree 00:30           placed     -331.6     -4792  +0.4    --        --      37,826  8,259.0
14    top     run 13 continued             clock      -373.5     -16k   -218.8  --        --      52,298  9,654.5
                                           tree
15    top     run 14 continued             global     --         --     --      stopped   --      --      --
                                           route
16    top     working tree 04:25           global     --         --     --      396,481   --      --      --
                                           route
                                           probe
17    top     working tree 06:10           global     --         --     --      102,381   --      --      --
                                           route
                                           probe
18    top     commit 19b2b50 flow          placed     -48.3      -54    -0.0    146,078   --      36,785  8,238.8
                                                                                (probe)
19    top     run 18 continued             clock      -77.0      -474   -21.6   --        --      42,112  8,981.5
                                           tree
20    top     run 19 continued             global     --         --     --      stopped   --      --      --
                                           route
21    top     run 19, commit 034b153 flow  global     -1047.1    -274k  -463.8  90,393    --      42,112  8,981.5
                                           route
22    top     run 21 continued             routed     -1165.4    -287k  -463.3  90,393    19,553  42,112  8,981.5
23    top     commit 15c7464, RTL          placed     -109.2     -109   -0.2    --        --      40,326  8,516.4
              e3a821c
23    top     run 23 continued             clock      -106.1     -39k   -39.6   --        --      45,675  9,278.8
                                           tree
23    top     run 23 continued             global     -710.3     -378k  -306.6  82,375    --      45,675  9,278.8
                                           route
23    top     run 23 continued             routed     -694.6     -408k  -287.4  82,375    10,483  45,675  9,278.8
24    port    commit a50acca flow          placed     +1.4       0      --      --        --      28,708  3,986.8
24    port    run 24 continued             clock      +0.6       0      +6.0    --        --      32,352  4,353.3
24    port    run 24 continued             global     -118.4     -4199  +2.1    11        --      32,352  4,353.3
24    port    run 24 continued             routed     -12.3      --     -6.8    11        0       32,485  4,371.0
24    top     commit a34ff70 flow          placed     -3.8       -11    -0.2    --        --      42,577  8,703.4
24    top     run 24 continued             clock      -121.2     -23k   -63.8   --        --      49,972  9,619.5
24    top     run 24 continued             global     --         --     --      69,446    --      49,972  9,619.5
25    port    commit e1426b2 flow          clock      0.0        0      +8.0    --        --      32,342  4,351.4
25    port    run 25 continued             global     -126.3     -6119  -2.3    13        --      32,342  4,351.4
25    port    run 25 continued, first ECO  routed     -31.1      -34    -2.2    13        0       32,508  4,373.6
26    top     commit a4e1f0a flow          placed     -61.1      -403   0.0     --        --      43,293  8,831.4
26    top     run 26 continued             clock      -121.7     -41k   -13.1   --        --      49,613  9,672.2
                                           tree
26    top     run 26 continued             global     --         --     --      1,315     --      49,613  9,672.2
                                           route
27    top     run 26, stream 1's hops      placed     -46.2      -71    +0.1    --        --      43,353  8,841.4
              beside the spine
27    top     run 27 continued             clock      -90.4      -36k   -46.5   --        --      50,579  9,735.2
                                           tree
27    top     run 27 continued             global     --         --     --      345       --      50,579  9,735.2
                                           route
28    port    run 25, buffers of the gap   clock      +0.3       0      +5.8    --        --      32,384  4,354.2
              pins moved too               tree
28    port    run 28 continued             global     -164.1     -4247  -4.0    8         --      32,384  4,354.2
                                           route
28    port    run 28 continued             detailed   --         --     --      8         0       32,384  4,354.2
                                           route
28    port    run 28 continued, ECO        routed     +0.1       0      -1.2    8         4       33,294  4,442.0
29    top     run 27, hop drivers, chains  placed     -47.6      -165   +0.1    --        --      37,857  8,114.8
              stitched again
29    top     run 29 continued             clock      -106.3     -26k   -14.6   --        --      44,384  8,972.4
                                           tree
29    top     run 29 continued             global     -816.2     --     -287.9  0         --      44,384  8,972.4
                                           route
30    port    run 28's first route, ECO    routed     --         --     --      8         20,     --      --
              of changed nets only                                                        stop
31    top     run 29's placement, gate     clock      -122.4     -41k   -48.1   --        --      45,947  9,081.1
              feeds                        tree
31    top     run 31 continued             global     -1273.8    -128k  -73.0   431       --      45,947  9,081.1
                                           route
32    top     run 31, merge 3's screen     placed     -86.7      -486   +0.1    --        --      37,840  8,112.6
              over the east strip
32    top     run 32 continued             clock      -155.4     -45k   -46.8   --        --      46,063  9,099.3
                                           tree
32    top     run 32 continued             global     -161.8     -56k   -38.4   0         --      46,063  9,099.3
                                           route
32    top     run 32 continued             routed     -155.1     -52k   -45.5   0         0       46,063  9,099.3
34    port    run 28's first route, ECO    routed     --         --     --      8         5,      --      --
              holding the port nets                                                       stop
35    top     run 32's routed top, ECO     routed     --         --     --      0         9,711,  --      --
              with the route's retry                                                      stop
36    port    run 28's first route, ECO    routed     --         --     --      8         88,     --      --
              with rip-up rounds                                                          stop
38    port    commit 5a451fe flow, pins    clock      +0.2       0      +7.9    --        --      --      --
              clear of the straps          tree
38    port    run 38 continued             global     -47.9      -1421  -4.2    0         --      32,462  4,361.1
                                           route
39    top     commit ee5ef48 flow, run     placed     -1.9       -5     +0.4    --        --      37,840  8,100.1
              38's abstract
39    top     run 39 continued             clock      -47.9      -13k   -74.5   --        --      44,565  8,960.2
                                           tree
39    top     run 39 continued, hold       global     -88.9      -21k   -76.9   0         --      45,428  9,041.1
              repair                       route
39    top     run 39 continued             routed     -137.7     -21k   -71.9   0         0       45,428  9,041.1
41    port    commit 904acc1, run 38's     global     -19.2      -115   +9.5    0         --      32,807  4,413.8
              tree, repair at global       route
              route
41    port    run 41 continued             routed     -11.4      --     +5.1    0         1       32,807  4,413.8
41    port    run 41 continued, ECO        routed     -6.9       -67    -6.5    0         4       32,813  4,415.1
42    top     commit 904acc1, run 39's     clock      -49.5      -14k   -72.8   --        --      46,323  9,076.1
              placement                    tree
42    top     run 42 continued             global     -79.6      -32k   -22.7   0         --      46,976  9,142.1
                                           route
42    top     run 42 continued             routed     -91.9      -37k   -12.0   0         0       46,976  9,142.1
41h   port    commit 2b7c92c, run 41e's    routed     +4.2       0      +4.5    0         0       32,814  4,415.2
              final database, last ECO
43    top     commit 2798f31 RTL, run 41e  placed     -1.2       -2     +0.4    --        --      41,081  8,382.5
              views
43    top     run 43 continued             clock      -10.1      -45    -54.8   --        --      48,631  9,255.9
                                           tree
43    top     run 43 continued, setup      global     -2.5       -12    -22.2   0         --      49,785  9,401.4
              and hold repair              route
43    top     run 43 continued             routed     -38.8      -164   -19.5   0         0       49,785  9,401.4
43e   top     run 43, threshold-voltage    routed     +5.3       0      -19.2   0         0       49,785  9,401.4
              ECO
44    top     run 43's tree, SDC read      global     -5.0       -6     -26.7   0         --      49,859  9,405.6
              again at global route        route
41i   port    run 41h, clock pin at M5's   routed     +4.2       0      +4.5    0         0       32,814  4,415.2
              minimum width
43f   top     run 43e, threshold-voltage   routed     -2.2       -18    -33.5   0         --      49,785  9,401.4
              ECO along hold paths
45    top     run 43, post-route ECO and   routed     +1.8       0      -20.7   0         0       50,319  9,448.4
              threshold-voltage ECO
47    top     run 45, last-violation ECO   routed     +5.4*      --     -27.1*  --        80      --      --
              (stopped in its route)
47b   top     run 45, last-violation ECO,  routed     +5.4*      --     -27.1*  --        71      --      --
              every split a sibling
48    port    commit b044b77, from         routed     -92.2      -465   -4.1    0         0       39,525  5,188.7
              synthesis
48b   port    run 48, last-violation ECO   routed     -19.9*     --     --      --        stop    --      --
              with drive-4 output flops
49    port    commit ada486f, from         routed     -32.6      -1468  +2.6    0         2       39,884  5,232.0
              synthesis, output registers
              beside their port buffers
49b   port    run 49, threshold-voltage    routed     -2.6       -3     +4.7    0         2       39,884  5,232.0
              ECO alone
50    top     commit ba5c1ae, from         global     -14.2*     -29*   -25.8*  0         stop    49,262  9,371.3
              synthesis, run 48's views    route
51    port    run 49b, last-violation ECO  routed     +4.3*      --     +4.7*   --        stop    --      --
              (commit 70cda88)
52    port    run 49b, last-violation ECO  routed     +8.8       0      +4.7    --        1       39,888  5,232.6
              (commit d50b900)
52m   port    run 52, metal-only fix       routed     --         --     --      --        stop    --      --
53    top     run 50's global route,       routed     --         --     --      --        stop    --      --
              detailed route again
54    top     run 50's global route,       routed     --         --     --      --        stop    --      --
              detailed route on 14 threads
55    top     commit d9f9f8f, from         global     -1.2*      -7*    -20.9*  0         --      --      --
              synthesis, east band         route
              screens, run 52's views
56    port    commit 2f97865 with the      global     --         --     --      --        --      49,286  7,803.4
              exact grant search (patch)   placement
56a   port    commit 2f97865, beside run   global     --         --     --      --        --      34,738  4,708.4
              56                           placement
====  ======  ===========================  =========  =========  =====  ======  ========  ======  ======  ===========

Notes on the runs:

* Runs 1 to 3 placed the partition while the RTL was still being written. Setup held with margin
  throughout, so no RTL change was made for placed timing.
* Runs 4 and 5 are recorded in top-global-placement.rst. Run 4 diverged with timing-driven
  placement on; run 5 converged with it off.
* Run 6 (twice) did not converge in global routing, with about 4,700 gcells overflowing: 3,600 to 3,800 of the overflowing gcells lay
  over the banks, where no horizontal track is free, because the router kept the bank pins' nets
  inside their bounding boxes. Run 7 took three floorplan changes from this: wider row halos so
  that the channels between banks hold no logic, the grant tables moved to the north corners, and
  a buffer at each channel mouth for every bank pin that faces a neighbouring bank.
* Run 8 hung the memory clock pins on the nearest register leaves after the tree and added about
  3,000 hold buffers for a 10 ps hold margin. Run 9 routed globally with no overflow.
* Run 9 went on into detailed routing, which was still in its first iteration with 6,061
  violations after 14 minutes at the end of the session. Fill, GDS and the routed abstract were not
  reached.
* The runs from the working tree used RTL that was later committed with small changes (the grant
  checker's horizon and order rules, the egress completeness level). The figures of the committed
  design come from run 10, the placement of commit 7cd41cd that the CI targets made (setup from
  the flow's own metric after timing repair, ``place_repair_timing__timing__setup__ws 20.5346``).
  Its cell count is the flow's own instance count, taps and end caps included, unlike runs 1 to 9.
  The floorplan check read 49.4% utilization on its global placement, under the 53 +- 2 target,
  which stands in signoff/pending.
* Runs 11 and 12 are recorded in port-route.rst. Run 11 routed the partition with no violation
  left, and sign-off of it failed on one hold endpoint (-1.29 ps), slew and clock slew. Run 12 is
  the timing ECO and the slew ECO on that database, as scripted stages of ``make port-route``.
  Its DRC count is that of the detailed router and of sign-off's drc check, which passed. Sign-off
  of run 12 gave SIGNOFF PASS.
* Runs 13 to 15 are recorded in top-flow.rst. They used partition views written from the routed
  partition of run 11, so their figures are estimates. Run 13's hold figure is with ideal clocks.
  Global routing of run 15 was stopped after eight rounds with the overflow not falling.
* Runs 16 to 19 are recorded in top-route.rst. Runs 16 and 17 are three-round global-routing
  probes (``-allow_congestion``) on the legalized placement, run 16 on the placement of run 13's
  flow and run 17 after the east strip was banded and widened. Run 18's overflow is the same probe
  on its own placement. Run 19's hold figure is after the tree's hold repair, with 2,103 hold
  buffers against run 14's 11,171.
* Run 20 was stopped after 40 minutes, in its third batch of rounds (the router's own rounds after
  each 15 clock nets lose their rule). Run 21 is ``flow/top/global_route.tcl`` on run 19's tree. Its
  timing is with global-routing parasitics, which carry the clock trunk's detours over the
  partitions.
* Run 22 is ``make top-route top-gds`` from run 21: detailed routing stopped after its bounded
  rounds (0 to 5) with 19,553 violations (75,128 after round 0), then fill, the final report with
  extracted parasitics, and the GDS merged with the partition's. Its DRC figure is the detailed
  router's.
* Run 23 is the whole top flow from synthesis (``make top-synth top-floorplan top-place top-cts
  top-route top-gds``) on the frozen RTL, with the ports buffered, the edge rows kept and the cones
  of the moved registers moved with them, recorded in top-route.rst. Its first placement (before
  the cones moved) gave -249.8 ps and -357.8 ps and was not taken further. Sign-off ran in full on
  it, and flat timing ran on it in both modes and both corners (flat-timing.rst). Its DRC figure is
  the detailed router's; sign-off's drc check counts 1,243 and its routing check 13,945.
  The scan shift simulation (``make scan-shift-top`` with ``SCAN_TOP_ODB`` and ``SCAN_PORT_ODB`` set
  to the two routed databases) passed through all 36 chains of run 23: 32 partition chains of
  1,109 flops and the top's 4,807, 4,807, 4,807 and 145, 256 of 256 pattern bits matched on each.
* Run 24 is the revised floorplan at both levels. The partition (178.416 x 86.4 um, pins by
  group with egress at the east end) first overflowed global routing by 313 at its egress pins,
  which the pin placer had packed 88 to 10 um; with pins at least five tracks apart 11 GCells stay
  over, each by one net, and the detailed router clears them (12,951 violations to 0 in 44 minutes
  on 8 threads, and 13,010 to 0 again after the ECO). Its routed figures are after the timing ECO
  and the threshold-voltage ECO, with scan_en's setup left out as in both sign-off modes. The three
  egress outputs that still miss are driven by port buffers that sat beside the banks with up to
  212 um of wire to their pins (eg_block[83]: 145 ps of wire, 436 ps of slew); the hold misses are
  three grant inputs at FF. Its full ``signoff run`` failed on slack (-7.1 ps setup at eg_block[83],
  -4.1 ps hold at grant_start[9]), electrical (16 pins over the slew limit, worst 0.419 ns) and
  record, and passed the other 26 checks (IR drop 0.43%, utilization 52.6%, 61.5 mW). The top's run is recorded in top-floorplan-r2.rst. Its global route
  was stopped in round 10 of 50 with the overflow shown, all of it at the merge corners.
* Run 25 is the partition of run 24 from global placement on, with the port buffers of the pins
  under the banks moved above them (135 buffers), in its own build folder (``FLOW_BUILD``). Its
  detailed route converged to no violation in 49.5 minutes on 8 threads; the timing ECO started
  from -123.2 ps setup and -4.0 ps hold with extracted parasitics. Its first ECO left -31.1 ps at
  eg_block[33] and -2.2 ps of hold: the ECO script had not set the dont-use list, and the design
  repair drove the wire from the egress register to the moved port buffer with HB1xp67 (98 ps,
  217 ps of slew). Sign-off in full of that database: 25 checks pass (die-area goal, drc, lvs, ir,
  gatesim, mutants among them); it fails on slack (-28.0 ps at eg_block[33], -2.2 ps hold at FF at
  one scan input of the grant checker), electrical (6 pins, worst 0.4165 ns), routing (one M2
  spacing error beside bank 3's low half, which the router did not report) and record. The second
  ECO (commit a4e1f0a: dont-use list set, 15 ps margins, a repeater beside the driver of each of
  102 output port buffers more than 20 um from it, 841 hold buffers) read -41.8 ps before its
  threshold-voltage ECO and -26.1 ps and -1.5 ps hold after it, by its own extracted reports, and
  its detailed route stopped after 64 rounds (2.5 hours on 8 threads) with 5 violations; it was not
  signed off. Its miss is eg_block[83], whose pin lies in the 5 um gap between bank 2's halves: the
  port buffer, upsized to BUFx12f beside the egress register, drives 38 fF of wire around the banks
  (140 ps, 421 ps slew). The buffer move of run 25 covers only pins under a bank.
* Runs 26 and 27 are recorded in top-floorplan-r3.rst: the merge corners placed at half density,
  then stream 1's hops out of the spine. Their global routes keep their overflow (run 26 stopped in
  round 27, its figure from round 20; run 27 stopped in round 41, its figure from round 40), so neither
  was detail-routed.
* Run 28 is the partition of run 25 from global placement on, with the port buffers of the pins in
  the 5.4 um gaps between banks moved above the banks as well (214 buffers against 135). Its
  detailed route converged to no violation in 55 minutes on 8 threads. Its timing ECO started from
  -185.2 ps setup and -8.0 ps hold with extracted parasitics, added 151 output repeaters and 723
  hold buffers, and its full detailed route again stalled at a few violations (4 after 64 rounds,
  all beside bank 3 at the south edge, three of them shorts on M4). The repeaters' nets had the
  names of their instances, so that the routed SPEF read back without their parasitics (STA-1652 on
  151 nets); they were renamed in the routed database (``eco_timing.tcl`` now names them apart),
  the routed report and the threshold-voltage ECO were run again, and the routed figures are from
  that ECO's own extracted report. Sign-off of run 28 is in signoff/pending: setup holds everywhere,
  hold misses by 1.2 ps at one scan input, one pin is 2.2 ps over the slew limit, and LVS finds the
  short between two egress outputs (SIGNOFF FAIL on lvs; routing, slack, electrical and record
  open; 24 checks pass, among them drc, ir at 0.44%, gatesim, mutants and the die-area goal).
* Run 29 is recorded in top-hops.rst: run 27 from global placement on, with a BUFx4f beside each
  hop and merge output register that drives a far load, and the scan chains stitched again after
  the registers move. Its global route converged to no overflow, the top's first on the revision.
  Its timing at global route is before repair, with global-route parasitics: the tree's balance,
  made with the placement estimate, comes out up to 340 ps late on the branches with long star
  nets. Its repair after global routing and its detailed route were both stopped unfinished.
* Runs 30 and 34 are recorded in port-route.rst: the partition's ECO with only the changed nets
  routed again, after parasitics extracted in a session of their own. Both routes stalled, at 20
  and at 5 violations, and were stopped.
* Runs 31 and 32 are recorded in top-clock.rst. Run 31 builds the tree again on run 29's
  placement with repeaters from each gate tap to its far clock gates: the hold miss before repair
  at global route falls from -287.9 ps to -73.0 ps, but its global route keeps 431 GCell tracks of
  overflow where the east strip meets the spine, and the detours there read -1,273.8 ps of setup.
  Run 32 places again with merge 3's screen over the east strip: its global route has no overflow
  after 9 rounds (3 minutes), and it reads -161.8 ps setup (T1) and -38.4 ps hold before repair.
  Its detailed route, from that global route without repair, converged to no violation after 16
  passes (85 minutes on 8 threads): the top's first detailed route on the revision, and its first
  without violations. Extracted, before the ECO, it reads -155.1 ps setup and -45.5 ps hold.
* Run 35 is recorded in top-clock.rst: run 32's ECO again with the route's retry after DRT-1231.
  The changed-net route stopped twice on scan-enable pins of unchanged nets in merge 1, and the
  route of every net again was stopped in its fifth pass at about 9,000 violations. Run 36 is
  recorded in port-route.rst: the partition's ECO with bounded routes and rip-up rounds, whose
  violations stayed at the memory pins of banks 1 and 3 in each round. Neither wrote a database,
  so the session's sign-off runs are of run 28's partition and run 32's routed top before its
  ECO.
* Sign-off runs of those two databases (``signoff run --release`` at each level). The partition
  (run 28): 25 checks pass; it fails on routing, lvs, slack and electrical, with the figures of
  its earlier full run; a ``--record`` run before it wrote its figures to runs/signoff.csv. The top
  (run 32 before its ECO, the partition's run 28 views and GDS): 19 checks pass, among them
  routing (no violation), ir (1.11% on VDD and 1.09% on VSS against 1.5%), the die-area goal,
  gatesim and mutants; it fails on macros, drc, lvs, slack, clocks, electrical, levels and record
  (signoff/pending), and a ``--record`` run after it wrote its figures to runs/signoff.csv. Its database carries the partition abstract that its floorplan stage read,
  whose M1 to M4 obstructions end at 177.984 um, 0.432 um short of the partition's east edge,
  where run 28's abstract ends at 178.121 um (the macros check), and its router laid M2 to M4
  wires of 26 to 78 nets in that strip of each partition. That is the likely cause of its LVS
  shorts, which the check does not place; it was not proven this session.
* The LVS shorts and V5 errors of run 32 had a second cause, found by reading the first DRC marker:
  the top's core M5 straps ran across every partition, over its own M5 wires (top-grid.rst).
* Run 38 is recorded in port-route.rst: the partition from its floorplan with pins clear of the M5
  straps. Its first tree (hold buffers on the input ports' nets) was routed and its ECO stopped
  twice; the rows are its second tree. Its ECO's route was stopped at 11 violations after 13
  passes, and its sign-off (``signoff run --record``) is on its route before the ECO, in
  build/flow38r: 23 checks pass, routing and LVS with no violation among them; it misses output
  setup, hold, slew and clock slew, the post-route ECO's work.
* Run 39 is recorded in top-grid.rst: the top from its synthesis database with run 38's abstract,
  whose obstructions cover the outline, and the core grid's M5 kept off the partitions. Its
  first placement diverged; the rows are with the step limit at 1.01. It routed to no violation in
  14 passes (74 minutes on 8 threads), and its sign-off (``signoff run --record``, with run 38's
  GDS and views) passes LVS, macros, routing, ir, gatesim and the port register skew, and misses
  slack, electrical, clock slew at TT and levels (signoff/pending).
* Run 40 is run 39's post-route ECO in its own build folder: the repair took setup from -137.7 ps
  to -62.3 ps by the resizer's estimate and hold to -68.5 ps with 82 hold buffers, and its route of
  6,599 nets was stopped in its first pass to give its cores to the sign-off runs. It wrote no
  database.
* Run 41 is recorded in port-route.rst: run 38's second tree, with the post-route ECO's memory
  clock buffers and output repeaters added before global routing and slew, capacitance, setup and
  hold repaired there, so that the first detailed route laid them. Extracted before its ECO it read
  -11.4 ps of setup and +5.1 ps of hold (run 38: -53.0 and -2.2 ps); its ECO changed 14 cells, and
  its route stalled at one repeater net against bank 3. Its sign-off (``--record``) passes 24
  checks and misses routing (that net), output setup (-4.9 ps at 6 outputs) and hold (-6.5 ps at
  one endpoint).
* Run 41e is the last-violation ECO on run 41's final database, in its own build folder: the
  repeater lifted above the banks, one hold buffer, and a route of 28 nets to no violation. Run
  41g is the same stage again on run 41e, with setup repaired by sizing (the port buffers free),
  against two egress outputs 7.8 ps short at run 41e's sign-off.
* Run 42 is recorded in top-grid.rst: run 39's placement with the tree balanced to the partition's
  port-register insertion (233.7 ps at SS instead of the views' 298.1 ps), the register bus
  timed over two cycles and delay chains in front of ``ready_q``. Routed and extracted it reads
  -91.9 ps of setup (T1's load enables behind ``eg_ready``) and -12.0 ps of hold at FF (run 39:
  -137.7 ps and -45.5 ps). Its post-route ECO at 15 ps margins put in 2,556 hold buffers and was
  stopped; at 5 ps margins (16 hold buffers, 906 nets) its route met DRT-1231 on three D pins of
  the east storage and was at 11,782 violations in its second pass when it was stopped for the
  sign-off runs, which are of its route before the ECO.
* Run 41h is recorded in port-route.rst: the last-violation ECO again on a copy of run 41e, with
  the port budgets timed as sign-off times them, the lifted repeater placed at the banks' top and
  ``eg_block[1]``'s repeater half way along its wire. Its figures are sign-off's
  (``signoff run --record``): every check passes, setup +4.2 ps and hold +4.5 ps. The scan shift
  simulation of its final database (``make scan-shift-port``) passes: 4 chains of 1,109 flops,
  256 of 256 pattern bits each. The top's (``make scan-shift-top`` on runs 43e and 41h) was
  still simulating after 45 minutes when these records were written, and has no result.
* Run 43 is the top from synthesis on the RTL with the east output registers selected by
  ``eg_ready`` (``mcrs_ready_select``, design review T1), run 41e's views, setup repaired at global
  route, slew aimed 30% under its limit there and leaf clusters of at most 25 um. After the tree it
  reads -10.1 ps of setup at 11 endpoints (run 42: -49.5 ps at 602). At global route the setup
  repair reached +10.2 ps by its own count, and the hold repair put in no buffer against 984
  endpoints (RSZ-0064): the misses lie behind ``eg_ready``, on paths that setup leaves no room to
  slow (T1). Run 44 is a probe of the same global route with the SDC read again before the
  repair, so that the port budgets count from the register that sign-off would take: 2 hold
  buffers, and -5.0 ps of setup and -26.7 ps of hold at FF after the repair (574 endpoints). It
  was not routed.
* Run 41i is ``make port-clock-pin port-abstract`` on a copy of run 41h: the clock pin redrawn at
  M5's minimum width (0.024 um, from 0.048 um), which M5.W.3 had flagged at every instance in
  the top; its GDS and views differ from run 41h's only there. ``signoff run --release``:
  SIGNOFF PASS, 29 checks (runs/data/port_signoff_run41i.txt).
* Run 43f is ``make top-eco-slew`` on a copy of run 43e with hold swaps along whole paths (six
  cells deep, 10 ps setup floor) and slower cells into the partitions' decoder inputs; timed by
  ``signoff run --only slack,clocks,electrical`` with the register bus's hold counted in
  ``clk`` cycles. Behind ``eg_ready`` the worst hold miss fell from 19.7 to 13.2 ps (stream 3),
  setup fell to -2.2 ps at 17 endpoints, and the register bus's -33.5 ps now showed in ``func``
  too; in flat timing the decoder inputs missed by at most 1.8 ps (run 43e: 3.7 ps). It was
  not routed further; run 45 took its settings.
* Run 45 is ``make top-eco`` on a copy of run 43 (top-grid.rst), then ``make top-gds`` with run
  41i's partition and ``make top-relink``; its figures are from ``signoff run --record``. The
  scan shift simulation of its final database with run 41i's (``make scan-shift-top``) passes:
  36 chains, 256 of 256 pattern bits each, in about an hour; so does run 41i's own
  (``make scan-shift-port``).
* Run 46, ``make top-eco-hold`` on a copy of run 45, was stopped in its route (top-grid.rst) and
  wrote no database.
* Run 47, ``make top-eco-last`` on a copy of run 45's relinked final database, was stopped in its
  route (top-grid.rst, runs/data/top_eco_last_run47.txt) and wrote no database. Its slack figures
  (marked with an asterisk) are the stage's own first timing before any edit, in one session with both
  corners, not sign-off's; its violations column is the router's count after its second route.
* Run 47b is the same stage on another copy of run 45 with every split buffer made a sibling and
  none taken back (runs/data/top_eco_last_run47b.txt); its violations column is the router's
  count after its first route. It was stopped in its second route and wrote no database.
* Run 48 is the partition from synthesis on the RTL of commit b044b77 (port-route.rst). Its
  figures are sign-off's on the detailed route before the post-route ECO, whose route was stopped
  at 400 violations (runs/data/port_signoff_run48.txt); the TNS adds output and internal setup.
  Run 48b, ``make port-eco-last`` on a copy of it with the output registers' stronger drive, was
  stopped in its first route pass and wrote no database; its setup is the stage's own figure
  after its edits, before the route.
* Run 49 is the partition from synthesis with each egress output's register moved with its port
  buffer (port-route.rst, "Run 49"). Its figures are sign-off's on its detailed route, before
  any post-route repair (runs/data/port_signoff_run49.txt); the DRC count is the router's two
  violations, which sign-off's routing check finds too. Its post-route ECO was stopped in its
  route and wrote no database. Run 49b is ``make port-eco-slew`` on a copy of it, then its GDS
  and views; its figures are sign-off's (runs/data/port_signoff_run49b.txt).
* Run 50 is the top from synthesis on run 48's views (top-grid.rst, "Run 50"). Its figures are
  the flow's report at global route. Its detailed route was stopped in its second pass, and a
  second detailed route from the same global route in its third (10,244 violations at 40% of it).
* Run 51 is ``make port-eco-last`` on a copy of run 49b (port-route.rst, "Run 51"). Its setup
  and hold are the stage's own timing after its edits, before the route. Its route came to one
  violation after its 25 passes and again after one rip-up round; it was stopped in the second
  round and wrote no database.
* Run 52 is ``make port-eco-last`` on a fresh copy of run 49b, then ``make port-gds
  port-abstract`` (port-route.rst, "Run 52"); the partition's database of record, SIGNOFF PASS
  with ``--record``. Its figures are sign-off's (runs/data/port_signoff_run52_full.txt); its DRC
  count is the router's own report, whose
  one M2 spacing at bank 3's west edge sign-off's routing check does not report. Run 52m,
  ``make port-eco-metal`` on a copy of it, was stopped in its first pass.
* Run 53 is run 50's detailed route started again from its global route (top-grid.rst, "Run
  53"), beside run 52 on the other cores. It held one violation after its 45th pass and ended
  with the session, before it wrote a database.
* Run 54 is the same route on fourteen threads alone (top-grid.rst, "Run 54"). Its counts matched
  run 53's pass for pass; it was stopped in its 15th pass, since it could not have been routed and
  signed off in the session.
* Run 55 is the top from synthesis with the east band screens on run 52's views, to global route
  (top-grid.rst, "Run 55"); its figures are the flow's own reports, and it has no detailed route.
* Run 56 is a search of every queued grant in the grant checker, taken to global placement beside
  run 56a, the committed RTL through the same steps (grant-search.rst). Utilization at global
  placement is 75.2% against 54.8%, so the search was not adopted.
* Run 43's routed figures are sign-off's, from a run stopped once its timing was in. Run 43e is
  ``make top-eco-slew top-gds`` on a copy of it (top-grid.rst); its figures are from
  ``signoff run --record`` with run 41h's partition: SIGNOFF OPEN once the levels row, under
  which nothing failed any more, left signoff/pending.

RTL freeze
==========

The RTL is frozen at commit e3a821c, the last RTL change that these runs called for (the east
output register's enable multiplexer, from run 19's clock-gate enable miss). Every later change is
in the flow, the constraints or the checks, except four. Two add no logic: the grant checker's
reset-seen logic for its assertions, and the bridge's ``request_two_cycles`` assertion (commit
904acc1), on which the register bus's two-cycle constraint rests (run 39's -137.7 ps at
``reg_addr[18]``). The third is a change after freeze for design review T1 (commit 2798f31): the
east output registers take the value that ``eg_ready`` selects between two formed ahead of it
(``mcrs_ready_select``), where the load enable built from ``eg_ready`` missed setup by 71.7 ps in
run 42's sign-off. It changes no function; the top's bench, coverage and mutants passed on it
again (``signoff run --only lock,design,bench,coverage,mutants``), with the same survivor as
before. The fourth changes the function, for design review S5 (commit b044b77): four prefetch
registers a channel in the grant checker. Both levels' bench, coverage and mutants were run on it
(runs/data/rtl48_function.txt): bench and coverage pass, and the mutants meet their bars with
survivors for which the testbench then gained cases (commit 8ac10f1). The partition outline that 53% utilization gives is
178.416 x 86.4 um (15,415 um2) and the die 801.360 x 189 um (151,457 um2), derived in the
specification's Floorplan section. The flow uses them from run 24 on.
