# Chalcedony-MCRS

Chalcedony-MCRS is the bonded upstream receive subsystem of an 8-port 50G-EPON OLT line card, in
ASAP7 at 1.0625 GHz. Each port takes two 25G channels of LDPC-decoded 66-bit blocks, keeps the
envelopes that match the channel's grants, and sends them on in start-position order so that a
bonded link comes back together. It is built as one hardened partition, `mcrs_port`, placed eight
times, and a top level, `mcrs_top`, with the grant and time-base distributor, four egress streams
that each merge two ports, and the AXI4-Lite registers.

![Routed partition](doc/images/mcrs_port_routed.png)

![Routed top, run 45](doc/images/mcrs_top_routed.png)

![Routed top's signal wiring, run 45](doc/images/mcrs_top_routed_wires.png)

From the top: the partition (178.416 x 86.4 um) of run 52 of the runs table, on the current RTL,
with its eight banks along the spine-side edge (bottom), the grant tables in the north corners and
the egress output registers in the row above the east banks; and the top (801.36 x 189 um) routed
in run 45, on the RTL before the grant checker's change, each merge spread over its channel's
height and the east end of its column's spine and the hop registers in the channels, with its
cells and with its M6 (blue) and M7 (orange) signal wires, brightness showing the share of tracks
in use and white where both layers are full. The pictures are drawn by `flow/common/picture.py`;
`make pictures` draws them from each level's final database (`6_final.odb`).

**Status: the partition is signed off on the current RTL (run 52, SIGNOFF PASS); the top is
not.** The grant checker was changed after RTL freeze (commit b044b77,
design review S5): a header is now compared with the four oldest grants of its channel, not two.
The partition was laid out again from synthesis as run 49 (runs/port-route.rst, "Run 49"), where
each egress output's register now goes with its port buffer above the bank over its pin
(`flow/port/port_buffers.tcl`); in run 48 those registers drove 50 to 92 um round the banks and
missed by up to 92.2 ps. Run 49's post-route ECO was stopped in the second pass of its route, so
run 49b took run 49's detailed route with the threshold-voltage ECO alone (`make port-eco-slew`),
then its GDS and views. The partition's database of record is run 52 ("Run 52" in
runs/port-route.rst): the last-violation ECO (`make port-eco-last`, commit d50b900) on run 49b,
then `make port-gds port-abstract`. It resized four drivers and buffered four long nets for slew
(`flow/common/slew_repair.tcl`) and resized one cell for setup. Its route converged to one
violation by the router's own report, an M2 spacing of 13 nm between a net and bank 3's west
edge, which came back after each of three rip-up rounds and which sign-off's routing check does
not report. `signoff run --record` gives SIGNOFF PASS (runs/data/port_signoff_run52_full.txt):
setup +8.8 ps at SS, hold +4.7 ps at FF, no pin over the slew limit, routing, DRC, LVS and IR
drop clean, and bench, coverage (lines 100%, branches 99.5%), mutants (30 of 30, control 19 of
20) and gate-level simulation pass. The database rebuilds from committed files in steps: run 49's flow
to its detailed route at commit ada486f, `make port-eco-slew port-gds` at commit ce6a780, then
`make port-eco-last port-gds port-abstract` at commit d50b900. `make signoff` runs the
post-route ECO (`make port-eco`) where run 49b ran `port-eco-slew`, and was not run.

The top was laid out again from synthesis on run 48's views (run 50, runs/top-grid.rst): placed,
with its tree and global route (-14.2 ps setup and -25.8 ps hold at FF by the flow's report, no
overflow). Its detailed route has not been taken to its end: run 53 came to one violation after
45 passes, about seven hours on eight threads, and ended with its session before it wrote a
database; run 54 (fourteen threads) was stopped in its 15th pass. The violations that stay lie
in the east strip, whose bands at the spine's height are 86% to 99% full from x 768 to 789 um while its
east 12 um stays nearly empty (runs/top-grid.rst, "Run 54"). The top has no signed-off database
on the current RTL. The last signed-off partition
before this RTL, run 41i (SIGNOFF PASS with `--release`), and the last routed top, run 45
(SIGNOFF OPEN), are of the RTL before commit b044b77; their figures below are marked so, and they
rebuild from commit e9081e7. The list that follows is of those runs.

