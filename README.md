# Chalcedony-MCRS

Chalcedony-MCRS is the bonded upstream receive subsystem of an 8-port 50G-EPON OLT line card, in
ASAP7 at 1.0625 GHz. Each port takes two 25G channels of LDPC-decoded 66-bit blocks, keeps the
envelopes that match the channel's grants, and sends them on in start-position order so that a
bonded link comes back together. It is built as one hardened partition, `mcrs_port`, placed eight
times, and a top level, `mcrs_top`, with the grant and time-base distributor, four egress streams
that each merge two ports, and the AXI4-Lite registers.

![Routed partition](doc/images/mcrs_port_routed.png)

![Top after its clock tree](doc/images/mcrs_top_cts.png)

The partition (181.44 x 86.4 um) routed, after the ECO of run 12 in the runs table, with its eight
banks along the spine-side edge and the grant tables in the north corners, and the top (802.2 x 189 um)
after its clock tree in run 14, with the eight partitions and the top's cells packed into the
spine and the east strip. Both pictures are drawn by `flow/common/picture.py` (`make pictures`).

**Status: not signed off.** The partition `mcrs_port` signs off: `signoff run
signoff/mcrs_port.toml` gives SIGNOFF PASS on its routed database (run 12, commit eb472c5 flow). The
top is placed with its own clock trunk and tree, but its global routing does not converge, so it
has no routed database, no GDS and no extracted parasitics, and its `signoff run` fails on every
layout check. Flat timing has run on the routed partition and the top's clock-tree database with
estimated top parasitics. The rebudget and the RTL freeze wait for a routed top. Open items are
listed in `signoff/pending`.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| partition setup, SS with OCV | 941.18 ps, slack at least 0 | +62.2 ps (SIGNOFF PASS) | `signoff run`, routed partition, run 12 |
| partition hold, FF with OCV | slack at least 0 | +2.8 ps | `signoff run`, run 12 |
| partition cells | 25,000 planned, 50,000 ceiling | 29,471 at synthesis, 33,131 routed | run 12 |
| top cells | 16,000 planned, 32,000 ceiling | 29,926 at synthesis | CI top synthesis |
| partition utilization | 53% | 52.1% (cells, taps and macros over the core) | `flow/check/targets.py`, run 12 |
| partition outline at 53% | reported at RTL freeze | 178.416 x 86.4 um (die 790.128 x 189 um) | doc/spec.rst, Floorplan |
| SLVT share | at most 28% of cells | partition 9.6% (run 12), top 9.8% placed (run 13) | `targets.py`, runs/top-flow.rst |
| gap between partitions | at most 12 um | spine 11.88 um, channels in a row 10.37 um | `targets.py` |
| latency, first data block to egress | at most 16 cycles | 13 (stream 0) | testbench `latency` run |
| channel rate | at least 0.31 blocks per cycle | 0.3125, 0 blocks lost | testbench `workload` run |
| partition IR drop | 1.0% | 0.45% (estimate, typical-only memory power) | `signoff run`, run 12 |
| top IR drop | 1.5% | not measured | no routed top |
| flat timing, both modes and corners | pass for every instance | fails (estimate) | runs/flat-timing.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| mutants | 85% | partition 30 of 30, top 28 of 30 | CI |

## What is open

* The top's global routing does not converge: the overflow lies over the partitions and in the
  east strip, nearly all of it horizontal (runs/top-flow.rst). Detailed routing, fill, GDS, the
  top's sign-off, IR drop and extracted flat timing wait for it.
* Flat timing with the top estimated fails at the top's own merge (clock-gate enables, -232 ps), on
  the partitions' `scan_in` and `scan_out` ports in `func` (up to -420 ps, 700 um from the west
  pins), on the reset from the spine (-114 ps), and on hold at decoder inputs (-43 ps). The clock at
  the port registers differs from the spine registers' by -63 to +148 ps.
* The rebudget of the partition ports has not been made, because the first flat timing with
  extracted parasitics at both levels has not run. runs/flat-timing.rst has the budgets and the
  first estimated slacks per instance and port group.
* RTL freeze is not declared: the top's timing may still call for RTL changes (the merge's
  clock-gate enables above).
* The top's mutants: 28 of 30 are caught. The two survivors (a guard one EQ larger in one port, pool
  entry 12 of one port) are described in signoff/pending.
* The scan shift simulation of the top ran on a placed top of a working-tree run, not on a routed
  one.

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
