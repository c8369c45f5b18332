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
(Floorplan) since run 24.

* The partition is on its 53% outline. Its last full `signoff run` is of run 28, which moves the
  port buffers of the pins in the gaps between banks above the banks too: setup now holds at every
  endpoint, and it misses hold by 1.2 ps at one scan input at FF and the slew limit at one pin
  (0.3222 ns against 0.32 ns). The ECO's detailed route left 4 violations beside bank 3 at the
  south edge, one of them a short between two egress outputs that sign-off's LVS finds. The
  verdict is SIGNOFF FAIL on lvs, with routing, slack, electrical and record open and 24 checks
  passing, IR drop (0.44%) and DRC among them (signoff/pending, runs/runs.rst). The ECO now
  reroutes only the nets it changes, with parasitics extracted in a session of their own (run 30
  found that extraction in the ECO's own session reorders the wires it keeps); its detailed route
  stalled at 20 violations in run 30 and at 5 in run 34, whose places the router reports only
  at its end (runs/port-route.rst).
* The top is detail-routed on the revision for the first time (run 32, runs/top-clock.rst), with
  no router violation after 16 passes. Two changes brought it there: repeaters at most 30 um apart
  from each gate tap to its far clock gates, so that the tree's balance, made with the placement
  estimate, holds once routed (hold before repair at global route -73.0 ps against run 29's
  -287.9 ps); and merge 3's screen over the east strip, which took the strip's fullest band from
  79% to 66% and the global route from 431 GCell tracks of overflow to none. Extracted, before any
  repair, it reads -155.1 ps setup and -45.5 ps hold (run 23: -694.6 ps and -287.4 ps). Its
  post-route ECO brought setup to -75.6 ps by the resizer's estimate, but its route of the changed
  nets stopped with DRT-1231 (a scan-enable pin of an unchanged net left without an access point)
  and wrote no database. The top has not yet been through `signoff run` on the revision, so the
  sign-off rows of the top below are still those of run 23.
* The top's worst setup misses are T1's, behind `eg_ready`: the derates leave a window of about
  111 to 197 ps at SS for those paths, and they miss by 155 to 162 ps in run 32 before repair.
  Register-bus paths into `s_axi_rdata` follow at about -119 ps (run 32, global route).
* The top grid is rebuilt for the 1.5% share (specification, Top power grid) and routed in run
  32, but its drop has not been through sign-off; its figure is an OpenROAD estimate only.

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
| top outline | at most 151,458 um2 | 801.36 x 189 um, 151,457 um2, routed in run 32 (not yet through `signoff run`); run 23 routed at 153,743 | runs 23, 32 |
| top setup and hold, extracted | slack at least 0 | -694.6 ps at SS, -287.4 ps at FF; run 32 before its ECO -155.1 ps and -45.5 ps | `signoff run`, run 23; flow report, run 32 |
| top routing | no violation | run 32: no router violation after 16 passes (DRC and LVS not yet run); run 23: 10,483 router violations, 1,243 DRC, 236 shorts | run 32; `signoff run`, run 23 |
| partition utilization | 53% | 53.1% routed (cells, taps and macros over the 15,149 um2 core) | `signoff run`, run 28 |
| partition routing and LVS | no violation | 4 router violations beside bank 3, one LVS short between two egress outputs | `signoff run`, run 28 |
| SLVT share | at most 28% of cells | partition 9.6% (run 12), top 18.5% (run 23) | `make targets` |
| gap between partitions | at most 12 um | spine 11.88 um, channels in a row 10.37 um | `make targets`, run 23 |
| register clock skew across levels | at most 47.1 ps | -208.1 ps at SS (u_port1) | `make targets`, run 23 |
| latency, first data block to egress | at most 16 cycles | 13 (stream 0) | testbench `latency` run |
| channel rate | at least 0.31 blocks per cycle | 0.3125, 0 blocks lost | testbench `workload` run |
| partition IR drop | 1.0% | 0.44% (2.8 mV; estimate, typical-only memory power) | `signoff run`, run 28 |
| top IR drop | 1.5% | VDD 10.58%, VSS 51.04% on run 23's grid; revised grid estimated at 0.96% (PDNSim) | `signoff run`, run 23; specification, Top power grid |
| flat timing, both modes and corners | pass for every instance | fails: setup -694.6 ps in the top, -218.3 ps at u_port4's reset | `make flat-timing`, run 23 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| mutants | 85% | partition 30 of 30, top 30 of 30 | CI |

## What is open

* The top's sign-off on the revision: run 32 is routed with no router violation. Its post-route
  ECO stopped in its route with DRT-1231; it must also remove the wires of a net whose pin loses
  its access point and route again, and then GDS and `signoff run` follow. Until then the top's
  sign-off figures are run 23's (signoff/pending).
* The partition misses hold by 1.2 ps at one scan input and the slew limit at one pin, and its
  ECO's full detailed route leaves 4 violations beside bank 3 (run 28). Runs 25 and 28 both
  converged to no violation before the ECO and stalled after it; so did the ECO's route of the
  changed nets only (20 violations in run 30, 5 in run 34). 16 of the 343 spine-side pins lie
  under an M5 supply strap and leave on M4 beside the banks; the pin plan does not keep them off
  the straps yet (runs/port-route.rst).
* The east output registers miss setup behind `eg_ready` by 155.1 ps on the routed top before its
  ECO (T1 in the design review, run 32).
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