* Causes found on run 43e and fixed in the flow (runs/top-grid.rst):
  * the four M5.W.3 errors were the partition's clock pin, drawn twice M5's minimum width
    (`flow/port/pins.tcl`; run 41i redraws it, `make port-clock-pin`);
  * the register bus's two-cycle hold count lay on the launching clock, which put `func`'s hold
    edge one `axi_clk` period early; `shift` showed the true -33.5 ps (now `-end` in
    constraints/mcrs_top.sdc, with chains at the spine registers);
  * the tree's level nets reach leaves 78 to 115 um away (205 ps at leaf inputs at SS); the ECO
    now splits clock nets at their far loads (`flow/common/clock_split.tcl`);
  * the 37 slew pins were ends of hop nets; `scan_out[33]` had no port buffer.
* Top, run 45: DRC clean in the windows checked (run 43e: 4), slew at 1 pin (37), clock slew
  84.7 ps at 21 pins at TT (117.0 ps at 162), every port buffered, setup met (+1.8 ps), LVS,
  routing, IR drop (1.09%), power, equivalence, bench, gatesim, mutants and levels pass. Hold
  misses by 20.7 ps at FF at 78 endpoints, now mostly scan paths between registers whose clock
  nets the ECO split, and by about 8 ps behind `eg_ready`, where the window is closed (design
  review T1). The ECO route of 1,105 nets converged in 11 passes, the top's first converged ECO
  route. A second, hold-only ECO (run 46) was stopped in its route. The scan shift simulation of
  run 45 with run 41i passes on all 36 chains, and so does run 41i's alone.
* Run 47, a last-violation ECO on run 45's final database (`make top-eco-last`,
  `flow/top/eco_last.tcl`), was stopped in its route and wrote no database (runs/top-grid.rst,
  runs/data/top_eco_last_run47.txt). From sign-off's reports of run 45 it takes the hold misses'
  cause, the ECO's clock split putting a stage in front of the far loads (37 to 41 ps at FF):
  split buffers become siblings of the buffer they hang from, the split on stream 2's east entry 0
  root is taken back, nets still over 62 ps at SS get sibling buffers, and chains go where setup
  keeps 100 ps. Its route stood at 79 violations after five passes and at 80 after a rip-up of
  1,741 nets, 28 of them on the root net given back in the east strip; the first attempt was
  killed for memory in the router's first stubborn-tiles pass. Run 47b, with every split a
  sibling and none taken back, stood at 71 after its first route and was stopped too; both
  routes bring back the same M2 spacings between `VDD` and the clock trunk, on nets that no edit
  touched.
* Behind `eg_ready` (design review T1), read one corner a session as sign-off reads it, 23
  registers miss hold on run 45 and 7 of them have less setup at SS than a cell delay would
  take; the ECOs, which time both corners in one session, take another reference register for
  the port budgets than sign-off does, and read stream 2's east output registers 27 ps short
  where sign-off finds them met.
* Flat timing on runs 41i and 45 (runs/flat-timing.rst): setup passes in both modes at SS and
  FF; every instance keeps +31.0 ps of setup and +4.5 ps of hold inside. Hold misses at FF in the
  top (-20.7 ps) and at SS (-6.2 ps), at the decoder inputs of `u_port1` and `u_port5` (-2.6 and
  -1.4 ps; run 43e: six instances, up to -3.7 ps) and from `u_port1`'s egress outputs (-6.8 ps).
  `make targets` passes on runs 41i and 45: the partitions' port registers meet the spine
  registers within -19.8 to -0.1 ps at SS.

