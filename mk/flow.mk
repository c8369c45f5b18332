# Implementation flow: ORFS driven by the configuration and hooks in flow/

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_CPUS ?= 0-5
FLOW_CORES ?= 6

# The platform overwrites DONT_USE_CELLS, so the full list goes on make's
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

PORT_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/port/config.mk WORK_HOME=$(FLOW_BUILD)/mcrs_port
PORT_RESULTS = $(FLOW_BUILD)/mcrs_port/results/asap7/mcrs_port/$(FLOW_VARIANT)
PORT_ABSTRACT = $(PORT_RESULTS)/mcrs_port.lef $(PORT_RESULTS)/mcrs_port_open_m5.lef $(PORT_RESULTS)/mcrs_port_slow.lib \
                $(PORT_RESULTS)/mcrs_port_typ.lib $(PORT_RESULTS)/mcrs_port_fast.lib \
                $(PORT_RESULTS)/mcrs_port_slow.insertion $(PORT_RESULTS)/mcrs_port_typ.insertion \
                $(PORT_RESULTS)/mcrs_port_fast.insertion

PORT_GP_ODB = $(PORT_RESULTS)/3_3_place_gp.odb
PORT_PLACED_ODB = $(PORT_RESULTS)/3_6_place_repair_timing.odb
PORT_FINAL_ODB = $(PORT_RESULTS)/6_final.odb

TOP_RESULTS = $(FLOW_BUILD)/mcrs_top/results/asap7/mcrs_top/$(FLOW_VARIANT)
TOP_SYNTH_V = $(TOP_RESULTS)/1_2_yosys.v
TOP_GP_ODB = $(TOP_RESULTS)/3_3_place_gp.odb
TOP_PLACED_ODB = $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_FINAL_ODB = $(TOP_RESULTS)/6_final.odb

# The top reads the partition's abstract from its own run unless it is
# pointed at another copy, which then has no rule to rebuild it. Its LEF is
# the copy without the M5 obstruction.
PORT_ABSTRACT_DIR ?= $(PORT_RESULTS)
TOP_ABSTRACT = $(addprefix $(PORT_ABSTRACT_DIR)/,mcrs_port_open_m5.lef mcrs_port_slow.lib mcrs_port_typ.lib mcrs_port_fast.lib \
  mcrs_port_slow.insertion mcrs_port_fast.insertion)

TOP_PORT_GDS ?= $(PORT_RESULTS)/6_final.gds

TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/top/config.mk WORK_HOME=$(FLOW_BUILD)/mcrs_top \
  PORT_ABSTRACT_DIR=$(PORT_ABSTRACT_DIR) PORT_GDS=$(TOP_PORT_GDS)

.PHONY: port-clock-pin port-synth port-floorplan port-gp port-place port-cts port-route port-eco port-eco-last port-eco-metal port-eco-slew port-gds port-abstract
.PHONY: top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-eco top-eco-hold top-eco-last top-eco-slew top-gds top-relink top-checks ci-flow pictures

port-synth:
	$(PORT_FLOW) synth

port-floorplan:
	$(PORT_FLOW) floorplan

port-gp:
	$(PORT_FLOW) 3_3_place_gp

port-place:
	$(PORT_FLOW) place_repair_timing
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/port/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed CORNERS=slow

# The tree starts from the repaired placement, which the stock flow leaves
# beside its own 3_place.odb.
port-cts: $(PORT_PLACED_ODB)
	cp $(PORT_PLACED_ODB) $(PORT_RESULTS)/3_place.odb
	$(PORT_FLOW) do-4_1_cts do-4_cts
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=4_2_report \
	  REPORT_STAGE=4_cts

