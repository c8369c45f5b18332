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

# Placed partition abstract, one timing view a corner
export PORT_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/flow/mcrs_port/results/asap7/mcrs_port/base
export ADDITIONAL_LEFS += $(PORT_ABSTRACT_DIR)/mcrs_port.lef
export ADDITIONAL_LIBS += $(PORT_ABSTRACT_DIR)/mcrs_port_slow.lib
export SLOW_BLOCK_LIBS = $(PORT_ABSTRACT_DIR)/mcrs_port_slow.lib
export FAST_BLOCK_LIBS = $(PORT_ABSTRACT_DIR)/mcrs_port_fast.lib
export TYP_BLOCK_LIBS = $(PORT_ABSTRACT_DIR)/mcrs_port_typ.lib

# The partition's layout, merged into the top's GDS
export PORT_GDS ?= $(PROJECT_ROOT)/build/flow/mcrs_port/results/asap7/mcrs_port/base/6_final.gds
export ADDITIONAL_GDS = $(PORT_GDS)

# Floorplan
# Width: west strip 20.304, four partitions of 181.44 with three channels of
# 10.368, east strip 25.056. Height: two partition rows of 86.4 around an
# 11.88 um spine (the widest row multiple within the 12 um limit), 2.16 um to
# the die edge on each side. Partitions sit on the 0.432 um grid in x, which
# keeps their M5 pins on the top's tracks, and on whole rows in y.
export DIE_AREA = 0 0 802.224 189.000
export CORE_AREA = 0.432 0.540 801.792 188.460
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macros.tcl
export IO_CONSTRAINTS = $(TOP_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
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
# the stock step limit of 1.05. The first placement, without the pins, takes
# its limit from GLOBAL_PLACEMENT_ARGS only.
export MAX_PLACE_STEP_COEF = 1.02
export GLOBAL_PLACEMENT_ARGS = -max_phi_coef 1.02
# Scan pins are on the west edge, so the chains run east and back along
# horizontal stripes (SCAN_PORT_EDGE = west).
export SCAN_PORT_EDGE = west
export SCAN_PORTS = {scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]} {scan_in[35] scan_out[35]}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/scan_enable.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_SCRIPTS)/flow_exceptions.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# Clock tree
# clk runs as a trunk of our own along the spine, with a register tap at
# each column and in both strips and a buffer for each partition's clk pin.
# The tree builder grows only the local trees below the register taps, the
# gated clocks and axi_clk. After the tree, the partition pins are delayed
# to the latest one, and every register tap and axi_clk to the partition
# pins plus the partition's insertion delay (flow/top/post_cts.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
# The partition's insertion delay in ps, read from its slow view when empty.
# A view of the placed partition has no tree, so it must be given with one.
export PORT_CLOCK_INSERTION ?=
export PRE_CTS_TCL = $(TOP_SCRIPTS)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl
export TIMING_SDC = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/flow_exceptions.tcl
