# mcrs_port partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export DESIGN_NAME = mcrs_port
export DESIGN_NICKNAME = mcrs_port
export PORT_SCRIPTS = $(PROJECT_ROOT)/flow/port

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/mcrs_pkg.sv \
                        $(filter-out %/mcrs_pkg.sv %/mcrs_top.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/mcrs_port.sdc

# Floorplan
# The outline is the one that 53% utilization gives with the frozen RTL: the
# routed partition of run 12 holds 8,030 um2 of cells, taps and macros, which
# need a core of 15,150 um2. The core is 177.552 x 85.32 um inside a die of
# 178.416 x 86.4 um (15,415 um2). The width is a multiple of 0.432 um and the
# height of 2.16 um, so that macros and mirrored copies stay on the site and
# track grids. The margin keeps the edge rails and their vias inside the die.
export DIE_AREA = 0 0 178.416 86.400
export CORE_AREA = 0.432 0.540 177.984 85.860
export MACRO_PLACEMENT_TCL = $(PORT_SCRIPTS)/macros.tcl
export IO_CONSTRAINTS = $(PORT_SCRIPTS)/pins.tcl
# M5's minimum width; an even multiple of it breaks M5.W.3
export CLOCK_PIN_WIDTH = 0.024
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# The x halo is half the 5.326 um channel between neighbouring banks, so
# those channels get no rows. They carry each bank's pins up to the open core
# above the banks. Logic placed in them drove the shared write buses straight
# across the neighbouring banks, where no horizontal track is free, and the
# global router could not clear the overflow.
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PORT_SCRIPTS)/pdn.tcl
# Spine-side pins at least five M5 tracks apart. Left to the pin placer, each
# group packed against its west end (88 egress pins in 10 um), and global
# routing overflowed where they meet channel 1's banks, under which only M5 is
# free.
export PLACE_PINS_ARGS = -min_distance 5 -min_distance_in_tracks
# Pin slots clear of the M5 straps by two tracks on either side
export PRE_IO_PLACEMENT_TCL = $(PORT_SCRIPTS)/pin_slots.tcl
export PIN_STRAP_CLEARANCE = 0.096
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export SCAN_PORTS = {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PORT_SCRIPTS)/port_buffers.tcl
export CHANNEL_BUFFERED_MASTERS = fakeram7_256x34
export PRE_RESIZE_TCL = $(PORT_SCRIPTS)/channel_buffers.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# Clock tree
# One tree of LVT BUFx12 from the clk pin at the middle of the south edge
# serves every register, sized with M5 wires. The memories are taken off the
# clock net before the tree is built and each is joined to the leaf nearest
# its clock pin afterwards, so they are clocked with the registers that feed
# them and take their data. Timing is then repaired at SS and FF against the
# SDC read again with the tree in place.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_DETACHED_MASTERS = fakeram7_256x34 fakeregfile_128x64
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export TIMING_SDC = $(SDC_FILE)

# Routing
# Global routing keeps a few GCells of overflow where the spine-side pins meet
# the banks' edges (10 in run 24, each one net over capacity), which the
# detailed router clears. It runs once (flow/common/global_route.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion
# Repair at global route (run 41 on): memory clock buffers, output repeaters,
# slew, capacitance, setup with 10 ps to spare, and hold, so that the first
# detailed route lays the repair's cells and nets. Left to the post-route
# ECO, that repair changed 2,097 nets and their route stalled at 11
# violations along the banks' north edge (run 38). Setup at global route read
# -47.9 ps where the extracted route read -53.0 ps (run 38).
export GRT_REPAIR = 1
export GRT_PORT_PREP = 1
export GRT_SETUP_MARGIN = 10

# Post-route ECO (flow/common/eco_timing.tcl): a repeater beside the driver
# of every output port whose buffer lies more than 20 um from it, and a
# detailed route of the nets on changed cells only. The full route again of
# runs 25 and 28 took 2.5 hours and stalled at a few violations beside the
# banks.
export ECO_OUTPUT_REPEATERS = 1
export ECO_REROUTE = changed
# That changed-net route stalled at 5 violations from its 33rd pass (run 34).
# Each route is held to 25 passes; what it leaves is ripped up with the nets
# around it (1 um) and routed again, up to three times
# (flow/common/eco_route.tcl). In run 36 the routes after each rip-up stalled
# again at the same memory pins of banks 1 and 3 (7, then 15 violations).
export ECO_ROUTE_PASSES = 25
# The memories' signal nets and the cells on them are held through the
# repair (run 38 on), so that no ECO route reaches the memory pins again.
export ECO_HOLD_MEMORY_NETS = 1
# With the repair done at global route, the ECO mends what extraction shows
# and routes only its own changes, which move slack little: 5 ps margins.
# With 15 ps, run 38's ECO put in 851 hold buffers where sign-off saw 6
# endpoints miss, by 2.2 ps at worst.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_RIPUP_ROUNDS = 3
export ECO_RIPUP_REACH = 1.0
export ECO_RIPUP_LIMIT = 100
# Last-violation ECO (flow/port/eco_last.tcl, make port-eco-last): slew 5%,
# hold 3 ps and setup 3 ps margins, so that only the last misses change. It
# times the port budgets as sign-off does (flow/common/eco_load.tcl), where
# the stage's SDC had read run 41e's outputs 7.1 ps better. The slew margin
# covers the wires that the route lays again; its extraction read run 49b's
# slews as sign-off did (0.419 ns at _53951_/A2).
export ECO_LAST_SLEW_MARGIN = 5
# Buffer of the nets that no driver size brings under the slew limit
export ECO_LAST_SLEW_BUFFER = BUFx4f_ASAP7_75t_SL
export ECO_LAST_HOLD_MARGIN = 3
export ECO_LAST_SETUP_MARGIN = 3
# Repeaters whose output nets the router left against a bank are moved above
# the banks (run 41's grt_repeater_net_81, flow/port/eco_last.tcl).
export ECO_LAST_LIFT_REPEATERS = 1
# The repeaters of outputs that miss setup go half way along their wires
# (run 41e: eg_block[1] 3.9 ps short behind 113 um). At 15 ps, 50 moved.
export ECO_LAST_REPEATER_SLACK = 0
# Drive of the output registers short of setup (run 48: eg_block[77] -95.2 ps
# behind a drive-1 scan flop)
export ECO_LAST_OUTPUT_FLOP = SDFHx4
# Metal-only fix (flow/port/eco_metal.tcl, make port-eco-metal): obstruction
# strips 0.1 um deep beside a macro edge, 1 um beyond the violation at each
# end, on the violation's layer; one rip-up round after its route.
export ECO_METAL_STRIP = 0.1
export ECO_METAL_SPAN = 1.0
export ECO_METAL_RIPUP_ROUNDS = 1
# The threshold-voltage ECO (flow/common/eco_slew.tcl) swaps cells on paths
# within 10 ps of setup at SS: at 0 it left 6 outputs 4.9 ps short at
# sign-off (run 41).
export ECO_SLEW_SETUP_MARGIN = 10
