# mcrs_top, with the eight mcrs_port partitions as macros

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export DESIGN_NAME = mcrs_top
export DESIGN_NICKNAME = mcrs_top
export TOP_SCRIPTS = $(PROJECT_ROOT)/flow/top

# The partition enters as its Liberty view. Its own source would give the
# black box parameters that the view does not have.
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/mcrs_pkg.sv \
                        $(filter-out %/mcrs_pkg.sv %/mcrs_port.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/mcrs_top.sdc

# Placed partition abstract, one timing view a corner. The LEF is the copy
# without the M5 obstruction, and M5 is blocked over the partitions before
# global routing instead (pre_global_route.tcl).
export PORT_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/flow/mcrs_port/results/asap7/mcrs_port/base
export ADDITIONAL_LEFS += $(PORT_ABSTRACT_DIR)/mcrs_port_open_m5.lef
export ADDITIONAL_LIBS += $(PORT_ABSTRACT_DIR)/mcrs_port_slow.lib
export SLOW_BLOCK_LIBS = $(PORT_ABSTRACT_DIR)/mcrs_port_slow.lib
export FAST_BLOCK_LIBS = $(PORT_ABSTRACT_DIR)/mcrs_port_fast.lib
export TYP_BLOCK_LIBS = $(PORT_ABSTRACT_DIR)/mcrs_port_typ.lib

# The partition's layout, merged into the top's GDS
export PORT_GDS ?= $(PROJECT_ROOT)/build/flow/mcrs_port/results/asap7/mcrs_port/base/6_final.gds
export ADDITIONAL_GDS = $(PORT_GDS)

# Floorplan
# Width: west strip 20.304, four partitions of 178.416 with three channels of
# 10.368, east strip 36.288. Height: two partition rows of 86.4 around an
# 11.88 um spine (the widest row multiple within the 12 um limit), 2.16 um to
# the die edge on each side. Partitions sit on the 0.432 um grid in x, which
# keeps their M5 pins on the top's tracks, and on whole rows in y.
# The east strip holds the four east FIFOs, their output registers, the last
# hop of streams 0 to 2 and merge 3 (Floorplan in the specification).
export DIE_AREA = 0 0 801.360 189.000
export CORE_AREA = 0.432 0.540 800.928 188.460
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macros.tcl
export IO_CONSTRAINTS = $(TOP_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
# Every port gets a buffer before global placement (the stock step), the
# decoder ports in the rows between the partitions and the die edge.
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/post_pdn.tcl
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6

# Placement
# Top cells sit in the spine, the strips and the channels, 8 to 25 um wide.
# Routability and timing-driven inflation cannot spread them there: with
# either, the placer diverged and fell back to 19% overflow.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
# The regions of the egress pipeline (macros.tcl) made the placer diverge at
# the stock step limit of 1.05. At 1.02 the top-level region diverged at
# 49% overflow once the partition's pins had moved clear of its straps
# (run 39: fell back to 23% overflow, 431 cells left unplaced); at 1.01 it
# converged to 10% in 1,580 iterations (probe on run 39's pins). The first
# placement, without the pins, takes its limit from GLOBAL_PLACEMENT_ARGS only.
export MAX_PLACE_STEP_COEF = 1.01
# The merge corners keep this share of their free sites in global placement
# (merge_screen.tcl).
export MERGE_CORNER_DENSITY = 50
# The east FIFOs' bands keep this share of their sites where merge 3's corner
# covers them (merge_screen.tcl), so that each FIFO spreads over its band's
# width: at 100 (no screen) bands 1 and 2 stood 86% to 99% full from x 768
# to 789 um at global route, where run 53's route spent hours, and nearly
# empty over the east 12 um (run 50, runs/data/top_east_density_run50.txt).
export EAST_BAND_DENSITY = 75
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/pre_global_place.tcl
export GLOBAL_PLACEMENT_ARGS = -max_phi_coef 1.01
# The spine is 40 rows tall, so the legalizer may move a cell up to 60 um
# along it and 40 um across, where the stock 500 sites and 100 rows left 113
# cells of the merge corners unplaced (run 24).
# The flow's CTS step legalizes too (clock_trunk.tcl gives it the limit).
export LEGALIZE_DISPLACEMENT = 60 40
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGALIZE_DISPLACEMENT)}
# Scan pins are on the west edge, so the chains run east and back along
# horizontal stripes (SCAN_PORT_EDGE = west). They are stitched again after
# global placement, once the script has moved the registers
# (post_global_place.tcl).
export SCAN_PORT_EDGE = west
export SCAN_GROUP_BY_GATE = 1
export SCAN_PORTS = {scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]} {scan_in[35] scan_out[35]}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/scan_enable.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# Clock tree
# clk runs as a trunk of our own along the spine, a binary tree from its
# middle to the four columns, with a register tap and a gate tap at each
# column and in both strips and a buffer for each partition's clk pin. The
# tree builder grows only the local trees below the taps, the gated clocks
# and axi_clk. After the tree, the partition pins are delayed to the latest
# one, and every tap, clock gate and axi_clk to the partition pins plus the
# partition's insertion delay (flow/top/post_cts.tcl). The trunk is SLVT:
# with BUFx12f 100 um apart the partition pins came 150 ps earlier than
# with LVT BUFx12 96 um apart.
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_SPACING = 100
export CLOCK_PARTITION_BUFFER = BUFx24_ASAP7_75t_SL
# Delay stages of the balance: SLVT BUFx4f, 15 ps a stage at SS. Its FF to
# SS ratio (0.55) lies nearer the local trees' than LVT BUFx2's (0.49), so
# a branch with eleven stages and one with two stay together at FF too.
export CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_SL
# Longest step from a gate tap to a group of clock gates, each step a
# repeater of the delay stages' cell (flow/top/gate_feeds.tcl).
export CLOCK_FEED_SPACING = 30
# SLVT local trees too: the less of a register's clock path lies outside
# the part it shares with its neighbours, the less the derates take from
# hold.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Leaf clusters of at most 25 um: the receive FIFOs' gated entries, spread
# over the merge corners at half density, had leaves of 14 flops over 53 um
# and reached 95.3 ps of clock slew at TT against 60 ps (run 42, 167 pins,
# all in merge receive FIFOs).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 25 -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_SL
# The partition's insertion delay to its port registers in ps at SS and FF,
# read from the files beside its views when empty. A view of the placed
# partition has no tree, so it must be given with one.
export PORT_CLOCK_INSERTION ?=
export PRE_CTS_TCL = $(TOP_SCRIPTS)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl
export TIMING_SDC = $(SDC_FILE)

