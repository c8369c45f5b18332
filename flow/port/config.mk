# mcrs_port partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export DESIGN_NAME = mcrs_port
export DESIGN_NICKNAME = mcrs_port
export PORT_SCRIPTS = $(PROJECT_ROOT)/flow/port

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/mcrs_pkg.sv \
                        $(filter-out %/mcrs_pkg.sv %/mcrs_top.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/mcrs_port.sdc

# Floorplan
# Core size from the first synthesis: 3,935 um2 of cells (31,500 cells, 4,866
# flops). Placement removes about 200 um2 of synthesis buffers, and we add
# 355 um2 for the scan flops (0.073 um2 more each), 8% for repair (300 um2),
# 1,500 hold buffers (110 um2), the clock tree (50 um2) and taps (110 um2),
# which gives 4,660 um2. With the ten macros' 3,562 um2 at 53% the core needs
# 15,500 um2. The core is 180.576 x 85.32 um (15,407 um2), inside a die of
# 181.44 x 86.4 um. The width is a multiple of 0.432 um and the height of
# 2.16 um, so that macros and mirrored copies stay on the site and track grids.
# The margin keeps the edge rails and their vias inside the die.
export DIE_AREA = 0 0 181.440 86.400
export CORE_AREA = 0.432 0.540 181.008 85.860
export MACRO_PLACEMENT_TCL = $(PORT_SCRIPTS)/macros.tcl
export IO_CONSTRAINTS = $(PORT_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# The x halo is half the 5.326 um channel between neighbouring banks, so
# those channels get no rows. They carry each bank's pins up to the open core
# above the banks. Logic placed in them drove the shared write buses straight
# across the neighbouring banks, where no horizontal track is free, and the
# global router could not clear the overflow.
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PORT_SCRIPTS)/pdn.tcl
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export SCAN_PORTS = {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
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