**RTL freeze:** commit e3a821c (runs/runs.rst). Two later RTL changes add no logic: the grant
checker's assertion support, and the bridge's `request_two_cycles` assertion, on which the
register bus's two-cycle constraint rests (seen failing on an off-phase bridge by
`make tb-bridge-bad`). One changes the logic but not the function, for design review T1 (commit
2798f31): the east output registers take the value that `eg_ready` selects in
`mcrs_ready_select`. The top's bench, coverage and mutants were run again on it and pass. One
changes the function, for design review S5 (commit b044b77): four prefetch registers a channel in
the grant checker, with a header taking the oldest grant that fits among them. The bench,
coverage and mutants of both levels were run again on it (`signoff run --only
lock,design,bench,coverage,mutants`): bench and coverage pass at both levels, and the mutant bars
are met with survivors that the testbench's later cases were written for (commit 8ac10f1).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| partition setup, SS with OCV | 941.18 ps, slack at least 0 | +8.8 ps (run 49b: -2.6 ps at one scan-enable pin; run 41i, before the grant checker's change: +4.2 ps) | `signoff run --record` and `--release`, run 52 (SIGNOFF PASS); `--release`, run 41i |
| partition hold, FF with OCV | slack at least 0 | +4.7 ps (run 49b: +4.7 ps; run 41i: +4.5 ps) | `signoff run`, runs 52 and 41i |
| partition outline | at most 15,416 um2 | 178.416 x 86.4 um, 15,415 um2 | run 24 |
| partition cells | 25,000 planned, 50,000 ceiling | 35,513 at synthesis, 39,888 routed (run 41i: 28,703 and 32,814) | `signoff run`, run 52 |
| top cells | 16,000 planned, 60,000 ceiling | 34,079 at synthesis, 50,319 routed | run 45 (RTL before b044b77) |
| top outline | at most 151,458 um2 | 801.36 x 189 um, 151,457 um2 (goal met) | `signoff run`, run 42 |
| top setup and hold, extracted | slack at least 0 | run 45, on the RTL before b044b77: setup +1.8 ps at SS, outputs included (run 42: -71.7 ps behind `eg_ready`); hold -20.7 ps at FF (78 endpoints: scan paths between split clock nets, and east output registers behind `eg_ready`), -14.6 ps at TT, -6.2 ps at SS (run 43e: -19.2 ps at 246, -33.5 ps in `shift`) | `signoff run`, run 45 |
| top routing, DRC and LVS | no violation | routing, LVS and DRC clean in the windows checked (run 43e: 4 M5.W.3 at the partitions' clock pins) | `signoff run`, run 45 (RTL before b044b77) |
| partition utilization | 53% | 54.8% at global placement, 53 +- 2 (run 41: 50.0%; 52.9% routed in run 41e, cells, taps and macros over the 15,149 um2 core) | floorplan check, runs 48 and 49 |
| partition routing, DRC and LVS | no violation | routing, LVS and DRC pass, DRC in the 36 windows checked; the router's own report keeps one M2 spacing at bank 3's west edge, which sign-off's routing check does not report (run 49b: 2 routing violations) | `signoff run`, run 52 |
| SLVT share | at most 28% of cells | partition 8.2% (run 41i), top 20.3% (run 45); not measured on runs 48 to 52 | `make targets` |
| gap between partitions | at most 12 um | spine 11.88 um, channels in a row 10.37 um | `make targets`, run 45 (the floorplan, unchanged) |
| register clock skew across levels | at most 47.1 ps | -19.8 ps at SS and -23.1 ps at FF (u_port7); top port registers within 47.1 ps (26.6 ps); run 39: -87.6 ps and -56.2 ps | `make targets` and `signoff run`, runs 41i and 45 (RTL before b044b77) |
| latency, first data block to egress | at most 16 cycles | 13 (stream 0), on the current RTL | testbench `latency` run |
| channel rate | at least 0.31 blocks per cycle | 0.3125, 0 blocks lost | testbench `workload` run |
| partition IR drop | 1.0% | VDD 0.42%, VSS 0.73% (4.6 mV; estimate, typical-only memory power; 62.6 mW on the workload) | `signoff run`, run 52 |
| top IR drop | 1.5% | VDD 1.09%, VSS 1.01% (run 39: 0.94% and 0.98%) | `signoff run`, run 45 (RTL before b044b77) |
| flat timing, both modes and corners | pass for every instance | setup passes in both modes and corners; hold fails: in the top -20.7 ps at FF and -6.2 ps at SS, -2.6 and -1.4 ps at the decoder inputs of two instances, -6.8 ps from `u_port1`'s egress outputs; inside the partitions +31.0 ps and +4.5 ps | `make flat-timing`, runs 41i and 45 (RTL before b044b77); not run on runs 48 to 50 |
| coverage | 90% of lines and branches | on commit b044b77: lines 100% at both levels, branches 99.7% at the top and 99.5% in the partition (the counters' saturating add is never reached) | `signoff run --only coverage` (runs/data/rtl48_function.txt) |
| mutants | 85% | partition 30 of 30 (control 19 of 20) and top 30 of 30 (control 19 of 20) on commit 38d6216, after the testbench's new cases; on commit b044b77 partition 27 of 30 (19 of 20), top 28 of 30 (18 of 20) | `make ci` in a clean clone; `signoff run --only mutants` (runs/data/rtl48_function.txt) |

## What is open

Each item with its best figure; signoff/pending holds the sign-off misses row by row.

* The partition on the current RTL, run 52, is signed off (SIGNOFF PASS, with `--release` too;
  runs/data/port_signoff_run52_release.txt). The router's own report keeps one M2 spacing of 13 nm between `net475` and bank 3's west
  edge, which
  sign-off's routing check does not report; `make port-eco-metal` (routing obstructions beside
  the edge, then a route of the nets around it) was written for it, and its one run (52m) was
  stopped in its first pass, so it is not part of the build. The scan shift simulation of the
  routed partition passes on its four chains (1,199, 1,199, 1,199 and 1,197 flops, 256 pattern
  bits each; runs/data/scan_shift_port_run52.txt). Flat timing, the hand-off and `make targets`
  were not run on it, since they need the routed top.
* The top on the current RTL: run 50's detailed route has no end yet (runs 53 and 54 from the
  same global route, runs/top-grid.rst), so the top has no sign-off or flat timing on the
  current RTL, and its pending rows and flat-timing figures are of run 45. Its route takes over
  seven hours to converge, most of it on the east strip's crowded bands
  (`flow/top/east_density.tcl`, runs/data/top_east_density_run50.txt). The east band screens
  (`EAST_BAND_DENSITY`) spread the two fullest bands by up to 18 points at global placement (a
  probe); run 55, the top from synthesis on run 52's views with them, reached global route
  with -1.2 ps setup and -20.9 ps hold at FF by the flow's report and no overflow, and has no
  detailed route yet.
