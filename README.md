# Chalcedony-MCRS

Chalcedony-MCRS is the bonded upstream receive subsystem of an 8-port 50G-EPON OLT line card, in
ASAP7 at 1.0625 GHz. Each port takes two 25G channels of LDPC-decoded 66-bit blocks, keeps the
envelopes that match the channel's grants, and sends them on in start-position order so that a
bonded link comes back together. It is built as one hardened partition, `mcrs_port`, placed eight
times, and a top level, `mcrs_top`, with the grant and time-base distributor, four egress streams
that each merge two ports, and the AXI4-Lite registers.

![Routed partition](doc/images/mcrs_port_routed.png)

![Routed top, run 43e](doc/images/mcrs_top_routed.png)

![Routed top's signal wiring, run 43e](doc/images/mcrs_top_routed_wires.png)

From the top: the partition (178.416 x 86.4 um) of run 41h of the runs table, with its eight banks along the spine-side edge (bottom) and the grant tables in the
north corners; and the top (801.36 x 189 um) routed in run 43e, each merge spread over its channel's
height and the east end of its column's spine and the hop registers in the channels, with its
cells and with its M6 (blue) and M7 (orange) signal wires, brightness showing the share of tracks
in use and white where both layers are full. The pictures are drawn by `flow/common/picture.py`;
`make pictures` draws them from each level's final database (`6_final.odb`), here those of
runs 41h and 43e.

**Status: the partition is signed off, the top is not.** Both levels are on the revised floorplan
of the specification (Floorplan) since run 24. The partition's database is run 41h (run 41 and its
last-violation ECOs): `signoff run --release` gives SIGNOFF PASS on it
(runs/data/port_signoff_run41h.txt). The top's database is run 43e, from synthesis on the RTL
with the east output registers selected by `eg_ready` (design review T1). Its `--release` run is
SIGNOFF FAIL on four checks, each on a pending row: drc, slack (hold), clocks (clock slew) and
electrical; 26 checks pass (runs/data/top_signoff_run43e.txt, runs/top-grid.rst,
signoff/pending).

* Partition, run 41h: the ECOs now time the port budgets from the register that sign-off takes for
  them (`flow/common/eco_load.tcl`), where the stage's SDC had read the outputs 7.1 ps better, and
  the last-violation ECO put the two slowest outputs' repeaters half way along their wires. Every
  check passes: setup +4.2 ps at SS (run 41e: -7.8 ps at 2 of 193 outputs), hold +4.5 ps at FF,
  routing, LVS and DRC without a violation, slew and clock slew, IR drop 0.42% and 0.56%, gatesim,
  mutants and the die-area goal (runs/port-route.rst).
