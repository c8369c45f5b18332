# Chalcedony-MCRS

Chalcedony-MCRS is the bonded upstream receive subsystem of an 8-port 50G-EPON OLT line card, in
ASAP7 at 1.0625 GHz. Each port takes two 25G channels of LDPC-decoded 66-bit blocks, keeps the
envelopes that match the channel's grants, and sends them on in start-position order so that a
bonded link comes back together. It is built as one hardened partition, `mcrs_port`, placed eight
times, and a top level, `mcrs_top`, with the grant and time-base distributor, four egress streams
that each merge two ports, and the AXI4-Lite registers.

![Routed partition](doc/images/mcrs_port_routed.png)

![Routed top, run 32](doc/images/mcrs_top_routed.png)

![Routed top's signal wiring, run 32](doc/images/mcrs_top_routed_wires.png)

From the top: the partition (178.416 x 86.4 um) routed in run 28 of the runs table, with its eight
banks along the spine-side edge (bottom) and the grant tables in the north corners; and the top
(801.36 x 189 um) routed in run 32, before its ECO, each merge spread over its channel's height
and the east end of its column's spine and the hop registers in the channels, with its cells and
with its M6 (blue) and M7 (orange) signal wires, brightness showing the share of tracks in use and
white where both layers are full. The pictures are drawn by `flow/common/picture.py`; `make pictures`
draws them from each level's final database, and the top's two here are from run 32's routed
database before its ECO (`5_3_fillcell.odb`).

**Status: not signed off.** Both levels are on the revised floorplan of the specification
(Floorplan) since run 24. The current databases are run 28's partition and run 32's routed top,
which has not had its post-route ECO; both went through `signoff run --release`, and both verdicts
are SIGNOFF FAIL (runs/runs.rst, signoff/pending).

* Partition, run 28: 25 checks pass, IR drop (0.44%), DRC, gatesim, mutants, the die-area goal
  and the record among them. Setup holds at every endpoint; it misses hold by 1.2 ps at one scan
  input at FF and the slew limit at one pin (0.3222 ns against 0.32 ns), and the ECO's detailed
  route left 4 violations beside bank 3, one a short between two egress outputs that LVS finds.
  Every attempt to route the ECO's changes has stalled at the banks' edges: the full reroutes of
  runs 25 and 28 (5 and 4 violations), the changed nets only in runs 30 and 34 (20 and 5), and
  run 36's bounded routes with rip-up rounds, whose 7 to 15 violations stayed at the memories'
  pins of banks 1 and 3 (runs/port-route.rst).
* Top, run 32 before its ECO: 19 checks pass, among them routing (no violation), IR drop (1.11%
  on VDD and 1.09% on VSS against 1.5%, the revised grid's first sign-off figure), the die-area
  goal, gatesim and mutants. It fails on slack (-155.5 ps setup at SS, T1 behind `eg_ready`;
  -45.5 ps hold at FF), electrical (378 pins over the slew limit, no post-route repair), clocks
  (port register skew 58.8 ps against 47.1 ps at one register; clock slew 114.8 ps at TT in the
  register bus), DRC (4,898 violations in the windows checked, 4,794 of them V5 spacing), LVS
  (21 shorts, VDD to VSS among them), macros, levels and record; a `--record` run then wrote
  its figures to runs/signoff.csv.
* The top's database carries the partition abstract that its floorplan stage read, whose M1 to M4
  obstructions stop 0.432 um short of the partition's east edge, and its router laid wires of 26
  to 78 nets there in each partition, where run 28's partition has shapes up to 0.295 um from the
  edge. That is the likely cause of the LVS shorts; the macros check finds the difference.
* The top's post-route ECO (run 35, runs/top-clock.rst): its repair takes setup from -155.1 ps to
  -75.6 ps by the resizer's estimate, but the route of its changes met DRT-1231 twice on unchanged
  scan-enable nets in merge 1, and the route of every net again was stopped unconverged (9,711
  violations after four passes) to leave the session's cores to the sign-off runs.
* Flat timing on the same databases fails in both modes and corners (runs/flat-timing.rst):
  inside the partition every instance keeps +37.0 ps of setup and -0.3 ps of hold; the top misses
  setup by 115.0 ps in the register bus and hold by up to 84.9 ps, and egress outputs miss hold by
  up to 32.5 ps into the merges' receive FIFOs. The partitions' registers come 107 to 126 ps
  before the spine registers they meet (`make targets`). The scan shift simulation of the final
  partition database (all 4 chains, 256 of 256 bits each) and the four-state reset simulation
  pass; the top's scan shift simulation on run 32 did not finish in the session. `make targets`
  fails only on that skew.

**RTL freeze:** commit e3a821c (runs/runs.rst). The only later RTL change is to the grant
checker's assertion support, which synthesis removes.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| partition setup, SS with OCV | 941.18 ps, slack at least 0 | met at every endpoint (rebudgeted ports); run 25 -28.0 ps at `eg_block[33]` | `signoff run`, routed partition, run 28 |
| partition hold, FF with OCV | slack at least 0 | -1.2 ps at one scan input of the grant checker; run 25 -2.2 ps | `signoff run`, run 28 |
| partition outline | at most 15,416 um2 | 178.416 x 86.4 um, 15,415 um2 | run 24 |
| partition cells | 25,000 planned, 50,000 ceiling | 28,703 at synthesis, 33,294 routed | run 28 |
| top cells | 16,000 planned, 60,000 ceiling | 30,951 at synthesis, 46,063 routed | run 32 |
| top outline | at most 151,458 um2 | 801.36 x 189 um, 151,457 um2 (goal met) | `signoff run --release`, run 32 |
| top setup and hold, extracted | slack at least 0 | -155.5 ps at SS (T1), -45.5 ps at FF, before any post-route repair; run 23 -694.6 ps and -287.4 ps | `signoff run --release`, run 32 |
| top routing, DRC and LVS | no violation | routing clean; DRC 4,898 in the windows checked (V5 spacing 4,794); LVS 21 shorts; run 23: 13,945 routing, 1,243 DRC, 236 shorts | `signoff run --release`, run 32 |
| partition utilization | 53% | 53.1% routed (cells, taps and macros over the 15,149 um2 core) | `signoff run`, run 28 |
| partition routing and LVS | no violation | 4 router violations beside bank 3, one LVS short between two egress outputs | `signoff run`, run 28 |
| SLVT share | at most 28% of cells | partition 7.7% (run 28), top 18.9% (run 32) | `make targets` |
| gap between partitions | at most 12 um | spine 11.88 um, channels in a row 10.37 um | `make targets`, run 32 |
| register clock skew across levels | at most 47.1 ps | -125.8 ps at SS, -89.1 ps at FF (u_port7); top port registers 58.8 ps | `make targets` and `signoff run --release`, runs 28 and 32 |
| latency, first data block to egress | at most 16 cycles | 13 (stream 0) | testbench `latency` run |
| channel rate | at least 0.31 blocks per cycle | 0.3125, 0 blocks lost | testbench `workload` run |
| partition IR drop | 1.0% | 0.44% (2.8 mV; estimate, typical-only memory power) | `signoff run`, run 28 |
| top IR drop | 1.5% | VDD 1.11%, VSS 1.09% (both levels 1.55% against 2.5%) | `signoff run --release`, run 32; `make targets` |
| flat timing, both modes and corners | pass for every instance | fails: setup -115.0 ps in the top; hold -84.9 ps in the top and up to -32.5 ps at egress outputs; inside the partitions +37.0 ps and -0.3 ps | `make flat-timing`, runs 28 and 32 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| mutants | 85% | partition 30 of 30, top 30 of 30 | CI |

## What is open

Each item with its best figure; signoff/pending holds the sign-off misses row by row.

* Top post-route ECO: its route must converge. The changed-net route met DRT-1231 on unchanged
  scan-enable nets (runs 32 and 35), and the route of every net again was stopped unconverged.
  Best routed top: run 32 before any repair (-155.5 ps setup, -45.5 ps hold, 378 slew pins).
* Top abstract: the top must be rebuilt from the final partition abstract, and blocked on M1 to M4
  over each partition's whole outline, so that no top wire lies inside a partition (the likely
  cause of run 32's 21 LVS shorts and its macros miss).
* Partition ECO route: every kind of route tried (full, changed nets, changed nets with rip-up,
  and run 37's repair of the last misses on run 28's final database) stalls at the banks' edges;
  best is run 28 with 4 violations and one LVS short. Run 37 came to 6 violations, four of them
  shorts between egress outputs at the south edge, and was still in its rip-up rounds when the
  session's runs were stopped. The memories' pins of
  banks 1 and 3 and 16 of the 343 spine-side pins that lie under M5 supply straps are where the
  routes stall; neither the pin plan nor the repair keeps clear of them yet (runs/port-route.rst).
* T1: the east output registers miss setup behind `eg_ready` by 155.5 ps (run 32, design review).
* Clock across levels: the partitions' registers come 107 to 126 ps before the spine registers at
  SS (run 32). `post_cts.tcl` now moves the partition pins' target with the registers', but no
  tree has been built with that change.
* The top's DRC: 4,898 violations of 4 rules in the 308 of 1,539 windows that the deck ran on,
  4,794 of them V5 spacing (the first listed at 762.3, 119.5 um); their places were not read further.
* The control mutant `u_port0.u_egress.active` stuck at 1 (in the logic of `eg_complete`) survives
  at the top: `eg_complete` while the egress is idle is specified as low, but no top pin can
  observe it, since the merge acts on it only while its FIFO holds part of an envelope. A check
  inside the partition through hierarchical references was tried and dropped, because the
  sign-off's design check rejects a bench that reaches inside the design, and the mutant check
  builds the bench against a flattened netlist. The mutant bars are met without it (top control
  mutants 19 of 20 against 14).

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
| `make model` | the Murphi models (needs the Debian package `rumur`; not in CI) |
| `make port-place` | the partition through placement and timing repair at SS |
| `make port-abstract` | LEF and Liberty of the placed partition, one corner a session |
| `make top-gp` | the top through global placement, the partitions as macros |
| `make port-route`, `port-eco`, `port-gds` | the partition's routing, its timing ECO and its GDS |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-gds` | the top's later stages; `top-grt` also counts the nets across each column cut (`flow/check/spine_cuts.py`) |
| `make fourstate`, `scan-shift-port`, `scan-shift-top` | the four-state reset simulation and the scan shift simulations |
| `make flat-timing`, `targets` | flat timing across both levels, and the targets that `signoff` does not measure |
| `make signoff` | both levels to GDS, `signoff run` at both levels and the project's checks |
| `make handoff`, `handoff-check` | GDS, LEF, Liberty, netlists, SPEF and SDC for integration, into `build/handoff`, and their check against doc/handoff.rst |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
its built-in slang front end, Verilator, Python 3, GNU make and, for `make model`, Rumur.
