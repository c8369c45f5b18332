# Chalcedony-MCRS

Chalcedony-MCRS is the bonded upstream receive subsystem of an 8-port 50G-EPON OLT line card, in
ASAP7 at 1.0625 GHz. Each port takes two 25G channels of LDPC-decoded 66-bit blocks, keeps the
envelopes that match the channel's grants, and sends them on in start-position order so that a
bonded link comes back together. It is built as one hardened partition, `mcrs_port`, placed eight
times, and a top level, `mcrs_top`, with the grant and time-base distributor, four egress streams
that each merge two ports, and the AXI4-Lite registers.

![Routed partition](doc/images/mcrs_port_routed.png)

![Routed top, run 42](doc/images/mcrs_top_routed.png)

![Routed top's signal wiring, run 42](doc/images/mcrs_top_routed_wires.png)

From the top: the partition (178.416 x 86.4 um) of run 41h of the runs table, with its eight banks along the spine-side edge (bottom) and the grant tables in the
north corners; and the top (801.36 x 189 um) routed in run 42, before its post-route ECO, each merge spread over its channel's
height and the east end of its column's spine and the hop registers in the channels, with its
cells and with its M6 (blue) and M7 (orange) signal wires, brightness showing the share of tracks
in use and white where both layers are full. The pictures are drawn by `flow/common/picture.py`;
`make pictures` draws them from each level's final database (`6_final.odb`), here those of
runs 41h and 42.

**Status: the partition is signed off, the top is not.** Both levels are on the revised floorplan
of the specification (Floorplan) since run 24. The partition's database is run 41h (run 41 and its
last-violation ECOs): `signoff run --release` gives SIGNOFF PASS on it
(runs/data/port_signoff_run41h.txt). The top's signed database is still run 42's route, before its
post-route ECO (SIGNOFF FAIL, runs/runs.rst, signoff/pending).

* Partition, run 41h: the ECOs now time the port budgets from the register that sign-off takes for
  them (`flow/common/eco_load.tcl`), where the stage's SDC had read the outputs 7.1 ps better, and
  the last-violation ECO put the two slowest outputs' repeaters half way along their wires. Every
  check passes: setup +4.2 ps at SS (run 41e: -7.8 ps at 2 of 193 outputs), hold +4.5 ps at FF,
  routing, LVS and DRC without a violation, slew and clock slew, IR drop 0.42% and 0.56%, gatesim,
  mutants and the die-area goal (runs/port-route.rst).
* Top, run 42: the tree now balances the partition pins to the partition's port-register insertion
  (233.7 ps at SS, written with the views) instead of the views' latest register (298.1 ps), the
  register bus is timed over its two clk cycles, and each `ready_q` gets a delay chain. LVS,
  macros, routing and power pass. It misses setup by 71.7 ps at 624 endpoints, all at the east
  output registers' load enables behind `eg_ready` (T1; run 39: 137.7 ps, register bus), output
  setup by 4.4 ps at one output, hold by up to 25.4 ps at FF behind `eg_ready` (run 39: 84.4 ps at
  SS) and the slew limit at 150 pins; its post-route ECO did not finish (runs/top-grid.rst).
* Flat timing on the same databases (runs/flat-timing.rst): inside the partitions every instance
  keeps +31.0 ps of setup at SS and +4.5 ps of hold at FF; across the boundaries every port group
  meets setup, and at FF the decoder inputs of four instances miss hold by up to 14.0 ps; the top
  misses setup by 68.4 ps and hold by 33.3 ps at FF, both behind `eg_ready`. `make targets` passes
  for the first time: the partitions' port registers now meet the spine registers within -27.0 to
  +8.4 ps at SS (run 39: up to -87.6 ps).

