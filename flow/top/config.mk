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
export SCAN_PORTS = {scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]} {scan_in[35] scan_out[35]}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
