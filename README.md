# Chalcedony-MCRS

Chalcedony-MCRS is the bonded upstream receive subsystem of an 8-port 50G-EPON OLT line card, in
ASAP7 at 1.0625 GHz. Each port takes two 25G channels of LDPC-decoded 66-bit blocks, keeps the
envelopes that match the channel's grants, and sends them on in start-position order so that a
bonded link comes back together. It is built as one hardened partition, `mcrs_port`, placed eight
times, and a top level, `mcrs_top`, with the grant and time-base distributor, four egress streams
that each merge two ports, and the AXI4-Lite registers.

![Routed partition](doc/images/mcrs_port_routed.png)

![Top after its clock tree](doc/images/mcrs_top_cts.png)

![Routed top](doc/images/mcrs_top_routed.png)

The partition (181.44 x 86.4 um) routed, after the ECO of run 12 in the runs table, with its eight
banks along the spine-side edge and the grant tables in the north corners, and the top (813.5 x 189 um)
after its clock tree in run 19 and routed in run 22, with the eight partitions, the top's registers along the spine and
the four east FIFOs in their bands of the east strip. Both pictures are drawn by
`flow/common/picture.py` (`make pictures`).

**Status: not signed off.** The partition `mcrs_port` signs off: `signoff run
signoff/mcrs_port.toml` gives SIGNOFF PASS on its routed database (run 12, commit eb472c5 flow). The
top is placed, has its clock tree (setup -77.0 ps, hold -21.6 ps at FF, run 19) and is routed
globally, but global routing keeps 90,393 gcell-tracks of overflow on M6 over the partitions near
the spine, and the clock trunk is routed around the congested spine, which takes the timing to
-1,047 ps (run 21). The top's flow therefore keeps the overflow, bounds detailed routing and goes
on to GDS, so that every check runs on a dirty routed top: run 22 has a routed database and a GDS
with 19,553 router violations, setup -1,165.4 ps at SS and hold -463.3 ps at FF. Open items are listed
in `signoff/pending`.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| partition setup, SS with OCV | 941.18 ps, slack at least 0 | +62.2 ps (SIGNOFF PASS) | `signoff run`, routed partition, run 12 |
| partition hold, FF with OCV | slack at least 0 | +2.8 ps | `signoff run`, run 12 |
| partition cells | 25,000 planned, 50,000 ceiling | 29,471 at synthesis, 33,131 routed | run 12 |
| top cells | 16,000 planned, 32,000 ceiling | 29,926 at synthesis, 42,112 after the tree | CI top synthesis, run 19 |
| partition utilization | 53% | 52.1% (cells, taps and macros over the core) | `flow/check/targets.py`, run 12 |
| partition outline at 53% | reported at RTL freeze | 178.416 x 86.4 um (die 801.360 x 189 um) | doc/spec.rst, Floorplan |
| SLVT share | at most 28% of cells | partition 9.6% (run 12), top 10.2% placed (run 18) | `targets.py`, runs/top-route.rst |
| gap between partitions | at most 12 um | spine 11.88 um, channels in a row 10.37 um | `targets.py` |
| latency, first data block to egress | at most 16 cycles | 13 (stream 0) | testbench `latency` run |
| channel rate | at least 0.31 blocks per cycle | 0.3125, 0 blocks lost | testbench `workload` run |
| partition IR drop | 1.0% | 0.45% (estimate, typical-only memory power) | `signoff run`, run 12 |
| top IR drop | 1.5% | 10.6% on VDD (dirty routed top) | `signoff run`, run 22 |
| flat timing, both modes and corners | pass for every instance | fails (extracted, run 22): setup -1,165 ps in the top | `make flat-timing`, signoff/pending |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| mutants | 85% | partition 30 of 30, top 30 of 30 | CI |

## What is open

* The top's global routing keeps 90,393 gcell-tracks of overflow, nearly all on M6 over the
  partitions within 40 um of the spine, where the merges meet the partitions' egress pins and
  about 650 nets cross each column boundary (runs/top-route.rst). Detailed routing is stopped after
  five rounds, so the routed top carries the router's remaining violations.
* The clock trunk is routed around the congested spine, over the partitions, and the routed top's
  timing is far from closed (-1,047 ps setup at SS and -464 ps hold at FF with global-routing
  parasitics, run 21). After the tree it was -77.0 ps and -21.6 ps (run 19).
* After the tree the worst setup paths are the east output registers' clock-gate enables (-110.6 ps
  with placement parasitics), which follow the raw `eg_ready` with its 612 ps input budget. That
  calls for an RTL change (an enable mux in place of the clock gate), so RTL freeze is not declared.
* The top's ports have no buffers (`DONT_BUFFER_PORTS`) and the rows between the partitions and the
  die edge are cut, which sign-off's electrical check does not accept.
* Flat timing with extracted parasitics at both levels, the rebudget of the partition ports and
  the top's `signoff run` wait for the routed top; their state is in signoff/pending.
* The scan shift simulation of the top passed on the placed top of run 18, not on a routed one.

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
simulation of the placed partition and the bad inputs of the project's checks. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench's runs on the RTL with Verilator |
| `make model` | the Murphi models (needs the Debian package `rumur`; not in CI) |
| `make port-place` | the partition through placement and timing repair at SS |
| `make port-abstract` | LEF and Liberty of the placed partition, one corner a session |
| `make top-gp` | the top through global placement, the partitions as macros |
| `make port-route`, `port-eco`, `port-gds` | the partition's routing, its timing ECO and its GDS |
| `make top-place`, `top-cts`, `top-route`, `top-gds` | the top's later stages |
| `make fourstate`, `scan-shift-port`, `scan-shift-top` | the four-state reset simulation and the scan shift simulations |
| `make flat-timing`, `targets` | flat timing across both levels, and the targets that `signoff` does not measure |
| `make signoff` | both levels to GDS, `signoff run` at both levels and the project's checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC for integration, into `build/handoff` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
its built-in slang front end, Verilator, Python 3, GNU make and, for `make model`, Rumur.
