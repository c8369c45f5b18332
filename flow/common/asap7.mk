# Settings shared by both levels

export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/common

# Synthesis
# Yosys reads the SystemVerilog through slang. We map for delay with no
# adder map, since the stock FAx1/HAxp5 chains are too slow at 941 ps SS.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Memories (typical views only, used at every corner)
MEMORY_VIEWS = $(PLATFORM_HOME)/asap7
MEMORY_LIBS = $(MEMORY_VIEWS)/lib/NLDM/fakeram7_256x34.lib \
              $(MEMORY_VIEWS)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(MEMORY_VIEWS)/lef/fakeram7_256x34.lef \
                          $(MEMORY_VIEWS)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Timing corners for repair, with each corner's views of hardened blocks
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(FAST_BLOCK_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TYP_BLOCK_LIBS)

# Routing
export MIN_ROUTING_LAYER = M2
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement and repair
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# Repair on the routed database (flow/common/eco_timing.tcl) aims above zero,
# since the detailed route that follows moved setup by 15 ps and hold by
# 19 ps (partition run 25).
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 15
export SKIP_REPORT_METRICS ?= 0
