# Chalcedony-MCRS

Chalcedony-MCRS is the bonded upstream receive subsystem of an 8-port 50G-EPON OLT line card, in
ASAP7 at 1.0625 GHz. Each port takes two 25G channels of LDPC-decoded 66-bit blocks, keeps the
envelopes that match the channel's grants, and sends them on in start-position order so that a
bonded link comes back together. It is built as one hardened partition, `mcrs_port`, placed eight
times, and a top level, `mcrs_top`, with the grant and time-base distributor, four egress streams
that each merge two ports, and the AXI4-Lite registers.

![Placed partition](doc/images/mcrs_port_placed.png)

![Top at global placement](doc/images/mcrs_top_placed.png)

The partition (181.44 x 86.4 um) after placement in run 7 of the runs table, with its eight banks
along the spine-side edge and the grant tables in the north corners, and the top (802.2 x 189 um)
at global placement, with the eight partitions, the spine and the strips. Both pictures are drawn
by `flow/common/picture.py` (`make pictures`).

**Status: not signed off.** Both levels are placed at 941.18 ps from the full-size RTL. The
partition has been taken through its clock tree and global routing once; detailed routing, GDS,
the top's clock tree and routing, flat timing and the full `signoff run` have not been done. Open
items are listed in `signoff/pending`.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 941.18 ps at SS, 0.63 V, 100 C, OCV | placed partition setup WNS +20.5 ps, TNS 0 | placement run, commit 7cd41cd (run 10) |
| partition cells | 25,000 planned, 50,000 ceiling | 29,427 at first synthesis | runs/port-synthesis-depth.rst |
| top cells | 16,000 planned, 32,000 ceiling | 29,926 at synthesis | CI top synthesis, commit 7cd41cd |
| partition utilization | 53% | 49.4% at global placement (open); 51.7% of cells and macros after the clock tree, taps aside (run 8) | placement run |
| SLVT share | at most 28% of cells | 10.1% (run 7) | placement run |
| gap between partitions | at most 12 um | spine 11.88 um, channels in a row 10.37 um (top floorplan script) | floorplan check |
| latency, first data block to egress | at most 16 cycles | 13 (stream 0) | testbench `latency` run |
| channel rate | at least 0.31 blocks per cycle | 0.3125, 0 blocks lost | testbench `workload` run |
| tracker depth | 16 to 28 | 16 | runs/port-synthesis-depth.rst |
| static IR drop | 1.0% partition, 1.5% top | not measured | no routed database yet |
| flat timing, both modes and corners | pass for every instance | not run | no routed database yet |

## What is open

* Mutants: the testbench catches 25 of 30 mutants drawn in the partition and 23 of 30 at the top
  (bar 26). Most survivors sit in port instances that the directed cases reach only in part.
* The partition's detailed routing has not finished. The first attempt was still in its first
  iteration with 6,061 violations after 14 minutes, so the bank arrangement may need more room
  for routing. Fill, GDS, the routed abstract, the top's clock tree and routing, flat timing across
  the levels, the rebudget, IR drop and the full `signoff run` are still to come.
* The top is placed without timing-driven placement (it diverged, see runs/top-global-placement.rst)
  and its timing has not been judged. An estimate of the merge alone, before placement, was 169 ps
  short, in the fan-out of the source select into the output register.
* The grant checker's margin is small: about +7 ps in a unit estimate at SS before placement.
* Not yet written: the four-state reset simulation (R17), the scan shift simulation through every
  chain (R18), coverage in CI, and the top-level mode of the floorplan check on the placed top.
* Protocol case C1 of the testbench does not catch the fault it was written for (channel 0 is not
  held back while channel 1 fetches its next head), because in this RTL the fetch cycle never
  arises in that stimulus.
* The size estimates were low: the partition is about 29,400 cells at first synthesis against
  25,000 planned, and the top about 29,700 against 16,000 (its ceiling is 32,000).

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

It runs `signoff run --only lock,design,bench` at both levels, the partition through global
placement with the flow's checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), `signoff run --early` on the placed partition and on the top's
synthesized netlist, and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench's runs on the RTL with Verilator |
| `make model` | the Murphi models (needs the Debian package `rumur`; not in CI) |
| `make port-place` | the partition through placement and timing repair at SS |
| `make port-abstract` | LEF and Liberty of the placed partition, one corner a session |
| `make top-gp` | the top through global placement, the partitions as macros |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
its built-in slang front end, Verilator, Python 3, GNU make and, for `make model`, Rumur.