# Routing
# Global routing runs once (flow/common/global_route.tcl). It keeps any
# overflow rather than stopping, so that a probe can count it by cut
# (flow/check/spine_cuts.py). Detailed routing runs to convergence.
# Slew, capacitance, setup and hold are repaired with global-route
# parasitics before it (GRT_REPAIR = 1): the routed top of run 32 had 378
# pins over the slew limit and -45.5 ps of hold, and each ECO route after
# detailed routing stopped on a pin that a new cell left without access
# (run 35). Runs 32 to 42 left setup out, since its misses were T1's and the
# full repair had not finished its first hold round after 40 minutes (run 29,
# from -287.9 ps of hold); with the output registers selected by eg_ready
# (mcrs_ready_select) it goes in, 10 ps above zero as at the partition.
# Slew aims 30% below the limit: at 10%, 150 pins were over it after routing,
# most at the ends of 200 um hops driven by a BUFx4f (up to 0.59 ns at SS,
# run 42), which global-route parasitics had put under it.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion
export GRT_REPAIR = 1
export GRT_SETUP_MARGIN = 10
export GRT_SLEW_MARGIN = 30
# Each stream's ready_q takes eg_ready through the input buffer that also
# feeds the output registers' load enables, so the hold repair leaves it
# (design review T1; -84.4 ps at SS in run 39). It gets a chain of its own
# (flow/common/hold_chains.tcl) at global route and in the ECO.
# The register bus's two-cycle requests keep their hold check at the
# launching edge (constraints/mcrs_top.sdc); with it counted in clk cycles,
# the spine registers' D pins miss hold by up to 41.1 ps at FF, and the ECO's
# hold repair put no buffer on them (run 45's first attempt), so they get
# chains too, with over 1.5 ns of setup to spare.
export HOLD_CHAIN_PINS = g_stream*.u_east.ready_q*/D u_axi_regs.reg_write*/D u_axi_regs.reg_addr*/D \
  u_axi_regs.reg_wdata*/D u_axi_regs.reg_strb*/D u_axi_regs.reg_valid*/D
export HOLD_CHAIN_CELL = BUFx2_ASAP7_75t_R
export HOLD_CHAIN_STEP = 15
export HOLD_CHAIN_SETUP_FLOOR = 10
export HOLD_CHAIN_STAGES = 12