port-route:
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_1_report \
	  REPORT_STAGE=5_1_grt
	$(PORT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-eco

# Hold and setup repair on the routed partition, with extracted parasitics,
# and a new detailed route. It rewrites 5_route.odb from 5_3_fillcell.odb.
port-eco:
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_4_report \
	  REPORT_STAGE=5_route
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_slew

# Repair of the last misses on the final database, and a route of the nets it
# changes and of those around the router's last violations; then the
# threshold-voltage ECO on its extracted parasitics, and port-gds.
port-eco-last:
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/port/eco_last.tcl RUN_LOG_NAME_STEM=5_6_eco_last
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_6_report \
	  REPORT_STAGE=5_route
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_7_eco_slew

# Metal-only fix of the routed partition after port-eco-last: routing
# obstructions beside the macro edges that its route's last violations lie
# against, and a route of the nets around them (flow/port/eco_metal.tcl).
# Not part of the build: run 52's last router violation, an M2 spacing at
# bank 3's west edge, is not one that sign-off's routing check finds, and the
# one run of this stage (run 52m) was stopped in its first pass.
port-eco-metal:
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/port/eco_metal.tcl RUN_LOG_NAME_STEM=5_8_eco_metal

# The threshold-voltage ECO alone on the routed partition, the last stage of
# port-eco: cells change flavour in place, so no wire changes and no route
# follows (run 49, whose post-route ECO route did not converge).
port-eco-slew:
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_4_report \
	  REPORT_STAGE=5_route
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_slew

# KLayout's DEF reader also reads every LEF beside the DEF, and stops on the
# partition's own abstract (duplicate MACRO mcrs_port, run 49), so the views
# go first; port-abstract writes them again from the new final database.
port-gds:
	rm -f $(PORT_ABSTRACT)
	$(PORT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(PORT_FLOW) do-gds
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_2_report \
	  REPORT_STAGE=6_final

# The clock pin redrawn at M5's minimum width on a final database placed
# before flow/port/pins.tcl drew it so (flow/port/clock_pin.tcl), then its GDS;
# port-abstract follows, since the database is newer than the views.
port-clock-pin:
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/port/clock_pin.tcl RUN_LOG_NAME_STEM=6_3_clock_pin
	$(PORT_FLOW) do-gds

# Timing views of the partition, one corner a session, from the SDC without
# its driving cells. They come from the routed database; CI, which stops at
# placement, takes them from the placed one (ABSTRACT_STAGE=3_6_place_repair_timing).
ABSTRACT_STAGE ?= 6_final
ABSTRACT_ODB = $(PORT_RESULTS)/$(ABSTRACT_STAGE).odb
ABSTRACT_RUN = ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/port/abstract.tcl

$(PORT_ABSTRACT) &: $(ABSTRACT_ODB) $(FLOW_ROOT)/flow/port/abstract.tcl $(FLOW_ROOT)/flow/common/port_registers.tcl
	$(ABSTRACT_RUN) RUN_LOG_NAME_STEM=7_abstract_slow CORNERS=slow
	$(ABSTRACT_RUN) RUN_LOG_NAME_STEM=7_abstract_typ CORNERS=typ
	$(ABSTRACT_RUN) RUN_LOG_NAME_STEM=7_abstract_fast CORNERS=fast

port-abstract: $(ABSTRACT_ODB)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PORT_ABSTRACT)

top-synth: $(TOP_ABSTRACT)
	$(TOP_FLOW) synth

top-floorplan: $(TOP_ABSTRACT)
	$(TOP_FLOW) floorplan

top-gp: $(TOP_ABSTRACT)
	$(TOP_FLOW) 3_3_place_gp

# Top through timing repair after placement, at SS and FF
top-place: $(TOP_ABSTRACT)
	$(TOP_FLOW) place_repair_timing
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/report_top.tcl RUN_LOG_NAME_STEM=3_7_report_top \
	  REPORT_STAGE=3_6_place_repair_timing

top-cts: $(TOP_PLACED_ODB)
	cp $(TOP_PLACED_ODB) $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-4_1_cts do-4_cts
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=4_2_report \
	  REPORT_STAGE=4_cts
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/report_top.tcl RUN_LOG_NAME_STEM=4_2_report_top \
	  REPORT_STAGE=4_cts

# Global routing is judged before detailed routing: nets across each column
# cut and overflow within 40 um of the spine. The check's verdict is kept in
# its report and does not stop the route.
TOP_REPORTS = $(FLOW_BUILD)/mcrs_top/reports/asap7/mcrs_top/$(FLOW_VARIANT)
TOP_LOGS = $(FLOW_BUILD)/mcrs_top/logs/asap7/mcrs_top/$(FLOW_VARIANT)
top-grt:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_1_report \
	  REPORT_STAGE=5_1_grt
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/report_top.tcl RUN_LOG_NAME_STEM=5_1_report_top \
	  REPORT_STAGE=5_1_grt
	-taskset -c $(FLOW_CPUS) python3 $(FLOW_ROOT)/flow/check/spine_cuts.py $(TOP_RESULTS)/5_1_grt.odb \
	  $(TOP_RESULTS)/route.guide $(TOP_REPORTS)/congestion.rpt --log $(TOP_LOGS)/5_1_grt.log \
	  > $(TOP_REPORTS)/5_1_spine_cuts.rpt 2>&1; \
	  cat $(TOP_REPORTS)/5_1_spine_cuts.rpt

top-route: top-grt
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco

# Slew, capacitance, setup and hold repair on the routed top with extracted
# parasitics, and a detailed route of the nets on the changed cells only
# (ECO_REROUTE in the top's configuration); then the threshold-voltage ECO.
top-eco:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_4_report \
	  REPORT_STAGE=5_route
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_slew
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/report_top.tcl RUN_LOG_NAME_STEM=5_5_report_top \
	  REPORT_STAGE=5_route

# A second ECO on the routed top that an ECO has written, for hold only: the
# same stages as top-eco from its 5_route.odb, with setup left to the
# threshold-voltage ECO (run 46).
top-eco-hold:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_INPUT_ODB=5_route.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT_ODB=5_route.odb ECO_SETUP_REPAIR=0
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_4_report \
	  REPORT_STAGE=5_route
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_slew
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/report_top.tcl RUN_LOG_NAME_STEM=5_5_report_top \
	  REPORT_STAGE=5_route

# The last-violation ECO on the top's final database (flow/top/eco_last.tcl):
# split clock buffers made siblings, a split taken back, clock nets split for
# slew, slew repair and hold chains, with the final report's parasitics; then
# make top-gds (run 47).
top-eco-last:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract \
	  ECO_INPUT_ODB=6_final.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco_last.tcl RUN_LOG_NAME_STEM=5_6_eco_last
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_6_report \
	  REPORT_STAGE=5_route

# The threshold-voltage ECO alone on the routed top: cells change flavour in
# place, so no wire changes and no route follows (run 43e).
top-eco-slew:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_4_report \
	  REPORT_STAGE=5_route
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_slew
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/report_top.tcl RUN_LOG_NAME_STEM=5_5_report_top \
	  REPORT_STAGE=5_route

# The top's final database read again from its DEF with the partition's
# current LEF, after a partition view changed inside the old one
# (flow/top/relink_port.tcl; run 41i's clock pin under run 45's top).
top-relink:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/relink_port.tcl RUN_LOG_NAME_STEM=6_3_relink

# The top's layout holds the partition's, so its GDS waits for the routed
# partition.
top-gds: $(TOP_PORT_GDS)
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_FLOW) do-gds
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_2_report \
	  REPORT_STAGE=6_final
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/report_top.tcl RUN_LOG_NAME_STEM=6_2_report_top \
	  REPORT_STAGE=6_final