* T1's hold side at the top. At FF the port budgets' reference register is clocked 68 ps before
  the east output registers with the 5% derates, 39 ps of it on the trunk they share, for which
  an input's reference pin earns no common-path credit; a cell's delay costs 2.2 to 2.5 times as
  much setup at SS as it gives hold at FF, so per register the window is closed. Three attempts
  (chains and buffers at global route, runs 42 and 43; the RTL change for the setup side; swaps
  along whole hold paths after the post-route ECO, runs 43f and 45) took the worst miss from
  19.7 ps to about 8 ps by the ECO's timing (run 45), with setup met.
* Top hold on scan paths: the ECO's clock split moved some registers' clocks about 20 ps later,
  and the scan paths from their unsplit neighbours miss by up to 20.7 ps at FF (78 endpoints) and
  6.2 ps at SS, each with over 750 ps of setup. The resizer's hold repair inserted no buffer in
  the top's ECOs (RSZ-0064); the chains that take their place in a second ECO (run 46) crowded
  stream 2's east storage, and that route was stopped at 876 violations.
* Top clock slew at TT: 84.7 ps at 21 register pins of one receive FIFO entry of stream 1, whose
  registers lie 45 to 60 um from their leaf buffer (run 43e: 117.0 ps at 162). The cause, long
  levels above the leaves, is in the tree stage; the fix so far is the ECO's.
* Top slew: one pin over at SS (0.393 ns, run 43e: 37 pins).
* Flat hold at FF: the decoder inputs of `u_port1` and `u_port5` (-2.6 and -1.4 ps), where the
  top's decoder-input cells are of the slowest flavour already, and `u_port1`'s egress outputs
  into the split FIFO entry (-6.8 ps).
* `scan_en`'s one-cycle budget of 470.59 ps. Its tree reaches up to 800 um from the pin without a
  pipeline register, and at placement flat timing misses one cycle by 925.4 ps at SS (an
  estimate); the partition alone meets its own part by 52.6 ps placed and misses it by 2.6 ps
  routed (run 49b; run 48: 9.9 ps). Sign-off and flat timing
  give `scan_en` ten `clk` cycles instead, and the integration notes require one shift period
  between a change of `scan_en` and the first edge that must see it. The multicycle through the
  partitions' chain pins rests on the gates in the west strip, which the top's `scan_in_gated`
  and the testbench's `scan_out_gated` assertions check. The one from `scan_en` rests on the
  tester's rule: the scan shift simulation follows it (its clocks start one shift period after
  `scan_en` rises) and its `scan_en_settle` assertion fails on any `clk` edge within ten cycles
  (9.41 ns) of a change of `scan_en` (`make scan-shift-port-bad` shows it failing with the clocks
  started at once). That checks the bench's own stimulus only; no check holds a tester to the
  rule.
* The control mutant `u_port0.u_egress.active` stuck at 1 (in the logic of `eg_complete`) survives
  at the top: `eg_complete` while the egress is idle is specified as low, but no top pin can
  observe it, since the merge acts on it only while its FIFO holds part of an envelope. A check
  inside the partition through hierarchical references was tried and dropped, because the
  sign-off's design check rejects a bench that reaches inside the design, and the mutant check
  builds the bench against a flattened netlist. The mutant bars are met without it (top control
  mutants 19 of 20 against 14 on commit 38d6216).