**RTL freeze:** commit e3a821c (runs/runs.rst). The only later RTL changes add no logic: the grant
checker's assertion support, and the bridge's `request_two_cycles` assertion, on which the
register bus's two-cycle constraint rests (seen failing on an off-phase bridge by
`make tb-bridge-bad`).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| partition setup, SS with OCV | 941.18 ps, slack at least 0 | +4.2 ps, outputs included (run 41e: -7.8 ps at 2 of 193 outputs) | `signoff run --release`, run 41h |
| partition hold, FF with OCV | slack at least 0 | +4.5 ps (run 41 before its last ECO: -6.5 ps at one endpoint) | `signoff run --release`, run 41h |
| partition outline | at most 15,416 um2 | 178.416 x 86.4 um, 15,415 um2 | run 24 |
| partition cells | 25,000 planned, 50,000 ceiling | 28,703 at synthesis, 32,814 routed | run 41h |
| top cells | 16,000 planned, 60,000 ceiling | 30,951 at synthesis, 46,976 routed | run 42 |
| top outline | at most 151,458 um2 | 801.36 x 189 um, 151,457 um2 (goal met) | `signoff run`, run 42 |
| top setup and hold, extracted | slack at least 0 | -71.7 ps setup at SS (east output registers behind `eg_ready`, T1), -25.4 ps hold at FF behind `eg_ready`, before the post-route ECO; run 39: -137.7 ps (register bus) and -84.4 ps | `signoff run`, run 42 |
| top routing, DRC and LVS | no violation | routing and LVS clean; DRC 4 (M5 width, at partition edges) in the windows checked, as in run 39 | `signoff run`, run 42 |
| partition utilization | 53% | 52.9% routed (cells, taps and macros over the 15,149 um2 core) | `make targets`, run 41e |
| partition routing, DRC and LVS | no violation | none (run 41 before its last ECO: one M2 spacing error) | `signoff run --release`, run 41h |
| SLVT share | at most 28% of cells | partition 8.1% (run 41e), top 18.2% (run 42) | `make targets` |
| gap between partitions | at most 12 um | spine 11.88 um, channels in a row 10.37 um | `make targets`, run 42 |
| register clock skew across levels | at most 47.1 ps | -27.0 ps at SS (u_port2), -22.2 ps at FF (u_port7); top port registers within 47.1 ps; run 39: -87.6 ps and -56.2 ps | `make targets` and `signoff run`, runs 41e and 42 |
| latency, first data block to egress | at most 16 cycles | 13 (stream 0) | testbench `latency` run |
| channel rate | at least 0.31 blocks per cycle | 0.3125, 0 blocks lost | testbench `workload` run |
| partition IR drop | 1.0% | VDD 0.42%, VSS 0.56% (3.5 mV; estimate, typical-only memory power) | `signoff run --release`, run 41h |
| top IR drop | 1.5% | VDD 1.09%, VSS 1.04% (run 39: 0.94% and 0.98%) | `signoff run`, run 42 |
| flat timing, both modes and corners | pass for every instance | fails: setup -68.4 ps in the top (T1); hold -33.3 ps at FF in the top (T1), -2.5 to -14.0 ps at decoder inputs of four instances at FF; inside the partitions +31.0 ps and +4.5 ps | `make flat-timing`, runs 41e and 42 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| mutants | 85% | partition 30 of 30, top 30 of 30 | CI |

## What is open

Each item with its best figure; signoff/pending holds the sign-off misses row by row.

* T1 behind `eg_ready` at the top: the east output registers' load enables take 232 ps of logic
  after `eg_ready`, whose input delay of 612 ps counts from a register 115 ps later (late) than
  those registers (early), and `ready_q`'s window for setup and hold is closed by about 20 ps with
  the 5% derates on 700 to 800 ps of clock latency. Run 42 misses setup by 71.7 ps (624 endpoints)
  and hold by 25.4 ps at FF (40 endpoints). Closing it needs a change to the design or to the
  `eg_ready` budget, neither of which was made.
* Top post-route ECO: no run has finished. Run 42's, at 5 ps margins, changed 375 cells (906
  nets); its route met DRT-1231 on three D pins of the east storage, retried each, and was at
  11,782 violations in its second pass when it was stopped for the sign-off runs. The sign-off
  of the top is therefore on its route before the ECO: 150 slew pins at SS and the hold misses
  above are the ECO's work.
* The control mutant `u_port0.u_egress.active` stuck at 1 (in the logic of `eg_complete`) survives
  at the top: `eg_complete` while the egress is idle is specified as low, but no top pin can
  observe it, since the merge acts on it only while its FIFO holds part of an envelope. A check
  inside the partition through hierarchical references was tried and dropped, because the
  sign-off's design check rejects a bench that reaches inside the design, and the mutant check
  builds the bench against a flattened netlist. The mutant bars are met without it (top control
  mutants 19 of 20 against 14).
* The hand-off views (`make handoff`) are still those of runs 28 and 32, and release 1.0 has not
  been made.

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