$(TOP_PLACED_ODB): $(TOP_ABSTRACT)
	$(TOP_FLOW) place_repair_timing

$(TOP_FINAL_ODB): $(TOP_PLACED_ODB)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-cts top-route top-gds

# The CI checks on the top's global placement
top-checks: top-gp
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/checks.tcl RUN_LOG_NAME_STEM=3_8_checks \
	  CHECK_STAGE=3_3_place_gp

# Layout pictures for the documents
PICTURE = openroad -python -exit $(FLOW_ROOT)/flow/common/picture.py
pictures: $(PORT_FINAL_ODB)
	mkdir -p $(FLOW_ROOT)/doc/images
	$(PICTURE) $(PORT_FINAL_ODB) $(FLOW_ROOT)/doc/images/mcrs_port_routed.png
	$(PICTURE) $(TOP_FINAL_ODB) $(FLOW_ROOT)/doc/images/mcrs_top_routed.png
	$(PICTURE) $(TOP_FINAL_ODB) $(FLOW_ROOT)/doc/images/mcrs_top_routed_wires.png --wires M6 M7

$(TOP_GP_ODB): $(TOP_ABSTRACT)
	$(TOP_FLOW) 3_3_place_gp

# Global placement of the partition, then the checks that CI holds it to
ci-flow: port-gp
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/checks.tcl RUN_LOG_NAME_STEM=3_8_checks \
	  CHECK_STAGE=3_3_place_gp

$(PORT_PLACED_ODB):
	$(PORT_FLOW) place_repair_timing

# The partition's final database: the first GDS and its abstract come from
# the post-route ECO's database, whose router report the last-violation ECO
# reads, and the final ones after it (run 41).
$(PORT_FINAL_ODB): $(PORT_PLACED_ODB)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-cts port-route port-gds port-eco-last
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-gds

# The spine-cut check on its bad inputs: with no congestion report, a log
# whose final table shows overflow, and a log without a final table. The
# database and guide arguments are only checked to exist before the verdict.
SPINE_CASES = $(FLOW_ROOT)/tests/cases/spine_cuts
.PHONY: spine-cuts-bad
spine-cuts-bad:
	@failed=0; \
	for case in "grt_overflow.log:the router's final total overflow is 431" "grt_unfinished.log:no final congestion table"; do \
	  log=$(SPINE_CASES)/$${case%%:*}; expected=$${case#*:}; \
	  line=$$(python3 $(FLOW_ROOT)/flow/check/spine_cuts.py $$log $$log $(SPINE_CASES)/absent.rpt --log $$log 2>&1 | grep -e "$$expected" | head -n 1 || true); \
	  case "$$line" in \
	    FAIL*) echo "pass: $$line";; \
	    *) echo "FAIL: no failing line '$$expected' for $$log"; failed=1;; \
	  esac; \
	done; \
	exit $$failed