# Post-route ECO (make top-eco): only the nets on changed cells are routed
# again (flow/common/eco_timing.tcl). The first detailed route converged
# in 16 passes (run 32); each ECO route is held to 30, and what it leaves is
# ripped up with the nets around it and routed again, up to twice
# (flow/common/eco_route.tcl). In run 35 the changed-net route stopped on
# DRT-1231 twice, at scan-enable pins of unchanged nets in merge 1, and the
# retry after each took about 25 minutes to reach the same pass again.
export ECO_REROUTE = changed
# The threshold-voltage ECO (flow/common/eco_slew.tcl) swaps cells on paths
# within 5 ps of setup at SS.
export ECO_SLEW_SETUP_MARGIN = 5
# Hold: up to six cells back along each failing path, where setup at SS keeps
# 10 ps (T1's east output registers, run 43e); and the paths into the
# partitions' decoder inputs one or two flavours slower where setup keeps
# 40 ps, for the flat design's hold (flat timing of runs 41h and 43e: -1.0 to
# -3.7 ps at FF, with +172 ps of setup at SS).
export ECO_SLEW_HOLD_DEPTH = 6
export ECO_SLEW_HOLD_FLOOR = 10
export ECO_SLEW_SLOWER_PINS = u_port*/dec_*
export ECO_SLEW_SLOWER_FLOOR = 40
# Margins of 5 ps, as for the partition: at 15 ps the repair put in 2,556
# hold buffers against 7 endpoints that missed (-12.0 ps at FF), and 5,744
# nets would have been routed again (run 42).
# Setup is repaired to zero only: every path that the repair speeds up behind
# eg_ready takes the same time from its hold (design review T1). At 5 ps, a
# second ECO on run 45 took stream 2's worst setup from -1.4 to +4.2 ps by
# its estimate, where sign-off read +1.8 ps, and its east output registers'
# hold from met to -17.5 ps; make top-eco-hold leaves setup out.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5
export ECO_ROUTE_PASSES = 30
export ECO_RIPUP_ROUNDS = 2
export ECO_RIPUP_REACH = 1.0
# Clock nets split at their far loads in the ECO (flow/common/clock_split.tcl):
# the tap trees' BUFx12 levels reach leaves and registers up to 115 um away,
# and their edges reached 205 ps at SS at leaf inputs and 117.0 ps at TT at
# register pins against 60 ps (run 43e). Wire-limited edges read about the
# same at TT as at SS. Loads over 80 ps at SS on nets into leaf buffers,
# then register pins over 60 ps, are split off in groups of at most 30 um.
export ECO_CLOCK_SPLIT_SLEW = 80 60
export ECO_CLOCK_SPLIT_REACH = 30
# Output ports driven by a register with no buffer between get one in the
# ECO (scan_out[33] in run 43).
export ECO_PORT_BUFFERS = 1
export ECO_PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
# Every endpoint that the ECO's hold repair leaves under its margin gets a
# chain where setup allows (flow/common/hold_chains.tcl): in run 45 the repair
# inserted none, and the split clock nets left scan paths 20.7 ps short.
export ECO_HOLD_CHAIN_FAILING = 1
# Last-violation ECO on the final database (make top-eco-last,
# flow/top/eco_last.tcl). Run 45's split buffers clocked their registers 37
# to 41 ps later at FF than the loads they left; as siblings they keep their
# stage count. Register pins still over 62 ps at SS (sign-off's 60 ps at TT
# reads 2 to 4 ps lower there) get sibling buffers. Chains of BUFx2 (about
# 12 ps each at FF) go where setup keeps 100 ps, up to a 5 ps hold margin.
# Run 47 made only the splits in front of registers siblings and took back
# the split on the gated root of stream 2's east storage entry 0
# (ECO_LAST_UNSPLIT = clknet_0_g_stream?2?.u_east.u_storage.g_entry?0?.entry_clk),
# whose 40 hold misses from stream 2's hop (up to -20.1 ps at FF) come from
# it; the root net, routed again to its four leaf buffers in the east strip,
# left 28 of the route's 79 violations. Run 47b makes every split a sibling,
# that one too, hung from the clock gate's output, and takes none back.
export ECO_LAST_HOLD_MARGIN = 5
export ECO_LAST_CLOCK_SLEW = 62
export ECO_LAST_CLOCK_SIBLINGS = 2
export ECO_LAST_UNSPLIT =
export ECO_LAST_SLEW_MARGIN = 5
export ECO_LAST_CHAIN_SETUP = 100
export ECO_LAST_CHAIN_STEP = 12
# Its route: passes 0 to 4 (the router's -droute_end_iter counts from 0),
# then the nets around what is left ripped up and routed again, up to three
# times. Run 47's first attempt, held to 30 passes, stood at 79 violations
# from pass 3 and was killed for memory (45.6 GB on 10 threads) half
# way through pass 5, the first on stubborn tiles; its second, held to pass
# 5, was stopped as that pass began.
export ECO_LAST_ROUTE_PASSES = 4
export ECO_LAST_RIPUP_ROUNDS = 3