* Release 1.0 has not been made: it is the commit whose `make signoff` from a clean checkout the
  README quotes. That run builds both levels from synthesis, the top after the partition's
  routed views, then signs both off, one after the other: run 38 took 3.2 hours from floorplan
  to its ECO and runs 41 to 41h about 2 more, run 43 2.9 hours from synthesis to its route and
  run 45 1.2 more, and each level's sign-off about an hour, about 10 hours in all against a
  working session of 8, so it was not started. `make handoff` was run on runs 41i and 45, whose
  views passed `make handoff-check` as it then was; their partition LEF had no M5 obstruction,
  which the check now rejects, and neither was built again. The views are not committed.
* The grant checker still drops a header as `NO_GRANT` when four or more older grants of its
  channel that have not expired are queued ahead of it, or while its prefetch registers refill
  after a header that retired three or four grants (specification, Grant table and grant checker;
  design review S5; the cycle model's hand runs L1 and L2 in doc/protocol_model.rst). Requirement
  1 allows a drop only when the grant table has no grant for the header. A search of every queued
  grant was built and measured (run 56, run record "Exact grant search"): 46,876 cells at
  synthesis against 35,523, and 75.2% utilization at global placement against 54.8%, where the
  locked outline is drawn for 53%. It was not adopted, and its source is kept as
  runs/data/grant_search_run56.patch (against commit 2f97865). The limit stands until the
  partition's outline or requirement 1 changes. The testbench's cases for the exact rule run as
  `make bench-grant-search`, outside the sign-off runs; it passes on run 56's design and fails on
  the committed RTL (30 cases; signoff/pending, `grant-search`). The channel also retires at most
  one expired grant every two cycles, which leaves expired grants in the registers while a time
  base that steps every cycle passes grants 1 EQ apart.
* The tracker mutant `alloc[0]` stuck at 1 in the logic of `store_length` survives the partition's
  mutant check: the register it changes is rewritten before anything reads it, so no test can
  see it; it was not proved equivalent.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, reference model, behavioural memory models |
| `model/` | Murphi models of the reorder protocol (`make model`) |
| `constraints/` | SDC of each level, by mode, clock and interface |
| `flow/` | flow settings and scripts per level (floorplan, pins, power grid, scan, checks) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review record, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must reject |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global
placement with the flow's checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), `signoff run --early` on the placed partition and on the top's
synthesized netlist, the floorplan and scan check, the four-state reset simulation, the scan shift
simulation of the placed partition and the bad inputs of the project's checks (the hand-off check's among them). Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench's runs on the RTL with Verilator |
| `make model`, `model-bad` | the Murphi models, and the cycle model with headers compared with two prefetch registers only, which must fail (need the Debian package `rumur`; not in CI) |
| `make port-place` | the partition through placement and timing repair at SS |
| `make port-abstract` | LEF and Liberty of the placed partition, one corner a session |
| `make top-gp` | the top through global placement, the partitions as macros |
| `make port-route`, `port-eco`, `port-eco-last`, `port-eco-metal`, `port-eco-slew`, `port-gds` | the partition's routing, its timing ECO (part of `port-route`), the last-violation ECO on its final database, the metal-only fix of the last route's violations against a macro edge (routing obstructions beside the edge, a route of the nets around them), the threshold-voltage ECO alone on the routed partition, and its GDS |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-gds` | the top's later stages; `top-grt` also counts the nets across each column cut (`flow/check/spine_cuts.py`) |
| `make top-eco`, `top-eco-hold`, `top-eco-last`, `top-eco-slew` | the top's post-route ECO (part of `top-route`), a second one for hold only, the last-violation ECO on the final database (then `top-gds`), and the threshold-voltage ECO alone |
| `make port-clock-pin`, `top-relink` | the partition's clock pin redrawn on a final database placed before it was drawn at M5's minimum width, and the top's final database read again from its DEF with the partition's current LEF |
| `make fourstate`, `scan-shift-port`, `scan-shift-top` | the four-state reset simulation and the scan shift simulations |
| `make flat-timing`, `targets` | flat timing across both levels, and the targets that `signoff` does not measure |
| `make signoff` | both levels to GDS, `signoff run` at both levels and the project's checks |
| `make handoff`, `handoff-check` | GDS, LEF, Liberty, netlists, SPEF and SDC for integration, into `build/handoff`, and their check against doc/handoff.rst |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
its built-in slang front end, Verilator, Python 3, GNU make and, for `make model`, Rumur.
