# Chalcedony-MCRS

Chalcedony-MCRS is the bonded upstream receive subsystem of an 8-port 50G-EPON OLT line card, in
ASAP7 at 1.0625 GHz. Each port takes two 25G channels of LDPC-decoded 66-bit blocks, keeps the
envelopes that match the channel's grants, and sends them on in start-position order so that a
bonded link comes back together. It is built as one hardened partition, `mcrs_port`, placed eight
times, and a top level, `mcrs_top`, with the grant and time-base distributor, four egress streams
that each merge two ports, and the AXI4-Lite registers.

![Routed partition](doc/images/mcrs_port_routed.png)

![Routed top, run 39](doc/images/mcrs_top_routed.png)

![Routed top's signal wiring, run 39](doc/images/mcrs_top_routed_wires.png)

From the top: the partition (178.416 x 86.4 um) routed in run 38 of the runs table, before its
post-route ECO, with its eight banks along the spine-side edge (bottom) and the grant tables in the
north corners; and the top (801.36 x 189 um) routed in run 39, each merge spread over its channel's
height and the east end of its column's spine and the hop registers in the channels, with its
cells and with its M6 (blue) and M7 (orange) signal wires, brightness showing the share of tracks
in use and white where both layers are full. The pictures are drawn by `flow/common/picture.py`;
`make pictures` draws them from each level's final database (`6_final.odb`), here those of
runs 38 and 39.

**Status: not signed off.** Both levels are on the revised floorplan of the specification
(Floorplan) since run 24. The current databases are run 38's partition, as routed before its
post-route ECO, and run 39's routed top, built on run 38's abstract, which has had no repair after
detailed routing. Both went through `signoff run` (with `--record`); both verdicts are SIGNOFF FAIL
(runs/runs.rst, signoff/pending).

* Partition, run 38: pins clear of the M5 straps, and the tree stage's hold buffers kept off the
  input ports' nets. 23 checks pass, among them routing (no violation), LVS (no short; run 28 had
  one), DRC, IR drop, gatesim, mutants and the die-area goal. It misses output setup by 57.4 ps at
  85 of 193 outputs, hold by 2.2 ps at 6 endpoints, the slew limit at 10 pins (0.3589 ns) and the
  clock slew limit at TT at 12 pins (83.7 ps against 60 ps): the post-route ECO that adds the
  output repeaters, hold buffers and memory clock buffers is not in. That ECO met setup at every
  endpoint with its 15 ps margin, but its route was stopped at 11 violations along the banks'
  north edge at bank 3 (runs/port-route.rst). The scan shift simulation of its final database
  passes (`make scan-shift-port`: 4 chains of 1,109 flops, 256 of 256 pattern bits each).
* Top, run 39: the core grid's M5 straps no longer cross the partitions (run 32's crossed every
  one, over the partitions' own M5 wires), and the abstract's obstructions cover the whole
  outline, so the top's database now carries the final abstract. LVS (run 32: 21 shorts), macros,
  routing (no violation), IR drop, the port register skew, gatesim and power pass, and DRC finds 4
  M5 width errors at partition edges in the windows it checks (run 32: 4,898, 4,794 of them V5
  spacing). It misses setup by 137.7 ps at SS at 637 endpoints, the worst in the register bus
  (`u_axi_regs.reg_addr[18]`), output setup by 58.7 ps at one output, hold by 84.4 ps at SS
  behind `eg_ready` (T1's window), the slew limit at 189 pins and clock slew at TT (96.9 ps at
  130 pins); the partition's level is not signed off. Its post-route ECO (run 40) took setup from
  -137.7 ps to -62.3 ps by the resizer's estimate and was stopped in its route for the sign-off
  runs (runs/top-grid.rst).
* Flat timing on the same databases fails in both modes and corners (runs/flat-timing.rst): inside
  the partition every instance keeps +35.8 ps of setup and misses hold by 1.5 ps at FF; across the
  boundaries only the decoder inputs (5.2 to 10.6 ps) and two egress outputs (9.6 and 3.2 ps) miss
  hold at FF; the top misses setup by 137.7 ps and hold by 126.5 ps at `ready_q`. `make targets`
  fails only on the register skew across levels (-87.6 ps at SS); utilization, gaps, SLVT share,
  IR drop (1.56% for both levels against 2.5%), latency and rate pass.