* Top, run 43e: `eg_ready` now only selects between next values formed ahead of it, where its
  load enable took 232 ps of logic, setup is repaired at global route, and the threshold-voltage
  ECO alone (`make top-eco-slew`, no wire changed) took the distributor's bus from -38.8 ps to
  met. Setup and output setup are met at SS for the first time (run 42: -71.7 ps at 624
  endpoints). LVS, macros, routing, IR drop, power, equivalence, bench and gatesim pass. It
  misses hold at FF by 19.2 ps at 246 east output registers behind `eg_ready` (33.5 ps in
  `shift`, with the register bus's two-cycle paths), the slew limit at 37 pins (run 42: 150),
  the clock slew limit at TT (117.0 ps at 162 pins) and the buffer at `scan_out[33]`
  (runs/top-grid.rst).
* Flat timing on runs 41h and 43e (runs/flat-timing.rst) passes in `func` and `shift` at SS for
  the first time: inside the partitions every instance keeps +31.0 ps of setup at SS and +4.5 ps
  of hold at FF, every port group meets setup at both corners, and the top meets setup by
  +6.6 ps. At FF it misses hold only: the decoder inputs of six instances by 1.0 to 3.7 ps (run
  42: up to 14.0 ps), and the top by 26.0 ps behind `eg_ready` (33.5 ps in `shift`).
  `make targets` on runs 41h and 43e: the partitions' port registers meet the spine registers
  within -19.7 to +0.2 ps at SS.

**RTL freeze:** commit e3a821c (runs/runs.rst). Two later RTL changes add no logic: the grant
checker's assertion support, and the bridge's `request_two_cycles` assertion, on which the
register bus's two-cycle constraint rests (seen failing on an off-phase bridge by
`make tb-bridge-bad`). One changes the logic but not the function, for design review T1 (commit
2798f31): the east output registers take the value that `eg_ready` selects in
`mcrs_ready_select`. The top's bench, coverage and mutants were run again on it and pass.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| partition setup, SS with OCV | 941.18 ps, slack at least 0 | +4.2 ps, outputs included (run 41e: -7.8 ps at 2 of 193 outputs) | `signoff run --release`, run 41h |
| partition hold, FF with OCV | slack at least 0 | +4.5 ps (run 41 before its last ECO: -6.5 ps at one endpoint) | `signoff run --release`, run 41h |
| partition outline | at most 15,416 um2 | 178.416 x 86.4 um, 15,415 um2 | run 24 |
| partition cells | 25,000 planned, 50,000 ceiling | 28,703 at synthesis, 32,814 routed | run 41h |
| top cells | 16,000 planned, 60,000 ceiling | 34,079 at synthesis, 49,785 routed | run 43e |
| top outline | at most 151,458 um2 | 801.36 x 189 um, 151,457 um2 (goal met) | `signoff run`, run 42 |
| top setup and hold, extracted | slack at least 0 | setup met at SS, outputs included (run 42: -71.7 ps behind `eg_ready`); hold -19.2 ps at FF behind `eg_ready` (246 endpoints), -33.5 ps in `shift` at FF | `signoff run`, run 43e |
| top routing, DRC and LVS | no violation | routing and LVS clean; DRC 4 (M5 width, at partition edges) in the windows checked, as in run 39 | `signoff run`, run 42 |
| partition utilization | 53% | 52.9% routed (cells, taps and macros over the 15,149 um2 core) | `make targets`, run 41e |
| partition routing, DRC and LVS | no violation | none (run 41 before its last ECO: one M2 spacing error) | `signoff run --release`, run 41h |
| SLVT share | at most 28% of cells | partition 8.2% (run 41h), top 19.7% (run 43e) | `make targets` |
| gap between partitions | at most 12 um | spine 11.88 um, channels in a row 10.37 um | `make targets`, run 43e |
| register clock skew across levels | at most 47.1 ps | -19.7 ps at SS (u_port4), -23.7 ps at FF (u_port7); top port registers within 47.1 ps; run 39: -87.6 ps and -56.2 ps | `make targets` and `signoff run`, runs 41h, 43 and 43e |
| latency, first data block to egress | at most 16 cycles | 13 (stream 0) | testbench `latency` run |
| channel rate | at least 0.31 blocks per cycle | 0.3125, 0 blocks lost | testbench `workload` run |
| partition IR drop | 1.0% | VDD 0.42%, VSS 0.56% (3.5 mV; estimate, typical-only memory power) | `signoff run --release`, run 41h |
| top IR drop | 1.5% | VDD 1.09%, VSS 1.04% (run 39: 0.94% and 0.98%) | `signoff run`, run 42 |
| flat timing, both modes and corners | pass for every instance | passes at SS in both modes; fails at FF on hold: -26.0 ps in the top (T1), -33.5 ps in `shift`, -1.0 to -3.7 ps at decoder inputs of six instances; inside the partitions +31.0 ps and +4.5 ps | `make flat-timing`, runs 41h and 43e |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| mutants | 85% | partition 30 of 30, top 30 of 30 | CI |

## What is open

Each item with its best figure; signoff/pending holds the sign-off misses row by row.

* T1's hold side at the top: at FF the reference register of the port budgets, an east storage
  register on the gated branch, is clocked 68 ps before the east output registers (early against
  late, with the 5% derates on about 480 ps of latency), and the path from `eg_ready` takes
  63.5 ps, so 246 of them miss hold by up to 19.2 ps (run 43e). The
  hold repair at global route put no buffer on them, because its estimate left no setup room. In
  the routed top stream 3's worst one has +42.1 ps of setup at SS, room for a hold buffer, but
  stream 2's has only +5.3 ps. A post-route hold ECO was not run this time: the top's post-route
  ECO route has never converged (runs 35, 40, 42).
* Top slew and clock slew: 37 pins over the slew limit at SS, at the ends of long hop nets, and
  the clock slew limit at TT at 162 register pins of the merges' receive FIFOs and the register
  bus's return registers (117.0 ps); the smaller leaf clusters of run 43 did not cure it.
* `scan_out[33]` meets its chain's last flop without a port buffer: the scan stitch now keeps the
  buffer (commit 7745ae7), which run 43 predates.
* The control mutant `u_port0.u_egress.active` stuck at 1 (in the logic of `eg_complete`) survives
  at the top: `eg_complete` while the egress is idle is specified as low, but no top pin can
  observe it, since the merge acts on it only while its FIFO holds part of an envelope. A check
  inside the partition through hierarchical references was tried and dropped, because the
  sign-off's design check rejects a bench that reaches inside the design, and the mutant check
  builds the bench against a flattened netlist. The mutant bars are met without it (top control
  mutants 19 of 20 against 14).
* Release 1.0 has not been made: it is the commit whose `make signoff` from a clean checkout the
  README quotes, and that closing run (hours long) was not started. `make handoff` was run on
  runs 41h and 43e and `make handoff-check` passes on its 27 files; the views are not committed.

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