**RTL freeze:** commit e3a821c (runs/runs.rst). The only later RTL change is to the grant
checker's assertion support, which synthesis removes.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| partition setup, SS with OCV | 941.18 ps, slack at least 0 | met at every internal endpoint; outputs -57.4 ps at 85 of 193 before the post-route ECO (run 28, after its ECO: met) | `signoff run`, run 38 |
| partition hold, FF with OCV | slack at least 0 | -2.2 ps at 6 endpoints before the post-route ECO; run 28 -1.2 ps | `signoff run`, run 38 |
| partition outline | at most 15,416 um2 | 178.416 x 86.4 um, 15,415 um2 | run 24 |
| partition cells | 25,000 planned, 50,000 ceiling | 28,703 at synthesis, 32,462 routed before the ECO | run 38 |
| top cells | 16,000 planned, 60,000 ceiling | 30,951 at synthesis, 45,428 routed | run 39 |
| top outline | at most 151,458 um2 | 801.36 x 189 um, 151,457 um2 (goal met) | `signoff run`, run 39 |
| top setup and hold, extracted | slack at least 0 | -137.7 ps at SS (register bus), -84.4 ps hold at SS behind `eg_ready` (T1), no post-route repair; run 32 -155.5 ps and -45.5 ps | `signoff run`, run 39 |
| top routing, DRC and LVS | no violation | routing and LVS clean; DRC 4 (M5 width, at partition edges) in the windows checked; run 32: 4,898 DRC (V5 spacing 4,794) and 21 shorts | `signoff run`, run 39 |
| partition utilization | 53% | 52.6% routed before the post-route ECO (cells, taps and macros over the 15,149 um2 core; run 28 after its ECO: 53.1%) | `signoff run`, run 38 |
| partition routing and LVS | no violation | none (run 28: 4 router violations and one short) | `signoff run`, run 38 |
| SLVT share | at most 28% of cells | partition 7.7% (run 38), top 19.0% (run 39) | `make targets` |
| gap between partitions | at most 12 um | spine 11.88 um, channels in a row 10.37 um | `make targets`, run 39 |
| register clock skew across levels | at most 47.1 ps | -87.6 ps at SS (u_port2), -56.2 ps at FF (u_port4); top port registers 30.9 ps; run 32: -125.8 ps and -89.1 ps | `make targets` and `signoff run`, runs 38 and 39 |
| latency, first data block to egress | at most 16 cycles | 13 (stream 0) | testbench `latency` run |
| channel rate | at least 0.31 blocks per cycle | 0.3125, 0 blocks lost | testbench `workload` run |
| partition IR drop | 1.0% | 0.57% (3.6 mV; estimate, typical-only memory power) | `signoff run`, run 38 |
| top IR drop | 1.5% | VDD 0.94%, VSS 0.98% (run 32: 1.11% and 1.09%, with its M5 straps over the partitions) | `signoff run`, run 39 |
| flat timing, both modes and corners | pass for every instance | fails: setup -137.7 ps in the top; hold -126.5 ps in the top (`ready_q`), -5.2 to -10.6 ps at decoder inputs and up to -9.6 ps at egress outputs at FF; inside the partitions +35.8 ps and -1.5 ps | `make flat-timing`, runs 38 and 39 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| mutants | 85% | partition 30 of 30, top 30 of 30 | CI |

## What is open

Each item with its best figure; signoff/pending holds the sign-off misses row by row.

* Partition post-route ECO route: its repair now meets setup at every endpoint (run 38, output
  ports' nets and memory pin nets held), but its route of the changed nets stopped at 11
  violations along the banks' north edge at bank 3, on the nets of the ECO's own output repeaters
  and the memories' read data (runs/port-route.rst). Run 38's sign-off is therefore on its route
  before the ECO: outputs -57.4 ps, hold -2.2 ps, 10 slew pins, clock slew 83.7 ps at TT.
* Top post-route ECO: no run has finished. Run 40 (on run 39) repaired setup from -137.7 ps to
  -62.3 ps by the resizer's estimate, with 82 hold buffers and 207 wire buffers, and was stopped in
  its route of 6,599 nets for the sign-off runs; run 35 (on run 32) met DRT-1231 twice.
* T1 and `eg_ready`: hold at each stream's `u_east.ready_q` misses by up to 84.4 ps at SS, because
  the input delay of 0 ps counts from the mean clock arrival with the early derate while the
  register is clocked with the late one; the global route's hold repair inserted nothing, since
  the same input buffer also feeds paths that miss both setup and hold (runs/top-grid.rst).
* The top's register bus misses setup by 137.7 ps (`u_axi_regs.reg_addr[18]`); its paths were
  not read this time.
* Clock across levels: the partitions' port registers come 44 to 88 ps before the spine registers
  they meet at SS (run 39, against 107 to 126 ps in run 32). The top's tree takes the partition's
  insertion delay from its views, 289.9 ps at SS, where flat timing measures 234.6 ps (run 38;
  237.4 ps in run 28): the views overstate it by about 55 ps, and why was not found.
* The top's clock slew at TT: 96.9 ps at 130 register pins, and the partition's 83.7 ps at 12.
* The top's DRC: 4 M5 width errors (M5.W.3) at partition edges, at (487.07, 88.56) um and
  (109.50, 100.82) um among them, in the 308 of 1,539 windows that the deck ran on.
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
